Run 028: sign-off from an empty build folder
============================================

``make signoff NUM_THREADS=14 SIGNOFF_FLAGS=--record`` on commit 2970f18 in a
fresh clone whose build folder was empty. Every stage ran, from synthesis to
GDS: floorplan, power grid, scan swap, placement, clock tree, clock routes,
route, the two-phase ECO's stages with ``ECO=0`` (they measure and pass the
routed database on), the targeted ECO's three rounds (``eco_fix``,
``eco_fix_hold``, ``eco_fix_swap``), the finish and the views; then every
``signoff`` check, the three power runs, the one-point IR run and the
project's own checks. ``signoff/pending`` was empty. The make started at
14:34 and ended at 17:51 (3 h 17 min), and exited 0.

What it shows
-------------

The signed-off database of run 027 was built in four runs on four commits.
This run builds the block from nothing on one commit and is the release run.

Its layout is not run 022's. Synthesis, floorplan, power grid, scan swap and
global placement gave the same instances, masters, locations and connections
as run 022 (read from both databases in OpenROAD; the ``.odb`` files differ
in 169 bytes); the placement stage's repair then named and placed a few
buffers differently (``place.odb``: 16 of 82,776 instances and 16 nets differ in
name, master or place), and
every later stage went its own way from there.

.. code-block:: text

   synth 119 s, floorplan 12, pdn 308, scan 3, global_place 208, place 106, cts 479,
   clock_routes 288, route 4,444, eco_structure 54, eco_fix 1,346, eco_fix_hold 1,077,
   eco_fix_swap 65, finish 41; signoff about 20 minutes, own checks about 30

The route stage
---------------

.. code-block:: text

   route: at global route, setup WNS -119.8 ps at ss, hold WNS -63.8 ps at ff
   route: after repair round 2, setup WNS 0.0 ps at ss, hold WNS 10.0 ps at ff, 0 slew violations
   route: detailed route violations 0
   route_report.txt: setup at ss WNS 5.1 ps; hold at ff WNS -16.5 ps, TNS -1167.7 ps

The targeted ECO
----------------

.. code-block:: text

   eco_fix: before    setup at ss 5.1 ps; hold at ss -11.3, tt -6.5, ff -16.5 ps (route extraction)
   eco_fix: leaves    1 clock nets over 50.0 ps at tt get the clock stage's guides:
                      clknet_4_2__leaf_u_work_a_0\/_271_ (91.6 ps)
   eco_fix: swaps     47 clock buffers to SLVT; setup at ss 5.1 ps
   eco_fix: hold      381 endpoints under the target (ff 3.0 tt 8.0 ss 8.0 ps); 490 buffers
   eco_fix: routed    setup at ss 4.8 ps; hold at ss 5.3, tt 4.8, ff -3.3 ps (extraction of eco_fix.odb)
   eco_fix_hold: hold 93 endpoints under the target; 122 buffers
   eco_fix_hold: routed setup at ss 4.8 ps; hold at ss 12.3, tt 9.4, ff 3.0 ps
   eco_fix_swap: swaps 0 cells to LVT; 0 endpoints left under 2.0 ps

Neither detailed route stopped with DRT-1231. The first round's session
counted 67 of its port registers, most of them ``u_work_b_0``'s read
registers, still over 48.8 ps from the mean after its 47 swaps; ``signoff``
found none of its 181 port registers over (below).

Sign-off's timing
-----------------

.. code-block:: text

   setup   +4.8 ps at SS (u_crossbar/g_feed[0].second_reg/QN to u_crossbar/lane_lower[5]_reg/D),
           met at every corner
   hold    SS +12.3 ps, TT +10.3 ps, FF +2.2 ps, func and shift alike
           (FF: u_spectrum_3/port_wdata[123]_reg/QN to u_spectrum_3/rdata[105]_reg/SI)
   slack   48 of 48 items pass; recovery +657.8 ps at SS, removal +50.5 ps at FF
   clocks  16 of 16; clock slew 47.4 ps at worst at TT; port skew of u_peak/s1_carry[20]_reg
           34.9 ps (SS), 40.7 ps (TT), 46.3 ps (FF) from the mean, against 48.8 ps

The verdict
-----------

.. code-block:: text

   SIGNOFF PASS nantong_acq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   ir: VDD 1.07% and VSS 1.21% fed under the pads; one point a bump 2.03% and 1.97%
   power: workload 95.802 mW, idle 69.368 mW, capture 69.364 mW in all; standard cells 29.797,
          3.545 and 3.542 mW (flow/power_ratios.py: 11.9% and 11.9%, pass)

The lock check is not applicable in the clone, which has no lock beside it;
CI runs it. The record check wrote its 18 figures to ``runs/signoff.csv``.

The own checks (``make own-checks``, part of ``make signoff``) all passed:
utilization 52.6%, SLVT 17.8% (15,204 of 85,457 cells), gated flip-flops
96.6% (8,774 of 9,081), 85,467 placed instances without taps, fill and decap,
no metal on reserved M7 tracks or signal metal on M8 and M9, 4,795 of 4,795
M7 shapes under the abstract's obstruction, timing models within 2.0 ps of
flat timing at SS, TT and FF, power ratios 11.9% and 11.9%, 16 chains
flushed, the four-state run passes, and each check fails on its bad inputs.
The guide's tables, its power table and the specification's placed instances
were written from this run's build.

.. image:: images/028_units.png
