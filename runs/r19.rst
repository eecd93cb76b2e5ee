Run r19: the island wires mended before the signal nets
=======================================================

Run r17 (``runs/r17.rst``) left a routed trial database with 29 wire pieces below M6 and 71 violations between the
island-routed clock wires and the supply straps or other pins, which the router never counted again once those wires
were fixed. Run r19 takes r17's moved placement (``placed.odb`` of ``make clock-islands-first``), outside the flow,
and removes the causes of those violations in two steps. All sessions ran on twelve threads.

Strap pairs in the island pass
------------------------------

Of r17's 55 violations at the supply, 54 were stacks that landed on M6 inside the 96 nm gap of a strap pair, or on
the track just beside it, and broke the wide-metal spacing of the straps. ``flow/islands_pass.tcl`` now blocks the
gap of each of the 15 pairs on M6 for the island pass. ``make clock-islands-r19`` ran the pass and then the signal
nets, in ``build/trials/islands_r19``.

.. list-table::
   :header-rows: 1

   * - island pass
     - violations after twelve iterations
     - of them real (supply, other pins, clock nets)
     - pieces below M6
   * - r17
     - 615
     - 71 (55 supply, 15 other pins, 1 between clock nets)
     - 29
   * - r19, strap gaps blocked
     - 582
     - 43 (26 supply, 16 other pins, 1 between clock nets)
     - 30 (18 on M5, 6 on M4, 3 on M3, 3 on M2)

The rest are against the islands' own blockages, which exist only for the pass. The 26 left at the supply are stacks
that land on the M6 track just outside a pair, 2 nm into the strap's edge or within its spacing. The signal nets
then routed round the fixed clock wires with no violation after eight iterations (42,915, 5,510, 3,815, 107, 7, 4,
4, 0).

Every wire regular, then routed again
-------------------------------------

``make clock-islands-repair`` (``flow/islands_repair.tcl``) read that routed database with the clock wires regular
and ran the router over the whole design, so that it would count the 43 and mend them. Its pin access found no access
point at ``u_dispatch.queue_slot[1514]_reg/SE``, beside a clock stack (DRT-1231). After the wires of the 211 nets
within 2 um were removed, the first pass ended with 1,048 violations and the second with 764, and the third stopped on
DRT-1231 at two more pins (``u_tracker.buffer_header[130]_reg/D`` and ``retry_index[12]_reg/SI``). It was stopped
there, as r16's trials b1 and d1 were: once the clock stacks are ordinary wires among the others, the router's pin
access loses pins next to them.

The island wires mended first
-----------------------------

``make clock-islands-r19-repair`` runs the router on the island pass's database once more, before any signal net is
routed, with the other pins' access points still kept free and the strap gaps still blocked, but without the islands'
blockages (``flow/islands_clock_repair.tcl``). The router keeps the island wires as they are and works only where they
break a rule. Its first pass counted 47 violations, and the sixth none, in 6 minutes. The signal nets are then routed
round the mended wires as before (``ISLANDS_CLOCK=islands_repaired``), in ``build/trials/islands_r19_repair``.

.. list-table::
   :header-rows: 1

   * - database
     - violations
     - pieces below M6
     - wire below M6 that counts as pin access
   * - island pass (r19)
     - 43 real, 539 against the islands
     - 30
     - 670 um
   * - island wires mended
     - none
     - 76 (32 on M5, 15 on M4, 22 on M3, 7 on M2)
     - 655 um
   * - signal nets round the mended wires
     - none after seven iterations (42,887, 5,438, 3,875, 79, 5, 5, 0)
     - 76, the mended wires' own
     -

Mending the wires moved 46 more pieces out of the islands, mostly where a stack beside a strap or another cell's pin
had to leave its island to reach M6.

Sign-off's layout checks on the trial
-------------------------------------

The routed database was filled and streamed in a work tree of its own (``flow/fill.tcl`` and ``flow/final.tcl``
with ``FILL_INPUT`` naming the trial database), and ``signoff run signoff/calella.toml --only routing,drc,lvs`` ran
on it. LVS passed. The routing check found 116 corner-spacing violations (7 on M2, 105 on M3, 4 on M4), each between
a clock net above the leaves and a signal net, and the kit's deck found the same kind on the windows that it read
(M2.S.6 three times, M3.S.6 22 times, on 85 of 425 windows). The router checks spacing and shorts against special
wiring but not the corner spacing of M2 to M5, so the signal nets were routed too close to the corners of the clock
wires while these were held as special wiring.

Clock wires grown by the corner spacing
---------------------------------------

``make clock-islands-r19-corners`` (commit 12eb31b) routed the signal nets round the mended wires once more, with
each special box below M6 given a copy grown by its layer's corner spacing, 20 nm on M2 and M3 and 40 nm on M4 and
M5 (43,293 boxes, ``grow_special_boxes`` in ``flow/wire_move.tcl``), removed again with the special wiring. The
route fell to 4 violations by the seventh iteration and stayed there until the last of 64 (45,125, 6,128, 4,549,
94, 17, 17, 4), all of them M2 shorts against grown boxes next to a signal pin, in 36 minutes. The same sign-off
checks then gave:

.. list-table::
   :header-rows: 1

   * - check
     - signal nets round the mended wires
     - the same with the corner growth
   * - routing
     - 116 corner-spacing violations
     - 2 shorts on M2 (``_071912_`` with ``clock_end_40_net``, ``_089901_`` with ``clock_tap_20_net``)
   * - drc, 85 of 425 windows
     - M2.S.6 3, M3.S.6 22
     - pass
   * - lvs
     - pass
     - the same 2 shorts
   * - pieces below M6
     - 76
     - 76

The growth removes the corner-spacing violations (excerpts ``runs/r19_clock_islands.txt`` and
``runs/r19_layout_checks.txt``). Two of the router's last four markers are real shorts, where a
signal pin lies so close to a clock stack that its only access touches the grown box, and the router left them after
64 iterations.

Next step
---------

The two shorts need the growth cut back round other nets' access points, as the island pass already keeps those
points free, or those pins' nets routed in a pass of their own. Then the steps can go into the flow: the move in
the tree stage, and the island pass, the mending pass and the signal route in the route stage, each in a session of
its own. The ECO round's full route must then hold the clock wires in the same way. The 76 pieces come mostly from
stacks beside a strap pair or another cell's pin that leave their island to reach M6, so the move at the tree stage
needs a wider clearance from the straps and from neighbouring pins before the count can reach zero.

``make unit-picture`` on the last routed database (``BACKEND_DIR=build/trials/islands_r19_corners STAGE=routed``)
gives a picture identical byte for byte to ``runs/r17_routed_units.png``, since r19 keeps r17's placement and the
picture shows cells and clock structure, not wires; it is not committed twice.

What was not run
----------------

No timing, extraction or ECO round ran on any r19 database, and only the routing, drc and lvs checks of sign-off ran,
on the two filled trial databases. The deck read the windows of its default draw only. The runs used the island
pass and the signal script before their set-up and reservation code moved into shared procs (commit d5b1c63), with
the same commands. The steps are still outside the flow.
