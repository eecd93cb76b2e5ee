Integration notes
=================

Calella-HA is placed eight times on the I/O die, once for each compute-die link. Each copy sits between that link's
die-to-die adapter on its west edge and the eight homes on its north and south edges, and has its own AXI4-Lite slave
on its east edge. The signals and the rules at the ports are specified in the Interface page. The chip must also
provide the clocks, resets, credits and power described here.

Each copy is built with 384 tracker entries (``ENTRIES`` reads 384). The outline is fixed at RTL freeze: the die is
242.19 by 161.46 um (39,104.0 um2), with a core of 238.95 by 159.30 um that the die exceeds by 1.62 um on the west and
east sides and 1.08 um on the north and south sides. The outline in the hand-off LEF is the one to plan with.

Clocks
------

``clk`` is the core clock, 900 MHz in function and 100 MHz in scan shift. Its pin is on M4 at the middle of the east
edge, beside the entry buffer of the block's clock trunk.

``axi_clk_en`` must come from the die's clock divider that also clocks the link slice's AXI4-Lite master. It is high in
the ``clk`` cycle before each ``axi_clk`` edge, every second cycle, and it must keep running while either reset is
asserted. The block gates ``clk`` with it to make ``axi_clk``, so the master and the block agree on which ``clk`` edges
are ``axi_clk`` edges only when both take that phase from the same divider. On the other phase the AXI4-Lite ports
would keep 187 ps inside the block instead of 1298 ps. If the divider stopped in a core reset, the block could not see
``rst_axi_n`` either.

The delays that the chip may use outside each port are given with the block's budgets in the plan's Timing budgets
table. AXI4-Lite ports are timed against ``axi_clk``.

Resets
------

``rst_core_n`` resets the whole link slice. The adapter's and the homes' interfaces of the same link must be reset with
the block, from the same signal. A core reset of the block alone, with the homes running, is not supported. A home that
was not reset could return a late accept for an entry that the block has already given to a new request, and late
credit pulses would push a credit counter above what the home can hold. The block ignores home inputs while it is in
reset.

``rst_axi_n`` may be asserted alone, and the block keeps serving requests with the configuration registers at their
reset values. Both resets are active low and may be asynchronous to ``clk``. Their minimum lengths and what each resets
are in the Interface page.

Credits after reset
-------------------

Every credit counter starts at zero after a core reset, and each home grants its credits by one-cycle pulses once it is
out of reset. A home must send no credit pulse and no response until ``rst_core_n`` has been high for 8 ``clk`` cycles
at the block's pin. The block's own reset is released up to 3 cycles after the pin, through its synchronizer, so a
pulse sent earlier could be lost, and the home would then hold back a credit that the block never counts. A home whose
reset passes through its own synchronizer may count the 8 cycles from its own release, which is later.

Every home must grant at least one reserved credit. An entry that reaches the retry limit waits in its home's waiting
register for a reserved credit, and a home that grants none would hold it there. The most credits a home may grant at
once are in the Interface page.

Power
-----

``VDD`` and ``VSS`` are M9 pins, one on each M9 strap of the block's mesh over its whole length. The chip's grid joins
them from above or by abutment. The block holds its own static IR drop to 2 % of each rail, counted from those pins.
Drops at the two levels add, so the chip's grid down to the M9 pins needs its own share of the chip's drop limit on top.
The 13 macros draw 17.4 mW by the specification's figures. The logic's power is to come from the activity of the
testbench's sustained workload run, and no power figure has been computed yet.

M8 and M9 carry power only, and the block routes no signal above M7.

Pins
----

The link ports face the adapter on the west edge. Homes 0 to 3 are on the north edge and homes 4 to 7 on the south edge,
each row in home order from west to east, so the homes' own pins should be placed in the same order. The AXI4-Lite
slave, ``clk``, ``axi_clk_en``, the resets and the scan ports are on the east edge. Pin counts, layers and the order
within each edge are in the plan's Pins table, and the final positions are in the LEF.

Scan ports
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - use
   * - ``scan_en``
     - held low in function. High shifts all chains on ``clk`` at 100 MHz, and opens every clock gate, including the
       one that makes ``axi_clk``, so ``axi_clk_en`` has no effect during shift.
   * - ``scan_in[7:0]``
     - chain inputs, one chain each
   * - ``scan_out[7:0]``
     - chain outputs, tied low in the RTL until scan insertion

The 8 chains are balanced by length and stitched by placement, each with both ends near the scan pins on the east edge.
In run r01 they hold 2,786 or 2,787 flops each. Their final lengths and order are given by the scan netlist in the
hand-off.

Hand-off views
--------------

The Makefile builds every view from the routed and signed-off database, under build/. None of them is kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - the block's merged layout
   * - LEF
     - abstract with outline, signal pins on M4 and M5, supply pins on M9, and obstructions on M1 to M7 and over the
       M8 and M9 straps
   * - Liberty
     - one file for each corner and derate set of the functional modes (``func`` and ``func_fresh`` at SS and at FF),
       each written in a session with that corner alone and from an SDC with no driving cell on ``clk``, so the chip's
       own clock driver is counted once
   * - netlist
     - final Verilog after scan insertion and any ECO
   * - SPEF
     - one file for each extraction corner
   * - SDC
     - one file for each mode (``func``, ``func_fresh``, ``shift``, ``shift_fresh``), with the aging derates
   * - grade script
     - builds the aged set-up from the installed kit at build time
   * - clock-layer report
     - layer of every clock net above the leaf buffers, read from the routed database
