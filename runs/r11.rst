Run r11: the ECO round on r10's routed database
===============================================

Run r11 is r10's routed database (``runs/r10.rst``, flow scripts of commit 70faf0e) taken through the ECO round of
commit 99ede20, fill and final, and signed off with ``make signoff SIGNOFF_ARGS=--record`` with the scripts of that commit. Nothing
before the ECO round ran again: the stages' keys matched.

ECO round
---------

The round of r10 (commit 67fbf02) estimated setup at -2.3 ps but did not route: its detailed route of the changed nets
stopped on DRT-1231, and its full second route in the same session ended with 92 violations. Three changes were made,
each to a cause read in that round's logs:

* Clock transition. ``scripts/clock_slew`` on r10 found 26 pins a mode over 45 ps at SS, on six nets: one leaf net
  (a ``BUFx8`` with 24 registers), the second-level branch net that feeds two third-level branches, that third-level
  net, two tap nets and two cloned clock gates' nets. The SS session now sizes up the driver of each clock net with a
  pin over 43 ps, or the driver one stage up where the driver is already a ``BUFx24``. On r10 it sized six cells:
  ``clock_branch_2_0`` and the end buffers ``clock_end_6`` and ``clock_end_69`` from ``BUFx12`` to ``BUFx16f``,
  ``clock_leaf_339`` from ``BUFx8`` to ``BUFx12f``, and two cloned gates from ``ICGx2`` to ``ICGx3``.
* Threshold swaps. The setup repair swaps the threshold flavour of about a hundred cells. The kit's flavours of a cell
  differ only in their implant layers, so a swap moves no pin. The round had removed and routed again every net on
  those cells. It no longer does, and the nets that the setup session changed fell from 977 to 735.
* Detailed routing. Routing only the changed nets, with the ring retry after DRT-1231, held 107 markers from its fifth
  pass to its 64th, each pass taking no time. The markers lay where changed nets met the wires of unchanged nets,
  which the router left in place. The same placement, routed in detail in a fresh session from every signal wire
  removed and the global routes kept, followed the route stage's own course (42,750 then 5,445 violations after the
  first two passes, against 42,736 and 5,490) and ended with none. The round's last session now does that.

.. list-table::
   :header-rows: 1

   * - figure
     - r10's round (commit 67fbf02)
     - r11's round (commit 99ede20)
   * - setup at SS, before / estimated after (SS session, extracted and estimated parasitics)
     - -37.6 / -2.3 ps, 2 endpoints left
     - -37.6 / +5.8 ps, none left
   * - cells: transition and setup / hold
     - 36 / 88
     - 30 / 40
   * - clock cells sized up
     - none
     - 6
   * - nets changed
     - 1,240
     - 872
   * - detailed route
     - stopped (DRT-1231), then 92 violations after a full second route
     - whole design from the kept global routes: no marker, 27 minutes
   * - hold at FF after extraction
     - not reached
     - +5.2 ps (before: -0.9 ps on 2 endpoints, 41 within the 5 ps margin)
   * - time of the round
     - not recorded; no database
     - 39 minutes

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on the database after the round (``FILL_INPUT=eco``, the default):

.. code-block:: text

   SIGNOFF FAIL calella (not signed off): 25 passed; failed: routing, slack; open: electrical
   pass setup/func/SS: 0.002936 ns, lookup_index[0]_reg/QN to u_link_egress.record[44]_reg/D
   pass hold/func/FF: 0.001983 ns, home3_reserved_credit to u_dispatch.reserved_pulse[3]_reg/D
   fail slew/func/SS: 68 pins over; worst place48507/A 0.1268 ns (at most 0.07), place48508/A 0.1267 ns (at most 0.07)
   fail pending/*: nothing fails under the pending row calella:slack: remove the row
   fail pending/*: nothing fails under the pending row calella:routing: remove the row
   clock_slew: FAIL 128 pin slews over 45.0 ps
   clock_layers: FAIL 1534 wires of clock nets above the leaf buffers lie below M6
   slvt_share: PASS SLVT 1.85 % of 133225 cells, limit 25 % (L 130764, SL 2461)
   scan_flush: PASS 8 chains of 2796, 2796, 2798, 2785, 2798, 2795, 2792, 2786 flops shifted 100 or more bits each without error
   check_floorplan: PASS
   XCHECK PASS: no control output unknown from cycle 16 to 120

The slack and routing items failed only on their pending rows, which no longer matched a miss: every setup, hold,
pulse-width and period check passes at SS, TT and FF in all four modes, and the router left no marker. Both rows are
removed. With the rows removed, ``signoff run signoff/calella.toml --only slack,routing,electrical`` on the same
database passed the slack item (72 of 72) and the routing item, and left electrical open (SIGNOFF PARTIAL, 2 passed).

.. list-table::
   :header-rows: 1

   * - item
     - r10, routed database
     - r11, after the ECO round
   * - setup at SS, func
     - -37.6 ps, 142 endpoints
     - +2.9 ps
   * - hold, worst mode and corner
     - -2.4 ps (func and shift, FF, 4 scan links)
     - +2.0 ps (func, FF, ``home3_reserved_credit``)
   * - data transition, pins over 70 ps at SS / TT / FF
     - 113 / 17 / 24, worst 85.4 ps
     - 68 / 19 / 14, worst 126.8 ps
   * - clock transition (``scripts/clock_slew``)
     - 104 over 45 ps, worst 49.2 ps
     - 128 over (23 a mode at SS, 4 at TT, 5 at FF), worst 50.9 ps
   * - routing: router's markers, opens, shorts
     - 2 end-of-line markers on M4
     - none
   * - layout rules (deck), LVS
     - pass
     - pass
   * - static drop, VDD / VSS
     - 1.66 % / 1.52 %
     - 1.66 % / 1.52 %
   * - clock pieces below M6 (``scripts/clock_layers``)
     - 1,522
     - 1,534
   * - power (TT, workload activity)
     - 94.5 mW
     - 94.6 mW
   * - cell area
     - 19,436 um2
     - 19,444 um2

Setup and hold are closed. The worst data transition is new. The setup repair of the SS session removed ten buffers
(``UnbufferMove``), judging the merged nets on placement estimates, and two of them left large nets: ``net48528``
(22 loads, a ``BUFx6f``, 126.8 ps at SS), which took the loads of ``place48510``, and ``net52684`` (23 loads, up to
80.6 ps), which took those of ``place52683``. The round repairs transition before setup and not after it. Next: keep
buffer removal out of the round's setup repair, and repair transition again after it.

Clock transition is worse at the tap and the third-level branch that the round sized up. Sizing up ``clock_end_6`` and
``clock_end_69`` raised the load on ``clock_branch_3_0_net``, whose end-buffer inputs now read up to 47.9 ps at SS
(45.4 before), and ``clock_tap_11_net`` reads 50.9 ps at its cloned gates (45.4 before) after the full route laid its
wires again. The leaf net of ``clock_leaf_339`` and the second-level branch net are no longer over. The rule that sizes
up the driver one stage up loads the net above it, which the session did not time again before deciding.

Hand-off views and reports
--------------------------

``make views`` ran within ``make signoff``. ``make clock-arrival``, ``make views-check`` and ``make
clock-layer-report`` then ran on the final database's views: the views check passed in ``func``, ``func_fresh``,
``shift`` and ``shift_fresh``; the clock-layer report (excerpt ``runs/r11_clock_layers.txt``) lists 297 nets above
the leaf drivers and 1,534 pieces below M6 counted as routing, and ends with FAIL. The clock arrivals are in the
Integration notes (mean 294.5 ps at SS in ``func``, port registers within 19.7 ps of it).

``make script-cases`` ran on the final database: each of the 13 bad inputs of ``check_floorplan``, ``check_gplace``,
``clock_layers``, ``clock_slew``, ``scan_flush`` and ``slvt_share`` was caught. The clock-layer and clock-slew cases
are caught on a database that fails those checks already (1,535 pieces against 1,534, 160 slews against 128), so they
show little here. ``make views-check-cases`` did not run on r11.

