Run r21: clock cells spaced apart and clear of the straps before the island pass
================================================================================

Run r19 (``runs/r19.rst``) left 76 pieces below M6 on the clock nets above the leaf drivers, most of them where the
mending pass moved a stack out of its island beside a strap pair or another cell's pin, or joined two neighbouring
clock gates on M2 to M4 once the cut between their islands was gone. Run r21 removes those causes at the placement,
before any clock wire exists, on the route stage's database after global routing (``global_route.odb`` of r10, which
r18 rebuilt byte for byte), outside the flow. All routing sessions ran on twelve threads unless a step says
otherwise.

The move
--------

``make clock-islands-r21`` runs ``flow/islands_first.tcl`` with three settings that r17's move did not have:

- ``ISLANDS_STRAP_CLEAR=0.15``: a row is barred to a clock cell wherever the cell would come within 0.15 um of an M6
  strap pair, so that every M6 track over the cell can take a landing. That bars 90 of the 590 row levels (r17: two
  or three rows under each pair, wherever the island could not reach past it).
- ``ISLANDS_CELL_GAP=0.64``: each clock cell keeps 0.64 um from every other, twice the check's 0.3 um and a 40 nm
  moat, so that no two islands meet and none needs a cut between cells. The drivers of the nets above the leaves
  keep their places first and the leaf drivers round them follow; a cell that cannot stay goes to the free place of
  least displacement within 30 rows and 200 sites.
- ``ISLANDS_PADDING=2``: other cells keep two sites clear either side of a clock cell while they are legalised
  round it, and a clock cell's place leaves that room to fixed cells and row ends.

.. list-table::
   :header-rows: 1

   * - form of the move
     - clock cells moved
     - without a place
     - largest and total move
     - other cells' legalisation
   * - r17 (strap rows only)
     - 225 of 3,035
     - 0
     - 2.48 um, 144 um
     - 1,597 moved, 1.89 um at most
   * - r21, first form
     - 2,035
     - 17
     - 8.42 um, 2,722 um
     - 6,016 um in all, 3.3 um at most
   * - r21, committed form
     - 2,040
     - 0
     - 6.86 um, 2,734 um
     - 6,012 um in all, 3.3 um at most; HPWL 749,466 to 753,543 um

The first session of the move counted each clock cell, which the tree stage leaves fixed, as an obstacle to itself
and moved 3,018 cells; it was stopped and corrected before its island pass. The first form that ran to the end took
the cells in the order of their names and treated the macros' soft placement blockages as obstacles: it left 14 end
buffers of the H-tree, which the tree put in the channels beside the macros under those blockages, and 3 other cells
without a place. The committed form takes the drivers first and lets a clock cell stand under a soft blockage, which
keeps only the global placer out, and every cell found a place. ``check_placement`` passed after each.

Global routes of every net for the moved places have no overflow, with 1,086,571 um of wire against 1,076,289 um in
the route stage (r17's move: 1,076,959 um). The timing of the moved placement was read with one session like the
route stage's (slow and fast corners, ``scan_en`` low, global routes of every net, parasitics from them), once on
``global_route.odb`` and once on the moved ``placed.odb``; that session is a scratch script, not committed:

.. list-table::
   :header-rows: 1

   * - placement
     - worst setup slack
     - setup TNS, endpoints
     - worst hold slack
   * - route stage (r10, r18)
     - -55.4 ps
     - -5,443 ps, 399
     - +4.6 ps
   * - r21 moved
     - -52.4 ps
     - -4,993 ps, 377
     - +3.7 ps

The move costs no timing at global routing: the clock gates and leaf buffers move 1.3 um on average, which changes
the tree's wire by little, and the route stage's own worst slack is the -55.4 ps that its report names.

The island pass
---------------

``flow/islands_pass.tcl`` is r19's. With the cells spaced, the islands are whole rectangles (3,036, one for each cell
and the clock port) and need no cut. The first form of r21 opened M2 to M5 over the whole island; the committed form
also takes ``ISLANDS_PIN_ISLANDS=1``, which opens M4 and M5 only round each clock pin, 0.2 um either way.

.. list-table::
   :header-rows: 1

   * - island pass
     - violations after the last iteration
     - pieces below M6
   * - r19 (r17's move)
     - 582: 539 against the islands' blockages, 26 at the supply, 16 at other pins, 1 between clock nets
     - 30
   * - r21, first form (cell islands on M2 to M5)
     - 18, all against the islands' blockages (10 M5 spacing, 8 M3 overlaps of a wire end)
     - 43
   * - r21, committed form (M4 and M5 round the pins)
     - 15: 13 M5 spacings between a stack's pad and an M5 supply strap, 2 M4 spacings to a blockage
     - 16

The pass of the committed form fell from 530 violations to 15 in twelve iterations and 13 minutes (peak 15.8 GB). No
violation is left against another net's pin, and none at the M6 straps. Every piece that the check counts as routing
lies in the island of another clock net's cell: an M6 wire that crosses that island steps down to M5 (once to M4)
for one or two tracks and up again, since the island is open there (read for seven of them in the database, excerpt
``runs/r21_clock_islands.txt``). With the islands opened only round the pins, 13 of those jogs went, and the pads of
13 stacks then landed in the 72 nm gap of an M5 strap pair, which the pass does not block.

The signal nets
---------------

``make clock-islands-signals ISLANDS_DIR=build/trials/islands_r21 ISLANDS_CORNERS=2`` routed the other nets round the
island wires of the committed form, held as special wiring whose boxes below M6 grow by their layer's corner spacing
(``hold_clock_wires`` in ``flow/islands.tcl``). With ``ISLANDS_CORNERS=2`` a side of an M2 or M3 box keeps still where
its growth would come within 20 nm of another net's pin in the islands, since r19's two shorts were at such pins:
2,118 of the sides of 43,725 boxes kept still. The route took 49 iterations and 27 minutes (peak 22.1 GB) and ended
with one marker, an M2 end-of-line keep-out between ``clock_tap_40_net`` and the signal net ``_100440_``, and no
short. The clock nets keep their 16 pieces; wire below M6 that counts as pin access fell from r19's 655 um to 427 um.

.. list-table::
   :header-rows: 1

   * - routed trial database
     - pieces below M6
     - router markers
     - shorts
   * - r17
     - 29
     - 71 against the fixed clock wires, not counted again by the router
     - not read
   * - r19, corner growth
     - 76
     - 4
     - 2 (M2)
   * - r21
     - 16
     - 1, and the 13 M5 spacings of the pass, which the router does not count against fixed wiring
     - none

Mending the jogs
----------------

``flow/islands_mend.tcl`` reads an island pass's database, puts the islands' blockages back, blocks every piece that
the clock-layer check counted as routing on its layer (20 nm round its centre line beyond the wire's half width) and
the gaps of the M5 strap pairs as well as the M6 ones, keeps the other pins' access points free, and lets the router
mend what now breaks a rule; the other nets have neither wires nor global routes there.

.. list-table::
   :header-rows: 1

   * - mending
     - violations by iteration
     - pieces below M6
   * - r21's committed pass (M4 and M5 round the pins), its 14 jog wires blocked, three threads (``make
       clock-islands-r21-mend``)
     - 117, 117, 117, 14, 13, 13, 13, 13; stopped by hand, since 12 of them were M5 spacings to the supply, at
       stacks whose pin lies under an M5 strap pair and whose pin island has no room for a pad beyond it
     - not read
   * - the same with the M5 gaps found pairwise (258 gaps; the first form set each strap only against the next in
       order and missed most of the segmented M5 straps)
     - 118, 118, 118, 15, 14, 14, 14, 14; stopped by hand for the same 12
     - not read
   * - the pass over whole islands on the committed move (``make clock-islands-r21c``, three threads)
     - 441, 42, 2, 0
     - 26, all jogs (23 wires and 3 patches)
   * - its 23 jog wires blocked (``make clock-islands-r21c-mend``, twelve threads, 9 minutes)
     - 165, 165, 165, 0
     - 17, jogs again: the router moved most of them a few tracks along, into the same islands or the next
   * - a second round on those wires, their 13 jog wires blocked (three threads, by hand with the command that
       ``make clock-islands-r21c-mend2`` now holds)
     - 99, 99, 99, 0
     - 2 (M5 jogs of ``clock_end_69_net`` and ``clock_end_73_net``)
   * - a third round, the 2 blocked (``make clock-islands-r21c-mend3``, twelve threads)
     - 14, 14, 14, 0
     - 11, on the same two nets

Over whole islands the pass leaves no violation at all on the spaced placement: the M5 spacings of the committed form
came from opening M4 and M5 only round the pins. The pieces are the jogs alone. The M6 wires step down where an M6
track is taken, and an island of another net is the only place where M4 and M5 are open to them. Blocking the jogs
moves most of them a few tracks along: 26 pieces, then 17 and 2, each round ending with no violation. A third round
(``make clock-islands-r21c-mend3``, twelve threads) blocked the last two and ended with no violation and 11 pieces,
all on ``clock_end_69_net`` and ``clock_end_73_net`` between x = 16 and 32 um at y = 21.3 um, where these nets
cross the M6 wires of the H-tree branch beside them and now detour on M4 for up to 1.15 um. The rounds do not
converge there: those two nets need M6 or M7 room of their own at that crossing, for instance by moving their end
buffers, rather than another blockage.

``make clock-islands-r21c-mend`` then routed the signal nets round the mended wires, held as special wiring with
their boxes below M6 grown in full by the corner spacing (``ISLANDS_CORNERS=1``, as r19's last trial): no violation
after 33 iterations and 25 minutes (peak 22.0 GB), and the mended wires' 17 pieces (excerpt
``runs/r21c_clock_islands.txt``).

The routed database was filled and streamed in a work tree of its own (``flow/fill.tcl`` and ``flow/final.tcl`` with
``FILL_INPUT`` naming the trial database), and ``signoff run signoff/calella.toml --only routing,drc,lvs`` ran on it
in 10 minutes: routing, drc (85 of 425 windows) and LVS all pass. Full corner growth on the spaced placement leaves
neither r19's shorts nor r22's corner spacings, and the whole islands leave no M5 spacing at the supply.

.. list-table::
   :header-rows: 1

   * - routed trial database
     - pieces below M6
     - router markers
     - sign-off's routing, drc, lvs
   * - r19, corner growth
     - 76
     - 4
     - 2 M2 shorts
   * - r21, committed form (``runs/r22.rst``)
     - 16
     - 1
     - 14 M3 corner and 13 M5 supply spacings; M3.S.6 8; LVS passes
   * - r21, third form (``make clock-islands-r21c``)
     - 17
     - none
     - all pass

What was not run
----------------

No extraction or timing after detailed routing ran on the r21 databases; run r22 (``runs/r22.rst``) takes the routed
database of the committed form through the ECO round, which stopped, and through sign-off without it. The third
form's routed database went through sign-off's routing, drc and lvs checks only. The wires of the second and third
mending rounds were not routed round by the signal nets. The moved placement's timing was read at global routing
only, by the scratch session above. The unit picture of the committed form's routed database
(``runs/r21_routed_units.png``, ``make unit-picture BACKEND_DIR=build/trials/islands_r21 STAGE=routed``) shows the
cells by unit and the clock structure, in which the moves of a micron or two do not show.
