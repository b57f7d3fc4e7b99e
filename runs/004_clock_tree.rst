Run 004: clock tree on the 52% outline
======================================

The placed database of commit cde4680 (277.056 x 173.160 um, 74,343 placed
cells, 49.8% utilization) took its clock tree from ``make cts``, and a second
placement with the scan stitching of the next commit did the same. The unit
clock gates and their enable registers are moved within 5 um of the ``clk``
pin and fed by one buffer there; the ten SRAM clock pins are taken off the
net before the tree is built and each is hung, through a buffer of its own, on
the tree net that feeds its wrapper's bank gate. The SDC is then read again
with propagated clocks, setup is repaired at SS, hold at both corners to a
10 ps margin, and setup again without removing buffers.

.. code-block:: text

   cts: u_gate_capture/u_icg                 2.5 um from the clock entry
   cts: u_sequencer/gate_peak_reg            4.9 um from the clock entry
   cts: took 10 macro clock pins off the tree
   [INFO RSZ-0046] Found 4111 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -95.231 | -29190.344 | u_capture/spec_wdata[236]_reg/SI
       final |       0 |    7479 |            0 |    +2.3% |  10.000 |   0.000 | u_capture/spec_wdata[12]_reg/D
   clock buffers  1501
   setup at ss    WNS -0.0 ps, TNS -0.0 ps
   hold at ff     WNS 3.4 ps, TNS 0.0 ps

Diagnosis
---------

The tree meets setup and hold with placement parasitics, but at a cost of
7,479 hold buffers (2.3% of cell area). The clock report gives 153.7 ps of
skew over the 8,787 ``clk`` sinks at SS (345.0 to 498.7 ps) and 84.6 ps at FF.
Most of it lies between branches, not inside them: the 181 ungated
registers, clocked straight from the root tree, arrive 382.8 to 498.7 ps,
while most gated branches keep under 10 ps of skew inside themselves. The
worst hold endpoints before repair are scan inputs (``SI``), where one
flip-flop feeds its neighbour with no logic between them.

The SRAM clock pins arrive 12 to 86 ps ahead of the mean of their wrapper's
registers at SS, which gives the macros' 50 ps input hold that margin.

An earlier attempt on the same scripts, with the ring segment at the head of
its chain, showed -433 ps of setup from ``u_ring/ring_so_reg`` to
``scan_out[2]``: a chain tail on a ``ring_clk`` flip-flop against the core
clock's port budget. Commit cde4680 moved the ring segment to the middle of
each chain, which removed that path.

Two tree settings were compared before repair on the same placed database
(scan outputs left out of the figures):

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk`` skew at SS
     - Setup misses at SS
     - Hold endpoints under 10 ps at FF
     - Hold deficit to 10 ps
   * - Unit gates fed by one buffer at the clock entry (kept)
     - 150.0 ps
     - 116, WNS -81.7 ps
     - 4,076
     - 57,469 ps
   * - Unit gates on the tree, ``-balance_levels``
     - 125.2 ps
     - 130, WNS -91.2 ps
     - 3,402
     - 55,910 ps

The balanced tree cuts skew by 25 ps but its insertion delay grows by about
110 ps and it leaves more setup misses, and the hold deficit is within 3%.
The kept tree is the one that the plan describes.

Most hold endpoints were scan inputs. On the kept tree before repair, 1,271
of the 1,887 endpoints under 10 ps at FF, and 28,360 of the 38,046 ps of
deficit, were ``SI`` pins: the chains followed the placement in a snake and
crossed from one clock branch to another every few flip-flops, so each hop
met the branches' difference in arrival. The stitching now takes the flops of
one clock net together, in the order in which the snake first meets each
branch, and only the hops between branches see that difference.

.. list-table::
   :header-rows: 1

   * - Figure
     - Snake order
     - Grouped by clock branch
   * - Hold endpoints found at the tree
     - 4,111
     - 1,753
   * - Hold buffers inserted
     - 7,479
     - 3,688
   * - Setup WNS at SS after repair
     - -0.0 ps
     - 0.0 ps
   * - Hold WNS at FF after repair
     - +3.4 ps
     - +5.8 ps
   * - Scan wire length, all chains (Manhattan between flops)
     - 20.7 mm
     - 46.2 mm
   * - ``clk`` skew at SS / FF
     - 153.7 / 84.6 ps
     - 153.1 / 84.4 ps

The longer chains cost wire only on scan nets, which have the shift period of
10 ns. The grouped stitching is the one kept; its global placement, placement
and tree ran with ``NUM_THREADS=4`` and give run 005 its starting database.

Not done here: the tree's skew between branches remains. Balancing the
ungated registers against the gated branches (a delay cell ahead of the early
gates) has not been tried.

.. image:: images/004_place.png

.. image:: images/004_place_density.png
