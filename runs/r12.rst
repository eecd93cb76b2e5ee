Run r12: the ECO round with transition repair after setup and split clock nets
==============================================================================

Run r12 is r10's routed database (``runs/r10.rst``) taken through the ECO round of commit 2d790fd, fill and final, and
signed off with ``make signoff SIGNOFF_ARGS=--record`` at that commit. Nothing before the round ran again: the
stages' keys matched.

ECO round
---------

Three changes were made to the SS session, each at a cause read in r11's sign-off (``runs/r11.rst``):

* Transition. The setup repair removes no buffer (``-skip_buffer_removal``): in r11 it had removed ten on estimated
  wires, and two of the merged nets read 127 and 81 ps. Transition is repaired with a margin of 5 % before the setup
  repair and again after it, with ``scan_en`` free, and setup is repaired once more if that costs any.
* Clock transition, in passes. A clock net over 43 ps gets its driver one size up as before. A net whose driver is
  the largest cell of its kind already, and that has four loads or more, is split: a copy of the driver, on the same
  input net, takes the half of the loads on the far side of the median and stands at their centre. Each pass times
  the nets again. A split net keeps the extracted wire of the whole net until it is routed again, so neither half is
  judged again in the round: on the first trial the split tap net read as before, and the next pass sized up the end
  buffer above it twice.
* Cells. The round's bound stays at 400 added cells.

.. list-table::
   :header-rows: 1

   * - figure
     - r11's round (commit 99ede20)
     - r12's round (commit 2d790fd)
   * - setup at SS, before / estimated after
     - -37.6 / +5.8 ps
     - -37.6 / +5.0 ps
   * - transition buffers / setup buffers / hold buffers
     - 30 cells for transition and setup / 40
     - 84 / 5 / 69
   * - clock cells
     - 6 sized up
     - 5 sized up; 4 nets split (``clock_tap_10``, ``clock_tap_11``, ``clock_tap_176``, ``clock_branch_3_0``)
   * - hold at FF before the hold repair
     - -0.9 ps
     - -21.1 ps on 12 endpoints, from the split clock nets
   * - cells added in all / nets changed
     - 70 / 872
     - 162 / 1,542
   * - detailed route
     - no marker
     - 2 end-of-line keep-out markers on M4 at ``u_retry_queue.u_north``'s read data pins, where r10's route stage had
       left the same two; the 64 passes did not move them
   * - hold at FF after extraction
     - +5.2 ps
     - +4.2 ps

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL calella (not signed off): 25 passed; failed: routing, slack; open: electrical
   fail setup/func/SS: -0.000492 ns (at least 0), free_source[1]_reg/QN to u_link_ingress.source_held[437]_reg/D; 2 of 48156 endpoints miss
   pass hold/func/FF: 0.002404 ns (at least 0), home0_rsp_data[4] to u_response.input_data[4]_reg/D
   fail slew/func/SS: 19 pins over; worst place43763/A 0.07256 ns (at most 0.07), _133893_/A 0.0722 ns (at most 0.07)
   pass slew/func/TT: 0 pins over; worst _133893_/A 0.06645 ns (at most 0.07)
   pass slew/func/FF: 0 pins over; worst _133893_/A 0.06685 ns (at most 0.07)
   fail rules/Lef58EolKeepOut/M4: 2 (u_retry_queue.u_north.rdata[30], [31] and [36] at 128.845 119.652 and 119.700 um)
   clock_slew: PASS every clock pin at or under 45.0 ps in 3 corners and 4 modes
   clock_layers: FAIL 1508 wires of clock nets above the leaf buffers lie below M6
   slvt_share: PASS SLVT 1.87 % of 133317 cells, limit 25 % (L 130821, SL 2496)

.. list-table::
   :header-rows: 1

   * - item
     - r11
     - r12
   * - setup at SS, func
     - +2.9 ps
     - -0.5 ps on 2 endpoints (estimate +5.0 ps)
   * - hold, worst mode and corner
     - +2.0 ps
     - +2.4 ps (func, FF)
   * - data transition, pins over 70 ps at SS / TT / FF
     - 68 / 19 / 14, worst 126.8 ps
     - 19 / 0 / 0, worst 72.6 ps
   * - clock transition (``scripts/clock_slew``)
     - 128 over, worst 50.9 ps
     - none over; worst 44.6 ps at SS, 38.8 ps at FF
   * - routing
     - no marker
     - 2 end-of-line keep-out markers on M4
   * - clock pieces below M6 (``scripts/clock_layers``)
     - 1,534
     - 1,508
   * - static drop, VDD / VSS; power
     - 1.66 / 1.52 %; 94.6 mW
     - 1.66 / 1.52 %; 94.6 mW
   * - cells; cell area
     - 133,225; 19,444 um2
     - 133,317; 19,457 um2

Clock transition is closed: the split halves and the third-level branch read under 45 ps in every mode and corner.
Data transition is closed at TT and FF; at SS, 19 pins read 70 to 72.6 ps, and setup lost 5.5 ps against the
estimate. Both are within what the round's detailed route of the whole design moves, so the margins of 5 % and 5 ps
were too small. The two markers are those of r10's route stage; r11's round, on another netlist, had none there.

Clock layers: routing the nets above the leaf drivers first (trials)
--------------------------------------------------------------------

Of r11's 1,534 pieces below M6, 1,320 lie on tap nets, and most join the clock pins of two leaf drivers in
neighbouring rows on M3 or M4 (for example 1.24 um of M3 from ``_181757__clone_3`` to ``_182257__clone_5`` on
``clock_tap_11_net``). The global routes of those nets hold M1 to M5 only in the pin's own global-routing cell
(0.57 um square) and M6 or M7 between them, so the detailed router left the guides: a stack of vias to M6 and back
costs it more than a micron of M3. Three ways to route these 297 nets before the others were tried on r11's placed
ECO database (``eco_placed.odb``), on three threads; none reached a routed database, and the flow was left as it was.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - M2 to M5 blocked outside the cells on the 297 nets (4,153 blockages a layer), every other signal net made
       special for the time and its global routes kept aside
     - the first pass took 15 minutes and ended with 6,549 violations (3,237 metal spacing on M5, 806 shorts on M2);
       each pin got its stack (3,308 vias from M5 to M6) with 459 um of M2 to M5 in all, inside the cells; the same
       run with the blockages' minimum spacing at zero gave the same counts, and the router crashed (signal 11 in
       ``updateDbAccessPoints``) when it wrote the access points back at the end of the pass
   * - the same, with the routing layers of the pass set to M6 and M7 alone
     - the router found no path from the M1 pins (DRT-0255): it makes no stacked access through the layers below the
       lowest routing layer
   * - the blockages, with the other nets left as they are and only their global routes kept aside
     - the first pass read the same counts at 80 %; stopped there to free memory for r12's sign-off

The blocked pass is the one that builds the structure that the requirement asks for, but a pass of the whole die
takes as long for 297 nets as for all of them, and its violations were not read. This stays open.

Clean-up of the round's markers (trial)
---------------------------------------

A stage that removes the wires of the nets near each marker of the round's route and routes them again among the
others' wires was tried on r12's ECO database, with six threads. Its first round removed 41 nets within 1 um of the
two markers, and the router then stopped on DRT-1231 at ``u_link_ingress.entry_tag[532]_reg/SE``, far from the
markers. The second round removed 279 nets within 2 um; it was stopped after 20 minutes
in pin access. A second trial started from the nets that the markers name: of those, only ``rdata[36]`` has a wire,
since ``rdata[30]`` and ``rdata[31]`` are unused outputs of the register file whose nets hold its pin alone, so the
markers lie between a wire and the pins of two unrouted nets. Routing ``rdata[36]`` again stopped on DRT-1231 at the
same scan enable pin, which none of the removed nets reaches: the router, routing some nets among the wires of the
others, finds no access point on that pin whatever it reroutes. The second round (164 nets within 1 um) was stopped
after 40 minutes. No clean-up stage was kept; r13's round routed with no marker.
