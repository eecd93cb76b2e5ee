Run r26: the AXI clock gate in SL
=================================

Run r26 is ``make signoff SIGNOFF_ARGS=--record`` in r25's build folder (``runs/r25.rst``) after commit 27089f9, which
has ``eco_vt`` swap the AXI clock gate ``u_axi_clk_gate.u_icg`` from ICGx5 L to its SL twin. Only the stages from
``eco_split`` on ran again. ``eco_split`` ran again although its inputs had not changed, since its no-split path
copies ``eco.odb`` with that file's date, which is older than the stage's key; it again split nothing. ``make
clock-arrival``, started during the sign-off, ran ``eco_split`` once more for the same reason, again a copy of
``eco.odb``, and no later stage ran. Commit 323922f touches each stage's database after its stage, and after that run a
``make eco_split`` ran nothing. The sign-off's
bench, coverage and mutant checks read the testbench of commit aa53cde.

On r25's final database ``scripts/clock_slew`` read 45.6 ps at ``clock_axi_root_2/A`` and 45.0 ps at
``clock_axi_root_0/A`` at SS, against 45 ps. Both are inputs of the three BUFx24 AXI roots on the ICGx5's output net.
The SL twin has the same LEF as the L cell, so the swap moves no pin and no wire.

``eco_vt`` (``eco_vt.txt``): 11 swaps, the 10 of r25 and the clock gate; setup +3.1 ps at SS on the round's own
extraction, no pin over 70 ps; hold at FF +4.4 ps before and with the swaps, none undone.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran its sign-off from 19:55 to 20:43 and gave SIGNOFF PASS for ``calella`` (28
checks passed), and wrote ``runs/signoff.csv``. Against r25 only the hold figure and the power moved:

.. list-table::
   :header-rows: 1

   * - figure
     - r26
     - r25
   * - setup at SS, ``func``
     - +3.1 ps, ``u_link_ingress.skid_count[0]_reg`` to the enable of ``_182988__clone_16``
     - same
   * - hold at FF
     - +0.5 ps in ``shift`` and +0.7 ps in ``func``, ``link_req_hdr[104]`` to ``u_link_ingress.port_header[104]_reg``
     - +0.5 ps in ``shift``, +0.3 ps in ``func``
   * - power, TT
     - 94.7053 mW
     - 94.7049 mW
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 19 of 20 (testbench of 380771a)

The project's own checks after it:

.. code-block:: text

   clock_slew: PASS every clock pin at or under 45.0 ps in 3 corners and 4 modes
   clock_layers: FAIL 1455 wires of clock nets above the leaf buffers lie below M6; see build/checks/clock_layers.txt
   slvt_share: PASS SLVT 2.08 % of 133882 cells, limit 25 % (L 131094, SL 2788)
   scan_flush: PASS 8 chains of 2808, 2790, 2797, 2801, 2798, 2795, 2802, 2794 flops shifted 100 or more bits each without error
   check_floorplan: PASS
   XCHECK PASS: no control output unknown from cycle 16 to 120

``scripts/clock_slew`` reads 43.0 ps at worst at SS, at ``u_link_ingress.entry_source[240]_reg/CLK``, and 38.1 ps at
TT and 38.0 ps at FF. ``make clock-arrival`` then read the AXI clock's mean arrival 9.1 ps earlier at SS in ``func``
(284.4 ps against 293.5 ps) and 3.4 ps earlier at FF, and the core clock's within 0.1 ps of r25's. ``make views-check``
passed in all four modes. The clock-layer check stands in ``signoff/pending``.
