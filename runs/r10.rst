Run r10: the closure run
========================

Run r10 took the RTL with the skid change (7d6d690) through the whole flow. Its stages from synthesis to routing ran
the scripts of commit 70faf0e, and the ECO round those of commit 67fbf02. The changes against r07 are those of ``runs/r09.rst`` with M6 straps
of 0.544 um, ``BUFx12`` end buffers (up to six an end), the AXI root buffers halfway between the gate and their groups,
the route stage's hold margin at 10 ps, and the ECO round in three sessions.

Tree and repair
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r10
   * - sink arrivals at SS, min / 5 % / median / 95 % / max (tree stage, placement parasitics)
     - - / 321 / 334 / 353 / -
     - 297.1 / 316.3 / 329.7 / 339.4 / 346.2 ps
   * - stages from the pin to every register
     - 8
     - 8
   * - taps, end buffers
     - 205, 58
     - 202, 74
   * - AXI clock
     - gate and one ``BUFx24`` for 14 leaf drivers
     - gate and three ``BUFx24`` halfway to their groups
   * - chain links between leaf nets
     - 2,749 of 22,338
     - 2,716 of 22,338
   * - tree-stage hold buffers (inputs, rounds, scan enable paths)
     - 3,392 (2.5 %)
     - 3,647 (1,552, 2,089, 6; 2.7 %)
   * - tree-stage WNS, SS and FF in one session (placement parasitics)
     - -52.6 ps
     - -21.2 ps
   * - route stage repair: transition buffers, setup endpoints worked, hold buffers
     - 4,703, 1 of 888, 914
     - 4,508, 100 of 1,002, 911
   * - global routing: overflow, M6 use, WNS, hold (SS and FF in one session)
     - none, 11.3 %, -67.8 ps
     - none, 12.7 %, -55.4 ps, +4.6 ps
   * - detailed routing
     - clean, 36 minutes
     - 2 end-of-line markers (``Lef58EolKeepOut``) at M4 pins of ``u_retry_queue.u_north``, 36 minutes

The enable of r07's worst clock gate is gone from the setup report. The tree-stage picture by unit is
``runs/r10_cts_units.png``.

Sign-off of the routed database
-------------------------------

``make signoff FILL_INPUT=route SIGNOFF_ARGS=--record``, on the routed database without the ECO round:

.. code-block:: text

   SIGNOFF FAIL calella (not signed off): 24 passed; failed: routing, ir; open: slack, electrical
   fail setup/func/SS: -0.037578 ns, entry_valid_reg/QN to u_dispatch.head_pending[7]_reg/D; 142 of 48156 endpoints miss
   fail hold/func/FF: -0.002356 ns, u_link_ingress.entry_tag[263]_reg/QN to u_link_ingress.entry_tag[3655]_reg/SI; 4 miss
   fail slew/func/SS: 113 pins over; worst place44377/A 0.08543 ns (at most 0.07)
   fail rules/Lef58EolKeepOut/M4: 2 ... u_retry_queue.u_north.rdata[30] and u_retry_queue.u_north.rdata[50]
   fail pending/*: nothing fails under the pending row calella:ir: remove the row
   clock_slew: FAIL 104 pin slews over 45.0 ps
   clock_layers: FAIL 1522 wires of clock nets above the leaf buffers lie below M6
   slvt_share: PASS SLVT 1.76 % of 133155 cells, limit 25 %

.. list-table::
   :header-rows: 1

   * - item
     - r07
     - r10, routed database
   * - setup at SS, func
     - -40.5 ps, 57 endpoints
     - -37.6 ps, 142 endpoints
   * - hold, worst mode and corner
     - -13.6 ps (shift, FF, AXI inputs)
     - -2.4 ps (func and shift, FF, 4 scan links)
   * - data transition at SS
     - 160 pins, worst 100 ps
     - 113 pins, worst 85.4 ps
   * - clock transition (``scripts/clock_slew``)
     - 632 over 45 ps, worst 100 ps
     - 104 over, worst 49.2 ps
   * - static drop, VDD / VSS
     - 3.81 % / 4.00 %
     - 1.66 % / 1.52 %
   * - layout rules (deck), LVS
     - pass
     - pass
   * - router's own markers
     - none
     - 2 end-of-line markers on M4
   * - clock pieces below M6 (``scripts/clock_layers``)
     - 1,423
     - 1,522
   * - power (TT, workload activity)
     - 94.9 mW
     - 94.5 mW

The grid change closes the drop, and the deck passes on the wider straps. Clock transition fell from 100 ps to
49.2 ps. What is left is the register-to-register setup that the route stage's repair, working on placement
parasitics, could not reach, a few scan links, the data transition that the route stage leaves on the scan enable tree
and a few nets, and two router markers. The ECO round is for those.

ECO round
---------

The SS session found 142 endpoints failing by up to 37.6 ps on the extracted parasitics and 30 nets over the
transition limit with ``scan_en`` free. It added 36 buffers for transition, resized 114 cells and left an estimate of
-2.3 ps on two endpoints (``u_link_ingress.queue_used[22]_reg`` and ``[27]``). The FF session found hold at -5.1 ps on
12 endpoints and added 88 hold buffers, 124 cells in all within the bound of 400, and rerouted 1,240 nets. Its
detailed route reached 116 violations in its second pass and stopped with DRT-1231 on
``u_tracker.buffer_header[514]_reg/SE``, a pin of an unchanged register that a new neighbour left without an access
point. Since commit 67fbf02 the round then removes every signal wire and routes the whole design again along fresh
global routes.

The round was then run again beside ``make``, with the same script (commit 67fbf02), inputs and thread count, in a
folder of its own. Its detailed route of the changed nets stopped on the same pin after 10 minutes, as before. It then
removed every signal wire, routed the design globally (no overflow) and in detail for 45 minutes, and ended with 92
violations that did not fall over the last 40 passes: 35 end-of-line keep-outs, 22 shorts, 13 spacing, 6 end-of-line
spacing, 5 cut spacing and 11 to recheck, spread over the die. The route stage, routing the same design from scratch
in a fresh session, had ended with 2. Two causes are possible and neither was tested: the router's state after the
stopped pass in the same session, and the 124 cells that legalization put beside locked neighbours. The round failed
on the count, as it must, so no ECO database exists and the sign-off above is of the routed database.

The same round on r07's routed database (trial beside the flow, ``runs/runs.csv``) did converge: 184 cells, 828 nets
routed again in 18.5 minutes with no violation, and hold at FF from -19.2 ps to +4.6 ps after extraction. Its setup
figure is an estimate, since that database was not signed off.

What was not run
----------------

The ECO round's figures on r10 are estimates from its sessions, and no second sign-off ran. ``make views-check
clock-layer-report FILL_INPUT=route`` ran on the routed database's views: the views check passed in ``func``,
``func_fresh``, ``shift`` and ``shift_fresh``, and the clock-layer report (excerpt ``runs/r10_clock_layers.txt``)
lists 297 nets above the leaf drivers and 1,522 pieces below M6 counted as routing, and ends with FAIL. ``make
script-cases`` (the own checks' bad inputs) was not run on r10.
