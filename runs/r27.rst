Run r27: the escalation mend for commits and drops, from synthesis
=================================================================

Run r27 is the whole flow from synthesis in a clean clone of commit 6aa7006, with an empty ``build/``: the RTL of
commit 5a58f60 (design review R25, the plan's RTL freeze section), the outline kept from RTL freeze, and the corrected
comment in ``constraints/reset.sdc``, which every stage's key hashes. ``make final views`` started at 22:42 UTC. The
ECO round's ``eco_vt`` left six pins over the transition limit, so the run was stopped at its views, and the stages
from ``eco_split`` on ran again with the script of commit c0928e0. ``make signoff SIGNOFF_ARGS=--record`` then ran in
the clone at commit c0928e0, whose testbench is that of commit 097c72c.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - figures
   * - synthesis, floorplan, power grid
     - 22:45, 22:45, 22:47
     - 105,131 cells, 22,397 flops (r25: 104,100 and 22,385), 899 clock gates; cells 14,175.6 um2, scan swap
       1,632.7 um2, macros 4,006.9 um2; core 238.95 x 159.30 um kept, 52.1 %
   * - global placement, placement
     - 23:10, 23:24
     - after repair: setup +4.1 ps at placement, -39.7 ps on global routes (r25: +3.3 and -37.8 ps)
   * - tree, clock tree
     - 23:27, 23:36
     - arrivals 318.5 / 329.5 / 338.2 ps at SS (5 %, median, 95 %; r25: 316.9 / 330.0 / 339.2), 8 stages to 22,410
       registers; 3,655 hold buffers (1,703 + 1,947 + 5) in 134,518 instances, 2.7 % (r25: 3,791, 2.8 %); setup
       -23.7 ps (r25: -60.4 ps)
   * - route
     - 00:32
     - global WNS -54.8 ps (r25: -90.7 ps), 931 hold buffers, no marker
   * - ``eco_setup``, ``eco``
     - 00:39, 01:24
     - setup -30.8 ps on 197 endpoints before, +10.1 ps estimated after, 7 clock drivers sized up, 170 cells; hold
       +1.3 ps before and +4.3 ps after at FF, 176 cells; 133,437 nets routed, no marker
   * - ``eco_split``, ``eco_vt``, first pass
     - 01:25, 01:26
     - no net to split; on ``eco``'s extraction setup -3.4 ps on 1 endpoint and 13 pins over 70 ps, then 8 swaps
       to SL: setup +2.5 ps, 6 pins still over (124.1 ps at ``_184365_/ENA``)
   * - ``eco_split``, ``eco_vt``, second pass
     - 02:01, 02:02
     - ``_102695_`` sized from AND3x1 to AND3x4 (142.6 ps, 53.5 ps estimated), a BUFx6f after ``_102614_`` on
       ``_001110_`` (102.6 ps), 6 nets routed again, no marker; then 6 swaps to SL: setup +2.5 ps, no pin over, hold
       +4.3 ps at FF
   * - fill, final, views
     - 02:03, 02:04, 02:21
     - 435,826 fillers in the first pass

In the first pass ``eco_split`` kept both nets: ``_000928_`` (an AND3x1 driving the enable of clock gate
``_184365_`` 50 um away, round the tracker macros, and one OA21) read 142.6 ps, and 124.1 ps with its driver in SL;
``_001110_`` (a NAND2x1 driving clock gate ``_184211_``'s enable 40 um away and a BUFx2) read 102.6 and 90 ps. The
stage split only buffers and inverters with four loads or more, so ``eco_vt`` ended with six pins over 70 ps. Commit
c0928e0 sizes such a driver up, and buffers its net where no size serves: NAND2x2, the one stronger NAND2 that the
placement allows, left ``_001110_`` over.

.. code-block:: text

   kept _001110_: 90.0 ps with its driver in SL, and no stronger size serves
   sized _102695_ from AND3x1_ASAP7_75t_L to AND3x4_ASAP7_75t_L: 142.6 ps, 53.5 ps estimated
   buffered _001110_ at 102.6 ps: _102614__drive72024 beside _102614_

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran its sign-off from 02:21 to 03:30 and gave SIGNOFF PASS for ``calella`` (27
checks passed; the lock check does not apply in a clone without the locked limits beside it, where r26 counted 28),
and wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - r27
     - r26
   * - setup at SS
     - +2.5 ps
     - +3.1 ps
   * - hold
     - +4.3 ps
     - +0.5 ps
   * - power, TT
     - 94.562 mW
     - 94.7053 mW
   * - static drop
     - 1.66 % VDD, 1.52 % VSS
     - 1.66 %, 1.52 %
   * - cells after synthesis, cell area
     - 105,118, 19,534.3 um2
     - 104,100, 19,500.7 um2
   * - mutants, all and control
     - 26 of 30, 20 of 20 (same four survivors)
     - 26 of 30, 20 of 20

The project's own checks after it:

.. code-block:: text

   clock_slew: PASS every clock pin at or under 45.0 ps in 3 corners and 4 modes
   clock_layers: FAIL 1478 wires of clock nets above the leaf buffers lie below M6; see build/checks/clock_layers.txt
   slvt_share: PASS SLVT 1.88 % of 134588 cells, limit 25 % (L 132059, SL 2529)
   scan_flush: PASS 8 chains of 2808, 2802, 2792, 2802, 2795, 2801, 2800, 2797 flops shifted 100 or more bits each without error
   check_floorplan: PASS
   XCHECK PASS: no control output unknown from cycle 16 to 120

``flow/clock_arrival.tcl`` on the final database and the hand-off SPEF read a mean ``clk`` arrival of 296.6 ps at SS
in ``func`` (r26: 296.0 ps) and ``axi_clk`` 277.9 ps (r26: 284.4 ps). ``scripts/views_check`` on r27's views passed in all four modes. ``scripts/clock_slew`` read 42.0 ps at worst at SS, at
``clock_end_44/A``, and 38.7 ps at FF. The clock-layer check stands in
``signoff/pending``.

Later reading
-------------

The sign-off's worst setup path at SS in ``func`` (+2.5 ps) runs from ``entry_header[9]_reg`` through 22 cells, six
of them placement buffers on the fanout of one header bit, to ``u_link_ingress.source_held[199]_reg``. The launching
register's clock arrives at 320.0 ps and the capturing one's at 253.5 ps after the period, through another end
buffer, and 33.7 ps of that 66.5 ps come back as reconvergence pessimism. The worst hold path at FF (+4.3 ps, in
``func`` and ``shift`` alike) ends at the read enable of ``u_retry_queue.u_south``, whose 50 ps hold time two hold
buffers on the path cover.

Run in the same clone and build folder, after the record run:

.. code-block:: text

   clock_layers: FAIL 1478 wires of clock nets above the leaf buffers lie below M6 (make clock-layer-report)
   make script-cases: 13 of 13 bad inputs caught
     clock_layers-trunk_on_m4: caught, clock_layers: FAIL 1479 wires ... below M6
     clock_slew-weak_repeaters: caught, clock_slew: FAIL 40 pin slews over 45.0 ps
     scan_flush-enable_tied_low: caught, scan_flush: FAIL chains 5 did not shift the pattern through
     slvt_share-every_cell_slvt: caught, slvt_share: FAIL SLVT 100.00 % of 134588 cells, over 25 % (SL 134588)
     (and the five check_floorplan and four check_gplace cases)
   make views-check-cases: 3 of 3 bad inputs caught
     missing_net: caught, views_check: fault func: parasitics: 1 unannotated drivers of loaded nets, such as link_req_valid
     unconstrained_output: caught, views_check: fault func: check_setup: ... 1 output port missing set_output_delay. (link_req_ready)
     unmatched_port: caught, views_check: fault func: constraints: [WARNING STA-0366] port 'link_req_hdr[128]' not found.

The clock-layer case is caught on a database that already fails that check, so it shows only that one more piece
is counted.

