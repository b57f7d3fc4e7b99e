Run 007: placement at a density of 0.45, tree, global-route map
===============================================================

The scripts of commit 8db27cf placed the block again at a global-placement
density of 0.45 in place of 0.60, built the tree (``make cts``,
``NUM_THREADS=12``), and ``flow/congestion_image.tcl`` routed the tree's
database globally with route.tcl's settings and ``pin_access`` to draw the M2
map. Detailed routing was not started in this run.

.. code-block:: text

   place: utilization    49.9%
   place: placed cells   74459 (no tap, fill or decap), 10093.8 um2
   place: setup at ss    WNS 2.2 ps, TNS 0.0 ps
   place: hold at ff     WNS 3.9 ps, TNS 0.0 ps
   [INFO RSZ-0046] Found 1846 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4382 hold buffers.
   cts: clock buffers  1536
   cts: setup at ss    WNS 0.5 ps, TNS 0.0 ps
   cts: hold at ff     WNS 1.1 ps, TNS 0.0 ps
   clock_report: clk       8787 sinks  ss 372.0 to 532.4 ps, skew 160.4 ps; ff skew 90.6 ps
   clock_report: ring_clk   140 sinks  ss 251.4 to 290.8 ps, skew 39.4 ps; ff skew 29.2 ps

.. image:: images/007_place.png

.. image:: images/007_place_density.png

.. image:: images/007_congestion_m2.png

Diagnosis
---------

The logic now covers the whole die outside the macros, and the north-west
corner and the south-east slot, nearly empty in run 004, are used. The
density map reads 20 to 60% over the logic. Timing holds at placement and after the tree.
The longer wires cost 694 more hold buffers (4,382 against 3,688) and 0.7
points of utilization (51.4% after the tree). The block report of the tree's
database gives 10,782.3 um2 of standard cells, 18.6% SLVT and 96.6% of
flip-flops gated.

The M2 map no longer shows dark packed areas beside empty ones. The use is
spread at 70 to 90% of the capacity left after the 50% cut, with darker
patches over the transform engine's multipliers and the peak unit.

Global routing of both trees' databases by ``flow/congestion_image.tcl``
(with ``pin_access``, both ending with no overflow after extra iterations)
gives the use of each layer's capacity after the cut:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density 0.60 (run 004's tree)
     - Density 0.45 (this run)
   * - M2
     - 40.82%
     - 49.18%
   * - M3
     - 31.48%
     - 37.54%
   * - M4
     - 20.49%
     - 23.75%
   * - M5
     - 8.73%
     - 10.85%
   * - M6
     - 17.57%
     - 20.50%
   * - Total demand
     - 993,768
     - 1,184,351

The spread removes the packed areas but raises the wire demand by 19%, and M2
by a fifth. The average use does not say which of the two the detailed router
will finish sooner, since its M2 misses lie where pins and wires meet in the
densest rows. A density between the two (0.50) is the next candidate if this
one does not converge.

Routing
-------

``make route`` then ran on this tree at commit c01ecc7, with ``pin_access``
ahead of global routing, and was stopped at 60% of the detailed router's first
pass, when the session's time ran out.

.. code-block:: text

   route: global route overflow 0
   route: at global route, setup WNS -177.6 ps at ss, hold WNS -71.5 ps at ff
   route: after repair, setup WNS -112.8 ps at ss, hold WNS -87.5 ps at ff
       Completing 30% with 4293 violations.
       Completing 50% with 4293 violations.
       Completing 60% with 8201 violations.
       elapsed time = 00:17:08, memory = 28088.26 (MB).

.. list-table::
   :header-rows: 1

   * - First pass of the detailed router
     - Run 006 (density 0.60)
     - This run (density 0.45, ``pin_access``)
   * - Violations at 30%
     - 4,096
     - 4,293
   * - Violations at 60%
     - 8,109
     - 8,201
   * - Time to 60%
     - 17 min 29 s
     - 17 min 8 s
   * - Setup WNS at SS after repair on global routes
     - -61.7 ps
     - -112.8 ps

The spread changed neither the rate at which the first pass finds
violations nor its speed, and it cost 51 ps of setup on the global routes.
The M2 misses therefore do not come from the packed areas alone. What
remains to be looked at is where they lie, which the router reports only at
the end of a pass (``-drc_report_iter_step`` would give it after the first),
and the pin access of the dense cells themselves.

Not done: the rest of the detailed routing.
