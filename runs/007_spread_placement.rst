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

Not done: detailed routing of this database, and so the check that the spread
removes the M2 violations of runs 005 and 006.
