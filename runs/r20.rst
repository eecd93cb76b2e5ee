Run r20: global placement schedules against the CI time
=======================================================

CI takes 1,403 to 1,452 s, and 1,014 s of it is global placement (``runs/r18.rst``). Run r20 reads where that time
goes and tries four schedules of the timing-driven placement, to see whether the aim of 20 minutes can be met
without a worse placement. Each trial ran ``flow/gplace.tcl`` of commit cf084e0 with one change to its
``global_placement`` line, then ``flow/place.tcl``, in a work tree of its own from r18's power-grid database. Trials
A to C ran side by side on five cores each, D alone on five.

Where the time goes
-------------------

Each timing-driven iteration of the placer calls the resizer, which repairs the design's electrical rules and then
rebuffers every driver (``Removed Buffers``, ``Inserted Buffers``, ``Pins Remaining`` in the log), on one thread.
The first of these calls is the long one, whatever the overflow at which it comes. In r18 the first iteration
(overflow 0.634) worked through 94,547 pins and stayed four minutes on the last 9,947 of them, while the second
(overflow 0.194) took about a minute and a half. More threads do not help (r18 at nine threads gave the same time
and the same database).

Results
-------

.. list-table::
   :header-rows: 1

   * - trial
     - change to ``global_placement``
     - global placement
     - repair at placement, start (WNS, violating endpoints)
     - WNS at placement after repair
     - WNS and TNS at global route
   * - r18 (reference)
     - none (iterations at overflow 64 % and 20 %)
     - 1,014 s (8 cores, alone)
     - -165.1 ps, 140
     - +3.8 ps
     - -41.2 ps, -3,598 ps
   * - A
     - ``-timing_driven_net_reweight_overflow {20}``
     - 1,036 s
     - -129.6 ps, 711
     - +1.6 ps
     - -50.5 ps, -10,565 ps
   * - B
     - ``-timing_driven_net_reweight_overflow {40 20}``
     - 1,111 s
     - -115.0 ps, 244
     - +1.7 ps
     - -25.0 ps, -3,410 ps
   * - C
     - ``-timing_driven_net_reweight_overflow {30}``
     - 1,006 s
     - -191.8 ps, 1,496
     - +1.1 ps
     - -65.4 ps, -26,140 ps
   * - D
     - without ``-timing_driven``
     - 53 s
     - -899.3 ps, after 27,589 buffers (+13.1 % area) from the electrical repair
     - -478 ps with 3,197 endpoints after 660 iterations, where it was stopped
     - not reached

No schedule with the timing-driven iterations is faster, because each keeps one full rebuffering pass. Without them
the placement takes under a minute, but the placement stage then starts 734 ps further from closure, and its repair
had not converged after 660 iterations. None of the global routes overflowed. Trial B placed better at global routing
(-25.0 ps against -41.2 ps), but not faster.

Decision
--------

The flow keeps its placement. The aim of 20 minutes for CI stays unmet, because the rebuffering pass of the
timing-driven placement takes about 12 minutes on one thread, and a placement without it starts far from timing
closure. Trial B's schedule is a candidate for the next full run of the back end. It was not taken here, since it
needs the whole flow from placement again.

What was not run
----------------

No trial went beyond the placement stage, and no tree, route or sign-off ran on any of them. The times of A to C
were taken with the three sharing the machine, and the clean-clone CI time was not measured again.
