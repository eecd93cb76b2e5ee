Implementation flow
===================

Calella-HA is built by its own Yosys and OpenROAD Tcl scripts, one script for each stage, driven by make. Each stage
reads the database of the stage before it and saves its own under ``build/flow/``. Settings are kept in
``flow/settings.tcl``, arranged by stage, and the stages up to placement are described here.

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - script
     - reads
     - writes
   * - synthesis
     - ``synth``
     - ``flow/synth.tcl``
     - RTL files of ``design.json``, graded SS Liberty
     - ``synth.v``, ``synth_stat.txt``, ``synth_summary.txt``
   * - floorplan
     - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``synth.v``
     - ``floorplan.odb``, ``floorplan.txt``
   * - power grid
     - ``pdn``
     - ``flow/pdn.tcl``
     - ``floorplan.odb``
     - ``pdn.odb``
   * - global placement
     - ``gplace``
     - ``flow/gplace.tcl`` with ``flow/scan_swap.tcl`` and ``flow/scan_stitch.tcl``
     - ``pdn.odb``, ``constraints/flow.sdc``
     - ``gplace.odb``
   * - placement
     - ``place``
     - ``flow/place.tcl``
     - ``gplace.odb``, ``constraints/flow.sdc``
     - ``place.odb``, ``place.def``, ``place.v``, timing, congestion and area reports, ``place.png``

A stage runs again only when the content of one of its inputs changes. Make hashes the inputs of each stage into a key
file, and the key of a stage is one of the inputs of the next. The Liberty files are the grade's copies from
``make grade``, whose transition limits are the block's. OpenROAD runs on ``THREADS`` threads (8 unless set), pinned
to as many cores (``FLOW_CPUS``, from core 0 unless set).

Synthesis
---------

The RTL is read with ``read_slang`` and flattened. The macros are black boxes from the kit's Liberty. Mapping uses
the LVT library at SS (0.63 V, 100 C) only, so SLVT cells enter later, where repair needs them. The coarse pass runs
without ABC and without the kit's full-adder map, and ABC then maps the logic with the speed script against a target
of 1000 ps, below the 1111 ps period to leave room for the derates.

``DFFHQx4`` has no scan twin, so it is excluded and every register maps to ``DFFHQNx1`` to ``x3``. Registers with a
common enable share a clock gate that Yosys ``clockgate`` inserts, an ``ICGx1_ASAP7_75t_L`` for each group of four
flops or more. Its test enable is connected to ``scan_en`` and is never tied low, because in shift mode ``scan_en``
must open every gate, and the flow's own timing, where ``scan_en`` is free, then clocks the gated registers. The
``clock_gate`` wrapper of ``axi_clk`` is kept as written. Registers are named after the signal that they drive (``u_link_ingress.written_tag[3]_reg``).

Floorplan
---------

The outline was fixed at RTL freeze from the netlist of that time. Its cell area, the area that the scan swap adds
(each ``DFFHQNxN`` becomes an ``SDFHxN``) and the macro area together filled 52 % of the core. The core is 1.5 times as
wide as it is high, 295 row pairs (159.30 um) high and 238.95 um wide, so that its width is a whole number of sites. The
floorplan keeps that core for later netlists and reports their share of it. The die adds 1.08 um above and below the
core and 1.62 um on either side, which keeps the die at 1.5:1 as well.

Macros are found by query on their instance names and placed from the data flow.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - tracker banks 0 to 3, ``fakeram7_128x64``
     - a 2 by 2 array centred between the north and south edges, its centre at 55 % of the core width, banks 0 and 1
       in the north row. A bank's low and high halves face each other across a 10.8 um pin channel. A 21.6 um band
       between the rows holds the arbiter, entry state and bank select.
     - low half ``MY``, high half ``R0``
   * - retry queues, ``fakeregfile_64x64``
     - homes 0 to 3 north of the array, homes 4 to 7 south of it, on the array's centre line
     - ``R0``
   * - age tables, ``fakeregfile_128x64``
     - east of the array beyond a 24 um band for the response lanes, one above the other about the core's centre line
     - ``R0``, pins west
   * - first-rejection stamps, ``fakeram7_64x28``
     - 20 um west of the array on the core's centre line, between ingress and the array
     - ``R0``, pins west

No macro is turned, because their pins lie on ``M4`` along one vertical edge. A macro's lower edge lies on a multiple of
2.16 um, where the row grid and the ``M4`` tracks meet. Rows keep 2 um away from every macro, the pin channels and the
gaps between banks carry soft placement blockages, and tap cells stand every 25 um.

Pins are placed by query on their names and spread evenly over their span, each on a track of its layer.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``link_req_*`` then ``link_rsp_*``, north to south
     - M4
   * - north
     - ``home0_*`` to ``home3_*``, a quarter of the edge each, west to east
     - M5
   * - south
     - ``home4_*`` to ``home7_*``, a quarter of the edge each, west to east
     - M5
   * - east
     - ``axi_*`` above the middle, ``clk`` at the middle, ``axi_clk_en``, resets and scan ports below it
     - M4

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps over the core
     - 0.12
     - 5.4
   * - M5
     - straps over the macros, joined to their ``M4`` supply pins and to the M6 straps
     - 0.12
     - 1.08
   * - M6
     - straps over core and macros
     - 0.544
     - 10.8
   * - M8
     - mesh
     - 1.6
     - 21.6
   * - M9
     - mesh and block pins
     - 1.6
     - 10.8

M7 carries only the via stacks from M6 to M9, and the M6 straps take about 10 % of the M6 tracks, so both layers keep
their tracks for the clock trunk. The stacks use a cut pitch of 0.114 um, and the M8 to M9 vias use the same pitch, to
keep the cut spacing of V6 to V8. A stack keeps at most four cut columns, so that its M7 pad stays about 0.37 um across,
inside the deck's 640 nm limit on M7's horizontal width (M7.W.2); run r05's stacks had twelve columns and broke it.
The macros' own M5 straps come from run r05's sign-off, where each register file, 8.4 um wide, met one core strap a
net and dropped 4.7 % against the 2 % limit. The wide M6 straps and the M9 pitch come from run r07's sign-off, where
the register files still dropped 3.8 to 4.0 %, their current running along up to 15 um of 0.288 um M6 to the nearest
stack, and from a drop trial on r07's tree-stage database with the macros' power alone (1.60 % on VDD and 1.48 % on VSS
at the north register file, against 3.73 % and 3.88 % with the old grid). The grid is checked for connectivity with ``check_power_grid``. Its spacing against
the DRC deck and its drop are judged only at sign-off.

Placement
---------

Placement swaps every flop for its scan twin first. ``SDFHxN`` has only an inverted output, so every chain inverts at
each stage. The scan enable pin of each scan flop joins ``scan_en``, and the scan outputs leave their tie cell. Global
placement is timing driven, at a target density of 0.62, with the repair settings below already in force. The flops
are then stitched by location into eight chains of equal length. They are cut into eight bands from north to south,
and each chain runs west along the upper half of its band and back east along the lower half, so that both of its ends
lie near the scan pins on the east edge. A
synchronizer's second stage follows its first stage in its chain, so that no chain ends on a first stage and a first
stage drives nothing outside its synchronizer.

``scan_en`` reaches every flop and clock gate. It is given a two-level tree by location before repair. A leaf buffer
(``BUFx4f``) drives up to 32 scan enables within a 12 um tile, and a branch buffer (``BUFx12f``) drives up to 24
leaves within a 48 um tile.

Timing-driven placement and the electrical and setup repair after it run at SS with the aged derates of
``constraints/flow.sdc``. Four settings hold only in this stage, and none is written into the database.

* The clock nets are left untouched for the clock tree.
* The ideal clocks carry a 40 ps transition, the one that the tree must meet, and not the transition of a single
  unbuffered net.
* Flops and clock gates keep their cells. Each resize of one changes the load of a clock net, and the timer then
  recomputes every check on that net, which made ``repair_design`` take minutes for each thousand nets.
* ``scan_en`` is held low, as the ``func`` mode holds it, and its tree is kept as built. The flow constraints leave
  ``scan_en`` free, so that hold on the shift paths is repaired after the clock tree, but then they also ask the scan
  enable tree for a 900 MHz setup that no mode needs. Timing that tree held ``repair_design`` at its first nets for
  eight minutes, when it was stopped, so the tree is repaired with hold.

The trials behind these settings are recorded in ``runs/place_repair_stall.rst``.

Detailed placement then legalizes every cell. The stage reports timing with ``scan_en`` low and free, from placement
parasitics and from global routing, the global-routing overflow, area and cell usage, and a picture of the layout.

Checks
------

``scripts/check_floorplan`` holds the placed database and the flow's settings to the specification's floorplan and scan
targets. With ``--global-placement`` it reads the database of global placement, whose cells are not yet on their rows,
and judges the halos by the rows alone.

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - outline
     - core and die at 1.5:1 within 1 %, and the settings' utilization and aspect equal to 52 % and 1.5
   * - utilization
     - cells, taps and macros between 52 % and 75 % of the core, and every instance placed
   * - macros
     - each one found in its slot and inside the core, the banks' halves facing each other, the array centred north to
       south, retry queues north and south of it, age tables east, the stamp macro west, and no macro turned
   * - keep-outs
     - no row and, once legalized, no cell inside a macro's halo, and a soft blockage over each bank's pin channel
   * - pins
     - each interface on its edge, homes in order west to east, ``clk`` at the middle of the east edge, and every pin
       on a signal layer
   * - layers
     - signals routed up to M7, supply straps on M8 and M9, and supply pins on M9 only
   * - chains
     - every flop a scan flop on one of eight chains traced from ``scan_in`` to ``scan_out``, lengths within 1 %, and
       no chain ending on a synchronizer's first stage

``scripts/check_gplace`` reads the database of global placement with ``constraints/flow.sdc``, the constraints that the
flow itself reads, and fails on any of the following.

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - names
     - no name in the constraints matches nothing; OpenSTA only warns and applies the constraint to the rest, so the
       warnings of ``read_sdc`` are counted
   * - constrained
     - ``check_setup`` finds no unconstrained endpoint, unclocked register, register with several clocks, generated
       clock without its source, or combinational loop
   * - macros
     - every macro fixed, inside the core, on the site and row grid, not turned, and clear of the others
   * - supply
     - every supply pin on a supply net of its kind, and ``check_power_grid`` finds each supply net's shapes joined,
       macros included (standard cells are left out until they are legalized)

CI (``make ci``) runs two lanes side by side. One runs the sign-off command's function checks (lock, design, bench,
coverage, mutants and goals) and then ``scripts/xcheck``. The other runs the flow to ``gplace``, then
``scripts/check_gplace``, ``signoff run --early`` and ``scripts/check_floorplan --global-placement`` on
``gplace.odb``. Every step runs after a failure too, and CI fails if any step fails. The early sign-off needs no legal
placement: it judges taps by the cells that already lie on a row. ``make check-gplace-cases`` runs
``scripts/check_gplace`` against its bad inputs in ``tests/cases/check_gplace/`` (a renamed port, an output port
with no delay, a macro moved onto another, a macro's VDD pin left unconnected). Each was caught on a database of
global placement of the frozen netlist.

``make check-floorplan-cases`` damages the placed database in five ways (a bank half that no longer faces its pair, a
home pin on the wrong edge, a broken chain, a grown die, a row laid across a macro's halo), and the check must fail
each with the named item.

Back end
--------

The stages after placement are ``tree``, ``cts``, ``route``, ``eco``, ``eco_split``, ``eco_vt``, ``fill`` and
``final``, each a script in ``flow/`` with its own database, keyed like the stages before it.

* ``tree`` builds the whole clock tree by script: the trunk and H-tree on M6 and M7, the end buffers and taps, and the
  leaf drivers, which are buffers for clusters of free registers and clock gates cloned for clusters of their own
  registers (the plan's Clock distribution section). It then stitches the scan chains again in leaf-net order
  (``flow/scan_order.tcl``) and grows clock cells whose loads see more than 38 ps.
* ``cts`` repairs the scan enable tree and transition (with the nets to clock-gate enables held out), then setup,
  then hold: the input ports first with register-to-register hold set aside, then the rest in rounds within a budget
  of 20 % of the instances, then the scan enable paths with ``scan_en`` free.
* ``route`` repairs transition, setup and hold on placement parasitics with margins for global routing, then holds
  the clock nets above the leaf drivers to M6 and M7 with double spacing and routes on 12 threads.
* ``eco`` runs in four sessions on the routed database. The first extracts its parasitics and writes them as SPEF,
  since extraction drops the router's patches from the database in memory (r07's round extracted and routed in one
  session, and its detailed route met millions of violations on unchanged nets). The second loads SS alone. In up to
  three passes, each timing the clock nets again, it sizes up the driver of each clock net with a pin over 43 ps; a
  net whose driver is already the largest cell and that has four loads or more is split by a copy of the driver at
  the far half of its loads, and another net gets the driver one stage up sized. It then repairs transition with a
  margin of 10 % (with ``scan_en`` free, since sign-off counts the scan enable tree in every mode), setup with a margin
  of 10 ps and no buffer removal, in a second pass where the first ends within the margin, and transition again after
  setup. The third loads FF alone, repairs hold, locks every unchanged cell
  through legalization and routes the changed nets globally. A threshold swap does not count as a change, since the
  kit's flavours of a cell differ only in their implant layers. The fourth removes every signal wire and routes the
  whole design in detail along the kept global routes, in a session of its own. It fails on any unrouted net or on
  more routing violations than the routed database had. The round adds at most 400 cells. When the detailed route
  stops on a pin without an access point (DRT-1231), the wires around that pin are removed and the route runs again,
  at most three times.

  Routing only the changed nets did not converge on r10. That route stopped on DRT-1231 at the scan enable pin of
  ``u_tracker.buffer_header[514]_reg``, whose net the round had changed. After the retry it held 107 markers from
  its fifth pass to its 64th, where the changed nets met the unchanged nets' wires, which the router left in place.
  A full route of the round's placement in a fresh session, with the global routes kept, ended with no marker. On
  r10 the round added 70 cells, took 39 minutes (27 of them in detailed routing) and ended with hold at +5.2 ps at FF
  after extraction (``runs/r11.rst``). With the margins of commit 62aeff9 it added 266 cells and routed with no marker
  (``runs/r13.rst``). Since every net is routed again, the sign-off of the round's database differs from the
  session's estimate: by 2.9, 5.5 and 10.6 ps of setup in r11, r12 and r13, and by up to 35 ps of transition on a long
  net that the round did not change.
* ``eco_split`` works on the round's routed database and its own extraction (``eco.spef``), at SS. A net with an
  input over the transition limit is split when its driver is a buffer or inverter with four loads or more and the
  driver in SL, tried and taken back, would leave it over the limit; a net that the faster flavour brings under the
  limit is left to ``eco_vt``. The split is the clock passes' own (``flow/eco_procs.tcl``): a copy of the driver beside
  the far half of the loads. A net whose driver is a logic gate or a small buffer, and that the driver in SL would
  leave over the limit, has its driver sized up in its own flavour to the weakest size that leaves the net 10 ps
  under the limit, and where no size does, a ``BUFx6f`` placed beside the driver takes the net. On r27's database an
  ``AND3x1`` and a ``NAND2x1`` drove clock-gate enables 40 to 50 um away, round the tracker macros, at 142.6 and
  102.6 ps (``runs/r27.rst``). Only the copies, the sized cells and the buffers move in legalisation. The wires of the
  split nets, of the driver's input nets and of every net on a sized cell or a buffer are removed and routed globally with ``global_route -start_incremental`` and ``-end_incremental``, and a
  session of its own (``flow/eco_split_route.tcl``) routes them in detail with every other wire in place. When the
  router stops on a pin without an access point (DRT-1231), the wires around the pin are removed and the route runs
  again, as in the round's third session. Where markers stay between a changed net and an unchanged wire, a fresh
  session removes the wires of every net that they name and routes again, at most three times; within one session
  the router laid those nets the same way again and kept the same markers (``runs/r15.rst``). The stage fails on an
  open net or on more markers than the round left, and extracts its database into ``eco_split.spef``. With no net to
  split, size or buffer it passes the round's database and parasitics on unchanged. On r13's database the split of
  ``scan_enable_branch_7_net`` read 46.5 ps at most on either half, against 98.1 ps, in trials (``runs/r14.rst``).
* ``eco_vt`` ends the round on its routed database with threshold swaps alone, which need no new wire, since the kit's L
  and SL flavours of a cell have the same LEF macro but for the implant layers. It times in two sessions on the
  extraction of ``eco_split``'s database; the round's own extraction of r13's database gave sign-off's figures to the
  hundredth of a picosecond (setup -0.25 ps, 98.05 ps at ``scan_enable_leaf_67/A``). At SS it swaps the driver of each
  pin over the transition limit from L to SL, then, on each endpoint within 2 ps of its setup check, the cells of its
  worst path from the slowest stage down until the endpoint has its margin, in passes. Registers, clock gates and clock
  network cells keep their flavour, and the bound is 400 swaps. At FF it applies the swaps, undoes every swap on a hold
  path under +1 ps, and writes the database. ``eco_vt.txt`` lists the swaps by cause, setup and transition before and
  after, hold, and each pin still over the limit, which only new cells and wires can fix.
* ``fill`` places fillers of both threshold voltages and connects supplies; ``final`` writes the final database, its
  DEF and the GDS that sign-off reads.

The hand-off views are built from a final database by ``make views`` (``flow/views.tcl``), and the Integration notes
page lists them. ``make views-check`` loads them together in fresh sessions, ``make clock-layer-report`` writes the
clock-layer report beside them, and ``make clock-arrival`` prints the insertion delay and the port registers' clock
arrivals.

The flow's own sessions load SS and FF together. The generated ``axi_clk`` then takes the slow latency up to its gate
at FF as well, so their figures for paths between the clocks are not the corners' own. ``make corner-timing
STAGE=cts`` reads a stage's setup and hold with one corner loaded at a time, as sign-off does.

``make signoff`` runs the sign-off command and then the project's own checks on the final database:
``scripts/clock_slew``, ``scripts/clock_layers``, ``scripts/slvt_share``, ``scripts/scan_flush``,
``scripts/check_floorplan`` and ``scripts/xcheck``. ``make script-cases`` runs each check against its bad inputs in
``tests/cases/``.

Results
-------

``runs/runs.csv`` lists every recorded run, and each run that decided something has its own record in ``runs/``. Run
r01 (``runs/r01.rst``) placed the full-size RTL at 100,695 cells and 22,293 flops in a core of 237.33 by 158.22 um, on
wire length, and missed setup by 305.7 ps. Run r02 (``runs/r02.rst``) placed the same netlist timing driven: its WNS
at SS aged is +4.6 ps from placement parasitics and -44.3 ps from global routing, with no global-routing overflow.
The floorplan check passes on both. Run r03 built the later RTL of commit 5d8a250 (110,910 cells, 22,346 flops) with
``make place``, in a core of 243.00 by 162.00 um: WNS +3.5 ps from placement parasitics and -30.5 ps from global
routing, with no overflow.

Run r05 (``runs/r05.rst``) took the frozen RTL through every stage to a routed, filled GDS and a sign-off verdict
(SIGNOFF FAIL); run r06 (``runs/r06.rst``) took the changed grid and the hold rounds to the tree stage.
