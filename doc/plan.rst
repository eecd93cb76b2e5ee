Calella-HA specification
========================

Calella-HA is the request throttling home that sits between one die-to-die link adapter and eight home ports of the
chiplet server I/O die. The die carries eight copies, one for each compute-die link. Remote requests arrive as 128-bit
headers, are held in a tracker of ``TRACKER_ENTRIES`` entries, and are sent to the homes at up to one dispatch per
cycle. A home accepts a request or asks for a retry. Retried requests wait in per-home retry queues, and a source that is
refused too often is given a reserved tracker entry and a reserved home credit by the escalation unit. Completions and
reject records return to the adapter on a 64-bit port. Thresholds, quotas and counters are reached through an AXI4-Lite
slave.

The block is one flat partition on ASAP7 with 13 SRAM macros. It is built with 384 tracker entries, and at that size
its synthesis gives about 100,000 standard cells (run r01). It runs at 900 MHz on ``clk`` (1111 ps), with a 450 MHz
AXI4-Lite clock taken from the same tree. Because the I/O die also ships in an always-on network-edge part rated for
ten years at high junction temperature, the block is signed off with aging derates at the SS corner (0.63 V, 100 C). Ports, records, registers and reset behaviour are specified in the Interface
page, which is the contract for verification. This page gives the design that meets it.

Normal operation
----------------

Data flow
~~~~~~~~~

A header taken into the west port register is decoded and classified in the next cycle. Admission then either allocates
a tracker entry or queues a reject record for the adapter. An admitted header is written to its tracker bank, and its
entry index joins the new-request queue of its home. Each cycle the arbiter in ``dispatch`` picks one entry over all
eight homes, reads its header from the tracker, and sends it through the crossbar into the output register of its home.

Home responses enter through eight input registers into per-home response queues, which two response lanes drain. An
accept frees the entry and queues a completion record. A retry increments the entry's retry count and pushes the entry
onto its home's retry queue, from which the arbiter dispatches it again. Completions and reject records leave through
``link_egress``, up to two records in each 64-bit beat.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - unit
     - function
     - main state
   * - ``link_ingress``
     - west port register and two-entry skid, decode and classification, admission, allocation, reject records, source
       and link tag of each entry
     - skid, occupancy per source and per home, 18 flops per entry for source and tag
   * - ``free_list``
     - one free bit per entry and the bank pointer. Entries held by reservations are counted, not named.
     - ``TRACKER_ENTRIES`` flops
   * - ``tracker``
     - four banks of two ``fakeram7_128x64`` side by side (header bits 63:0 and 127:64), a two-entry write buffer per
       bank
     - 8 macros, write buffers
   * - ``dispatch``
     - new-request queues, retry heads and retry-limit waiting registers of each home, credit counters of every home,
       one arbitration per cycle, tracker read, bank select, crossbar, eight home output registers
     - credit counters, queues, 8 output registers of 130 bits
   * - ``response``
     - eight home input registers and response queues, two lanes (homes 0 to 3 and homes 4 to 7) that each take one
       response per cycle
     - response queues, retry queue pointers
   * - ``retry_queue``
     - eight FIFOs of 64 entry indices, homes 0 to 3 in one ``fakeregfile_64x64`` and homes 4 to 7 in the other, one
       16-bit lane per home chosen by the write mask
     - 2 macros
   * - ``age_table``
     - allocation stamp and retry count of each entry (32 bits, two entries per word), entries split by index over two
       ``fakeregfile_128x64``. The allocation stamp is the time of the link handshake and gives ``LATENCY_MAX``. The
       response lanes have priority on every port, and allocation stamps wait in a small buffer.
     - 2 macros
   * - ``escalation``
     - rejection count, remembered home and first-rejection stamp of each source, oldest pick among eligible starved
       sources, reservations and their expiry
     - ``fakeram7_64x28`` with the first-rejection stamps, reservation valid, home and expiry in flops
   * - ``link_egress``
     - completion and reject queue, west response register, packing of two 32-bit records into a beat
     - queue
   * - ``axi_regs``
     - AXI4-Lite slave on ``axi_clk`` with the configuration registers. Event counters count on ``clk`` and are read
       through a holding register that is stable for a whole ``axi_clk`` cycle.
     - registers, counters

Every macro is reached through a wrapper (``sram_*``), every clock gate through ``clock_gate`` around an ``ICGx*`` cell
with its test enable on ``scan_en``, and every synchronizer through ``sync_*``. There is one module per file. The
Microarchitecture page describes each unit in detail.

Pipeline
~~~~~~~~

Cycles are counted from the rising edge at which the link handshake completes (cycle 0, header captured in the west port
register). The uncontended flow is this.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - stage
   * - 1
     - decode, classification, admission and allocation
   * - 2
     - tracker write, per-entry flops set, index pushed to the home's new-request queue (or a reject record queued)
   * - 3
     - arbitration, which checks the home's credit, picks the entry and decrements the credit in this one cycle
   * - 4
     - tracker read (218 ps typical), bank select and crossbar, captured in the home output register
   * - 5
     - ``homeN_req_valid`` high at the pin

Five cycles fit the limit of seven. The two spare cycles can pay for one register stage between the array and a far home
register, and for one cycle of write-buffer wait. A tracker write that meets a dispatch read of its bank waits in the
write buffer and retires in the next cycle in which the bank is idle. The arbiter does not pick an entry whose write is
still in the buffer. The credit loop and the seven-cycle latency are set by the reservation window, so further
pipelining cannot remove them.

Rated rates
~~~~~~~~~~~

The block sustains one dispatch per cycle while homes retry a quarter of dispatches. Each request then needs 4/3
dispatches on average, so one dispatch per cycle carries 0.75 new requests per cycle. The table gives the demand on each
resource at that load. Every resource has at least the demanded capacity, and the short bursts are absorbed by the
queues named.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - resource
     - demand per cycle at the rated load
     - capacity per cycle
   * - link request port
     - 1 offered, 0.75 admitted
     - 1
   * - arbiter and crossbar
     - 1 dispatch
     - 1
   * - tracker banks
     - 1 read and 0.75 writes
     - 4 accesses, one per bank, with a two-entry write buffer per bank
   * - response lanes
     - 1 response, in bursts when several homes answer together
     - 2, one per lane, with 16 queue slots per home
   * - age tables
     - 1 read (every response reads the retry count) and 1 write (0.75 allocation stamps and 0.25 retry counts)
     - 2 reads and 2 writes when the two accesses fall in different macros
   * - retry queues
     - 0.25 pushes and 0.25 pops
     - one push and one pop per macro
   * - link egress
     - about 1 record (0.75 completions and the rejects)
     - 2 records in one beat

The testbench's sustained workload run measures these rates at the pins. In the sign-off bench run on the RTL of
commit a94c515 it gave 1000 dispatches and 750 home accepts per thousand cycles. In the same bench the uncontended case
of the admission run took 5 cycles from the link handshake to ``homeN_req_valid``.

The tracker banks hold only because allocation rotates. With a lowest-bank-first free list every entry would sit in
bank 0, and a write and a read would meet in nearly every cycle. The bank of an entry is its index bits 1:0. A bank is
eligible when it has a free entry and room in its write buffer, counting the write already in stage two. The bank
pointer takes the first eligible bank after the bank of the previous allocation, and that bank again only when no
other bank is eligible. Successive allocations therefore use different banks whenever another bank has a free entry
and write-buffer room, and a write meets the dispatch read of its bank in about a quarter of cycles and waits one cycle
in the write buffer. The fallback to the previous bank means that rotation alone never holds a request.

A dispatch to home N needs a credit of home N and a free slot in home N's response queue, counting responses still
outstanding, because home responses have no back-pressure. The response queue therefore never overflows, and a full
egress queue stops dispatch through the same rule.

Ingress holds the link (``link_req_ready`` low) in two cases only: entries are available but no bank that has one has
write-buffer room, or the egress queue lacks room for three records. A full tracker does not hold the link. A request
without a reservation is then decided at once and rejected with cause 5, unless an earlier cause applies.

Capacity
~~~~~~~~

Per-cycle rates do not depend on ``TRACKER_ENTRIES``. In-flight capacity does, by Little's law. At 0.75 admissions per
cycle, the 384 entries built cover a mean residence of 512 cycles from admission to completion, and 512 entries would
cover 683 cycles. The 16 response slots of a home cover a home round trip of 128 cycles when dispatches are spread evenly
over the eight homes, and 16 cycles when one home takes every dispatch.

The stores behind admission are sized so that every entry can be held at once. A home that holds back its responses
fills its new-request queue and its 16 response slots, and takes no more. Each new-request queue therefore has
``TRACKER_ENTRIES`` / 8 - 16 places, rounded up, so that the eight homes together hold every entry.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - new-request queue places per home
     - queue places and response slots of eight homes
   * - 384 (built)
     - 32
     - 384
   * - 512
     - 48
     - 512

A home's entry quota is at most 64, so its retry queue of 64 cannot overflow.

Throttling and escalation
~~~~~~~~~~~~~~~~~~~~~~~~~

Ingress rejects a request, with a reject record to the adapter, when its source or home is over quota, its home's
new-request queue is full, or no entry is free for it. The link therefore never stalls behind one busy home or a full
tracker. The causes, their order and their record are given in the Interface page.

A counted rejection (causes 2 to 5) increments the source's rejection count. The first one after the count was cleared
also stamps the time and sets the source's remembered home, which later rejections leave as it is. A source is starved
when its count reaches ``STARVE_THRESHOLD``. The escalation unit picks the oldest starved source whose remembered home
has a reserved credit free and for which an entry and a new-request queue slot are free. It asks ``dispatch``, which
owns every credit counter, for one reserved credit of that home as one more arbitration candidate, holds one entry and
one queue slot by count, and records the reservation. Only that source's next request to that home can use it, and it
is admitted whatever the quotas and queue space. Other requests of the source go through normal admission. A starved
source that is the oldest eligible one gets its reservation within 400 cycles of that moment or of the last write that
changed ``STARVE_THRESHOLD`` or ``CONTROL`` bit 0, whichever is later.

A reservation lasts at least ``INFLIGHT_WINDOW`` cycles and ends at most 64 cycles later. When it ends unused, the
credit, the entry and the slot are released, and the source's rejection count and stamp are cleared so that a silent
source cannot take the reservation again and again. If a request uses a reservation in the cycle in which it would be
released, the use wins. When escalation and a link request want the last free entry or new-request queue place in the
same cycle, escalation takes it if its pick can claim in that cycle, because a home whose queue stays full would
otherwise never get a reservation. The pick cannot claim in about one cycle in four, and the link request then takes
the entry or place. The Interface page's table of requests that meet gives those cycles.

The remembered home is that of the first rejection, not the latest. A source whose later rejections land on a home
without a free reserved credit would otherwise be passed at its first home without limit, as the pipeline model showed.

Waiting ages are taken from 16-bit stamps modulo 2^16 and saturate at 2^15 cycles, so a younger source is never seen as
older. Two sources that have both waited 2^15 cycles or more rank equal, and the lower source number goes first.

Valid, home and expiry of each reservation are reset flops. The ``fakeram7_64x28`` macro holds the first-rejection
stamps, and a stamp is read only for a source that has had a rejection since its count was cleared, so the unreset macro
contents never decide anything.

An entry that reaches ``RETRY_LIMIT`` moves to its home's waiting register and has the first claim on that home's next
reserved credit. Escalation takes a home's last reserved credit only when no entry waits there. Every home must
therefore grant at least one reserved credit.

The retry, reservation, credit and reset rules are model-checked in Murphi, as described in the Protocol models page.

Memories
--------

None of the macros ships a usable simulation model, so each wrapper has its own. All figures below come from the kit's
typical-only views (0.7 V, 25 C) and are estimates at the SS corner. Power is the specification's figure per macro.

.. list-table::
   :header-rows: 1
   :widths: 18 18 7 14 10 8 25

   * - use
     - macro
     - count
     - size (um)
     - read (ps, typical)
     - power (mW)
     - placement
   * - tracker headers
     - ``fakeram7_128x64`` (1RW)
     - 8
     - 16.72 x 21.60
     - 218
     - 1.5
     - centre array, two rows of two banks
   * - retry queues
     - ``fakeregfile_64x64`` (1R1W, write mask)
     - 2
     - 8.36 x 28.00
     - 218
     - 0.8
     - one north and one south of the array, on its centre line
   * - age stamps and retry counts
     - ``fakeregfile_128x64`` (1R1W)
     - 2
     - 8.36 x 33.60
     - 218
     - 1.5
     - east of the array, beside the response lanes
   * - first-rejection stamps
     - ``fakeram7_64x28`` (1RW)
     - 1
     - 14.63 x 6.00
     - 218
     - 0.8
     - with escalation, between ingress and the array

The 13 macros take 4,007 um2 and 17.4 mW. The count is fixed, so all other storage is in flops. Every macro has its pins
on one edge on M4, and its inputs need about 50 ps of hold at every corner, so a few hold buffers per input are
expected.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``clk`` is the only clock input. ``axi_clk`` is the output of a ``clock_gate`` on the core tree that ``axi_clk_en``
enables, and the SDC declares it as a generated clock on that pin with a period of 2222 ps. One tree serves both
clocks, so crossings between them are ordinary timed paths with no synchronizer. ``axi_clk_en`` comes from the die's
divider that also clocks the AXI4-Lite master, so the AXI4-Lite ports are timed against ``axi_clk`` at the boundary and
both sides agree on which ``clk`` edges are ``axi_clk`` edges.

Resets
~~~~~~

``rst_core_n`` and ``rst_axi_n`` are active low and asynchronous to the block. Each passes through a two-flop
synchronizer on ``clk`` and then acts synchronously, so every functional register is a plain scan flop (the ASAP7 scan
flops have no asynchronous reset). ``rst_axi_n`` is released into the AXI4-Lite domain on an ``axi_clk`` edge. The
minimum lengths in the Interface page cover the synchronizer, one cycle of synchronous clearing and, for ``rst_axi_n``,
the wait for an ``axi_clk`` edge.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan uses 8 chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, balanced by length and stitched by placement. The
scan ports are in the RTL from the start, with ``scan_out`` tied low until scan insertion. In shift, ``scan_en`` opens
every clock gate through its test enable, including the ``axi_clk`` gate, and every register shifts on ``clk`` at
100 MHz. No chain ends on the first stage of a synchronizer.

An ASAP7 ICG whose test enable is held at 1 passes no rising edge in OpenSTA, so shift timing with ``scan_en`` held
high leaves the gated registers untimed in the flow while sign-off times them. The flow therefore repairs hold with
``scan_en`` free. The chains are ordered by leaf net after the clock tree (Scan order, below), so a link rarely
joins two clock branches.

Modes and derates
~~~~~~~~~~~~~~~~~

Every mode is checked for setup and hold at the SS corner (0.63 V, 100 C) and the FF corner (0.77 V, 0 C). Setup
uncertainty is 35 ps and hold uncertainty 10 ps in every mode.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 18 16 20

   * - mode
     - ``clk`` period (ps)
     - ``scan_en``
     - cells, late / early
     - nets, late / early
     - macros, late / early
   * - ``func``
     - 1111
     - 0
     - 1.113 / 0.95
     - 1.05 / 0.95
     - 1.166 / 0.90
   * - ``func_fresh``
     - 1111
     - 0
     - 1.05 / 0.95
     - 1.05 / 0.95
     - 1.10 / 0.90
   * - ``shift``
     - 10000
     - free
     - 1.113 / 0.95
     - 1.05 / 0.95
     - 1.166 / 0.90
   * - ``shift_fresh``
     - 10000
     - free
     - 1.05 / 0.95
     - 1.05 / 0.95
     - 1.10 / 0.90

In the shift modes ``scan_en`` is a timed input, since the tester raises and lowers it between shift and capture
cycles at the shift period.

The aged late derate on cells is the 5 % OCV times the 6 % aging, 1.05 x 1.06 = 1.113, and it applies to clock cells as
well. Hold in an aged mode therefore sees the capture clock aged and the launch path fresh, which is the most
pessimistic form of aging on clock cells only. The macros have typical views only, so they take 10 % where cells take
5 %, giving 1.10 x 1.06 = 1.166 late in the aged modes and 0.90 early in all. The grade script adds these derates to the
installed kit at build time and only tightens limits and restricts the clock layers, so the kit's decks still apply.

Timing budgets
--------------

Each budget inside the block is the period less the delay outside it and the setup uncertainty of 35 ps. The AXI4-Lite
ports leave 40 % of the 2222 ps ``axi_clk`` period outside (889 ps), and ``axi_clk_en`` leaves 40 % of the ``clk``
period (444 ps) before the clock gate.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - path
     - period (ps)
     - outside (ps)
     - inside (ps)
   * - link input to port register, and port register to link output
     - 1111
     - 720
     - 356
   * - home inputs to input registers, and output registers to home outputs
     - 1111
     - 500
     - 576
   * - AXI4-Lite ports
     - 2222
     - 889
     - 1298
   * - ``axi_clk_en`` to the enable of the ``axi_clk`` gate
     - 1111
     - 444
     - 632
   * - tracker read to home output register
     - 1111
     - none
     - 1076, of which the derated macro read takes 254
   * - credit check, arbitration and credit decrement
     - 1111
     - none
     - 1076

The link budget is the tightest, so ``link_req_ready`` and ``link_rsp_valid`` come straight from registers, and the port
registers lie within a few microns of the west pins with decode and allocation behind them. The tracker read is 218 ps in
the typical view, 1.10 x 1.06 x 218 = 254 ps derated. That leaves 822 ps for bank select, the eight-way crossbar, the
wire to a home register on either edge and its setup. A crossing of 160 um on M4 costs about 60 ps by the same
repeated-wire model used for the clock trunk below, and roughly twice that with the library's buffer delays, so most of
the 822 ps is left for logic. This rests on the typical-only macro view and is an estimate.

Sizes and margins
-----------------

The plan's first estimate, about 22,000 flops and 10,500 um2 of cells at 512 entries, proved low. The first full
synthesis at 512 entries gave 90,882 cells and 16,424 um2 (commit 01bf2fe). Per-entry source and tag flops and the
free list dominate, so ``TRACKER_ENTRIES`` is built at 384, the smallest accepted size, which comes nearest the plan.
Rates hold at any size. The ``LATENCY_MAX`` arrival times and the deeper new-request queues were added after that
synthesis. Runs r01 and r02 measured the RTL of commit 48422d4 at 384 entries, and run r03 the RTL of commit 5d8a250,
which carries the later timing changes.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - plan
     - r01
     - r02
     - r03
   * - cells after synthesis
     - about 50,000
     - 100,695
     - same netlist
     - 110,910
   * - flip-flops
     - 16,000 to 20,000
     - 22,293
     - 22,293
     - 22,346
   * - clock gates
     - 
     - 900
     - 900
     - 898
   * - cell area after synthesis
     - 
     - 13,861 um2
     - 
     - 
   * - cell area after the scan swap
     - about 10,000 um2
     - 15,487 um2
     - 
     - 
   * - cell area after placement and repair
     - 
     - 18,180 um2
     - 17,060 um2
     - 17,818 um2
   * - core
     - about 200 by 135 um
     - 237.33 by 158.22 um
     - 237.33 by 158.22 um
     - 243.00 by 162.00 um
   * - scan chain length
     - 2,000 to 2,500
     - 2,786 or 2,787
     - 2,786 or 2,787
     - 
   * - SLVT share of placed cells
     - at most 25 %
     - 6.6 %
     - 0.3 %
     - 

The largest flop groups follow from the RTL at 384 entries. Source and tag take 384 x 18 = 6,912 flops, the
new-request queues 8 x 32 x 10 = 2,560, the arrival times of the response queues 8 x 16 x 16 = 2,048, and the tracker
write buffers 4 x 2 x (128 + 7) = 1,080. The flop count and the chain length are above the budgets of the design
review (R9), and no smaller accepted size is left to recover them.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit a94c515. From freeze on, an RTL change needs a reason from a report, a review finding or a
failing test, and is recorded with it. The outline is derived from the frozen netlist and is kept from here on. The
figures below are those of the floorplan stage of run r05 (the frozen RTL, 104,226 cells and 22,346 flops after
synthesis).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after the scan swap
     - 15,723.5 um2 (14,094.5 um2 synthesized, 1,629.0 um2 added by the scan swap)
   * - macros, 13
     - 4,006.9 um2
   * - core at 52 % and 1.5:1, whole row pairs
     - 238.95 by 159.30 um (38,064.7 um2, 51.8 %)
   * - die, with 1.62 um west and east and 1.08 um north and south
     - 242.19 by 161.46 um
   * - die area (die_area_um2)
     - 39,104.0

Placement and repair raise the utilization to about 56 % (r04), which leaves room for the clock tree, hold repair and
routing. Figures that involve the SRAMs rest on their typical-only views and are estimates.

Changes after freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 7d6d690
     - ``link_ingress``: the second skid slot loads on every cycle with one header held, not only when the held header
       is not admitted. The slot is read only with two held, and it fills from one held only without admission, so
       the outputs are unchanged.
     - Sign-off of run r07, setup at SS in ``func``: the worst endpoint was the slot's clock-gate enable at -40.5 ps,
       through the admission decision (20 levels from ``entry_header[10]``).
   * - 67193cc
     - ``escalation``: a home's offer comes only from a sweep during which its reserved credit stayed free and no commit
       was made at it, and every offer is cleared after a drop, a threshold or enable change, or a commit that leaves
       its home with a reserved credit free. The home scan tests the credits and slots of the cycle before its round.
       The commit check and the sweep treat a source whose count clear is pending, or that is admitted normally in the
       checked cycle, as not starved.
     - Testbench runs at the ports (design review R23 and R24): a reserved credit that freed partway through a sweep
       gave the reservation to a younger, higher-numbered source, and a source that had just used its reservation was
       given a second one from the same starvation.
   * - 5a58f60
     - ``escalation``: a commit or a drop clears only its home's offer, and makes the sweep under way stale for that
       home only if the sweep had found the leaving source to be the oldest there and no later read ranks ahead of it.
       The read judged in the cycle of a commit is discarded. Until a sweep that is not stale for it ends, the home
       keeps the leaving source's offer as a guard that competes in the home scan, and a round whose oldest entry is
       a guard picks nothing. A sweep end clears the pick.
     - Testbench run at the ports (design review R25): a commit at one home that left it a reserved credit free
       cleared every home's offers and the sweep under way, so the oldest eligible source of another home waited past
       the 400-cycle bound of the Interface page.
   * - 6aa7006
     - Floorplan: the core keeps the outline of RTL freeze, 238.95 by 159.30 um.
     - The netlist of commit 5a58f60 is 58 um2 larger after synthesis, and sizing the core at 52 % of it would have
       added a row pair and broken the frozen die.

Floorplan
---------

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The core is a 1.5:1 rectangle, wide from east to west, at 52 % utilization of cells and macros, about 237 by 158 um
(see `Sizes and margins`_). It was derived from the synthesized netlist at RTL freeze, and the flow keeps that
outline for later netlists. Every macro is placed by query on its instance name. The tracker array is centred between the north and south edges, so both rows of home registers are equally far
from the bank select.

::

                    home0       home1       home2       home3
     +----------------------------------------------------------------+
     |        home 0-3 output, input and credit registers             |
     |                         [retry 0-3]                            |
   W | ingress |      [T0 lo|T0 hi]   [T1 lo|T1 hi]   | resp. |       | E
     | source  |                                      | lanes | [age0]|
     | and tag | [resv]  arbiter, queue heads,        |       | [age1]| AXI
     | egress  |         bank select                  |       |       |
     |         |      [T2 lo|T2 hi]   [T3 lo|T3 hi]   |       |       |
     |                         [retry 4-7]                            |
     |        home 4-7 output, input and credit registers             |
     +----------------------------------------------------------------+
                    home4       home5       home6       home7

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - macros
     - place
     - orientation
   * - tracker banks 0 to 3
     - a 2 by 2 array, banks 0 and 1 in the north row, its centre at 55 % of the core width. A bank's two macros face
       each other across a 10.8 um pin channel, and the banks of a row stand 14 um apart. A 21.6 um band between the
       rows holds the arbiter, the queue heads and the bank select.
     - low half ``MY``, high half ``R0``
   * - retry queues
     - homes 0 to 3 north of the array and homes 4 to 7 south of it, about 3 um away, on the array's centre line
       beside the arbiter. Each stands 28 um tall in its home band.
     - ``R0``
   * - age tables
     - east of the array beyond a 24 um band for the response lanes, one above the other about the core's centre line
     - ``R0``
   * - first-rejection stamps
     - 20 um west of the array on the core's centre line, between ingress and the array
     - ``R0``

Every macro has its pins on ``M4`` along one vertical edge, so no macro is turned. The age tables and the stamp macro
face west, toward their readers. Macros get 2 um halos, and the pin channels and the gaps between banks get soft
blockages.

Per-entry fields are placed by their reader. Apart from the free bits, the only per-entry flops are the source and link
tag, which sit in the west beside ingress and egress. The home of a queued entry is implied by its queue, and its
reserved flag travels in the queue place, so the arbiter needs no per-entry state. Home output registers sit in the band between the array and
their own edge, where both the read path and the 576 ps output budget keep slack.

Pins
~~~~

There are 1,521 signal pins.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 10 30

   * - edge
     - ports
     - pins
     - layer
     - order
   * - west
     - link request and link response
     - 196
     - M4
     - request (valid, header, ready) north of response (valid, data, ready)
   * - north
     - homes 0 to 3, 149 pins each
     - 596
     - M5
     - home 0 to home 3 from west to east, a quarter of the edge (about 57 um) per home
   * - south
     - homes 4 to 7, 149 pins each
     - 596
     - M5
     - home 4 to home 7 from west to east
   * - east
     - AXI4-Lite (112), ``clk``, ``axi_clk_en``, resets, ``scan_en``, ``scan_in``, ``scan_out``
     - 133
     - M4
     - ``clk`` at the middle of the edge, AXI4-Lite north of it, ``axi_clk_en``, test and resets south

Pins keep 6 um from the corners and are spread evenly over their span, each on a track of its layer. The north and south
edges carry a pin every 0.38 um. ``clk`` is an M4 pin. The clock tree's entry buffer stands beside it, and the short
net between them must route on M6 and M7 like the rest of the trunk, apart from the vias to the pin.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals and clocks route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2 rails, M5 and M6 straps
over the core and the macros (macro power pins are on M4), and an M8 and M9 mesh whose M9 straps are the block's supply
pins. The M6 straps are 0.544 um wide, the widest in M6's width table, at a 10.8 um pitch, and the M9 straps stand
10.8 um apart, since a register file's current otherwise runs along up to 15 um of M6 to the nearest stack to M9 (run
r07 read 3.8 to 4.0 % there). The M6 straps leave about 87 % of the M6 tracks free along the trunk and the horizontal H-tree branches, and M7 carries no
straps. Static IR drop is at most 2 % per rail, counted from the M9 pins. The macros draw 17.4 mW. The logic's power
is to come from the activity of the testbench's sustained workload run, and no power figure has been computed yet.

Clock distribution
~~~~~~~~~~~~~~~~~~

The clock enters at the middle of the east edge. Every clock net above the leaf drivers routes on M6 and M7, vias to
pins aside. An entry buffer at the pin drives a trunk on M6 that runs west to the centre of the core, and an H-tree of
four levels, alternating M7 (north and south) and M6 (east and west), reaches 16 ends. Each end feeds taps, and each
tap drives the leaf drivers near it. A leaf driver is either a buffer for a cluster of free-running registers or a
clock gate for a cluster of its own registers, so that every register is the same number of stages from the pin and
no delay cell is needed to balance gated against free branches. Macro clock pins get a buffer each, fed from the
nearest tap, level with the leaf drivers.

Repeaters are sized by the first-order repeated-wire model of "Scaling and Evaluation of Carbon Nanotube Interconnects
for VLSI Applications", section 4.1, equations (13) and (14). With a fanout of one, the segment length and the repeater
size (in minimum inverters) that minimize delay per length are

.. math::

   L_{opt} = \sqrt{\frac{5 R_{DRV} C_{DRV}}{R_W C_W}} \qquad W_{G,opt} = \sqrt{\frac{R_{DRV} C_W}{R_W C_{DRV}}}

where C_W = 2(C_P + C_C) is the wire's total capacitance per length. The minimum inverter is ``INVx1_ASAP7_75t_L`` in
the installed kit's LVT SS Liberty (``asap7sc7p5t_INVBUF_LVT_SS_nldm_220122``). Its input capacitance is 0.599 fF, and
its drive resistance, taken as the slope of its 50 % delay against load at a 20 ps input transition, is 5.06 kOhm rising
and 3.85 kOhm falling, 4.45 kOhm on average. The installed technology LEF (``asap7_tech_1x_201209.lef``) gives M6 and M7
a width of 32 nm and a pitch of 64 nm but no resistance or capacitance, so R_W and C_W were read from the platform's
layer RC settings (``$FLOW_HOME/platforms/asap7/setRC.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - quantity
     - M6
     - M7
   * - R_W (Ohm/um)
     - 11.86
     - 12.53
   * - C_W (fF/um)
     - 0.176
     - 0.147
   * - optimal segment L_opt (um)
     - 80
     - 85
   * - optimal repeater W_G,opt (x INVx1)
     - 10.5
     - 9.3
   * - model delay per segment (ps)
     - 22.6
     - 22.6
   * - model delay per length (ps/um)
     - 0.28
     - 0.27

At the optimum the segment delay is (4 + 2 sqrt(5)) R_DRV C_DRV = 22.6 ps on either layer. The repeater is
``BUFx12_ASAP7_75t_L``, whose output stage drives like about 11 minimum inverters (0.39 kOhm) while its input is only
1.16 fF. Every H-tree branch is at most 60 um, so each branch point needs one BUFx12 per branch and no repeater between.
The 118 um trunk exceeds L_opt and gets one repeater at its middle. Both trunk buffers are ``BUFx24``. In a trial of
run r07 a single ``BUFx24`` drove the whole trunk and its far end saw 49 ps, because the wire's resistance, which the
lumped figures below leave out, sets the far-end transition on a long net.

The Liberty tables check the slew limit. A BUFx12 driving 80 um of M6 and the next buffer (15.2 fF) has an output
transition of about 25 ps and a delay of about 35 ps at SS, against the 45 ps clock limit. Its transition reaches 45 ps
near 35 fF, about 190 um of M6, so delay and not slew sets the spacing. These figures use the platform's RC settings,
not extracted parasitics; the routed tree's slew is measured at every clock pin and is what sign-off judges.

Below the H-tree the structure follows the load. A flop's clock pin is 0.46 fF and a clock gate's 2.13 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - level
     - cells
     - rule
   * - last branch level
     - none
     - the third level's buffers (``BUFx24``) drive both branches of the fourth level to the ends
   * - end buffers
     - ``BUFx12``
     - at the end itself, one for each group of at least two of the end's taps, at most six an end
   * - taps
     - ``BUFx24``
     - the leaf drivers nearest each end in clusters of at most 14, a tap at each cluster's centre
   * - free leaf drivers
     - ``BUFx4f`` to ``BUFx24``
     - free registers near each end in clusters of at most 24
   * - gated leaf drivers
     - ``ICGx2`` to ``ICGx5``
     - a gate's registers in clusters of at most 12, the gate cloned for each cluster after the first, with the same
       enable and test enable
   * - macro buffers
     - ``BUFx12``
     - one for each macro clock pin, beside it

Clusters are cut by recursive bisection across the longer side of their box until each holds at most its count and
spans at most 25 um (half-perimeter), so that a driver's far pins see about its own transition. Each cell is sized by
its cluster's count, then grows one size while the worst transition at its loads at SS is over 38 ps. The ``ICGx8DC``
and larger gates are not used, since their clock pin is 5.7 fF and they overloaded the taps in the trials. Every
member of a cloned gate takes the enable through a ``BUFx4f`` of its own beside it.

A clock gate's enable is checked against the gate's own clock, one stage before its registers' clocks, and an ICG's
setup time (about 61 ps at SS) is about 40 ps more than a flop's. Enable paths therefore have about 80 ps less than
register-to-register paths at SS.

The AXI clock gate (``ICGx5``), on which ``axi_clk`` is declared, stands at the centre of the AXI registers and hangs
on the nearest third-level branch point. Behind it, the AXI registers' leaf drivers are grouped by place, at most six
to a ``BUFx24`` at the group's centre. Its registers are therefore as many stages from the pin as the core's. End
buffers at their groups' centres (run r07) put up to 20 buffer inputs on one third-level net and 111.6 ps of
transition at global routing, and one buffer behind the AXI gate for every AXI leaf driver left 85 ps (run r08).

From the pin to a register there are eight stages: the entry buffer, the trunk repeater, three branch levels, the end
buffer, the tap and the leaf driver. Run r10 reads the sink arrivals at SS aged as 316, 330 and 339 ps (5 %, median and
95 %), from placement parasitics at the tree stage, and a mean of 299.1 ps on its routed database; run r05's tree
builder with its balancing delay chains read 452, 464 and 476 ps over about eleven stages. The late and early arrivals of one register differ by about 19 % of its
insertion delay (derates 1.113 and 0.95, with the net derate and slew), and all of it counts at an input port, whose
reference register shares only the entry buffer with the port register.

Scan order
~~~~~~~~~~

Chains are first stitched by location after global placement, so that placement and its repair see them. After the
tree they are stitched again in the order of the leaf nets: the eight bands from north to south and the serpentine
within each band are kept, but the unit of order is a leaf cluster instead of a flop. Nearly every link then joins two
flops on one leaf net, which share their whole clock path and need no hold buffer. In run r07, 2,749 of 22,338 links
join different leaf nets, where the placement order of r06 had 19,867. A synchronizer's second stage still follows its
first. No lockup latch is placed. The serpentine joins clusters that can lie on opposite sides of an H-tree branch, so
a few links split as high as the trunk (41 ps of skew at FF on the earlier trial tree), and hold repair gives those
links two or three buffers each.

Verification
------------

The testbench is written from the Interface page, and every run checks against the reference model. Its strength is
measured by the sign-off command's mutants, drawn over all modules and over control logic. With the testbench of
commit 7783688 on the RTL of commit a94c515, 26 of 30 mutants over all modules (85 % needed) and 19 of 20 in control
logic are caught, and two more are proved equivalent. With the testbench of commit aa53cde on the RTL of commit
67193cc, 26 of 30 and all 20 in control logic are caught: the cross-home age case of the ``capacity`` run catches
the control mutant that freezes one home's offer stamp. With the testbench of commit 097c72c on the RTL of commit
5a58f60 (run r27's sign-off), 26 of 30 and all 20 are caught. The testbench of commit e2168af left one control
mutant of the new RTL alive, ``sweep_last`` dropped from the home scan's restart, and the pick-across-sweeps case of
the ``capacity`` run catches it by at most 26 cycles past the 400-cycle bound. With the testbenches of commits fcdfd20
and 73dcfbd on the same RTL, 26 of 30 and all 20 are caught, with the same four survivors. The round-credits case
of the ``starvation`` run also catches two faults of the home scan made by hand, which the drawn mutants do not
include: a round that reads the reserved credits in every cycle, and one that takes them in its first cycle instead
of the cycle before. The survivors are listed here because no test against the interface can catch them.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - ``free_list.sv`` line 83, bank of a release
     - only delays by one cycle the offer of an entry released into an otherwise empty group, and never offers a busy
       row; the interface does not fix when a released entry is offered
   * - ``round_robin.sv`` line 25, response lane order
     - the order in which a lane takes homes 0 to 3 is free at the interface; a bound on how long a queued home
       response may wait would make it testable
   * - ``age_table.sv`` line 90, read enable
     - adds reads that no output uses; the tool's proof gave no verdict, so it is not shown equivalent
   * - ``escalation.sv`` line 223, bit 8 of the age difference
     - the compare against 2^15 does not use it; the tool's proof gave no verdict

The saturation test meets the age sweep at sources 28 and 29 by exact cycle alignment, so it must be checked again if
the sweep's timing changes. Commits 67193cc and 5a58f60 left the sweep's reads and their stalls as they were.
