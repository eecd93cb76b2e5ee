Run r22: the ECO round and sign-off on r21's island route
=========================================================

Run r22 takes the routed trial database of run r21 (``runs/r21.rst``: the clock cells moved, the clock nets above the
leaf drivers routed first in islands, the signal nets round them) as the route stage's database, in a work tree of
commit f718a95 (its first session ran at 3bad817, whose script of that session is the same) whose ``build/flow``
held the flow's stages up to the tree from r18, and runs the stages after it by
hand with ``CLOCK_ISLANDS=1``, the thread counts of the makefiles and the flow's scripts. It is a trial: ``make`` did
not run it, and its route stage came from r21's make targets, not from the route stage with ``CLOCK_ISLANDS=1``.

The ECO round with the island wires held
----------------------------------------

The round's first session (``eco_setup``, SS) read the extracted island route with setup at -30.1 ps on 59 endpoints
(TNS -283 ps), against -37.6 ps on 142 (TNS -1,178 ps) on r18's route, and ended with its estimate of +10.2 ps as r18's
did (+10.3 ps). Its clock transition repair sized up 4 clock drivers and split the loads of 5 clock nets, 4 of them
above the leaf drivers (``clock_branch_3_0_net`` to ``clock_branch_3_2_net`` and ``clock_tap_11_net``), as it did on
r18's route.

The second session (``eco``, FF) began at -18.7 ps of hold on 57 endpoints (r18: -21.1 ps on 12) and added 148 hold
buffers, 350 cells with the first session's. Its third, the detailed route of every net, holds the island wires as
the signal route of r21 did (``flow/clock_hold.tcl``). Three forms ran:

.. list-table::
   :header-rows: 1

   * - form
     - clock nets held
     - result
   * - every clock net above the leaf drivers that still had a wire
     - 232; 69 had lost theirs, since the round removes the wires of every net on a cell that it changed, and a
       threshold swap of a clock gate counts as a change
     - stopped by hand as its route began
   * - a net keeps its wire where every cell on it keeps its place and its footprint (its master less the threshold
       flavour) since the route stage
     - 290, but the 4 split nets kept wires that still reached the loads which the split had moved away
     - stopped by hand in its route
   * - the same, and a held net's pins must also match the route stage's database
     - 286; 15 routed with the signal nets (the 4 split nets, their copies and parents, and the nets of the sized-up
       drivers)
     - the route ended with 1 marker after 60 iterations (28 minutes), and the 4 split nets were left unrouted
       (ODB-0232): their loads' pins lie beside the held stacks of the clock nets that those loads drive, and the
       router found no way to them. The stage stopped on its own check for unrouted nets.

So the round's clock transition repair, which changes nets above the leaf drivers after they are routed, cannot run
after the island route: those nets must leave the route stage within the clock transition limit, or be routed again
in islands of their own. That is the next step; the round was not run further.

Sign-off without the round
--------------------------

The routed database was then filled and streamed without the round (``FILL_INPUT=route``), and ``signoff run
signoff/calella.toml`` and the project's own checks ran on it. The round had not repaired setup, hold or transition
there, so the timing items are expected to fail; the run shows what the island route gives to the layout checks.

``signoff run`` (``-j 8``) gave SIGNOFF FAIL for ``calella`` with 24 items passed, in 41 minutes:

.. list-table::
   :header-rows: 1

   * - check
     - r22 (island route, no ECO round)
     - r15 and r18 (the flow)
   * - lvs, ir, power, clocks, placement, grid, macros
     - pass; static drop 1.66 %, power 94.7 mW, wire 849,908 um
     - pass; 1.66 %, 94.6 mW, 843,430 um
   * - routing
     - 14 M3 corner spacings between a signal net and a clock net above the leaves, 13 M5 spacings between a clock
       stack's pad and an M5 supply strap
     - pass
   * - drc, 85 of 425 windows
     - M3.S.6 (corner to corner, 20 nm) 8 times
     - pass
   * - slack
     - setup -30.1 ps at SS in ``func`` (59 endpoints), hold -1.0 ps at FF in ``func`` and ``shift``
     - +4.3 ps, +1.5 ps
   * - electrical
     - 99 pins over 70 ps at SS (worst 77.1 ps on a scan enable leaf), 4 at TT, 5 at FF
     - pass

The project's checks on the same database: ``clock_slew`` FAIL (48 pins over 45 ps, worst 46.8 ps at a clock gate,
where the round's clock transition repair would act), ``clock_layers`` FAIL with the 16 pieces of r21 (against
r15's 1,522), ``slvt_share`` PASS (1.76 %), ``scan_flush`` PASS, ``check_floorplan`` PASS.

LVS passes on the island route. Of the layout misses, the 13 M5 spacings are the island pass's own (``runs/r21.rst``),
which the router never counted once the clock wires were held, and the 14 corner spacings on M3 are where the corner
growth kept a side still beside another pin (``ISLANDS_CORNERS=2``): r19's full growth left none but 2 shorts.
r21's third form, with whole islands and the corners grown in full on the spaced placement, then passed sign-off's
routing, drc and lvs checks (``runs/r21.rst``). The
timing and transition misses are those that the round repairs on the flow's route too (r18's round began at -37.6 ps).

What was not run
----------------

The ECO round did not finish, so no database of r22 has the round's repairs, and nothing was recorded in
``runs/signoff.csv``. The views, the views check and the clock-layer report target were not run on it.
