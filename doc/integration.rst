Integration notes
=================

Calella-HA is placed eight times on the I/O die, once for each compute-die link. Each copy sits between that link's
die-to-die adapter on its west edge and the eight homes on its north and south edges, and has its own AXI4-Lite slave
on its east edge. The signals and the rules at the ports are specified in the Interface page. The chip must also
provide the clocks, resets, credits and power described here.

Each copy is built with 384 tracker entries (``ENTRIES`` reads 384). The outline is fixed at RTL freeze: the die is
242.19 by 161.46 um (39,104.0 um2), with a core of 238.95 by 159.30 um that the die exceeds by 1.62 um on the west and
east sides and 1.08 um on the north and south sides. The outline in the hand-off LEF is the one to plan with.

**The sign-off passes; the clock-layer requirement is open.** The hand-off database is run r27's: the whole flow
from synthesis on the RTL of commit 5a58f60, with the outline kept from RTL freeze and the ECO round's ``eco_split``
of commit c0928e0. Its sign-off gave SIGNOFF PASS for ``calella`` (27 checks passed): setup, hold and data transition
are met in every mode and corner. The project's own clock-layer check fails (see `Open items`_). Run r26 is the
sign-off of the RTL before commit 5a58f60. Where a figure is an earlier run's, the text or table says so, and each
table names the command that gives its figures again.

Pins
----

Signal pins are placed by ``flow/floorplan.tcl``. The table gives their positions in the final DEF of run r05, in um
along the edge from the die's lower left corner (x on the north and south edges, y on the west and east edges).

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 44 30

   * - edge
     - layer
     - pins
     - ports, in order along the edge
     - span (um)
   * - west
     - M4
     - 196
     - ``link_rsp_valid``, ``link_rsp_ready``, ``link_rsp_data[63:0]``, then ``link_req_valid``, ``link_req_ready``,
       ``link_req_hdr[127:0]``
     - 6.40 to 55.93 for the response, 56.70 to 155.10 for the request
   * - north
     - M5
     - 596
     - homes 0, 1, 2 and 3 from west to east, each as ``homeN_req_data[127:0]``, ``homeN_req_reserved``,
       ``homeN_req_valid``, ``homeN_reserved_credit``, ``homeN_rsp_data[15:0]``, ``homeN_rsp_valid``,
       ``homeN_shared_credit``
     - 6.20 to 63.37, 63.76 to 120.92, 121.31 to 178.43 and 178.81 to 235.98
   * - south
     - M5
     - 596
     - homes 4, 5, 6 and 7 from west to east, in the same order as the north edge
     - the same spans as homes 0 to 3
   * - east
     - M4
     - 133
     - ``scan_out[7:0]``, ``scan_in[7:0]``, ``scan_en``, ``rst_core_n``, ``rst_axi_n``, ``axi_clk_en``, ``clk``, then
       the AXI4-Lite write, read and address channels up to ``axi_araddr[11:0]``
     - 7.84 to 63.13 for scan, 66.83 to 80.75 for the controls and ``clk``, 82.04 to 155.15 for AXI4-Lite
   * - top
     - M9
     - 44
     - ``VDD`` and ``VSS``, 22 straps each, 1.6 um wide and 159.3 um long, each ``VSS`` strap 2 um west of a ``VDD``
       strap and the pairs 10.8 um apart
     - across the die from x = 6.22 to 236.62

The homes' own pins should be placed in the same order, so that no home net crosses another. ``clk`` sits at the
middle of the east edge (y = 80.75), beside the entry buffer of the block's clock trunk. The exact pin rectangles are
in the hand-off LEF.

Clocks
------

``clk`` is the core clock, 900 MHz in function and 100 MHz in scan shift. The block has no clock output and no clock
port other than ``clk``.

``axi_clk`` is made inside the block by a clock gate on the core tree, enabled by ``axi_clk_en``. ``axi_clk_en`` must
come from the die's clock divider that also clocks the link slice's AXI4-Lite master. It is high in the ``clk`` cycle
before each ``axi_clk`` edge, every second cycle, and it must keep running while either reset is asserted. The master
and the block then agree on which ``clk`` edges are ``axi_clk`` edges. On the other phase the AXI4-Lite ports would keep
187 ps inside the block instead of 1298 ps. If the divider stopped in a core reset, the block could not see
``rst_axi_n`` either.

``axi_clk_en`` is timed on ``clk`` like a data input. It must be valid no later than 444.4 ps (40 % of the period) after
the mean clock arrival at the block's registers and must not change before that arrival, which leaves 632 ps inside the
block to the gate's enable. In the shift modes ``scan_en`` opens every clock gate, so ``axi_clk_en`` has no effect.

Port timing
-----------

Every port budget counts from the mean arrival of its clock at the block's registers, not from the edge at the ``clk``
pin. An input with a delay of 720 ps must therefore be stable 720 ps after the clock reaches the block's registers,
which at SS aged, with the mean arrival in the table below, is 720 + 296.0 = 1016.0 ps after the edge at ``clk``. The
chip's tree should deliver the clock to the adapter's and the homes' port registers at the block's mean arrival, so that
both sides see the budgets as stated. The Liberty views include the insertion delay in their arcs, so timing with them
needs no separate latency.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 14 32

   * - ports
     - clock
     - outside, max (ps)
     - outside, min
     - left inside the block (ps)
   * - ``link_*``
     - ``clk``
     - 720
     - 0
     - 356
   * - ``home*``
     - ``clk``
     - 500
     - 0
     - 576
   * - ``axi_*`` except ``axi_clk_en``
     - ``axi_clk``
     - 888.8 (40 % of 2222)
     - 0
     - 1298
   * - ``axi_clk_en``
     - ``clk``
     - 444.4
     - 0
     - 632
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - half the period
     - 0
     - 4965 in shift
   * - ``rst_core_n``, ``rst_axi_n``
     - ``clk``
     - none, bounded to 1111 ps to the first synchronizer stage
     - no hold check
     - 1111

Every input is timed with a ``BUFx2_ASAP7_75t_L`` driver and every output with a load of 5 fF. The Timing constraints
page gives the reasons for each budget and the exceptions.

The insertion delay and the spread of the port registers' arrivals below come from ``make clock-arrival`` on the final
database, with the parasitics of its hand-off SPEF. Each arrival is midway between the early and the late arrival of
the rising edge, as the port budgets count it, and macros are left out. Every row is run r27's
(``flow/clock_arrival.tcl``, the script of ``make clock-arrival``, on its final database and hand-off SPEF).

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 16 16 16 16

   * - mode
     - corner
     - ``clk`` mean arrival (ps)
     - ``clk`` earliest and latest (ps)
     - link port registers, most from the mean (ps)
     - home port registers, most from the mean (ps)
     - ``axi_clk`` mean, AXI port registers most from it (ps)
   * - ``func`` (aged)
     - SS
     - 296.6
     - 267.5 and 312.2
     - 20.4
     - 21.3
     - 277.9, 12.1
   * - ``func`` (aged)
     - FF
     - 191.0
     - 172.4 and 202.6
     - 14.1
     - 14.4
     - 176.3, 7.8
   * - ``func_fresh``
     - SS
     - 288.7
     - 260.4 and 304.0
     - 19.9
     - 20.8
     - 270.4, 11.8
   * - ``func_fresh``
     - FF
     - 186.3
     - 168.2 and 197.7
     - 13.8
     - 14.1
     - 171.9, 7.7

In run r27 every register is eight stages from the pin, and the port registers lie within 21.3 ps of the mean at SS
(r26: 23.5 ps with a mean of 296.0 ps; r13 and r15: 22.4 ps with a mean of 293.5 ps; r11: 19.7 ps; r07: 23.4 ps; r05:
53.2 ps at the home ports, whose registers sat at the latest arrival of the tree builder's tree). Sign-off's port skew
limit at SS is 55.6 ps.

Resets
------

Both resets are active low and may be asynchronous to ``clk``. ``clk`` and ``axi_clk_en`` must run whenever a reset is
asserted, since each reset enters a two-flop synchronizer on ``clk`` and acts synchronously.

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 40

   * - reset
     - minimum length
     - after the pin falls
     - after the pin rises
   * - ``rst_core_n``
     - 8 ``clk`` cycles
     - takes effect two or three ``clk`` cycles later
     - released two or three ``clk`` cycles later; ``link_req_ready`` may rise from then on
   * - ``rst_axi_n``
     - 8 ``clk`` cycles, with ``axi_clk_en`` running
     - takes effect at the first ``axi_clk`` edge after its synchronizer, two to four ``clk`` cycles later
     - released on an ``axi_clk`` edge; the slave accepts transfers again no more than 4 ``axi_clk`` cycles later

At power-up both resets are asserted together for at least 8 ``clk`` cycles with both clocks running, and may be
released in either order. ``rst_core_n`` resets the whole link slice, so the adapter's and the homes' interfaces of the
same link must be reset with the block, from the same signal. A core reset of the block alone, with the homes running,
is not supported. A home that was not reset could return a late accept for an entry that the block has already given
to a new request, and late credit pulses would push a credit counter above what the home can hold. The block ignores
home inputs while it is in reset.

``rst_axi_n`` may be asserted alone, and the block keeps serving requests with the configuration registers at their
reset values. What each reset clears is in the Interface page.

Credits after reset
-------------------

Every credit counter starts at zero after a core reset, and each home grants its credits by one-cycle pulses once it is
out of reset. A home must send no credit pulse and no response until ``rst_core_n`` has been high for 8 ``clk`` cycles
at the block's pin. The block's own reset is released up to 3 cycles after the pin, through its synchronizer, so a
pulse sent earlier could be lost, and the home would then hold back a credit that the block never counts. A home whose
reset passes through its own synchronizer may count the 8 cycles from its own release, which is later.

Every home must grant at least one reserved credit. An entry that reaches the retry limit waits in its home's waiting
register for a reserved credit, and a home that grants none would hold it there. A home may grant at most 64 shared and
8 reserved credits at once.

Power
-----

``VDD`` and ``VSS`` are M9 pins, one on each M9 strap of the block's mesh over its whole height. The chip's grid joins
them from above or by abutment. M8 and M9 carry power only, and the block routes no signal above M7.

Power was computed by the sign-off runs at the typical corner, from the activity of the
testbench's sustained workload on the final netlist and the extracted parasitics. Glitches are not
counted, and the macro figures are estimates. The sign-off tool adds the specification's assumed figure for each macro
(1.5 mW for each 128x64 macro, 0.8 mW for each smaller one, 17.4 mW for the 13) to the power of the macros' own
Liberty views (43.0 mW), so the macro share is likely counted twice.

Run r27's sign-off read the parts below from its report's figures.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - r27 sign-off, TT (mW)
     - r26 sign-off, TT (mW)
   * - whole block
     - 94.6
     - 94.7
   * - macros, of which 17.4 are the assumed figures
     - 60.4
     - 60.4
   * - clock network
     - 9.9
     - 9.9
   * - sequential cells
     - 8.8
     - 8.8
   * - combinational cells
     - 15.5
     - 15.6
   * - leakage, within the above
     - 1.9
     - 1.9

Run r13's sign-off read 94.6 mW with 10.0 mW in the clock network and 15.4 mW in combinational cells, and the other
parts as r26. Run r11's sign-off read r13's parts to the tenth of a milliwatt; run r10's (commit b600a53) read 94.5 mW for the
whole block, and run r15's 94.6 mW, and their parts were not broken down.

The specification allows a static IR drop of 2 % of each rail in all. The block's drop is measured from its M9 pins
with the pins held ideal, and the chip's grid down to those pins drops on top of it, so the chip is left 2 % less the
block's figure. The figures below are the worst terminal voltages in the voltage files of run r27's sign-off. Fill,
tap and decap cells are left out of the standard-cell row. Runs r10, r11 and r13 read the same worst place at
1.66 % and 1.52 %, and runs r15, r25 and r26 the same two percentages, whose place was not read. Run r10's
standard-cell row read 1.15 % and 0.94 %.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - place (r27 sign-off)
     - ``VDD`` drop
     - ``VSS`` drop
     - left for the chip's grid
   * - register file ``u_retry_queue.u_north``, the worst place
     - 1.66 % (11.6 mV)
     - 1.52 % (10.6 mV)
     - 0.34 %
   * - standard cells, worst
     - 0.78 % (5.5 mV, ``clock_tap_9``)
     - 0.95 % (6.7 mV, ``clock_tap_43``)
     - 1.05 %

Runs r05 and r07 dropped 4.67 % and 3.81 % (``VDD``) at the register files, over the whole budget. The M6 straps of
0.544 um and the M9 straps 10.8 um apart brought the drop within it.

Scan ports
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - use
   * - ``scan_en``
     - held low in function. High shifts all chains on ``clk`` at 100 MHz, and opens every clock gate, including the
       one that makes ``axi_clk``.
   * - ``scan_in[7:0]``
     - chain inputs, one chain each
   * - ``scan_out[7:0]``
     - chain outputs

The 8 chains are balanced by length, each with both ends near the scan pins on the east edge.
In run r10 they hold 2,785 to 2,798 flops each, ordered by leaf net after the clock tree, and the order of each chain is
given by the hand-off netlist.

Hand-off views
--------------

``make views`` builds every view from a final database, by default the flow's own (``build/flow/final.odb``), into a
``views`` folder beside it. ``make views VIEWS_DB=PATH/final.odb`` builds them from another database into
``PATH/views``. None of them is kept in the repository. On r05's final database the target took 9.5 minutes on two
cores.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``calella.gds``
     - layout, streamed by KLayout with the platform's layer map, cells kept as instances; the SRAM macros are empty
       cells, since the kit has no layout for them
   * - ``calella.lef``
     - abstract with the outline, signal pins on M4 and M5, supply pins on M9, and obstructions on M1 to M9
   * - ``calella.v``
     - netlist for timing and simulation, without fill and tap cells and without supply connections; tie cells stay
   * - ``calella_physical.v``
     - netlist for LVS, with every fill and tap cell and the ``VDD`` and ``VSS`` connections of every cell
   * - ``calella.def``
     - the final layout as DEF, the source of the GDS
   * - ``calella.spef``
     - parasitics of the one extraction corner of the kit's rules, which serves SS, TT and FF alike, with the
       platform's via resistances
   * - ``calella_MODE.sdc``
     - flat constraints of each mode (``func``, ``func_fresh``, ``shift``, ``shift_fresh``) with its derates
   * - ``calella_MODE_CORNER.lib``
     - timing model of ``func`` and ``func_fresh`` at SS and at FF, each written in a session with its corner alone
       and without a driving cell on ``clk``, so the chip's own clock driver is counted once
   * - ``clock_layers.txt``
     - clock-layer report, written by ``make clock-layer-report``

The flat SDC names a register clock pin as the reference of every port delay. It is the register nearest the mean
clock arrival at SS and FF together, so the delays hold within a few ps of the mean at both corners, while sign-off
chooses that register for each corner alone. The Liberty views list ``VDD`` and ``VSS`` as inputs without capacitance,
since ``write_timing_model`` writes no supply pin groups.

``make views-check`` loads the views together in fresh OpenROAD sessions and fails on any fault it finds. One session
links the netlist and compares its ports with the abstract's pins and with the pins of each Liberty view, names and
directions. One session for each mode then reads the netlist, the SPEF and that mode's SDC at SS, and reports every
warning of linking or reading, every unannotated driver of a loaded net, every SDC object that matches nothing and every
warning of ``check_setup``. In the shift modes OpenSTA takes a clock gate whose test enable is held at 1 for a constant
and clocks nothing behind it, so the check counts the unconstrained endpoints at or behind those gates apart and
prints their number; sign-off times these registers itself. On r05's views every session passed, with 18,865 such
endpoints in each shift mode. ``make views-check-cases`` spoils one view at a time (a SPEF without the net of
``link_req_valid``, an SDC that names ``link_req_hdr[128]``, an SDC without the output delays of ``link_req_ready``),
and the check caught each of the three on r05's views and on r27's.

Clock-layer report
------------------

Every clock net above the leaf buffers must route on M6 and M7, vias to pins aside. ``make clock-layer-report`` runs
``scripts/clock_layers`` on the final database and writes ``clock_layers.txt`` beside the views. A net is a leaf net when
it reaches a register or macro clock pin, and every other net of the clock network is listed, with the cell stages
from ``clk``, its driver, and its wire length on each layer. The report then lists every wire piece below M6. A piece
counts as pin access only when both its ends lie inside the outline of one cell or port on its own net, grown by 0.3 um.
Any other piece, and any via patch away from the net's cells, counts as routing, with the cells it joins. The report
ends with the check's verdict line. ``runs/r15_clock_layers.txt`` is an excerpt of it on r15's final database, which
fails the rule with 1,522 pieces counted as routing (r11: 1,534, 1,320 of them on the tap nets). On r27's
final database it counts 1,478 (r26: 1,455), 1,258 of them on the tap nets, 167 on the end buffers' nets and 53 above
them.

Grade set-up
------------

The block is timed against the installed ASAP7 kit (``$FLOW_HOME/platforms/asap7``) as ``make grade``
(``scripts/grade.tcl`` and ``mk/grade.mk``) sets it up under ``build/grade/``. The script copies or changes nothing in
the kit, and it adds three things.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - addition
     - how
   * - aging and OCV derates
     - a late cell derate of 1.113 (5 % OCV times 6 % aging) and an early one of 0.95, nets 1.05 and 0.95, and the four
       macros, which have typical views only, 1.166 and 0.90. The modes read them from ``constraints/derate_aged.sdc``
       and ``constraints/derate_fresh.sdc``; the grade checks that each macro still has a single typical view and
       writes a copy of the aged set, ``derate.sdc``, which no block session reads.
   * - tightened transition limits
     - copies of the LVT and SLVT libraries at SS, TT and FF and of the four macro libraries, with every
       ``max_transition`` above 70 ps lowered to 70 ps. The 45 ps limit on clock paths is set by the SDC
       (``set_max_transition -clock_path``), not in the libraries.
   * - clock-layer restriction
     - ``clock_layers.tcl``, which gives the router ``set_routing_layers -clock M6-M7`` and the estimator the mean M6 and
       M7 resistance and capacitance of the kit's ``setRC.tcl``
   * - library lists
     - ``libs.tcl``, the graded library files of each corner

The kit's rule decks apply unchanged. This was checked by reading ``scripts/grade.tcl``, ``mk/grade.mk``, the flow
scripts and ``signoff/calella.toml``. The grade reads the kit's Liberty files, ``setRC.tcl`` and the technology LEF and
writes only under ``build/grade/``. The sign-off configuration has no ``[decks]`` table and names no replaced rule, so
DRC runs the flow platform's KLayout deck and LVS the sign-off tool's own trace of the streamed layout. The GDS is streamed
with the platform's own layer map and KLayout technology, and extraction uses the kit's ``rcx_patterns.rules`` with the
via resistances of its ``setRC.tcl``. The technology LEF, the cell LEFs and GDS and the decks are read in place from the
kit.

Open items
----------

The clock-layer item fails the project's check and stands in ``signoff/pending`` with its figure. No check fails on
the clock insertion, which is set against the plan's aim.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - figure and state
   * - clock layers
     - r27: 1,478 wire pieces of clock nets above the leaf drivers lie below M6 (r26:
       1,455; r15: 1,522). With the clock-island route stage (``CLOCK_ISLANDS=1``) run r23's routed database had none and passed
       LVS, and run r24's had 1 after four mending rounds and none after a fifth in a trial. Neither has been through
       the ECO round and sign-off, and the delivered views come from r27 (``runs/r23.rst``, ``runs/r24.rst``)
   * - clock insertion
     - 329.5 ps at the median at SS at the tree stage, 296.6 ps mean on r27's final database, against about 300 ps
