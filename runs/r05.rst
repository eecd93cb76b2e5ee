r05: first full pass on the frozen RTL
======================================

Run r05 took the frozen RTL (commit a94c515) from synthesis to a routed layout in ``build/flow/`` with ``make place``
and ``make final``. Placement ran at commit 782e3c8 on eight threads, the clock tree and its repair on six, and
routing and the ECO on twelve. The flow changed between the stages as the findings below came in, and each stage
names the commit that it ran.

Placement
---------

Placement repeated r04 with the two scan faults of ``r02_scan_flush.rst`` mended: the tie buffer behind each
``scan_out`` is removed at the scan swap and each port gets its own buffer from the chain's last flop, and the scan
enable nets no longer share their buffers' names. ``scripts/scan_flush`` then passed on the placed database (eight
chains of 2,793 or 2,794 flops, 100 bits each, no error and no unknown bit), and the early sign-off run and the
floorplan check passed.

.. code-block:: text

   placement scan_en low            wns_ps      1.8 tns_ps          0.0 hold_ps    -19.3
   global route scan_en low         wns_ps    -36.5 tns_ps      -3217.1 hold_ps    -18.7

Clock tree
----------

The tree stage (``flow/tree.tcl``) builds the trunk, the H-tree and the taps as in r02, then the leaf trees, and
balances them (``flow/clock_balance.tcl``). Five trees were built on this placement before the one that was routed.

.. list-table::
   :header-rows: 1

   * - tree
     - change
     - what it showed
   * - 1
     - delay cells ahead of taps, leaf buffers and last gates (commit 1e5ebd4)
     - arrivals 364 / 428 / 479 ps (5 %, median, 95 %) became 463 / 473 / 488 ps; after repair WNS -39.5 ps, and
       12,559 hold misses with ``scan_en`` low, 11,914 of them at scan inputs, once the 5 % buffer budget was spent
   * - 2
     - the same tree, read for transition
     - the AXI clock gate drove its tree at 86 ps, macro pins hung on register leaf nets left 144 ps there, and the
       scan enable tree, held since placement, had 2.5 ns at its branch inputs (24,138 transition misses in all)
   * - 3
     - a buffer for each macro and for the AXI gate, electrical repair of the scan enable tree (commits 77484a9 and ca3389c)
     - 224 clock gate pins still above 45 ps, up to 94 ps, because the tree builder takes gates for macros and
       does not cluster them
   * - 4
     - a second tree-builder call for the gate taps alone
     - stopped in the builder's characterization (CTS-0065)
   * - 5
     - clusters of six over 20 um for every leaf tree (commit 1916c1f), and clock buffers grown where their output
       is above 38 ps after the tree (commit 33c0bd0)
     - routed

The fifth tree balanced the sink arrivals to 452 / 464 / 476 ps (5 %, median, 95 %) at SS before repair. After
setup repair and hold repair with ``scan_en`` low (18,524 hold buffers, 5.9 % more area), the stage read WNS -44.2 ps
and TNS -5.8 ns at SS aged with placement parasitics. Its hold figure (-124 ps, 3,514 misses) mixes the corners of
the generated clock; a session with FF alone read -56.8 ps and 3,425 misses, the worst at the link input registers.

Routing
-------

Global routing with M6 and M7 derated like the lower layers still overflowed after 150 rounds in the corners of the
gated trees, where the clock nets above the leaves (3,690 of them, with double spacing) meet. With M6 and M7 left
whole it finished without overflow in about 4 minutes (commit 90a6066), at WNS -89.5 ps with global-routing
parasitics. Detailed routing on twelve threads went from 31,542 violations after the first pass to none after 25
iterations, in about 2 hours 40 minutes.

.. code-block:: text

   M6  14.38 %   M7  3.56 %   total 24.90 %   overflow 0
   [INFO DRT-0199]   Number of violations = 0.

The ECO round was not run in this pass, because its own detailed route would not have ended in time. The fill stage
took the routed database directly (``make final FILL_INPUT=route``). Fill needed the SLVT fillers as well and had to
release the held clock cells before connecting supplies; both are fixed in ``flow/fill.tcl``. The final stage wrote
the GDS (199.8 MB), DEF, netlist, abstract and SPEF, and ``runs/r05_final.png`` is its picture.

Own checks on the routed database
---------------------------------

``scripts/clock_layers`` on ``route.odb`` fails: 4,498 wire pieces of the 3,690 clock nets above the leaf buffers lie
below M6, most of them short M4 and M5 pieces where a net joins its via stack to a pin or a delay cell. The full sign-off
run (``make signoff``) was started on the final database, but it stopped at once because a ``make picture`` started
beside it rewrote the same grade key (``build/grade/key.new``), so it has not run.

Not run in this pass: the ECO round, ``scripts/clock_slew`` on the routed layout, the scan flush on the final
netlist and the bad-input cases on the final database.
