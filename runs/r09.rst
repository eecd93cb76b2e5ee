Run r09: skid enable, tree ends, wider grid (stopped in detailed routing)
=========================================================================

The first run on the closure changes after r07, from synthesis (commits 7d6d690 to cf21d21), stopped during detailed
routing. A reading of its changes found that the M6 strap width of 0.576 um is not in the width table of M6 in the
technology LEF (0.032, 0.16, 0.288, 0.416 and 0.544 um), so the layout would have failed the deck, and that two clock
nets stood over the 45 ps clock limit at global routing. The grid, the tree and the hold margin were changed and the
flow started again as run r10.

Changes against r07
-------------------

* RTL: the ingress skid's second slot loads on every cycle with one header held, which takes the admission decision
  off its clock-gate enable (r07's worst endpoint, -40.5 ps).
* Tree: end buffers at the H-tree ends (as in trial r08) and the AXI leaf drivers behind three buffers at their groups'
  centres, with the AXI gate at ``ICGx5``.
* Grid: M6 straps 0.576 um wide, M9 straps 10.8 um apart.
* Flow constraints: the AXI inputs also hold against clk's mean arrival, the shift modes' reference.
* Route stage: setup repair over a tenth of the failing endpoints, hold margin 15 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r09
   * - sink arrivals at SS, 5 % / median / 95 % (tree stage)
     - 321 / 334 / 353 ps
     - 318 / 332 / 340 ps
   * - chain links between leaf nets
     - 2,749 of 22,338
     - 2,716 of 22,338
   * - tree-stage WNS at SS (placement parasitics)
     - -52.6 ps
     - -111.6 ps, ``u_axi_regs.event_count[2][31]_reg``, which repair left to the route stage
   * - tree-stage hold buffers
     - 3,392
     - 3,729
   * - route stage: hold endpoints within the margin, buffers
     - 858 at 10 ps, 914
     - 9,213 at 15 ps, 4,144 (the 3 % budget, RSZ-0060)
   * - global routing: overflow, M6 use, WNS, hold
     - none, 11.3 %, -67.8 ps, ok
     - none, 12.9 %, -61.5 ps, +8.3 ps
   * - transition misses at global routing (SS)
     - 27 clock pins up to 111.6 ps, and the scan enable tree
     - the scan enable tree (``SE`` pins to 77.5 ps), the AXI gate's enable (74.1 ps) and one data pin

The clock-gate enable of r07 no longer leads the setup report. The end-buffer inputs no longer miss the 70 ps data
limit, but against the 45 ps clock limit 41 of them read up to 54 ps at global routing, and the AXI gate's net read
50 to 52 ps: three BUFx24 inputs at the centres of groups up to 49 um apart. The scan enable tree is repaired with
``scan_en`` held low at the route stage, so its transition stays, and sign-off counts those pins in every mode (31 of
r07's 161 misses at SS).

Drop trial
----------

Static drop with the sign-off's resistances, feed points and the macros' power alone, on r07's tree-stage database
with the grid built again (scratch script, not in the flow):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - r07 (M6 0.288 um, M9 pitch 21.6 um)
     - 3.73 %
     - 3.88 %
   * - M9 pitch 10.8 um
     - 1.99 %
     -
   * - M6 0.576 um
     - 2.54 %
     -
   * - M6 0.576 um and M9 pitch 10.8 um
     - 1.60 %
     - 1.48 %
   * - M6 0.544 um and M9 pitch 10.8 um (r10)
     - 1.64 %
     - 1.51 %

With every cell's power, r07's sign-off read 3.81 % and 4.00 %, about 0.1 % over the macros-only figure.

What r10 changes
----------------

* M6 straps at 0.544 um.
* End buffers are ``BUFx12``, up to six an end for groups of two taps or more. On r09's placed database the end-buffer
  inputs read 40.2 ps and the taps' 37.6 ps at placement, where ``BUFx24`` end buffers read 45.0 ps.
* The AXI root buffers stand halfway between the gate and their groups: the gate's net read 34.9 ps at placement,
  against 46.6 ps.
* Hold margin back to 10 ps at the route stage. The ECO round repairs transition with ``scan_en`` free.

Not checked
-----------

r09 was not detail-routed, extracted or signed off, and the wider grid's drop is a trial figure, not a sign-off one.
