Interface
=========

Calella-HA is seen at five interfaces: the link request and link response ports on the west edge, eight home ports on the
north and south edges, and an AXI4-Lite slave with the clocks, resets and scan ports on the east edge. This page defines
every port, every record format, the register map and the rules that hold at those ports. A testbench built from this
page alone can check the block.

All ports except the AXI4-Lite slave are sampled and driven on the rising edge of ``clk``. The AXI4-Lite ports belong to
``axi_clk``, which is ``clk`` gated by ``axi_clk_en`` inside the block (see `Clocks and resets`_).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``TRACKER_ENTRIES``
     - 384 to 512 in steps of 4, built at 384
     - tracker entries, and so the number of requests that can be held at once
   * - sources
     - 64
     - link sources, numbered by the header's source field
   * - homes
     - 8
     - home ports
   * - new-request queue depth
     - ``TRACKER_ENTRIES`` / 8 - 16 per home, rounded up (32 at 384 entries, 48 at 512)
     - admitted requests waiting for their first dispatch, sized so that the queues and response slots of the eight
       homes can hold every tracker entry
   * - response slots
     - 16 per home
     - dispatches to one home that are outstanding or whose response is still queued
   * - retry queue depth
     - 64 per home
     - equal to the largest home quota, so a retry queue never overflows

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - meaning
   * - ``link_req_valid``
     - 1
     - in
     - west
     - a request header is offered
   * - ``link_req_hdr``
     - 128
     - in
     - west
     - request header, held stable while ``link_req_valid`` is high and ``link_req_ready`` is low
   * - ``link_req_ready``
     - 1
     - out
     - west
     - the block takes the header in this cycle if ``link_req_valid`` is high
   * - ``link_rsp_valid``
     - 1
     - out
     - west
     - a response beat is offered
   * - ``link_rsp_data``
     - 64
     - out
     - west
     - response beat of one or two records
   * - ``link_rsp_ready``
     - 1
     - in
     - west
     - the adapter takes the beat in this cycle
   * - ``homeN_req_valid``
     - 1
     - out
     - north (N = 0 to 3), south (N = 4 to 7)
     - one-cycle request to home N
   * - ``homeN_req_reserved``
     - 1
     - out
     - as above
     - the request is sent on a reserved credit
   * - ``homeN_req_data``
     - 128
     - out
     - as above
     - home request record
   * - ``homeN_rsp_valid``
     - 1
     - in
     - as above
     - one-cycle response from home N
   * - ``homeN_rsp_data``
     - 16
     - in
     - as above
     - home response record
   * - ``homeN_shared_credit``
     - 1
     - in
     - as above
     - one-cycle pulse that returns one shared credit
   * - ``homeN_reserved_credit``
     - 1
     - in
     - as above
     - one-cycle pulse that returns one reserved credit
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``
     - 
     - in, out, in, in
     - east
     - write address channel (``axi_awprot`` is ignored)
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - 
     - in, out, in, in
     - east
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 
     - out, in, out
     - east
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``
     - 
     - in, out, in, in
     - east
     - read address channel (``axi_arprot`` is ignored)
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - 
     - out, in, out, out
     - east
     - read data channel
   * - ``clk``
     - 1
     - in
     - east
     - core clock, 900 MHz in function, 100 MHz in scan shift
   * - ``axi_clk_en``
     - 1
     - in
     - east
     - from the die's clock divider, high in the core cycle before each ``axi_clk`` rising edge
   * - ``rst_core_n``
     - 1
     - in
     - east
     - core reset, active low, asynchronous to ``clk``
   * - ``rst_axi_n``
     - 1
     - in
     - east
     - AXI4-Lite domain reset, active low, asynchronous to ``clk``
   * - ``scan_en``
     - 1
     - in
     - east
     - scan shift enable, low in function
   * - ``scan_in``
     - 8
     - in
     - east
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - east
     - scan chain outputs, tied low until scan insertion

The valid/ready ports follow the usual rule: a transfer happens on a rising edge where both are high, a source never
waits for ready before raising valid, and valid with its data stays unchanged until the transfer. ``link_req_ready``
and ``link_rsp_ready`` may change in any cycle.

Outside reset, ``link_req_ready`` is low while the two-entry skid at the port is full, while free entries exist but
no bank that has one has room in its write buffer, or while the response queue cannot take a reject record. When
no entry is free at all, requests are not held at the port but rejected with cause 5. With the homes
answering and ``link_rsp_ready`` high, it is never low for more than 64 cycles in a row. ``link_rsp_ready`` may be held
low for any time. Records then wait in the response queue, completions wait in the home response queues, dispatch
stops when a home's response slots are used up, and admission stops when no reject record can be queued. No record is
lost.

Link request header
-------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - opcode
     - bits 7:6 must be zero, bits 5:0 are passed through
   * - 13:8
     - source
     - requesting source, 0 to 63
   * - 15:14
     - reserved
     - passed through
   * - 27:16
     - tag
     - link tag, returned in the response record and not sent to the home
   * - 31:28
     - reserved
     - passed through
   * - 79:32
     - address
     - byte address; address bits 8:6 (header bits 40:38) select the home
   * - 127:80
     - attributes
     - passed through

Home request record
-------------------

``homeN_req_data`` is the request header with the tag field replaced. Bits 24:16 carry the tracker entry index and bits
27:25 are zero. Every other bit equals the header bit as received. ``homeN_req_reserved`` is high when the request uses
a reserved credit, and then home N must accept it.

Home response record
--------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - entry
     - the tracker entry index that the request carried
   * - 9
     - retry
     - 1 for retry, 0 for accept
   * - 13:10
     - status
     - home status, returned to the link with an accept
   * - 15:14
     - reserved
     - ignored

A home sends one response for each request that it receives, with an index that it holds at that moment, and never a
retry for a reserved request. Responses have no back-pressure.

Link response beat
------------------

A beat carries record 0 in bits 31:0 and record 1 in bits 63:32. Record 1 may be empty (kind 0, all bits zero), record 0
never is. Records leave in the order in which they were queued.

.. list-table::
   :header-rows: 1

   * - bits of a record
     - completion (kind 1)
     - reject (kind 2)
   * - 1:0
     - kind, 1
     - kind, 2
   * - 7:2
     - source
     - source
   * - 19:8
     - tag
     - tag
   * - 23:20
     - home status
     - reject cause
   * - 26:24
     - home
     - home decoded from the header
   * - 29:27
     - retries, saturating at 7
     - zero
   * - 31:30
     - zero
     - zero

Reject causes
-------------

A request is rejected at admission, and a reject record is queued for it, for the first of these that applies. The
checks are made in this order, against the state after every earlier request has been admitted or rejected.

.. list-table::
   :header-rows: 1

   * - cause
     - condition
   * - 1
     - the opcode is unsupported (header bits 7:6 not zero)
   * - 2
     - the source already holds ``SOURCE_QUOTA`` entries
   * - 3
     - the home already holds ``HOME_QUOTA`` entries (values above 64 act as 64), not counting entries held by
       reservations
   * - 4
     - the home's new-request queue is full, counting slots held by reservations
   * - 5
     - no tracker entry is free, counting entries held by reservations

A request that matches a valid reservation of its source for its home skips causes 2 to 5 and is always admitted. It
uses the entry, the new-request queue slot and the reserved credit that the reservation holds, and is sent with
``homeN_req_reserved`` high. A request with an unsupported opcode is rejected with cause 1 even when it matches a
reservation, which stays for a later request. Causes 2 to 5 count as rejections toward starvation, cause 1 does not. An
entry admitted on a reservation counts toward its source's and home's occupancy like any other, so a source can hold
``SOURCE_QUOTA`` entries plus those admitted on reservations and still held. Which free entry a request is given is
not specified, so a testbench must not predict entry indices. The tracker bank of an entry is its index bits 1:0, and
two successive allocations use different banks whenever another bank has a free entry and room in its write buffer.

Flow of a request
-----------------

An admitted request is written to a tracker entry and queued for its home. It is dispatched when the arbiter picks it,
which needs a credit of home N (shared, or reserved for a reserved request) and a free response slot of home N. The
arbiter makes one dispatch per cycle over all homes, so at most one ``homeN_req_valid`` is high in a cycle. An entry and
its credit are in use until the home's response arrives. An accept frees the entry and queues a completion record. An
admitted request's new-request queue place is free again for every request taken at or after the edge at which its home
takes it, and its entry, with its count toward its source and home, for every request taken at or after the edge at
which its completion record is taken at the link port. A request taken earlier may find them held or free. A retry
increments the entry's retry count and puts the entry back in its home's retry queue, to be dispatched again on a shared
credit. When the retry count reaches or exceeds ``RETRY_LIMIT`` (if not zero) the entry moves to its home's waiting
register instead, if that register is empty, and is sent next on a reserved credit, which the home must accept. A
waiting entry has the first claim on its home's reserved credits.

Uncontended, a request is taken by home N at the fifth rising edge after its link handshake edge, at the latest the
seventh. The block sustains one dispatch per cycle and three admitted requests in four cycles while homes retry a
quarter of dispatches.

Throttling and escalation
-------------------------

Each source has a rejection count and the stamp of its first rejection since its count was last cleared, and it
remembers the home of that first rejection. A source is starved when its count reaches ``STARVE_THRESHOLD``. When
escalation is enabled, the escalation unit picks the starved source with the oldest first-rejection stamp among those
whose remembered home has a reserved credit free (not claimed by a waiting entry) and for which a tracker entry and a
new-request queue slot are free. It takes one reserved credit of that home and holds one entry and one queue slot, and
records a reservation for that source and that home. A starved source that is the oldest eligible one, with its
home's reserved credit, an entry and a queue slot free, is given its reservation within 400 cycles of that moment or of
the last write that changed ``STARVE_THRESHOLD`` or ``CONTROL`` bit 0, whichever is later. Such a write discards the
pass over the sources' records that is under way. A pass takes 64 cycles and one more for each first-rejection stamp
written, so writes that change either value more often than once a pass hold off every reservation. The reservation
lasts at least ``INFLIGHT_WINDOW`` cycles and ends no more than 64 cycles later. A source holds at most one reservation. Taking the reserved credit costs no dispatch
slot. Clearing ``CONTROL`` bit 0 stops new reservations and leaves those already made to be used or to expire. A change
of ``INFLIGHT_WINDOW`` applies to reservations made after it.

A reservation ends in one of two ways:

* used: the source's next request to that home within the window is admitted on it;
* expired: the window ends unused, and the reserved credit, the entry and the queue slot are released.

Either way, and on every normal admission of the source, the source's rejection count and first-rejection stamp are
cleared. Waiting ages are taken from 16-bit stamps modulo 2^16 and saturate at 2^15 cycles, so a younger source is
never seen as older. Sources whose waiting ages have both reached 2^15 cycles count as equally old, and the lower source
number goes first.

Home credits
------------

Each home has a shared and a reserved credit counter, both zero after a core reset. A pulse on ``homeN_shared_credit``
or ``homeN_reserved_credit`` adds one. A home may grant at most 64 shared and 8 reserved credits at once, and returns
a credit no earlier than the response to the request that used it. Each home must grant at least one reserved credit,
because an entry that reaches the retry limit waits for one. A home sends no credit pulse and no response until
``rst_core_n`` has been high for 8 ``clk`` cycles, so that the block, whose reset is released at most 3 cycles after
the pin, counts every credit. Home inputs are ignored while the core is in reset.

Register map
------------

Registers are 32 bits wide at 4-byte aligned addresses, and address bits 1:0 are ignored. Byte strobes are honoured.
Addresses not listed read as zero and ignore writes, and so do the bits outside a register's listed field. Every
response is OKAY. The slave serves one write and one read at a time, and a master waits for each response, whose latency
is not fixed. Configuration registers are in the AXI4-Lite domain and keep their values across a core reset. The core
uses a written value from the cycle of the write response at the latest. Counters are in the core domain, wrap at 2^32,
and clear on a core reset. While the core is in reset, counters and ``HOME_CREDITS`` read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x43414C41
     - block identifier
   * - 0x004
     - ``ENTRIES``
     - RO
     - ``TRACKER_ENTRIES``
     - tracker entries built
   * - 0x010
     - ``SOURCE_QUOTA``
     - RW, bits 9:0
     - 32
     - entries that one source may hold
   * - 0x014
     - ``HOME_QUOTA``
     - RW, bits 6:0
     - 64
     - entries that one home may hold, at most 64
   * - 0x018
     - ``STARVE_THRESHOLD``
     - RW, bits 7:0
     - 8
     - rejections that make a source starved, 0 acts as 1
   * - 0x01C
     - ``RETRY_LIMIT``
     - RW, bits 7:0
     - 4
     - retries after which an entry waits for a reserved credit, 0 never
   * - 0x020
     - ``INFLIGHT_WINDOW``
     - RW, bits 15:0
     - 256
     - reservation lifetime in ``clk`` cycles, 0 acts as 1
   * - 0x024
     - ``CONTROL``
     - RW, bit 0
     - 1
     - escalation enable
   * - 0x040
     - ``CNT_ADMITTED``
     - RO
     - 0
     - link requests admitted
   * - 0x044
     - ``CNT_REJECTED``
     - RO
     - 0
     - link requests rejected
   * - 0x048
     - ``CNT_DISPATCHED``
     - RO
     - 0
     - home requests sent
   * - 0x04C
     - ``CNT_ACCEPTED``
     - RO
     - 0
     - home accepts received
   * - 0x050
     - ``CNT_RETRIED``
     - RO
     - 0
     - home retries received
   * - 0x054
     - ``CNT_RESERVED``
     - RO
     - 0
     - reservations made
   * - 0x058
     - ``CNT_RESERVATION_USED``
     - RO
     - 0
     - reservations used
   * - 0x05C
     - ``CNT_RESERVATION_EXPIRED``
     - RO
     - 0
     - reservations expired
   * - 0x060
     - ``LATENCY_MAX``
     - RO, bits 15:0
     - 0
     - longest time from the link handshake to the home accept, in ``clk`` cycles
   * - 0x080 + 4N
     - ``HOME_CREDITS[N]``
     - RO
     - 0
     - bits 6:0 shared credits held, bits 11:8 reserved credits held, less those taken by reservations

``LATENCY_MAX`` holds the largest request latency since the core reset. A request's latency is the number of ``clk``
edges from the edge at which its link handshake completes to the edge at which the home accept for it is taken at the
pins, counted modulo 2^16, so a request held for more than 65,535 cycles counts modulo 2^16. A retried request counts
from its handshake to its final accept. An accept is included at the latest once the responses queued before it have
been handled. An AXI4-Lite reset alone leaves the register unchanged.

A counter read returns the count at one core edge from two edges before the read address is taken to the edge at which
the read data is taken. Every event in the core domain is counted once, whichever core edge it falls on.

Clocks and resets
-----------------

``axi_clk`` rises on each rising edge of ``clk`` at which ``axi_clk_en`` was high in the cycle before. The die's divider
drives ``axi_clk_en`` high every second cycle, keeps it running through both resets, and clocks the AXI4-Lite master
from the same divider, so both sides agree on which core edges are ``axi_clk`` edges.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
     - ports held while it acts
   * - ``rst_core_n``
     - 8 ``clk`` cycles
     - every core-domain register: link ports, tracker state, queues, credits, reservations, counters
     - ``link_req_ready`` and ``link_rsp_valid`` low, home requests idle, home inputs ignored
   * - ``rst_axi_n``
     - 8 ``clk`` cycles, with ``axi_clk_en`` running
     - the AXI4-Lite slave and the configuration registers
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` low

Each reset is synchronized on ``clk`` by two flops and acts synchronously. ``rst_core_n`` takes effect two or three
``clk`` cycles after the pin falls and is released two or three cycles after the pin rises. ``rst_axi_n`` takes effect
at the first ``axi_clk`` edge after its synchronizer, two to four ``clk`` cycles after the pin falls, and is released
into the AXI4-Lite domain on an ``axi_clk`` edge. The slave accepts transfers again no more than 4 ``axi_clk`` cycles
after the pin rises. ``rst_core_n`` also resets the adapter's and the homes' interfaces of this link slice. A request or
beat that was in flight when either reset acted is lost.

A core reset alone leaves the configuration registers and any AXI4-Lite transfer in progress untouched. An AXI4-Lite
reset alone returns the configuration registers to their reset values, which the core uses from the next cycle, and
leaves requests in the core running.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests to the same address
     - the block keeps no address state, and the homes may see them in either order
   * - requests of one source to different homes
     - completions may return in any order
   * - two homes eligible in one cycle
     - the arbiter picks one in round-robin order, the order is otherwise free
   * - a waiting entry, a reserved request, a retry and a new request of one home
     - picked in that order
   * - escalation and a waiting entry want a home's last reserved credit
     - the waiting entry takes it
   * - a request uses a reservation in the cycle in which the window ends
     - the request uses it, and nothing is released
   * - a tracker write and a dispatch read of the same bank in one cycle
     - the write waits in the bank's write buffer, and the entry is not dispatched before its write retires
   * - escalation and a link request want the last free entry or queue slot in one cycle
     - escalation takes it if it holds a pick past the pick's first cycle, so that a reservation can still be made while
       a home's queue stays full, and the link request takes it otherwise. A new pick is made every 8 cycles. The end
       of a pass over the 64 sources' records, a reservation and a dropped pick each clear the pick, and escalation
       then has no claim for the next 9 cycles. Between reservations and without first-rejection stamp writes, it has
       no claim in 15 of every 64 cycles.
   * - a request arrives in the cycle in which its source's reservation is recorded
     - the request goes through normal admission and the reservation stays for a later request
   * - responses from several homes in one cycle
     - each lane takes one response a cycle, homes 0 to 3 in one lane and 4 to 7 in the other, queued per home
   * - completions from both lanes in one cycle
     - the order is free
   * - a completion and a reject record queued in one cycle
     - the order is free
   * - an AXI4-Lite write and a read of the same register
     - a read whose address is taken at or after the edge at which the write's address and data are both taken returns
       the written value
   * - a counter read and a counted event in the same cycle
     - the read may or may not include the event
