Run 011: make signoff from an empty build, with the rerouting ECO
=================================================================

A new machine with an empty ``build/`` ran ``make signoff NUM_THREADS=12
SIGNOFF_FLAGS=--record`` on commit f1e3fe1. Synthesis to the clock tree took
22 minutes and routing 67 minutes. The ECO then stopped in its last round
with EST-0104 (below). Commit ff4d444 changed only ``flow/eco.tcl``, and a
second ``make signoff`` with the same settings redid the ECO and every stage
after it. The stages before the ECO kept their stamps, so their inputs were
those of ff4d444 too. The figures below are those of ff4d444.

Stage lines
-----------

.. code-block:: text

   synth: 95 s ... cts: 173 s, exit 0
   cts: 53 clock nets over 45 ps of slew split, 134 buffers added
   cts: 6 ring clock delay buffers, ring to core gap -3.4 ps at ss and 2.4 ps at ff
   route: at global route, setup WNS -228.3 ps at ss, hold WNS -65.9 ps at ff
   route: after repair, setup WNS -91.0 ps at ss, hold WNS -68.5 ps at ff
   route: detailed route violations 0
   setup at ss    WNS -41.9 ps, TNS -1229.6 ps      (route_report.txt, extracted)
   hold at ff     WNS -58.0 ps, TNS -10043.3 ps
   route: 4015 s, exit 0

The ECO, from ``eco_report.txt``:

.. code-block:: text

   before    setup at ss WNS -41.9 ps, TNS -1229.6 ps; hold at ff WNS -58.0 ps, TNS -10043.3 ps
   sizing    setup at ss WNS 12.7 ps, TNS 0.0 ps; hold at ff WNS -58.0 ps, TNS -10043.2 ps
   hold      setup at ss WNS 2.9 ps, TNS 0.0 ps; hold at ff WNS -11.1 ps, TNS -33.1 ps
   ties      393 tie cells before, 393 after
   ports     6 buffered: res_data[23], res_data[24], res_data[25], res_data[26], res_data[27], res_data[28]
   clock     45 leaves over 50 ps split, 107 buffers added
   ring clock 3 delay buffers; core minus ring arrival in u_ring -2.2 ps at ss, 4.0 ps at ff
   global    setup at ss WNS 110.8 ps, TNS 0.0 ps; hold at ff WNS -143.9 ps, TNS -45719.2 ps
   hold      setup at ss WNS 81.2 ps, TNS 0.0 ps; hold at ff WNS -95.5 ps, TNS -968.6 ps (global routes)
   routed    setup at ss WNS -118.3 ps, TNS -3637.5 ps; hold at ff WNS -33.0 ps, TNS -208.8 ps
   swaps     639 cells swapped to another threshold: setup at ss WNS -46.9 ps, TNS -190.0 ps; hold at ff WNS -32.5 ps, TNS -191.1 ps
   routing   global route overflow up to 0; detailed route 0 violations

The detailed route of the ECO took 50 minutes at a peak of 36.6 GB. Both
ECO runs gave the same figures up to the threshold swaps.

The ECO's first stop
--------------------

After the detailed route and the extraction, ``repair_timing -sequence
vt_swap`` stopped with ``[ERROR EST-0104] inconsistent parasitics state``.
The estimator still held the global-route estimate from before every wire
was destroyed and routed again. ``flow/eco.tcl`` now makes a fresh placement
estimate, reads the extraction back over it, and then repairs. If the tool
still refuses, the routed database stands and the report says so. A scratch
session on the routed ECO database showed the swap round taking setup from
-118.3 to -25.3 ps. In the stage, with a new extraction after the swaps,
the figure is -46.9 ps.

Sign-off
--------

``signoff run signoff/nantong_acq.toml --record``: SIGNOFF FAIL, 21 checks
pass. Failed: routing, drc, lvs, parasitics, slack, clocks and electrical.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 008 (no ECO)
     - Run 011 (ECO)
   * - setup/func/SS
     - -63.6 ps, 55 endpoints
     - -46.9 ps, 6 endpoints
   * - hold/func/FF
     - -90.0 ps, 501 endpoints
     - -37.5 ps, 25 endpoints
   * - hold/shift/SS
     - -148.7 ps, 43 endpoints
     - -65.1 ps, 39 endpoints
   * - recovery/func/SS
     - met
     - -3.8 ps, rst_n to the reset synchronizer
   * - clock slew at TT
     - 194.6 ps, 220 pins over 60 ps
     - met
   * - port skew at SS
     - 77 ps, 6 of 185 over
     - 65.0 ps, 27 of 185 over
   * - electrical slew at SS
     - 400 pins, worst 2.24 ns (tie net)
     - 130 pins, worst 0.433 ns
   * - port buffers
     - 11 ports without one
     - met
   * - routing, drc, lvs, parasitics
     - met
     - 1,684 open nets; 22,636 M2 Min_Area and 7,400 more; V1.M2.EN.2 22,380 and 3 more rules; 12 wires missing from the GDS
   * - IR drop, fed under the pads
     - 1.52% VDD, 2.00% VSS
     - 1.53% VDD, 2.01% VSS
   * - IR drop, one point a bump
     - 3.38% VDD, 3.08% VSS (run 009)
     - 3.39% VDD, 3.10% VSS
   * - cell area (signoff)
     - 10,846 um2
     - 11,393 um2

The three power runs passed (``power`` 4 of 4 in each).

The project's own checks on the final database, from ``make own-checks``:

.. code-block:: text

   report_block: without taps, fill, decap   88877 (88867 standard cells, 10 macros; 6912 taps, 712717 fill and decap left out)
   report_block: standard-cell area          11393.1 um2 (taps 201.6 um2, macros 12640.3 um2)
   report_block: pass utilization 52.8% (cells, taps and macros over the core), target 52 +- 1%
   report_block: pass SLVT share 18.3% of standard cells by count, at most 28%
   report_block: pass gated flip-flops 96.6% (8620 of 8921), at least 92%
   clock_report: clk 8787 sinks, insertion 514.0 ps and skew 170.6 ps at ss
   clock_report: ring_clk 140 sinks, insertion 448.2 ps and skew 27.2 ps at ss
   power_ratios: idle          68.540    65.822     2.718    9.2%   12.0%  pass
   power_ratios: capture       68.537    65.822     2.714    9.2%   18.0%  pass
   check_flush: pass, 16 chains flushed
   check_m7: PASS, 0 kinds of metal where none may be
   check_floorplan: FAIL no M7 metal in the reserved bands; u_fft/net16693 at 72.147 um, ...

``check_m7.py`` finds no metal on the reserved M7 tracks, and
``check_floorplan.py`` finds ECO wires inside the reserved bands. Which band
edge each script takes was not compared. Because the clean database already
fails, the floorplan check's bad-input case ``m7_power_in_band`` no longer
finds its expected line first, and that case fails too.

Diagnosis
---------

The timing and the clocks moved the right way. The tree's split leaves took
clock slew under 60 ps at TT, the tie and port fixes cleared their items,
and the ring clock delay cut shift hold from -148.7 to -65.1 ps.

The ECO's reroute broke the layout. The detailed router reported 0
violations, yet 1,684 nets have no complete wire, such as ``u_crossbar/_0302_``
from ``hold31098``. The ECO destroys every signal wire and routes again, but
the global routes were refreshed only for the nets that the incremental
global route tracked, so the likely cause is that the others had no usable
guide. This is not yet confirmed. signoff notes that no wire has a patch.
``eco.tcl`` writes ``eco.odb`` after ``extract_parasitics``, which drops the
router's patches, and that accounts for the Min_Area and V1 enclosure
markers. ``check_floorplan.py`` also finds ECO wires on M7 in the reserved
bands. Run 008's routed database, without the ECO, had none of these.

The ECO's second hold repair runs on the global-route estimate after the
clock leaves are split. The estimate read hold at -143.9 ps, but the routed
hold was -33.0 ps. The repair's hold buffers went into the peak unit's adder
paths, for example ten BUFx2 on ``u_fft/pk_data[79]_reg`` to
``u_peak/s1_sum[52]_reg``, and setup fell from +81.2 ps on the estimate to
-118.3 ps routed.

Port skew got worse, with 27 of 185 port registers over the limit. The
earliest are the reset synchronizers and ``u_ring/u_status_acknowledge_sync``,
65 ps before the mean. The same branch gives the recovery miss from
``rst_n``.

The layout picture below is the GDS of this run, with the open nets
included.

.. image:: images/011_layout.png

Changes made after this run, none of them routed yet
----------------------------------------------------

* ``cts.tcl`` and ``flow/clock_fixes.tcl`` move each group of early port
  registers behind BUFx2 stages until it lies within 20 ps of the mean clk
  arrival at SS. On this run's placement the tree stage added 6 buffers and
  left the 188 port registers between -16.0 and +28.3 ps of the mean on the
  placement estimate, with the tree's setup and hold unchanged (+1.2 and
  +5.5 ps). The tree's stamp now hashes ``flow/clock_fixes.tcl``, which it
  did not before.
* ``pdn.tcl`` lays M8 and M9 straps 1.9 um wide every 3 um, in place of
  1.6 um every 5 um. In a scratch run of the pdn stage on this run's
  floorplan, the estimate with one point a bump fell from 3.24% VDD and 2.57%
  VSS to 2.02% and 1.60%, and the estimate fed under the pads fell from 1.53%
  and 1.58% to 1.08% and 0.92%.
  ``signoff/power_sources.toml`` was generated again for that grid. CI
  (``bash .ci/run`` on a clean clone, ``NUM_THREADS=3``) passed with both
  changes: 4 passed, 0 failed.

Run 012 then showed the cause of the layout failures. The database had
lost the router's patches, and once they were kept, routing, drc, lvs,
parasitics and ``check_floorplan.py`` all passed. The guess above about
missing global routes was wrong, because every net had guides and a wire.

Not done: a fix for the ECO's second hold repair. The port-register delay
and the new mesh have not been routed or signed off.
