Run 010: tie cells, port buffers, leaf split and ring delay in placement and the tree, from an empty build
=========================================================================================================

A new machine with an empty ``build/`` ran ``make cts NUM_THREADS=12`` on
commit ac85045 (the ``place.tcl`` comment was reflowed in that commit after
the stage had run; a second ``make cts`` redid placement with the committed
file and wrote a byte-identical ``place.odb``, so the tree was not rebuilt).
Commit 11e2945 then only added the two report lines of the clock tree stage,
and ``make cts`` rebuilt the tree with the same figures. Nothing was routed.

Changes against run 008's flow, each answering one of run 008's sign-off
misses:

* ``place.tcl``: ``repair_tie_fanout`` (separation 1 um) for TIELO and TIEHI,
  and ``buffer_ports -inputs -outputs`` with BUFx4, before ``repair_design``
  (electrical: tie slew 2.24 ns, 11 unbuffered ports).
* ``cts.tcl`` with ``flow/clock_fixes.tcl``: every clock net whose sinks see
  more than 45 ps of slew on the placement estimate is split into clusters
  of at most 24 um, each driven by a copy of its buffer (clocks: slew
  194.55 ps at TT on a 74 um leaf), and BUFx4 at the ``ring_clk`` entry until
  the ring clock reaches u_ring within 10 ps of the core clock (mode shift
  hold: -148.7 ps at SS).

Stage lines
-----------

.. code-block:: text

   synth: 113 s, exit 0
   floorplan: 71849 cells of 8711.1 um2, 10 macros of 12640.3 um2
   floorplan: die 277.056 x 173.160 um, core 272.592 x 168.480 um
   pdn: 266 s, exit 0
   scan_stitch: 16 chains, 6 lockup latches
   global_place: 233 s, exit 0
   [INFO RSZ-0042] Inserted 355 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 38 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0027] Inserted 121 BUFx4_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 78 BUFx4_ASAP7_75t_L output buffers.
   place: utilization    49.8%
   place: placed cells   74356 (no tap, fill or decap), 10012.8 um2
   place: setup at ss    WNS 2.2 ps, TNS 0.0 ps
   place: hold at ff     WNS 3.9 ps, TNS 0.0 ps
   place: 149 s, exit 0
   cts: 53 clock nets over 45 ps of slew split, 134 buffers added
   cts: 6 ring clock delay buffers, ring to core gap -3.4 ps at ss and 2.4 ps at ff
   [INFO RSZ-0046] Found 1769 endpoints with hold violations.
       final |       0 |    5223 |            0 |    +1.6% |  10.006 |   0.000 | u_work_b_1/u_macro/wd_in[76]
   clock buffers  1666
   setup at ss    WNS 1.2 ps, TNS 0.0 ps
   hold at ff     WNS 5.5 ps, TNS 0.0 ps
   hold at ss     WNS 9.0 ps, TNS 0.0 ps
   clock_report: clk 8787 sinks, insertion 519.6 ps and skew 170.8 ps at ss
   clock_report: ring_clk 140 sinks, insertion 410.2 ps and skew 45.0 ps at ss

From synthesis to the clock report the stages took about 17 minutes.

Diagnosis
---------

The fixes cost placement nothing measurable: 74,356 placed cells at 49.8%,
against 74,343 at 49.8% in run 004, and setup and hold are met after the
tree on the placement estimate. The ring clock now reaches u_ring within
3.4 ps of the core clock at SS, where run 008 had it about 140 ps early.

The split shortens the leaves but does not balance the branches: the clk
skew at SS on the estimate is 170.8 ps (348.7 to 519.6 ps), against 160.4 ps
for run 008's tree. The port registers that arrive earliest, read in a
scratch build on the earlier machine whose tree gave the same figures, are
``u_ring/u_status_acknowledge_sync/q_reg`` and
``u_reset_sync_ports/stage_2_reg`` (105 ps before the mean, on a delay
buffer of the root) and ``u_peak/_32711_`` (99 ps); the other port registers
lie 30 to 43 ps before it. Run 008's port-skew miss (77 ps against 48.8 ps)
is therefore not answered by this run.

Global route
------------

A scratch copy of ``flow/route.tcl`` that stops after writing the global
routes ran on this tree (``NUM_THREADS=12``, about 13 minutes with
the setup repair):

.. code-block:: text

   route: global route overflow 0
   route: at global route, setup WNS -233.2 ps at ss, hold WNS -62.8 ps at ff
   route: global route overflow 0
   route: after repair, setup WNS -58.4 ps at ss, hold WNS -80.9 ps at ff

Run 008's tree read -177.6 ps before and -112.8 ps after the same repair,
and -87.5 ps of hold. The tree routes globally without overflow, and the
repair ends 54 ps closer on setup; the start is 56 ps worse, which was not
traced. Both figures are estimates on the global routes, which run 008
showed to be pessimistic for setup against the extraction.

Not done: detailed routing, the ECO and sign-off of this tree. The detailed route
takes about two hours at this size and the ECO another two (runs 008 and
009), which did not fit the session that made this run.
