Microarchitecture
=================

The core of ``calella`` is a five-stage request pipeline from the west link port to the eight home ports, a response
pipeline from the home ports back to the west, and an escalation unit beside them. Every unit is clocked by
``clk`` and reset by the synchronized core reset, which acts synchronously on every register. The AXI4-Lite block, the
clock gate, the reset synchronizers and the memory wrappers are described in the specification.

Request pipeline
----------------

Cycle 0 is the rising edge at which the link handshake completes. The numbers below are those of an uncontended request,
and they give ``homeN_req_valid`` in cycle 5.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - cycle
     - unit
     - work
   * - 0
     - ``link_ingress``
     - The west port register takes ``link_req_hdr`` and ``link_req_valid`` from the pins at every edge. The copy of
       ``link_req_ready`` taken at the same edge tells whether a transfer happened, and a third flop in ``calella``
       keeps that result for the handshake times of ``age_table``.
   * - 1
     - ``link_ingress``, ``free_list``
     - The oldest skid entry, or else the port register, is decoded and admitted or rejected. The free list offers one
       entry index from registered state, and admission takes it.
   * - 2
     - ``tracker``, ``dispatch``, ``age_table``, ``link_ingress``
     - The header, with the entry index in bits 24:16 and zeros in bits 27:25, is written to its bank or to the bank's
       write buffer. The index joins its home's new-request queue, the source and tag flops of the entry are written,
       and the allocation stamp, which is the time of the header's link handshake, enters the stamp buffer of its
       age-table macro. A reject record goes to the egress instead.
   * - 3
     - ``dispatch``
     - Each home offers one candidate, the round-robin arbiter picks one home, and the credit is decremented. The
       picked index drives the tracker bank address in the same cycle.
   * - 4
     - ``tracker``, ``dispatch``
     - The bank reads the header. A registered one-hot bank select and home select steer it into the home output
       register.
   * - 5
     - ``dispatch``
     - ``homeN_req_valid``, ``homeN_req_reserved`` and ``homeN_req_data`` are driven from the output register.

The stored header already carries the home request record, so dispatch moves the 128-bit word from the bank to the home
register without editing it.

Response pipeline
-----------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - stage
     - unit
     - work
   * - R0
     - ``response``
     - The home input register takes ``homeN_rsp_valid`` and ``homeN_rsp_data``.
   * - R1
     - ``response``
     - The response joins its home's response queue with its arrival time.
   * - R2
     - ``response``, ``age_table``
     - Each lane picks one head of its four homes by round robin and reads the entry's age record. The pop releases the
       home's response slot, and the head's arrival time is registered.
   * - R3
     - ``response``, ``age_table``
     - An accept queues a completion in the lane's completion queue, and its latency, the arrival time less the
       allocation stamp, is registered. A retry writes the incremented retry count.
   * - R4
     - ``response``, ``retry_queue``, ``dispatch``, ``axi_regs``
     - A retried entry goes into its home's waiting register when the count has reached ``RETRY_LIMIT`` and the
       register is empty, and onto its home's retry queue otherwise. ``LATENCY_MAX`` takes the larger of its value and
       the latencies of both lanes.
   * - E1
     - ``link_egress``
     - One completion a cycle, alternating between the lanes, reads the entry's source and tag and becomes a record in
       the record queue. The lane and the entry index of the read are registered in the cycle before, from the heads
       that the completion queues will hold, because the index fans out to the source and tag flops of every entry.
       The entry is released in the next cycle.
   * - E2
     - ``link_egress``
     - The response register takes up to two records whenever it is empty or its beat is taken.

An entry is released only after its source and tag have been read, because a new allocation overwrites them. The free
bit, the source and home occupancy and the count of available entries are all released in the same cycle.

Units
-----

``link_ingress``
   The port register, a two-entry skid and the admission logic. ``link_req_ready`` is high in a cycle only if the skid
   will be empty, so the header taken at that edge and the one taken at the edge before always find a place. Every
   source, home and queue limit is compared for all sources and homes at once, and the request's source and home
   then select one result.
   Admission needs room for three records in the egress. A request is then decided when the free list offers an
   entry, or at once when no entry is available and the request holds no reservation, so a full tracker rejects with
   cause 5 and never holds the link. Otherwise the item waits in the skid and ``link_req_ready`` falls. The unit
   keeps the occupancy of every source and home, the number of new-request queue slots in use per home (reservations
   included), the number of available entries (free entries less those held by reservations) and the source and tag
   of every entry.
   The admission decision arrives late in its cycle, so it drives few flops. A source's occupancy takes an admission
   one cycle late, from the stage-two registers, and until then the quota compare of that source counts it as well.
   The stage-two registers other than the valid flags are loaded in every cycle, since every reader qualifies them
   with ``entry_valid`` or ``reject_valid``.

``free_list``
   One free bit per entry. Entry ``i`` lies in bank ``i[1:0]`` at row ``i[8:2]``. Each bank offers one free row from
   registered state. A bank is eligible when it offers a row and has room in its write buffer. The pointer takes the
   first eligible bank after the bank of the previous allocation, and that bank itself only when no other bank is
   eligible. The first and second free rows of every bank are searched in one cycle and registered, so a bank offers
   its second row in the cycle after it allocated its first, and can allocate in successive cycles. The search reads
   the any-free flags of groups of eight rows, registered a cycle earlier. The flag of the group that the last
   allocation emptied is cleared, and that of the group of the last release is set, which makes the flags exact
   because there is at most one of each per cycle. The free bit of an allocation is cleared one cycle late, from a
   registered index, and every reader sees the free bits with that clear already applied.

``tracker``
   Four banks of two ``sram_1rw_128x64`` (``u_lo`` for header bits 63:0, ``u_hi`` for 127:64) and a two-entry write
   buffer per bank. A dispatch read goes first, then the oldest buffered write, then the new write, which waits in the
   buffer when the bank is busy. A bank has room for an allocation when its buffer holds no write, or one write and
   no write is in stage two for it, so two allocations in successive cycles always find a place. Every new write of a
   bank is copied into the buffer's free place, so the read, which is known late in the cycle, only moves the
   buffer's two pointers and steers the macro pins.

``dispatch``
   The new-request queue, waiting register, response-slot count and both credit counters of every home, the arbiter,
   and the eight home output registers. A home's candidates, in order of priority, are its waiting entry on a reserved
   credit, a reserved request at the head of its new-request queue, its retry head on a shared credit, and a new
   request at the head of its new-request queue on a shared credit. Every candidate needs a response slot, and a queue
   head needs its tracker write retired. The arbiter picks among the homes by round robin. The head of every
   new-request queue is held in a register, whose next value is prepared both with and without a pop, so the pick only
   selects. A flag beside it tells whether the head's write is still buffered. The flag is found a cycle ahead by
   comparing both prepared heads with the buffered rows and the new write of their bank, and the read of that cycle,
   known late, only decides which buffered writes remain. The queue depth is derived from ``TRACKER_ENTRIES`` (32
   places at 384 entries, 33 at 388, 41 at 452, 48 at 512) and need not be a power of two, so the pointers wrap by
   compare. The places after and before the head are kept in registers of their own, so the read of the next head
   starts from a flop and the deeper queue adds no logic in front of the arbiter. The queue's place of the head is read
   only once that place has become the place after the head. A reserved push therefore writes the head register back
   to the head's place and keeps its own index in the head register, so the queue write does not wait for the pick.
   The arbiter reads four flags per home from flops (queue not empty, a response slot free, a shared credit, a reserved
   credit), each set from its counter's next value with the grant of the cycle as the last select.

``response``
   The home input registers, a 16-entry response queue per home with its head in a register, two lanes (homes 0 to 3 and
   homes 4 to 7) and a four-entry completion queue per lane. Every queue entry also holds the arrival time of its
   response, which is read from the queue at the head's place, because a response is written there even when it goes
   straight to the head register. Every head is compared with the waiting allocation stamps of its macro before the
   lane's round robin, so a head that has to wait does not hold up the others.

``retry_queue``
   Eight FIFOs of entry indices, homes 0 to 3 in ``u_north`` and homes 4 to 7 in ``u_south``, home ``h`` in the 16-bit
   lane ``h mod 4`` of each word. Each home has a head register that the arbiter reads. A push to an empty FIFO with an
   empty head register goes straight into the head register. Otherwise the head is fetched from the macro, one fetch a
   cycle per macro by round robin.

``age_table``
   The age record of entry ``i`` is in macro ``u_bank<i[0]>``, word ``i[8:2]``, half ``i[1]``: the allocation stamp in
   bits 15:0 and the retry count in bits 23:16. Each macro has a four-entry stamp buffer. The lanes write first, and a
   stamp is written in every cycle in which no lane writes that macro. A two-entry queue holds the time of every link
   handshake until its header leaves stage two, where the time of an admitted header becomes its allocation stamp.

``escalation``
   The rejection count, remembered home and saturation flag of every source in flops, the first-rejection stamps in
   ``u_records``, the reservations (valid, home and expiry in flops), the oldest sweep and the release of expired
   reservations. ``now`` is a 16-bit cycle counter that gives every stamp and window.

``link_egress``
   An eight-record queue and the west response register.

Escalation
----------

A counted rejection (causes 2 to 5) increments the source's saturating rejection count, one cycle after the admission
that decides it. The first one after a clear also remembers its home, and it writes the current time into the source's
record in ``u_records`` in the cycle after that. Later rejections leave the remembered home as it is. With the home of
the latest rejection, a source whose rejections kept landing on a home without a free reserved credit could be passed at
the other home without limit, as the pipeline model showed. The count is cleared by a normal admission, by the use of
the source's reservation and by its expiry. The use must end the reservation before the source's next request, so it
is registered and masks the source's valid and releasing flags in the next cycle, which keeps the late admission
decision off the 64 sources. A window that ends in the cycle of a use starts a release that the mask then cancels,
so the use wins.

The sweep reads one record a cycle in source order, except in cycles in which a stamp is written, and the record is
registered before it is compared. A source read while it had rejections, that is starved, holds no reservation, has no
count clear pending, and whose remembered home had a reserved credit free, competes for its home's offer. At the end of
each sweep the oldest such source of each home becomes that home's offer, replacing the offer of the sweep before.

An offer must rest on one state of the shared conditions that it tests. A home publishes no offer from a sweep during
which its reserved credit was not free in some cycle, because the sources read before the change were judged on another
state. A credit that frees partway through a sweep would otherwise leave out the sources read before it, which are the
lower-numbered ones. No home publishes an offer from a sweep during which the threshold or the enable changed.

A source leaves its home's offers when its pick commits or is dropped, and that home's offer is cleared. If the sweep
under way has found the source to be the oldest there, the next oldest of the sources read before then is unknown, and
the sweep is stale for that home unless a later read there ranks ahead of the source that left. A stale sweep publishes
no offer for the home. The read made in the cycle of a commit was judged before the reservation was set, so it is
discarded, and every later read sees the reservation. The other homes keep their offers and their sweep.

Until a sweep that is not stale for it ends, a home that a source left keeps that source's offer as a guard. The home's
unknown sources rank behind it, and an offer of another home that ranks behind the guard could pass them. The guard
therefore competes in the scan like an offer, with the home's reserved credit and slot, and a round whose oldest entry
is a guard picks nothing. A source older than the one that left is not held back.

The offers are compared one home a cycle, so a pick is made every eight cycles. A round tests the reserved credits and
queue slots of every home as they stood in the cycle before its first, so a credit or slot that frees partway through
cannot favour the homes scanned after it. The scan of the homes starts again at home 0 in the cycle in which a sweep
replaces the offers and after a commit or a drop, and a partly scanned round is dropped with the pick, because it
could hold an offer that is gone or miss the new offers of the homes that it had passed. A pick therefore always
belongs to the offers in place. The oldest offer of a home
that has a reserved credit free and a free new-request queue slot is picked. If no such home has an offer, the oldest offer of a home with a reserved credit free
is picked and waits for its slot, which it then takes in the cycle in which the slot frees, ahead of that cycle's
admission, unless the pick is in its first cycle. A free entry serves every home alike, so the scan does not look at
it and only the commit waits for it.
Otherwise an entry freed halfway through a round would favour the homes scanned after it over an older offer. A pick
stays until it commits, is dropped, the next pick replaces it or a sweep ends. A pick is dropped, with its home's offer, when its
source is no longer starved, holds a reservation or remembers another home, which it can only after its count was
cleared. Such an offer comes from a sweep that read the source just before its reservation or its admission. It commits
in a cycle in which its home still has the credit, entry and slot, and in which the source was still starved in the
cycle before, without a reservation, without a normal admission and without a count clear pending. A use or an
admission clears the count one cycle after it is registered, so without that last term a pick that a sweep formed
before the use would commit a second reservation from the same starvation. A new pick cannot commit in its first cycle, because that check is not yet made for it.
The commit takes a reserved credit from ``dispatch``, holds one available entry and one queue slot in ``link_ingress``,
and sets the source's reservation with expiry ``now + INFLIGHT_WINDOW``.

A waiting age is ``now`` less the stamp, modulo 2^16. The sweep sets a source's saturation flag once that age reaches
2^15, and ages are compared as the smaller of the age and 2^15, so the order of two sources never inverts and two
saturated sources rank equal. Two unsaturated stamps are compared by the sign of their difference. Of two sources that
rank equal the lower source number goes first. The sweep gives this within a home, because it reads sources in
ascending order and keeps the first of equals, and the compare of the offers of two homes adds their source numbers.

The interface gives a starved source that is the oldest eligible one its reservation within 400 cycles of that moment
or of the last change of the threshold or the enable, whichever is later. A change of either marks every home unsettled
for the sweep under way, because a lowered threshold starves sources that the sweep has already read as not starved.
Take the later of the two in sweep N. The source may have been read in N just before that moment, or N may be stale
or unsettled for its home, so it is read again in sweep N+1, and the offers are formed only when that sweep ends,
which for source 0 is 63 reads after its read. That is 127 reads. Every read of N+1 comes after the moment, and the source is then the oldest eligible
one, so N+1 is not stale for its home. A source that leaves that home while N+1 is under way is younger, so it can
be the oldest found there only before the source's own read, which then takes its place. A commit or a drop at another home leaves the
source's offer and sweep in place. A guard that ranks ahead of the source belongs to a source that is older and no
longer eligible, and N+1 reads that source as not eligible, so N+1 is not stale for the guard's home either and the
guard ends with N+1. No pick outlives the end of N+1, so no commit or drop restarts the scan after it. The record and
sample registers, the eight-cycle scan of the homes and the one-cycle check before a commit add 12 cycles, so without
stamp writes the reservation is made at most 139 cycles after the moment. With ``+verbose`` the 12 bench runs of the
RTL of commit 5a58f60 and the testbench of commit e2168af saw 122 such reservations, the latest 149 cycles after the moment at the pins, counted to the end of the counter read
that showed it (``starvation``).

Every first-rejection stamp written in between stops the sweep for one cycle. Each of the 63 other sources can
write one stamp, and after that a source writes a stamp only after an admission has cleared its count, so with one
admission or rejection a cycle the link can add a stamp in every second cycle. The worst case is then about
63 + 2 x 127 + 12 = 329 cycles, and one more for each reservation of another source that ends in the interval, of
which there are at most 63. The bound is therefore 392 cycles. The commit-across-homes case of the ``capacity`` run
has its link write a stamp in every second cycle while a source of another home commits or is dropped, and its longest
wait from the reject record to the last rejected request was 286 cycles in the same runs.

A reservation is in use from the cycle after its commit up to the cycle in which ``now`` equals its expiry, which makes
``INFLIGHT_WINDOW`` cycles. A request that uses it in that last cycle wins, and nothing is released. Otherwise the
reservation ends in that cycle and its release flag is set. The release flags are served one a cycle, lowest source
first, and each returns the reserved credit, the entry and the queue slot in the cycle after it is served. More than one
flag is set only after a change of ``INFLIGHT_WINDOW``.

Latency
-------

``LATENCY_MAX`` is measured between two pin edges. The first is the edge at which ``link_req_valid`` and
``link_req_ready`` are both high (cycle 0). The second is the edge at which the home's accept, ``homeN_rsp_valid`` with
the retry bit low, is taken at the pins. For every accepted request the lane computes exactly the number of ``clk``
cycles between these edges, modulo 2^16, so the offset against the range that the interface allows is zero. A request
that was retried counts from its link handshake to its final accept.

Two times make this exact, and neither includes a wait inside the block:

* The allocation stamp is the value of ``now`` in the cycle after the handshake, taken from the handshake-time queue of
  ``age_table``. A header that waits in the skid keeps the time of its handshake.
* The arrival time is the value of ``now`` in the cycle after the edge at which the home pins took the response. It
  is written into the response queue with the response, so waits for the lane, for the age-table port and for room in
  the completion queue do not count.

``response`` registers ``now`` once and adds one, which keeps the wire from ``escalation`` off the queue writes. The
difference is registered in stage R3, after the age-table read, and ``axi_regs`` compares the registered differences
with ``LATENCY_MAX`` in the next cycle, so the measurement adds no logic in series with the lanes' pick or with
admission. ``LATENCY_MAX`` is a ``clk`` register beside the event counters. It is cleared by the core reset, so it reads
as zero while the core is in reset, and it is read through the same ``axi_rdata`` holding register. An accept reaches
``LATENCY_MAX`` four cycles after its pin edge at the earliest, and later while its lane is behind, so a testbench
compares the register with its own figure once the responses have drained.

Queues and buffers
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - storage
     - depth
     - why it never overflows
   * - skid
     - 2
     - ``link_req_ready`` is high only when the skid will be empty
   * - link handshake times
     - 2
     - a time waits for a header in the skid or in stage two, and the skid holds two headers only after a cycle without
       admission, when stage two is empty
   * - tracker write buffer, per bank
     - 2
     - a bank is eligible for allocation only while its buffered writes and its write in stage two add up to at most
       one
   * - new-request queue, per home
     - ``TRACKER_ENTRIES`` / 8 - 16, rounded up
     - admission rejects with cause 4 when the slots in use, including those held by reservations, reach the depth
   * - response queue, per home
     - 16
     - a dispatch needs a free response slot, and a slot is released when the lane takes the response
   * - retry queue, per home
     - 64 and a head register
     - normal entries of a home never exceed its quota of at most 64, and reserved requests never retry
   * - stamp buffer, per age-table macro
     - 4
     - a lane does not start a retry on a macro with two or more stamps waiting, so at most three wait
   * - completion queue, per lane
     - 4
     - a lane does not start an accept unless the queue has room for it and the accept in stage R3
   * - egress record queue
     - 8
     - a completion enters only with room for it and this cycle's reject, and admission needs room for three records

Capacity
--------

A request holds its tracker entry from admission until the egress has read its source and tag. Admission limits the
requests held in four places: the source quota (cause 2), the home quota of at most 64 (cause 3), the home's
new-request queue (cause 4) and the count of available entries (cause 5). A queue place is given back when the arbiter
dispatches the head, which needs a free response slot. A home that holds back every response therefore holds its queue
depth plus 16 dispatched requests, and one more in its waiting register. With the depth set to
``TRACKER_ENTRIES`` / 8 - 16, rounded up, the eight homes hold every entry.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - queue depth
     - queue and response slots per home
     - eight homes
   * - 384
     - 32
     - 48
     - 384
   * - 388
     - 33
     - 49
     - 392
   * - 452
     - 41
     - 57
     - 456
   * - 512
     - 48
     - 64
     - 512

At 512 entries a home then holds 64, which is also the largest home quota.

No other store limits occupancy. A retried entry gives back its response slot and waits in its home's retry queue,
whose 64 places cover every entry that the home quota allows, and an entry at the retry limit waits in the waiting
register or, when that is full, in the retry queue. Completions wait in the completion queues and the egress record
queue only while the link response port is slow, and admission stops then in any case, because no reject record could
be queued. The source and tag flops cover every entry, and the occupancy counters are wide enough for 512 entries.

A full tracker does not hold the link. When no entry is available, a request without a reservation is decided at once
and rejected with cause 5 unless an earlier cause applies, and ``link_req_ready`` stays high. A request on a
reservation always finds a free entry, because the reservation holds one, and waits only for write-buffer room. Bank
rotation never holds a request, since the bank of the previous allocation is used when it is the only one eligible.
Its write buffer then takes the write if a dispatch reads the bank in the same cycle.

Cause 5 is decided from two flags, no entry available and exactly one available, which are registered from the count
of available entries and this cycle's changes. A reservation commit in the same cycle as an admission takes the last
entry first, so cause 5 is then given when only one entry was available. An entry released by the egress is counted
available one cycle after its free bit is set, which is the first cycle in which the free list can offer it. Until
then a request can still be rejected with cause 5, which is allowed, because the release is not seen at the ports. The
count never runs ahead of the free list, so a request is never held because a counted entry is not yet offered. Free
entries that are held by reservations are not available, so a request without a reservation is rejected with cause 5
while they are free.

Requests wait at the port in two cases only. The egress may lack room for three records, mostly while
``link_rsp_ready`` is low, or entries may be available while every bank that has a free entry lacks write-buffer
room. Dispatch reads go ahead of buffered writes, so when every free entry lies in one bank that dispatch reads in
nearly every cycle, its writes retire slowly and admission falls to about one request in two cycles.

A testbench kept outside the repository, built by Verilator with ``--assert`` on the RTL of commit ``7e98091``, filled
the tracker at 384, 388, 452 and 512 entries with homes that held back their responses. Every request was admitted
without a reject, home 7 held one entry in its waiting register and 16 dispatched, and the next request waited at the
port. After one accept the waiting request was rejected at its source quota, its source was given a reservation, and a
request of another source to a home with queue room was then rejected with cause 5 (with cause 3 at 512 entries, where
every home is at the quota of 64). No assertion failed. On the RTL before the change the same testbench saw 193 of 388
requests admitted.

The RTL of commit ``2d14e12`` was run in a second testbench kept outside the repository, built by Verilator with
``--assert`` at 384 and 512 entries. Home 0 retried every request and the other homes held theirs, with a request
offered in every cycle. At 384 entries the tracker filled after 384 admissions, and in the 3,000 cycles that followed
``link_req_ready`` stayed high and the requests were rejected with causes 4 and 5 (2,502 cause 5 records in the run).
Home 0 then accepted only entries of bank 2 and every request went to home 0, so every free entry was in that bank. Of
2,000 allocations, 667 used the bank of the allocation before, and no request waited at the port. At 512 entries the
full tracker gave causes 3 and 5 with ``link_req_ready`` high. In the bank 2 phase home 0 held 64 entries, most of
them in bank 2, so dispatch read that bank in nearly every cycle. Requests waited in 1,358 cycles, each with no
write-buffer room in bank 2, and none because of rotation. No assertion failed in either run.

Stalls and bypasses
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - condition
     - effect
   * - entries available but no eligible bank, or fewer than three free places in the egress record queue
     - admission holds its item in the skid, and ``link_req_ready`` falls in the next cycle
   * - tracker bank read by a dispatch
     - the bank's write waits in its write buffer, and the arbiter skips a queue head whose row is still buffered
   * - reservation commit in the same cycle as an admission to the same home
     - the reservation takes the slot or entry first, and admission sees it as used
   * - lane head whose allocation stamp is still in the stamp buffer
     - the head waits and the lane takes another, so the read never returns an older record
   * - both lanes want the same age-table macro
     - the lane named by an alternating priority bit goes first
   * - push to an empty retry FIFO whose head register is empty
     - the index goes straight into the head register
   * - beat taken while records wait
     - the next beat is loaded at the same edge

Inter-unit signals
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - signal
     - from
     - to
     - meaning
   * - ``alloc_possible``, ``alloc_index``
     - ``free_list``
     - ``link_ingress``
     - an eligible bank exists, and the entry it offers
   * - ``alloc``
     - ``link_ingress``
     - ``free_list``
     - the offered entry is taken in this cycle
   * - ``bank_room``
     - ``tracker``
     - ``free_list``
     - at most one write buffered or in stage two, per bank
   * - ``entry_valid``, ``entry_index``, ``entry_home``, ``entry_reserved``, ``entry_header``
     - ``link_ingress``
     - ``tracker``, ``dispatch``, ``age_table``
     - stage-two register of an admitted request
   * - ``pending_valid``, ``pending_row``, ``pending_oldest``, ``pending_retire``, ``pending_hold``
     - ``tracker``
     - ``dispatch``
     - buffered writes per bank, and whether this cycle retires the oldest or buffers the new write
   * - ``read_valid``, ``read_index``
     - ``dispatch``
     - ``tracker``
     - the arbiter's pick, in the cycle of the pick
   * - ``read_data``
     - ``tracker``
     - ``dispatch``
     - the four banks' read data, in the cycle after the pick
   * - ``pop_new``
     - ``dispatch``
     - ``link_ingress``
     - a new-request queue slot is freed, per home
   * - ``retry_valid``, ``retry_index``, ``retry_pop``
     - ``retry_queue``, ``dispatch``
     - ``dispatch``, ``retry_queue``
     - retry head of each home and its removal
   * - ``retry_push``, ``retry_home``, ``retry_push_index``
     - ``response``
     - ``retry_queue``
     - one push per lane
   * - ``wait_set``, ``wait_home``, ``wait_index``, ``wait_valid``
     - ``response``, ``dispatch``
     - ``dispatch``, ``response``
     - an entry enters a waiting register, and which registers are full
   * - ``slot_release``
     - ``response``
     - ``dispatch``
     - a response slot is freed, per home
   * - ``age_read_*``, ``age_write_*``, ``age_read_record``
     - ``response``, ``age_table``
     - ``age_table``, ``response``
     - lane reads in R2, record and retry-count writes in R3
   * - ``stamp_count``, ``stamp_pending_valid``, ``stamp_pending_index``
     - ``age_table``
     - ``response``
     - stamps waiting, per macro
   * - ``completion_*``, ``completion_pop``
     - ``response``, ``link_egress``
     - ``link_egress``, ``response``
     - head of each lane's completion queue and its removal
   * - ``completion_next_valid``, ``completion_next_index``
     - ``response``
     - ``link_egress``
     - head of each lane's completion queue after this edge
   * - ``lookup_index``, ``lookup_source``, ``lookup_tag``
     - ``link_egress``, ``link_ingress``
     - ``link_ingress``, ``link_egress``
     - source and tag of the entry being completed
   * - ``free_valid``, ``free_index``, ``free_source``, ``free_home``
     - ``link_egress``
     - ``link_ingress``, ``free_list``
     - an entry is released
   * - ``reject_valid``, ``reject_record``, ``reject_room``
     - ``link_ingress``, ``link_egress``
     - ``link_egress``, ``link_ingress``
     - a reject record, and room for three more records
   * - ``admit_normal``, ``admit_reserved``, ``reject_counted``, ``request_source``, ``request_home``
     - ``link_ingress``
     - ``escalation``
     - the outcome of this cycle's admission
   * - ``reservation_valid``, ``reservation_home``
     - ``escalation``
     - ``link_ingress``
     - reservations held, per source
   * - ``reserve_room``, ``reserve_slot``
     - ``link_ingress``
     - ``escalation``
     - an available entry and a free queue slot, and a free queue slot alone, per home
   * - ``reserve_ok``
     - ``dispatch``
     - ``escalation``
     - more reserved credits than waiting entries, per home
   * - ``reserve_take``, ``reserve_take_home``
     - ``escalation``
     - ``dispatch``, ``link_ingress``
     - a reservation is made
   * - ``reserve_return``, ``reserve_return_home``
     - ``escalation``
     - ``dispatch``, ``link_ingress``
     - an expired reservation returns its credit, entry and slot
   * - ``now``
     - ``escalation``
     - ``age_table``, ``response``
     - the cycle counter for allocation stamps and arrival times
   * - ``link_taken``
     - ``calella``
     - ``age_table``
     - a header was taken at the link pins at the last edge
   * - ``reject_valid``
     - ``link_ingress``
     - ``age_table``
     - with ``entry_valid``, a header leaves stage two and its handshake time is removed
   * - ``latency_valid``, ``latency``
     - ``response``
     - ``axi_regs``
     - the latency of each lane's accept, one cycle after stage R3

Design decisions
----------------

Per-entry state.
   The only per-entry flops are the source and tag in ``link_ingress``, beside the egress that reads them. Dispatch
   keeps no per-entry state, home or reserved flag. The home is implied by the queue an entry is in, the reserved flag
   travels in the new-request queue slot, and the write status is found by comparing a queue head with its bank's write
   buffer. This saves about 3,600 flops against seven flops per entry.

Reserved requests.
   A reserved request enters its home's new-request queue at the head, so it leaves ahead of every new request and
   keeps to the slots that admission counts. Two reserved requests of one home leave in the reverse of their
   admission order.

Exact windows.
   The reservation expiry of each source is a flop word compared with ``now`` in every cycle, so a window lasts exactly
   ``INFLIGHT_WINDOW`` cycles. ``u_records`` holds the first-rejection stamps, read by the sweep, and its bits 27:16 are
   written as zero. A stamp is read only for a source that had rejections when it was read, which means that the stamp
   was written before, so the unreset contents never decide anything.

Oldest pick.
   The comparison of 64 ages is spread over a 64-cycle sweep, one age a cycle, with the best source of each home kept,
   and the eight offers are compared over eight cycles. A pick therefore rests on ages and credit state of up to about
   72 cycles ago, and every pick is checked again against the present state before it commits. An offer or pick is
   never formed from a mix of two states of the shared credits, slots, threshold or enable, because a mix can
   favour a younger source over one that was eligible in every cycle that the younger one was. A home whose queue is
   full in every cycle but the one after a dispatch would never be picked if the slot had to be free at the pick, so a
   home with a credit but no slot is picked only when no home has both, and its pick then waits for the slot.

Response port.
   ``link_rsp_ready`` selects the next state of the response register directly, because a beat must change at the edge
   that takes it and valid may not fall before a transfer. Every other link and home input goes straight into a flop.

Retry count.
   The retry count saturates at 255, and an entry moves to its waiting register when the count after the retry is at
   least ``RETRY_LIMIT``, so a limit met while the register was full is met again at the next retry.

Allocation stamp.
   The allocation stamp is written with the retry count of zero when an entry is allocated. It is the time of the link
   handshake, not of the admission, and only the latency of an accept reads it.

Arrival times.
   A latency from the time at which the lane reads the record would grow with every wait in the response queue, which
   has no bound while ``link_rsp_ready`` is low, so each response queue entry keeps its own 16-bit arrival time. This
   costs 2,048 flip-flops.

Event counters.
   Every event reaches the counters of ``axi_regs`` through two registers in ``calella``. The first keeps the
   admission and reservation decisions off the counters' carry chains, and the second can sit beside the counters, so
   the event crosses the core in a cycle of its own. A count is therefore two cycles late, which the read rule of the
   counters allows.

Response slots.
   ``dispatch`` counts a response slot free one cycle after the lane takes the response, which keeps the lanes' pick
   off the slot counters in the centre of the core. The slot is released later than it could be, never earlier.

Size and timing estimate
------------------------

The RTL of commit ``96053f6`` was synthesized with the project's synthesis script at ``TRACKER_ENTRIES`` = 512,
flat, on the SS LVT library, before scan insertion and placement. It gave the figures below. They are estimates, and
the macro areas rest on the kit's abstract views.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - flip-flops
     - 20,472
   * - clock gates inserted by synthesis
     - 831
   * - cells, macros included
     - 91,764
   * - area, macros included
     - 16,506 um2

The source and tag flops of the entries (9,216 flip-flops) and their 512-way read are most of ``link_ingress``, which
is nearly half of the block's cells.

The same netlist was timed with OpenSTA in the ``func`` mode (aged derates, 35 ps uncertainty, the link and home port
delays) after OpenROAD's ``repair_design`` without placement, so wires were not counted. The worst setup slack was
+144 ps, from ``link_rsp_ready`` to the egress record count, and the worst path between registers had +165 ps, from
the skid through admission into the source occupancy counters. The arbitration path from a queue head to the tracker
bank address had +230 ps. No SLVT cell
was used, and no placed or routed timing was run.

``LATENCY_MAX`` was added after that commit. A Yosys count of the register bits of the RTL before and after it, at
``TRACKER_ENTRIES`` = 384 and without the flow's synthesis, gives 2,181 more flip-flops: 2,048 arrival times in the
response queues, 34 in the handshake-time queue, 98 in the arrival-time register, the lane registers and
``LATENCY_MAX``, and the handshake flop. The cells and timing of the change have not been measured.

The deeper new-request queues of commit ``7e98091`` were counted with Yosys's generic ``synth``, flat, with the macros
as black boxes, at ``TRACKER_ENTRIES`` = 384, on the RTL before and after the change. This is not the flow's
synthesis, and no timing was run for the change.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - flip-flops
     - 20,181
     - 22,269
   * - generic cells, flip-flops included
     - 92,698
     - 102,883

The 2,088 added flip-flops are 1,920 queue places (24 more per home, ten bits each), 120 bits of the registers beside
the head and 48 bits of wider heads and counts. The other added cells are mostly the 32-way read of the next head and
the write enables of the places. At 512 entries the queues take 1,280 more flip-flops than at 384. The read of the
next head starts at a pointer flop and ends at the head register behind the arbiter's two-way select, so it runs
beside the arbitration rather than in front of it.

Assertions
----------

The RTL carries these assertions, each disabled in reset. Seven of them were seen to fail on a copy of the RTL with
their guard removed, run by a smoke testbench kept outside the repository: ``allocation_bank_rotates``,
``write_buffer_never_overflows``, ``dispatch_after_write_retires``, ``reserved_credit_never_wraps``,
``queue_slots_never_overflow``, ``record_queue_never_overflows`` and ``one_reservation_per_source``, the last on a
real fault of an earlier revision. ``handshake_never_overflows`` and ``stage_two_has_handshake`` were seen to fail in
the same way, with the queue cut to one entry and with its pushes removed. ``queue_pointers_agree`` failed in the hold
testbench of `Capacity`_ with the tail's wrap removed. ``offer_is_free``, ``bank_with_free_row_offers``,
``allocation_has_bank``, ``free_flags_follow_count`` and the rotation rule of ``allocation_bank_rotates`` were seen to
fail in the admission testbench of `Capacity`_, each on a copy of the RTL with one edit: the second free row never
used, the stale group flags left uncorrected, a bank that never offers its second row, the previous bank tried first,
a wrong no-entry flag, and an allocation on cause 5. The same testbench saw ``write_buffer_never_overflows`` fail at
512 entries with the room rule that ignores the write in stage two. The others were not tried on a bad input. The
bench that ``signoff`` builds leaves out Verilator's ``--assert``, so its runs do not check these assertions. With the
RTL of the ``LATENCY_MAX`` change, every bench run built with ``--assert`` passed without an assertion failure, except
the age-order run, which fails on its own check. With the RTL of commit ``7e98091`` and a copy of the reference model
whose queue depth was set to 32, no assertion failed in any of the twelve bench runs, and every run passed except the
reservation run, whose queue-full case is written for 8 places. ``lane_follows_heads``, ``lookup_index_follows_head``
and ``arbiter_flags_follow_counters`` were seen to fail in the workload run built with ``--assert``, each on a copy of
the RTL with one edit: the lane found from the turn bit before its update, the lookup index taken with the old lane,
and a queue flag that ignores the pop. A fourth copy, whose response-slot flag ignores the grant, passed the workload
run, which never fills the response slots of a home. With the RTL of commit ``a94c515``, every bench run built with
``--assert`` at 384 entries passed without an assertion failure, except the contention run, which fails on its own
check.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - name
     - module
     - property
   * - ``allocation_bank_rotates``
     - ``free_list``
     - an allocation uses the bank of the allocation in the cycle before only when no other bank is eligible (finding
       R1)
   * - ``offer_is_free``, ``bank_with_free_row_offers``
     - ``free_list``
     - every offered row is free, and every bank with a free row offers one, except in the cycle after a release
   * - ``allocation_takes_free_entry``, ``release_of_held_entry``
     - ``free_list``
     - only a free entry is allocated, and only a held entry is released
   * - ``write_buffer_never_overflows``
     - ``tracker``
     - a write never meets a full write buffer
   * - ``dispatch_after_write_retires``
     - ``dispatch``
     - a queue head leaves only when its tracker write is no longer buffered
   * - ``queue_pointers_agree``
     - ``dispatch``
     - the places after and before the head, and the tail, agree with the head and the count
   * - ``shared_credit_never_wraps``, ``reserved_credit_never_wraps``
     - ``dispatch``
     - no credit counter passes its maximum or goes below zero
   * - ``reserved_take_has_credit``
     - ``dispatch``
     - a reservation takes only a reserved credit that no waiting entry claims, so reserved requests in flight never
       exceed the reserved credits granted
   * - ``response_slots_bounded``, ``queue_never_overflows``
     - ``dispatch``
     - at most 16 responses outstanding and no more queued requests per home than the queue depth
   * - ``response_queue_never_overflows``, ``completion_queue_never_overflows``
     - ``response``
     - the response and completion queues never overflow
   * - ``retry_fifo_never_overflows``, ``retry_pop_has_head``
     - ``retry_queue``
     - no retry FIFO overflows, and only a valid head is removed
   * - ``stamp_buffer_never_overflows``, ``one_lane_per_macro``
     - ``age_table``
     - the stamp buffer never overflows, and two lanes never read one macro in one cycle
   * - ``handshake_never_overflows``, ``stage_two_has_handshake``
     - ``age_table``
     - the handshake-time queue never overflows, and every header in stage two has its handshake time
   * - ``reservation_serves_its_own``, ``one_reservation_per_source``
     - ``escalation``
     - a reservation is used only by its own source and home, and a source holds at most one
   * - ``allocation_has_bank``, ``free_flags_follow_count``
     - ``link_ingress``
     - an allocation always has an offered entry, and the registered no-entry and one-entry flags equal the count
   * - ``reservation_used_by_its_source_and_home``, ``admission_without_reservation_needs_entry``,
       ``queue_slots_never_overflow``, ``skid_never_overflows``, ``home_count_never_wraps``
     - ``link_ingress``
     - the same rule at admission, and the bounds of the ingress counters and skid
   * - ``record_queue_never_overflows``
     - ``link_egress``
     - the egress record queue never overflows
   * - ``lane_follows_heads``, ``lookup_index_follows_head``
     - ``link_egress``
     - the registered lane and lookup index equal those found from the completion heads
   * - ``arbiter_flags_follow_counters``
     - ``dispatch``
     - the arbiter's flags equal the compares of the queue count, response slots and credit counters
