Run r28: the whole flow from synthesis again, at commit fcdfd20, on a new machine
==================================================================================

Run r28 is ``make final views`` from 08:02 UTC in a clean clone of commit fcdfd20 with an empty ``build/``, on a
machine that held none of run r27's results. Its RTL (commit 5a58f60), constraints, flow scripts and outline are
those of commit c0928e0, on which r27 ended; only comments, documents and the testbench differ. The run took 222
minutes to its views, with the function sign-off, ``make bench-512`` and a CI run sharing the machine for parts of
it.

Stages
------

Every figure that the stages write matches r27's (``runs/r27.rst``):

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - figures (same as r27)
   * - synthesis, floorplan, power grid
     - 08:06, 08:07, 08:08
     - 105,131 cells, 22,397 flops, 899 clock gates, 13 macros
   * - global placement, placement
     - 08:33, 08:53
     -
   * - tree, clock tree
     - 08:58, 09:08
     - 134,518 instances, 606 clock tree cells, setup -23.7 ps, hold +4.6 ps
   * - route
     - 09:58
     - global WNS -54.8 ps, no marker, no antenna violation
   * - ``eco_setup``, ``eco``
     - 10:04, 10:56
     - setup -30.8 ps on 197 endpoints before, +10.1 ps estimated after, 7 clock drivers sized up, 170 cells; hold
       +1.3 ps before and +4.3 ps after, 176 cells; 133,437 nets routed, no marker
   * - ``eco_split``, ``eco_vt``
     - 11:20, 11:24
     - ``_102695_`` sized from AND3x1 to AND3x4 (142.6 ps, 53.5 ps estimated), ``_001110_`` buffered (102.6 ps);
       6 swaps to SL: setup +2.5 ps, no pin over, hold +4.3 ps
   * - fill, final, views
     - 11:25, 11:25, 11:43
     - 576,244 instances with fill

The flow therefore repeats from committed files at its pinned thread counts, and r27's hand-off figures stand for
this database too. The layout picture of r27 is not drawn again.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` started in the clone at 12:24 and had not finished when this record was
written, so r28 has no sign-off result, and ``runs/signoff.csv`` keeps r27's. The hand-off figures are r27's.
