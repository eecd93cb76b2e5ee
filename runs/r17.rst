Run r17: clock cells out of the strap rows, and the clock nets routed first in their islands
=============================================================================================

Run r17 tries the two causes that r16 left (``runs/r16.rst``) on the route stage's database after global routing
(``global_route.odb`` of r10, which r18 rebuilt byte for byte), outside the flow. It takes the clock cells above
the leaves out of the rows where their islands cannot reach M6 beside a strap pair, routes the 297 clock nets above
the leaf drivers first in islands with the other pins' access points kept free, and then routes the signal nets
round those wires. Each step is a make target: ``make clock-islands-first`` (the move and the global routes, then the
island pass), ``make clock-islands-pass`` (the island pass alone) and ``make clock-islands-signals``.

Clock cells out of the strap rows
---------------------------------

The M6 strap pairs (VDD and VSS, 1.184 um together, every 10.8 um) take a row out of use for a clock cell when the
cell's island, its outline grown by the check's 0.3 um, cannot reach 0.2 um past the pair, which is the wide-metal
spacing of 72 nm and a landing pad. That bars two or three rows under each pair. Of the 3,035 cells on the clock nets
above the leaf drivers, 225 were in barred rows and went to the nearest free place in a row that is not barred,
2.48 um at most (144 um in all). The clock cells were then held and the other cells legalised round them: 1,597
moved, 1.89 um at most, and ``check_placement`` found no failure. The global routes of every net for the new places
have no overflow, with 1,076,959 um of wire against the route stage's 1,076,289 um. The timing of the moved
placement was not read.

The island pass
---------------

The islands are r16's: each cell's outline grown by 0.3 um and cut halfway to a neighbour less a 40 nm moat, with M2
to M5 blocked outside them (33,218 rectangles a layer). Inside the islands, 60,591 access points of other nets' pins,
as the router's own pin access chose them, were kept free: each one's track on the layer above its pin is blocked for
100 nm either way, short of any clock pin's access point on the same track. No pin inside an island was without an
access point. The pass ran twelve iterations on five threads.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after the last iteration
     - pieces below M6 (``scripts/clock_layers``)
   * - r15's route
     - none
     - 1,522
   * - r16, ``make clock-islands`` on r15's routed database
     - 1,002
     - 61 (43 with the other pins' M2 blocked)
   * - r17, first form: blockages added after the session's pin access
     - none (the router had read the design before the blockages existed)
     - 1,371
   * - r17, ``make clock-islands-pass``
     - 615: 544 against the blockages (420 on M5), 55 between clock wires and the supply (54 at M6 strap
       edges), 15 at other nets' pins on M2, 1 between two clock nets
     - 29 (23 wires, 6 patches); 669 um below M6 count as pin access, against 10,137 um on M6 and M7

The first form of the script ran the pin access for the new places and the island pass in one session. The router
keeps the design that it read first in a session, so the blockages and the kept access points, made after the pin
access, never reached it. That pass routed the clock nets as the route stage does and left 1,371 pieces, and the pin
access that followed it in the same session crashed (signal 11 in ``dbITerm::setAccessPoint``) and counts for
nothing. The committed form runs the island pass in a session of its own.

With the cells out of the strap rows and the access points kept free, the clock nets alone leave 29 pieces below M6,
the same 29 as in the routed database below (excerpt ``runs/r17_clock_islands.txt``). 24 of them are on M4 and M5
(18 on M5), pieces of stacks that leave their island on the way to M6, 2 are on M3, and 3 join two clock gates on M2.
Most of the violations against the blockages are on M5 too, where a stack found no track inside its island with
room to the blockage. Where these pieces lie against the islands' cuts between neighbouring cells was not read.

The signal nets round the clock wires
-------------------------------------

``make clock-islands-signals`` holds the island wires of the 297 clock nets as fixed special wiring, runs the global
routes of the other nets again (no overflow) and routes them in detail, then makes the clock wires regular again
from the island database, each copy checked against its source.

The first session routed clean and then stopped with DRT-0300 (preferred access point not found) while the router
wrote its access points back, since the database still carried those of the two earlier sessions, and it saved
nothing. The committed form drops them first, as the route stage's input has none. Its session routed with no
violation and no pin without an access point, in fewer iterations than the route stage, and took 32 minutes on eight
threads.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - last
   * - route stage of r10 (every net)
     - 30,908
     - 4,842
     - 3,605
     - 123
     - 9
     - 3
     - 3
     - 2
     - 2 after 64
   * - r17, signal nets round the clock wires
     - 31,712
     - 4,813
     - 3,507
     - 87
     - 15
     - 13
     - 13
     - 0
     - 0 after 8

The routed database (830,484 um of signal wire, against 842,986 um of all nets in the route stage) keeps the 29
pieces below M6 of the island pass, so the other nets can be routed round clock wires that meet the rule nearly
everywhere. The router reports no violation between two fixed shapes, so the 71 violations of the island pass
between clock wires and the supply straps or other nets' pins were not counted again and are still in the layout.
``write_db`` wrote the database and then raised "invalid command name odb", which was not explained; the database
loads and the clock-layer check reads it.

``runs/r17_routed_units.png`` is ``flow/unit_picture.py`` on the routed database: the placement after the move, by
unit, with the macros, the pins and the clock trunk, H-tree and taps drawn as straight lines from each buffer to the
buffers that it drives. It shows the structure, not the wires.

Next step
---------

The trial's steps can go into the flow: the move at the end of the tree stage, where the clock cells are placed, and
the island pass and the signal route in the route stage, each in a session of its own. Before that, the 29 pieces
and the 615 violations of the island pass need to be read against the islands and the supply straps, and the clock
wires need a last repair with the other nets in place, so that the 71 violations go. The whole flow from the tree
stage, with the ECO round and sign-off, takes about five hours and was not run here.

What was not run
----------------

No timing, extraction, ECO round or sign-off ran on any r17 database. The count of moved cells and of the other
cells that legalisation moved was read afterwards from the databases before and after, by a query that is not
committed, since the first form's report was lost in its crash.
