Run r25: the escalation change, from synthesis
==============================================

Run r25 is ``make signoff SIGNOFF_ARGS=--record`` on the RTL of commit 67193cc (the escalation change in the plan's
RTL freeze section, design review R23 and R24), with the flow scripts of that commit, from an empty ``build/``. It
started at 16:05 UTC. The testbench was the working tree's at the time of each check, as listed under Sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - figures
   * - synthesis, floorplan, power grid
     - 16:13, 16:13, 16:14
     - 22,385 flops (r15: 22,346), 899 clock gates; core 238.95 x 159.30 um as before, 51.9 % (cells 14,117.5 um2,
       scan swap 1,631.9 um2, macros 4,006.9 um2)
   * - global placement, placement
     - 16:34, 16:35
     - after repair: setup +3.3 ps at placement, -37.8 ps on global routes (r05: +1.8 and -36.5 ps)
   * - tree, clock tree
     - 16:38, 16:45
     - arrivals 316.9 / 330.0 / 339.2 ps at SS (5 %, median, 95 %; r10: 316 / 330 / 339), 8 stages to 22,398
       registers; 3,791 hold buffers (1,730 + 2,061) in 133,540 instances, 2.8 % (r10: 3,647, 2.7 %)
   * - route
     - 17:32
     - global WNS -90.7 ps (r10: -55.4 ps), 961 hold buffers, no marker
   * - ``eco_setup``, ``eco``
     - 17:37, 18:17
     - setup -66.4 ps on 313 endpoints before, +10.4 ps estimated after, 6 clock drivers sized up and 4 clock nets
       split, 196 cells; hold -25.4 ps on 58 endpoints before and +4.4 ps after at FF, 365 cells; 131,563 nets
       routed, no marker
   * - ``eco_split``, ``eco_vt``
     - 18:17, 18:22
     - no net to split (every net over the transition limit is driven by a cell that a swap can serve, or reads
       under it in SL); on ``eco``'s extraction setup -15.4 ps on 53 endpoints and 14 pins over 70 ps, then 10
       swaps to SL (5 for transition, 5 for setup): setup +3.1 ps, no pin over, hold +4.4 ps at FF
   * - fill, final
     - 18:22, 18:23
     - 437,004 fillers

The ECO round's scripts were not changed for the new netlist. Before the round, setup at SS read -66.4 ps, led by the
clock-gate enable of ``_182988__clone_16`` (the skid slot's gate, as in r07) and the rejection counts of
``u_escalation`` (-39.9 ps at ``rejections[438]``), against -37.6 ps in r10.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran its sign-off from 18:38 to 19:24. Its bench, coverage and mutant checks read
the testbench of commit 380771a, which has the two escalation cases but not yet the final form of the cross-home age
case.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1411 s
   PASS  drc          3 of 3 items passed, 1715 s
   PASS  mutants      2 of 2 items passed, 2129 s
   PASS  routing      6 of 6 items passed, 2880 s
   SIGNOFF PASS calella: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r25
     - r15
   * - setup at SS, ``func``
     - +3.1 ps, ``u_link_ingress.skid_count[0]_reg`` to the enable of ``_182988__clone_16``
     - +4.3 ps
   * - hold at FF, ``func``
     - +0.3 ps, ``link_req_hdr[104]`` to ``u_link_ingress.port_header[104]_reg``
     - +1.5 ps
   * - power, TT
     - 94.7 mW
     - 94.6 mW
   * - static drop
     - 1.66 % VDD, 1.52 % VSS
     - same
   * - wire
     - 854,434 um
     - 843,433 um
   * - cells placed, synthesized
     - 133,882, 104,100
     - 133,422, 103,895

The project's own checks after it:

.. code-block:: text

   clock_slew: FAIL 8 pin slews over 45.0 ps; see build/checks/clock_slew/summary.txt
   clock_layers: FAIL 1455 wires of clock nets above the leaf buffers lie below M6; see build/checks/clock_layers.txt
   slvt_share: PASS SLVT 2.08 % of 133882 cells, limit 25 % (L 131095, SL 2787)
   scan_flush: PASS 8 chains of 2808, 2790, 2797, 2801, 2798, 2795, 2802, 2794 flops shifted 100 or more bits each without error
   check_floorplan: PASS
   XCHECK PASS: no control output unknown from cycle 16 to 120

The eight slews over the limit are two pins in each of the four modes at SS:

.. code-block:: text

   SS_func             31330 pins  worst   45.6 ps at clock_axi_root_2/A
   TT_func             31330 pins  worst   38.1 ps at clock_end_64/A
   FF_func             31330 pins  worst   38.0 ps at clock_end_64/A
   over: SS_func clock_axi_root_2/A 45.6 ps
   over: SS_func clock_axi_root_0/A 45.0 ps

Both pins are inputs of BUFx24 AXI roots on ``clock_axi_gate_net``, which the AXI clock gate ``u_axi_clk_gate.u_icg``
(ICGx5) drives with four loads. ``eco_setup``'s clock pass judged the clock nets on estimated parasitics, and on the
round's routed extraction this net reads 0.6 ps over. ``eco_vt`` keeps clock cells in their flavour, so no stage after
the full route looks at a clock pin again. The check stands in ``signoff/pending``.

A trial copy of the final database with ``u_axi_clk_gate.u_icg`` swapped to ``ICGx5_ASAP7_75t_SL`` (not timed for
setup or hold) passed ``scripts/clock_slew`` in all twelve mode and corner pairs, worst 43.0 ps at SS at
``u_link_ingress.entry_source[240]_reg/CLK``.

``make views-check clock-arrival`` then ran on the views of the final database. The views check passed in all four
modes. The clock arrivals at SS in ``func``: mean 295.9 ps over 22,256 registers (267.7 to 315.9 ps), link port
registers within 15.7 ps of the mean and home port registers within 23.5 ps.

Not run on r25: ``make script-cases``, ``make views-check-cases`` and ``make clock-layer-report``.
