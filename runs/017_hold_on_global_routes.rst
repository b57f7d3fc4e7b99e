Run 017: hold repaired on the global routes (ECO stopped by memory; signed off without it)
=========================================================================================

``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` on commit 131cd36, in
a fresh clone whose build folder held the RC-4 scratch flow's synthesis (same
inputs, same stamp); the floorplan and every later stage ran again. This is
the first full run on the RTL with RC-4, the reset bound of two core periods
and the route stage's repair in two rounds, now with hold repaired on the
global routes as well (commit 131cd36).

The ECO was killed by the kernel's out-of-memory killer 49 minutes in, in
the first pass of its detailed route (8,986 nets to route, 3,529 violations
at 60% of the pass, 36.4 GB), because a second clone of the same build had
been started beside it with ``ECO=0`` to reach a verdict within the session.
That clone (same commit, stages up to the route reused by their stamps) ran
``make signoff NUM_THREADS=12 ECO=0 SIGNOFF_FLAGS=--record``, so that every
``signoff`` check and the project's own checks judged the routed database
without the ECO. All figures below the ECO come from that clone.

The stages
----------

.. code-block:: text

   global_place: 427 s; place: setup at ss WNS 2.2 ps, hold at ff 2.3 ps, 75,742 cells, 50.1% utilization
   cts: 96 clock nets over 45 ps of slew split, 193 buffers added
   cts: 834 balance buffers up to 490.9 ps at ss, skew 196.1 ps before and 96.6 ps after
   cts: setup at ss WNS 2.2 ps; hold at ff WNS -11.3 ps (2,640 clock buffers); 757 s
   route: at global route, setup WNS -52.1 ps at ss, hold WNS -48.3 ps at ff
   route: after repair round 1, setup WNS -96.8 ps at ss, hold WNS -65.4 ps at ff, 76 slew violations
   route: after repair round 2, setup WNS 0.0 ps at ss, hold WNS -1.7 ps at ff, 9 slew violations
   route: detailed route violations 0; 10,189 s
   routing report (route.spef): setup at ss WNS 6.6 ps, TNS 0.0 ps; hold at ff WNS -20.5 ps, TNS -600.9 ps

Round 1 repaired hold at 171 endpoints with 203 buffers; after its
legalization (17.7 um at most) and incremental route, hold read -65.4 ps at
719 endpoints, and round 2 inserted 1,484 hold buffers. The extraction of the
routed block read -20.5 ps (TNS -600.9 ps) against -139.6 ps (TNS
-13,457.9 ps) in run 016, and setup +6.6 ps against +3.5 ps.

The ECO (killed)
----------------

.. code-block:: text

   eco: before, setup at ss WNS 6.6 ps, TNS 0.0 ps; hold at ff WNS -20.5 ps, TNS -600.9 ps
   eco: after sizing, setup at ss WNS 19.0 ps, TNS 0.0 ps; hold at ff WNS -20.5 ps, TNS -600.9 ps
   eco: the design repair stopped: RSZ-0074
   eco: after hold repair, setup at ss WNS 9.4 ps, TNS 0.0 ps; hold at ff WNS 10.5 ps, TNS 0.0 ps
   eco: 40 clock leaves over 50 ps split, 26 buffers added; 35 trunk nets over 50 ps left
   eco: on the extracted wires, setup at ss WNS 4.4 ps, TNS 0.0 ps; hold at ff WNS -18.1 ps, TNS -97.8 ps
   eco: after the second hold repair, setup at ss WNS 4.4 ps, TNS 0.0 ps; hold at ff WNS 4.2 ps, TNS 0.0 ps
   eco: 8899 nets with changed pins (0 wires removed here); 8986 nets without wires to route

The hold repair is now small, but the ECO still routes about 9,000 nets
again: the setup sizing with its 15 ps margin (6.6 to 19.0 ps, three
endpoints under the margin to begin with but every path near it resized), the
tie cells that ``repair_tie_fanout`` takes out and puts back (393 before and
after) and the leaf splits. Its first detailed-route pass had reached 60% in
20.7 minutes with 3,529 violations when it was killed. The ECO should size
for setup only where the routed slack is short of zero, and leave tie cells
that already drive one load, so that its route stays small; this was not
tried here.

The clock tree routed
---------------------

``flow/clock_report.tcl`` at SS (min / max / mean / skew, ps), on the tree's
estimate (``clock_report.txt``), on the global routes before repair
(``CLOCK_GLOBAL_ROUTE=1`` on ``cts.odb``) and on ``route.odb`` with
``route.spef``:

.. code-block:: text

   clk, all 8,947 registers   estimate 473.4 / 564.8 / 492.0 /  91.4   global 480.0 / 591.6 / 506.6 / 111.6   routed 433.4 / 580.0 / 479.6 / 146.6
   u_work_a_1/_546_           estimate 512.0 / 519.5 / 515.4 /   7.5   global 518.4 / 527.7 / 522.7 /   9.3   routed 570.9 / 580.0 / 574.8 /   9.2
   u_work_b_0/_546_           estimate 500.1 / 514.1 / 508.2 /  14.0   global 509.0 / 524.5 / 517.9 /  15.5   routed 555.3 / 568.5 / 563.3 /  13.2
   u_work_b_1/_546_           estimate 498.0 / 508.0 / 504.0 /  10.0   global 508.1 / 516.1 / 513.2 /   8.0   routed 558.7 / 565.7 / 562.8 /   6.9
   u_spectrum_2/_546_         estimate 481.1 / 509.0 / 496.2 /  27.9   global 505.4 / 571.4 / 528.1 /  66.0   routed 492.9 / 555.5 / 524.1 /  62.5

The routed skew (146.6 ps) is half of run 016's (274.1 ps). The late
branches are the three bank gates at the east end of the macro row, which
hang on one trunk net (``net20208``, driven by ``wire20227`` at 121.0,
26.5 um) that runs along the macro row to x = 209 um; the worst hold path at
FF after routing (``u_fft/work_ce[1]_reg`` clocked at 234.9 ps to
``u_work_a_1/port_ce_reg`` at 316.1 ps) ends on one of them.

The clock tree on the global routes
-----------------------------------

Run 016's routed tree had two bank branches (``u_spectrum_2/_547_``,
``u_spectrum_1/_546_``) whose last balance buffer stood 19 um from its gate
after the tree stage's final legalization, and those branches arrived 75 and
140 ps later than on the estimate. ``flow/clock_report.tcl`` now takes
``CLOCK_GLOBAL_ROUTE=1``: it routes the database globally with the route
stage's layers and capacity cuts and reports every branch on the global
routes. The scratch sessions below (3 threads each, beside this run: one
tree stage and five global routes) used this run's ``place.odb`` and
``cts.odb``; all figures are for ``clk``
over its 8,947 registers at SS (min / max / mean / skew, ps) and the worst
setup at SS and hold at FF on the same routes.

.. list-table::
   :header-rows: 1

   * - Tree and global route
     - clk at SS
     - Setup, hold
   * - This run's tree, placement estimate (``clock_report.txt``)
     - 473.4 / 564.8 / 492.0 / 91.4
     - tree stage: +2.2, -11.3
   * - This run's tree, global routes (clocks on M4 to M7, M4 to M7 cut by 25%)
     - 480.0 / 591.6 / 506.6 / 111.6
     - -52.1, -48.3
   * - Pads put beside their gate or leaf driver and held in legalization (farthest 2.6 um), estimate
     - 470.3 / 564.7 / 491.8 / 94.4
     - tree stage: +2.2, +2.1
   * - The same, global routes
     - 478.8 / 658.2 / 513.8 / 179.5
     - -76.5, -119.4
   * - This run's tree, clocks on M2 to M7
     - 486.4 / 721.7 / 529.1 / 235.3
     - -94.9, -171.9
   * - This run's tree, clocks on M5 to M7
     - 465.2 / 740.3 / 513.8 / 275.1
     - -109.2, -153.1
   * - This run's tree, M4 to M7 cut by 10%
     - 481.0 / 581.6 / 505.8 / 100.7
     - -27.7, -19.5

What the sessions show:

* Placing the pads beside their gates made the estimate hold at the tree
  stage (+2.1 ps at FF) but the global routes worse. The branches that moved
  were not the padded ones: ``u_work_a_1/_546_``, ``u_work_b_0/_546_`` and
  ``u_work_b_1/_546_`` read 645 to 650 ps on average against 509 to 518 ps
  on the old tree, and their chains below that net differ by one pad at most. All
  three hang on ``net20208``, one buffer (``wire20227``, at 121.0, 26.5 um)
  driving 11 loads (13 in the new tree) along the macro row from x = 95 to
  209 um, where the macros obstruct M1 to M4, so that M6 is the only
  horizontal clock layer above them. The change was not kept.
* Below the bank gates the global routes add 20 to 90 ps to the spread of
  each bank's registers (``u_spectrum_2/_546_``: 20.7 ps on the estimate,
  66.0 ps on the global routes of the old tree), in the channels between the
  macros.
* Letting the clock use M2 and M3 or taking M4 away made the tree much
  slower; keeping M4 to M7 and cutting their capacity by 10% instead of 25%
  made it faster, and setup and hold at global route read -27.7 and -19.5 ps
  against -52.1 and -48.3 ps. The clock nets are routed along detours where
  the cut leaves too few tracks beside and above the macros.

The verdict (routed block without the ECO)
------------------------------------------

.. code-block:: text

   SIGNOFF FAIL nantong_acq (not signed off): 24 passed; failed: slack; open: clocks, electrical
   slack:      setup met at every corner (+6.6 ps at SS); recovery met (rst_n bounded to two core periods)
   slack:      hold/func/FF -19.9 ps, 115 of 19,512 endpoints, u_fft/work_ce[1]_reg to u_work_a_1/port_ce_reg
               hold/func/TT -5.1 ps (8 endpoints); hold/func/SS -7.1 ps (4), scan_in[4] to u_code_0/rdata[12]_reg/SI
               hold/shift: the same paths, 120, 8 and 4 endpoints
   clocks:     slew/TT 173.7 ps against 60 ps, 197 of 9,087 clock pins; port skew met at every corner
   electrical: slew 8 pins over 320 ps at SS, worst 0.415 ns at wire20226_split4/A; 4 at TT and FF
   ir:         1.13% VDD and 1.31% VSS fed under the pads; one point a bump 2.06% and 2.09% (limit 2.4%)
   goals:      2 of 2 (die area 47,975 um2; hypothesis cycles at 4 lanes 3,264.3)

The slack check also failed the pending rows for setup and recovery, since
nothing fails under them any more; both rows are removed. The signal slew
misses are on the clock trunk along the macro row: ``wire20226_split4`` and
``wire20226_split3`` take their input from ``net20208``, the net whose
branches arrive late. The clock slew misses are the leaves that the ECO
splits.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015 (no ECO)
     - Run 016 (no verdict)
     - Run 017 (no ECO)
   * - Setup at SS, sign-off
     - -104.5 ps
     - +3.5 ps (route.spef)
     - +6.6 ps
   * - Recovery at SS, sign-off
     - -50.2 ps
     - not judged
     - met
   * - Hold at FF, sign-off
     - -44.7 ps, 307 endpoints
     - -139.6 ps (route.spef)
     - -19.9 ps, 115 endpoints
   * - Clock skew at SS, routed (``flow/clock_report.tcl``)
     - 124.5 ps
     - 274.1 ps
     - 146.6 ps
   * - Signal slew over 320 ps at SS
     - 50 pins
     - not judged
     - 8 pins
   * - Clock slew at TT over 60 ps
     - 236 pins
     - not judged
     - 197 pins
   * - Route stage time
     - 8,665 s
     - 8,039 s
     - 10,189 s

What was not done
-----------------

The ECO did not finish, so no figure here includes its repairs. The
global-route capacity cut of 10% on M4 to M7 was judged at global route only;
it has not been through a detailed route. The ECO's changes proposed above
(setup sizing only below zero slack, tie cells left alone) were not tried.

Picture
-------

``runs/images/017_units.png``: the final database of the ``ECO=0`` clone
(``make unit-image``), standard cells coloured by unit, macros labelled and
the reserved M7 bands hatched; it is also the README's picture.
