Run r18: the whole flow from a clean checkout
=============================================

Run r18 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit cb3f83f with an empty ``build/`` folder
and an empty HOME, followed by ``make views views-check clock-layer-report`` in the same clone. It rebuilt every
stage from the grade set-up and synthesis to the final database, with the thread counts that the makefiles pin (8
for the flow to placement, 6 for the back end, 12 for the router's stages).

Every database repeats r15's
----------------------------

Each stage's database was compared byte for byte with the one in the working build folder, which holds run r10's
stages to routing and run r15's ECO round, fill and final (``runs/r15.rst``). All of them are identical.

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - database against r10 and r15
   * - synthesis, floorplan, power grid
     - 04:48, 04:48, 04:49
     - identical (``synth.v``, ``floorplan.odb``, ``pdn.odb``)
   * - global placement
     - 05:06
     - identical
   * - placement
     - 05:10
     - identical
   * - tree, clock tree
     - 05:13, 05:19
     - identical
   * - route (global routes and detailed route)
     - 06:07
     - identical, as is ``route.txt`` (global WNS -55.4 ps, no marker)
   * - ``eco_setup``, ``eco``
     - 06:12, 06:58
     - identical
   * - ``eco_split``, ``eco_vt``
     - 07:44, 07:47
     - identical
   * - fill, final
     - 07:48
     - identical

The run started at 04:45. Global placement took 1,014 s of its 17 minutes to the placed database, most of them in
the resizer of the first timing-driven iteration, and the detailed routes of ``route``, ``eco`` and ``eco_split`` took
most of the rest. Other trials shared the machine from 05:12 on (``runs/r17.rst``), so the times are longer than on
an idle machine.

Global placement at nine threads
--------------------------------

To see whether CI could place faster with more threads, ``flow/gplace.tcl`` ran once more on the same ``pdn.odb`` in a
scratch copy whose settings set nine threads in place of eight (not committed). It gave a byte-identical
``gplace.odb`` in 1,056 s, on cores that it shared with r18 and r17. By the times at which its log grew, most of the run went
to the resizer of the first timing-driven iteration, so the thread count neither changes the placement nor shortens
it much.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ended at 09:00, 15,314 s after the start. The command gave SIGNOFF PASS for
``calella`` with 28 checks passed, as r15's did, and wrote ``runs/signoff.csv`` with exactly r15's figures (setup
+4.3 ps, hold +1.5 ps, power 94.6 mW, wire 843,430 um, die 39,104 um2), so the committed file does not change. The
project's own checks gave r15's results too.

.. code-block:: text

   SIGNOFF PASS calella: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_slew: PASS every clock pin at or under 45.0 ps in 3 corners and 4 modes
   clock_layers: FAIL 1522 wires of clock nets above the leaf buffers lie below M6; see build/checks/clock_layers.txt
   slvt_share: PASS SLVT 1.91 % of 133422 cells, limit 25 % (L 130875, SL 2547)
   scan_flush: PASS 8 chains of 2796, 2796, 2798, 2785, 2798, 2795, 2792, 2786 flops shifted 100 or more bits each without error
   check_floorplan: PASS
   XCHECK PASS: no control output unknown from cycle 16 to 120

``make signoff`` therefore fails on the clock-layer check alone, which stands in ``signoff/pending``.

The views
---------

``make signoff`` built the hand-off views from the final database. ``make views views-check clock-layer-report`` then
ran in the same clone and ended at 09:04. The views check passed in all four modes, and the clock-layer report ran to
its verdict line, the same FAIL with 1,522 pieces below M6, which makes the target fail.

.. code-block:: text

   views_check: PASS the views of build/flow/views link, are annotated and constrained in func, func_fresh, shift, shift_fresh
   clock_layers: FAIL 1522 wires of clock nets above the leaf buffers lie below M6; see build/flow/views/clock_layers.txt
