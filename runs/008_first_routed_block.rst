Run 008: detailed routing to zero violations, ECO attempts, first whole sign-off
===============================================================================

Run 007's tree (placement density 0.45) was routed by ``make route``
(``NUM_THREADS=12``) with the ``flow/route.tcl`` of commit 25f0964: the
global-route capacity cut of 50/35/25% on M2/M3/M4-M7, ``pin_access`` before
global routing, setup repair on the global routes, then the detailed router
with its default iteration count.

.. code-block:: text

   route: global route overflow 0
   route: at global route, setup WNS -177.6 ps at ss, hold WNS -71.5 ps at ff
   route: after repair, setup WNS -112.8 ps at ss, hold WNS -87.5 ps at ff
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 13973 violations.   elapsed time = 00:29:14, memory = 31069.64 (MB).
       Completing 100% with 2091 violations.    elapsed time = 00:43:23, memory = 33413.37 (MB).
       Completing 100% with 1181 violations.    elapsed time = 00:16:45, memory = 32957.29 (MB).
       Completing 100% with 86 violations.      elapsed time = 00:07:23
       ...                                      (iterations 4 to 8: 5, 3, 2, 2, 0)
   Total wire length = 688996 um.
   Total number of vias = 802735.
   route: detailed route violations 0
   route: 7442 s, exit 0

Diagnosis
---------

The detailed router converges on this placement: nine iterations, 1 h 40 min
and up to 35.8 GB at 12 threads. Runs 005 to 007 were stopped in the first or
second iteration, whose counts (14,000 and 2,100 here) are normal for the
router's first passes and are no sign of failure. After the second iteration
the misses were mostly M2 end-of-line keep-outs (1,287 of 2,354), and the
router's later iterations removed them. The placement density of 0.45 stays in
the flow, since it is the one that has routed; no routed result at 0.60
exists to compare.

The route stage's report gave the same slack after extraction as on the
global routes (-112.8 / -87.5 ps). That is because ``extract_parasitics`` does
not annotate the timer: a separate session on ``route.odb`` read the same
figures after extraction and setup -63.6 ps at SS, hold -87.9 ps at FF once
the SPEF was written and read back. ``eco.tcl``, ``views.tcl`` and
``clock_report.tcl`` now read the SPEF back, and so does ``route.tcl``
from the commit that records this run; no routing has run with it yet.

The hold misses are scan shift paths between clock branches: the worst,
``u_crossbar/upper_pair[89]_reg`` to ``u_spectrum_1/rdata[127]_reg/SI``, has
the capture clock 156 ps after the launch clock at FF on the global routes,
with five hold buffers already on the path. The setup misses (53 endpoints)
are in the peak unit's first adder stage, fed over long wires from the
transform engine's ``pk_data`` registers.

ECO attempts
------------

All on ``route.odb`` of this run, with the extracted parasitics read back
(setup -63.6 ps, TNS -1,408.3 ps; hold -87.9 ps, TNS -9,853.5 ps).

1. ``repair_timing -setup`` with buffering stopped at once with RSZ-0074
   (no tree from the global routes of ``u_fft/_02447_``).
2. With the global routes made again first (``pin_access`` and
   ``global_route``): the same RSZ-0074.
3. Setup repair without buffering or cloning: 57 cells resized (12 up, 45 by
   threshold) and 12 pin swaps took setup to +0.005 ps. Hold repair to a 10 ps
   margin then left -12.3 ps (TNS -32.2 ps) with RSZ-0064, for about 2,550
   new cells (2,614 new or resized in all) and 5,118 nets to route again. With
   every net's global routes made again in step 2, the detailed router's first
   pass read 876,366 violations at 30% and was stopped.
4. As 3 without the new global routes, in a scratch folder at 8 threads:
   the same repair (2,584 new or resized cells, hold -12.8 ps, 5,059 nets
   to route again), and the detailed router's first pass read 952,750
   violations at 30% (35 GB) and was stopped. So the incremental detailed
   route on this database fails with or without new global routes; its first
   markers are on M2 and M3 at the new hold buffers' nets.
5. As 4, but with every signal wire destroyed after the repair, so that the
   detailed router routes all nets again from the guides (a scratch copy of
   ``eco.tcl``, not in the flow; 12 threads). The router converged as in the
   routing stage (14,414, 2,025, ..., 26, 2, 2, 0 violations) in about
   1 h 55 min at up to 36.5 GB, and the flow's own extraction then read setup
   -33.7 ps at SS (TNS -302.6 ps) and hold -17.1 ps at FF (TNS -55.7 ps),
   against -63.6 and -87.9 ps before. The new wires took back part of the
   sizing's gain. This is the ECO to put in the flow next, with a second
   repair round on its result; signoff has not judged it.

The ECO is therefore not applied in this run's sign-off: ``make signoff
ECO=0`` passes the routed database on unchanged (``eco.tcl`` measures it and
copies it), so that every check has a verdict on a clean routed block.

Sign-off
--------

``make signoff ECO=0 NUM_THREADS=12 SIGNOFF_FLAGS=--record`` with the
flow of commit 5991a28 plus the ``ECO`` switch, which landed in bb8e20c, on
the routed database above: eco (measure and copy), fill, GDS, picture, views
for the abstract, SS, TT and FF, then ``signoff run`` with every check
(35 min), the three power runs beside it, and the own checks.

.. code-block:: text

   PASS  lock, design, bench (15), coverage, mutants (28 of 30, 18 of 20), size, structure, crossings,
         equiv, rtl (420 of 29,458 points on random runs), gatesim (22), placement, macros, grid,
         routing (0 opens, 0 shorts, 0 rule violations), power, ir, drc (258 rules on 101 of 504
         windows), lvs, corners, parasitics, sdc, constrained, exceptions, goals
   FAIL  slack        setup/func/SS -63.6 ps (55 endpoints); hold/func/FF -90.0 ps (501);
                      hold/shift/SS -148.7 ps (43), hold/shift/FF -110.3 ps (520)
   FAIL  clocks       slew/func/TT 194.55 ps against 60 (220 of 8,927 pins);
                      port_skew/func/SS/clk 77 ps against 48.8 (6 of 185 port registers)
   FAIL  electrical   slew/func/SS 400 pins over 320 ps, worst 2.24 ns at _2508_/B;
                      port_buffers: 11 ports meet logic with no buffer
   N/A   frozen, antenna, rebuilt, levels, faults, record (18 figures written)
   figures: synth_cells=71849 die_area_um2=47975 core_area_um2=45926 cell_area_um2=10846
            wire_length_um=6.89e+05 power_mw=94.481 setup_slack_ns=-0.063599 hold_slack_ns=-0.14874
   ir: drop/VDD 1.523 % (at most 2.4); drop/VSS 1.9964 % (at most 2.4)
   power (--only power, each with its own --out): idle 68.421 mW, capture 68.418 mW,
         workload 94.481 mW, of which fakeram 65.822, 65.822 and 66.045 mW

Diagnosis of the misses
-----------------------

- The electrical slew misses all hang on one net: a single ``TIELOx1`` in
  ``u_capture`` drives the 321 constant-zero inputs of
  ``capture_spec_wdata[0]`` across the die. The flow needs a tie cell per
  load (``repair_tie_fanout`` after the floorplan).
- Eleven ports meet logic directly; the flow buffers no port
  (``buffer_ports``, and ``insert_buffer`` for the inputs under case
  analysis).
- Hold in mode ``shift`` is worst on the ring's configuration hold registers
  (ring_clk) into the D pins of the cfg registers (clk). The flow SDC keeps
  the two clocks apart, so no repair saw these paths; mode ``shift`` times
  them as one clock at 10 ns. In shift ``scan_en`` is 1 and every scan
  flip-flop takes SI, so these D-pin checks guard no captured value; either
  the flow repairs them, or mode ``shift`` excepts those D pins with that
  reason. Neither is done yet.
- Hold in mode ``func`` is the scan-in paths between clock branches, and
  setup is the peak unit's first adder stage; both wait for the ECO.
- The clock slew misses (194.55 ps at TT against 60 ps) and the port skew
  come from the tree as built: it was judged on estimated wires. The worst
  pin, ``u_spectrum_2/rdata[57]_reg/CLK``, hangs on a leaf net of one
  BUFx12 at x = 140.9 um whose eight registers lie between x = 67.3 and
  115.4 um (``route.odb``, read with odb): the read-data registers of S2 are
  split between two channels, and the tree's clustering put them on one
  leaf 74 um wide.
- The idle and capture runs read the same standard-cell power (2.60 mW)
  against 28.44 mW for the workload; the macros' 65.8 mW dominate every
  run.

Every miss stands in ``signoff/pending`` with its figure.

.. image:: images/008_layout.png

The picture is ``runs/nantong_acq_layout.png`` from ``flow/layout_image.py``
(M3 to M7 and the die outline, from the final GDS), reduced with ImageMagick
(``convert IMAGE -resize 640x -colors 32 PNG8:OUT``).

Own checks
----------

``make own-checks ECO=0`` on the final database (its DEF and netlist equal
the ones that signoff judged; the GDS was streamed again and differs only in
its time stamps):

.. code-block:: text

   check_floorplan: PASS, 0 failed (utilization 51.6%, aspect 1.6000, no signal above M7,
                    no M7 metal in the reserved bands); 8 of 8 bad databases fail as they should
   check_scan: PASS; 3 of 3 bad databases fail as they should
   clock_report: clk 8787 sinks, insertion 544.4 ps and skew 201.6 ps at ss (extracted);
                 138.2 ps at ff; ring_clk skew 43.4 ps at ss
   report_block: 81007 instances without taps and fill (80997 cells, 10 macros),
                 10845.8 um2 of cells, SLVT 19.0%, gated flip-flops 96.6% (8620 of 8921),
                 outline for 52%: 275.712 x 172.320 um, 47510.7 um2 (1436 M7 track triples)
   check_m7: PASS, 0 kinds of metal where none may be
   power_ratios: idle 9.1% (at most 12%), capture 9.1% (at most 18%) of 28.435 mW: PASS
   check_flush: pass, 16 chains flushed (557 or 558 flops each, routed netlist, 1,216 cycles)
   four_state_tb: pass

The tree's skew grew from 160.4 ps (placement parasitics, run 007) to
201.6 ps at SS on the extracted routed wires.
