Run r13: the ECO round with wider margins
=========================================

Run r13 is r10's routed database (``runs/r10.rst``) taken through the ECO round of commit 62aeff9, fill and final,
and signed off with ``make signoff SIGNOFF_ARGS=--record`` at that commit. Nothing before the round ran again.

ECO round
---------

r12 (``runs/r12.rst``) read 19 pins at 70 to 72.6 ps at SS and setup -0.5 ps against the round's estimates of under
66.5 ps and +5.0 ps. The round therefore repairs transition with a margin of 10 % and setup with 10 ps, and runs a
second setup pass whenever the first ends within the margin: the first pass stopped at +2.2 ps on four endpoints
(RSZ-0062), and the second reached +10.3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r12's round (commit 2d790fd)
     - r13's round (commit 62aeff9)
   * - setup at SS, before / estimated after
     - -37.6 / +5.0 ps
     - -37.6 / +10.3 ps
   * - cells added by the SS session (transition buffers)
     - 93 (84)
     - 197 (186)
   * - clock cells
     - 5 sized up, 4 nets split
     - the same
   * - hold buffers (hold at FF before)
     - 69 (-21.1 ps)
     - 69 (-21.1 ps)
   * - cells added / nets changed
     - 162 / 1,542
     - 266 / 2,800
   * - detailed route
     - 2 markers after 64 passes
     - no marker after 9 passes
   * - hold at FF after extraction
     - +4.2 ps
     - +4.0 ps

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL calella (not signed off): 26 passed; failed: slack; open: electrical
   fail setup/func/SS: -0.000255 ns (at least 0), entry_header[9]_reg/QN to u_escalation.rejected_home[172]_reg/D; 1 of 48156 endpoints miss
   fail slew/func/SS: 20 pins over; worst scan_enable_leaf_67/A 0.09805 ns (at most 0.07), scan_enable_leaf_68/A 0.09798 ns (at most 0.07)
   fail slew/func/TT: 4 pins over; worst scan_enable_leaf_67/A 0.08991 ns (at most 0.07), scan_enable_leaf_68/A 0.08983 ns (at most 0.07)
   fail slew/func/FF: 4 pins over; worst scan_enable_leaf_67/A 0.0887 ns (at most 0.07), scan_enable_leaf_68/A 0.08861 ns (at most 0.07)
   pass hold/func/FF: 0.001552 ns (at least 0), home1_rsp_data[1] to u_response.input_data[15]_reg/D
   routing: 6 of 6 items passed (no router marker, no open, no short)
   clock_slew: PASS every clock pin at or under 45.0 ps in 3 corners and 4 modes
   clock_layers: FAIL 1522 wires of clock nets above the leaf buffers lie below M6
   slvt_share: PASS SLVT 1.90 % of 133421 cells, limit 25 % (L 130881, SL 2540)
   scan_flush: PASS 8 chains of 2796, 2796, 2798, 2785, 2798, 2795, 2792, 2786 flops shifted 100 or more bits each without error
   check_floorplan: PASS
   XCHECK PASS: no control output unknown from cycle 16 to 120

.. list-table::
   :header-rows: 1

   * - item
     - r12
     - r13
   * - setup at SS, func
     - -0.5 ps on 2 endpoints (estimate +5.0 ps)
     - -0.3 ps on 1 endpoint (estimate +10.3 ps)
   * - hold, worst mode and corner
     - +2.4 ps
     - +1.6 ps (func, FF)
   * - data transition, pins over 70 ps at SS / TT / FF
     - 19 / 0 / 0, worst 72.6 ps
     - 20 / 4 / 4, worst 98.1 ps
   * - clock transition (``scripts/clock_slew``)
     - none over; worst 44.6 ps
     - none over; worst 44.6 ps at SS, 39.8 ps at FF
   * - routing
     - 2 end-of-line keep-out markers on M4
     - no marker, no open, no short
   * - clock pieces below M6 (``scripts/clock_layers``)
     - 1,508
     - 1,522
   * - static drop, VDD / VSS; power
     - 1.66 / 1.52 %; 94.6 mW
     - 1.66 / 1.52 %; 94.6 mW
   * - cells; cell area
     - 133,317; 19,457 um2
     - 133,421; 19,469 um2

The estimate of the round's SS session and the sign-off of its routed database part by 10.6 ps of setup here (5.5 ps
in r12, 2.9 ps in r11), and by up to 35 ps of transition: the worst pins, the inputs of ``scan_enable_leaf_67`` and
``scan_enable_leaf_68``, hang on ``scan_enable_branch_7_net``, a ``BUFx12f`` with 20 leaf buffers over 44 by 24 um,
which the round did not change; r12's sign-off had none of its pins over 70 ps. The round's last session routes the
whole design again along the kept global routes, so every net gets new wires, and a long net may come out well
slower than the extraction that the session judged. Wider margins cannot cover that. Next: keep the wires of the nets
that the round does not change, which needs the router to route the changed nets among them without stopping on a
pin that has no access point (DRT-1231, met in r11's first trial and r12's clean-up trial), or repair once more on
the extraction of the round's own route and route only those nets again.

Clock layers: the nets above the leaf drivers routed first (trial)
------------------------------------------------------------------

The blocked first pass of r12's trials (``runs/r12.rst``) was run again on r13's placed ECO database
(``eco_placed.odb``), on eight threads, with the other signal nets left unrouted and their global routes kept aside
(not made special, which had crashed the router). The scripts were not committed.

* The first pass of the 301 clock nets above the leaf drivers took 16 minutes and left 6,558 violations, 5,123 of them
  against the blockage, which is there only for that pass.
* ``scripts/clock_layers`` on the database after that pass, with the other nets unrouted: PASS, 301 nets, 10,418 um on
  M6 and M7 and no piece below M6. Every pin is reached by a stack of vias inside its cell.
* The route of the whole design that followed, with the clock nets' wires in place and the blockage removed, ran its
  first pass for 37 minutes without a progress line (the flow's own route reaches 10 % in under a minute) and was
  stopped.

So the structure that the clock-layer rule asks for can be built. What is not solved is the route of the rest around
it: the router's incremental pass, with about 1,400 violations left on the clock nets themselves, did not progress.

Hand-off views and reports
--------------------------

``make views`` ran within ``make signoff``. ``make views-check`` then passed in ``func``, ``func_fresh``, ``shift``
and ``shift_fresh``; ``make clock-layer-report`` ends with FAIL at 1,522 pieces (excerpt ``runs/r13_clock_layers.txt``);
``make clock-arrival`` reads a mean of 293.5 ps at SS in ``func``, port registers within 22.4 ps of it (Integration
notes). ``make script-cases`` caught each of its 13 bad inputs; the clock-slew case fails with 32 slews over 45 ps on a
database that passes the check. ``signoff run signoff/calella.toml --only slack,electrical`` on the same database,
after the slack row was added to ``signoff/pending``, shows both items open under their rows (SIGNOFF PARTIAL).
``make views-check-cases`` did not run.
