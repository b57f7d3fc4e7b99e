Run 016: two repair rounds on the global routes (stopped in the ECO's route)
=============================================================================

``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` started on commit
a5926cb in a clone whose build folder held run 015's synthesis, floorplan,
power grid and scan stages (same inputs, same stamps), so the run redid global
placement onwards with the wire estimate of ``flow/wire_rc.tcl``. Before its
tree stage began, the clone was moved to commit fd78cdb: the route stage's
repair in two rounds and the reset bound of two core periods in
``constraints/func.sdc``. The flow stages read ``constraints/flow.sdc``, which
neither commit changed. The RTL is that of run 015 (before RC-4).

The ECO was still in its detailed route (fourth pass, 1,388 violations left
after the third) when the session had to land, and was stopped, so the run has no ``finish``,
views or ``signoff`` verdict. Everything below is from the stage logs and from
scratch sessions on its databases with 2 or 3 threads.

The stages
----------

.. code-block:: text

   global_place: 347 s, exit 0
   place: setup at ss    WNS 3.1 ps, TNS 0.0 ps   (76,189 cells)
   place: 219 s, exit 0
   cts: 100 clock nets over 45 ps of slew split, 224 buffers added
   cts: 889 balance buffers up to 494.4 ps at ss, skew 229.3 ps before and 88.7 ps after
   cts: setup at ss WNS -6.7 ps; hold at ff WNS -39.8 ps (2,721 clock buffers)
   cts: 982 s, exit 0
   route: at global route, setup WNS -281.9 ps at ss, hold WNS -206.5 ps at ff
   route: after repair round 1, setup WNS -91.8 ps at ss, hold WNS -140.2 ps at ff, 33 slew violations
   route: after repair round 2, setup WNS 0.0 ps at ss, hold WNS -140.2 ps at ff, 0 slew violations
   route: detailed route violations 0
   route: 8039 s, exit 0
   routing report (route.spef): setup at ss WNS 3.5 ps, TNS 0.0 ps; hold at ff WNS -139.6 ps, TNS -13,457.9 ps

Setup: the second repair round works
------------------------------------

Run 015's route stage repaired once, reached -13.9 ps on its own estimate and
read -106.1 ps after legalization and the incremental global route, and its
extraction read -104.5 ps. A scratch session on run 015's ``route_grt.odb``
repaired again on those routes: -15.6 ps before and -18.4 ps after its own
legalization and incremental route, with 3 slew violations left of 79 (a third
round: -14.7 ps). ``flow/route.tcl`` now runs two rounds. In this run the
extracted routed block met setup at SS with +3.5 ps, against -104.5 ps in run
015, and the ECO's sizing took it to +15.2 ps.
Setup is met at the route stage on this RTL, before the ECO.

Hold: the macro row's bank branches arrive late once routed
-----------------------------------------------------------

Hold at FF is -139.6 ps after routing (run 015: -44.5 ps). ``flow/clock_report.tcl``
on ``cts.odb`` (estimate) and on ``route.odb`` with ``route.spef`` gives, at SS:

.. code-block:: text

   clk, all 8,797 registers    estimate 477.2 / 564.8 / 499.5 / 87.6    routed 439.3 / 713.4 / 486.0 / 274.1   (min / max / mean / skew)
   u_spectrum_2/_547_          estimate 508.7 / 529.9 / 521.0 / 21.2    routed 649.6 / 713.4 / 660.9 / 63.7
   u_spectrum_1/_546_          estimate 493.4 / 521.0 / 503.8 / 27.6    routed 566.1 / 617.7 / 579.0 / 51.6
   u_spectrum_0/_546_          estimate 491.3 / 494.9 / 492.8 /  3.6    routed 558.9 / 562.8 / 560.5 /  3.9
   u_gate_fft/u_icg            routed 446.6 / 502.7 / 466.7 / 56.1
   u_gate_peak/u_icg           routed 439.3 / 528.4 / 475.1 / 89.1

The worst hold path runs from ``u_crossbar/upper_route[0]_reg`` (clocked at
241 ps at FF) to the scan input of ``u_spectrum_2/port_wdata[40]_reg``
(421 ps). The clock path to the bank gate ``u_spectrum_2/_547_`` (report on
``route.odb`` and ``route.spef`` at SS) ends in two BUFx2 balance buffers; the
second, ``u_spectrum_2/clk_balance17624025`` at x = 74.9 um, drives the gate
at x = 94.2 um over 23.5 fF with a 157 ps slew (60 ps, then 69 ps in the
gate). The balance buffers were placed by the tree stage, not moved later
(same locations in ``cts.odb`` and ``route.odb``), so the estimate of that
wire, not legalization, is what was off. The same trunk carries
``wire*``/``load_slew*`` buffers that were already in ``cts.odb``. The next
tree stage should put each gate's balance buffers beside the gate's clock pin
and give the last one a drive for the wire it has, and be judged by the
routed per-branch report rather than the estimate; this was not tried here.

The ECO
-------

.. code-block:: text

   eco: before, setup at ss WNS 3.5 ps, TNS 0.0 ps; hold at ff WNS -139.6 ps, TNS -13457.9 ps
   eco: after sizing, setup at ss WNS 15.2 ps, TNS 0.0 ps; hold at ff WNS -139.6 ps, TNS -13461.4 ps
   eco: the design repair stopped: RSZ-0074
   eco: design repair, slew violations 3 before, 1 after
   eco: after hold repair, setup at ss WNS -5.2 ps, TNS -11.6 ps; hold at ff WNS -78.0 ps, TNS -253.0 ps
   eco: 28 clock leaves over 50 ps split, 11 buffers added; 36 trunk nets over 50 ps left
   eco: at global route, setup at ss WNS -9.7 ps; hold at ff WNS -71.0 ps (global-route estimate of every net)
   eco: on the extracted wires, setup at ss WNS -40.4 ps, TNS -475.9 ps; hold at ff WNS -84.0 ps
   eco: after the second hold repair, setup at ss WNS -40.4 ps, TNS -525.2 ps; hold at ff WNS -48.9 ps, TNS -411.7 ps
   eco: 11148 nets with changed pins (0 wires removed here); 11274 nets without wires to route

The new count shows what run 015's "0 changed nets" hid: the global router's
incremental end had already removed the wires of every changed net. The
hold repair touched 11,148 nets, so the incremental detailed route had about
a seventh of the block to route: its passes took 36.9, 33.6 and 17.0 minutes
with 1,540 and 1,388 violations left after the second and third, close to
the full route's pace. The hold repair on a tree that is off by 140 ps is the
cause; the ECO stays a small step only once the tree holds after routing.

RC-4 judged at global route
---------------------------

A scratch flow through the tree stage on the RTL with the peak unit's input
stage (RC-4, committed as 532de48), with 3 threads beside this run, read at
global route, before any repair:

.. code-block:: text

   route: at global route, setup WNS -53.3 ps at ss, hold WNS -48.3 ps at ff
   route: after repair round 1, setup WNS -42.1 ps at ss, hold WNS -120.7 ps at ff, 85 slew violations
   route: after repair round 2, setup WNS -9.4 ps at ss, hold WNS -120.7 ps at ff, 6 slew violations

against -281.9 ps and -206.5 ps for this run's RTL. Its worst paths at global
route are in the crossbar and the lanes; none ends in the peak unit. Its
tree stage ended at setup +2.2 ps and hold -11.3 ps at FF (this run: -6.7 and
-39.8 ps), with 2,640 clock buffers and 91.4 ps of skew at SS on the estimate.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 016
   * - Setup at SS after routing (route.spef)
     - -104.5 ps
     - +3.5 ps
   * - Hold at FF after routing
     - -44.5 ps
     - -139.6 ps
   * - Slew violations before detailed routing
     - 79
     - 0
   * - Clock skew at SS, routed
     - 124.5 ps
     - 274.1 ps
   * - ECO second hold repair (mixed parasitics)
     - -12.5 ps hold, -26.2 ps setup
     - -48.9 ps hold, -40.4 ps setup
   * - Route stage time
     - 8,665 s
     - 8,039 s

What was not done
-----------------

No ``signoff`` check ran on this run, and no figure in the README comes from
it. The recovery bound of two periods has not yet been judged by a ``signoff``
run. The ECO was stopped in the fourth pass of its detailed route to land the session.

Picture
-------

``runs/images/016_place.png``: the placed database (the density map ``place_density_small.png`` of
``flow/place_images.tcl``), the only picture of this run, since it did not
reach ``finish``.
