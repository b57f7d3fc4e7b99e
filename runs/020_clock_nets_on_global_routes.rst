Run 020: clock nets fixed on the global routes, hold repaired there with margin, no ECO
=====================================================================================

``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` on commit 4218556 in a
fresh clone whose build folder held run 018's files up to the clock tree.
Synthesis, floorplan, grid, scan, placement and the tree have the same inputs
on this commit as in run 018 (the commits since 7ed0409 change the ECO, the
route stage, the new clock stage and records only), so make took them from
run 018 by their stamps; the new stage ``clock_routes``, the route, the ECO
(off by default now, ``ECO=0``), finish, views, every ``signoff`` check, the
three power workloads, the one-point-a-bump IR run and the own checks ran.
It is not a run from an empty build.

Verdict: SIGNOFF OPEN, 24 checks pass; slack (hold), clocks (slew) and
electrical (slew) are open, each under its ``signoff/pending`` row. Setup is
met at every corner (+0.17 ps at SS), and every own check passes.

What changed, and why
---------------------

Runs 018 and 019 showed that the misses of run 017 came from the routed
clock: leaves in and beside the macro row whose wires ran 2.5 to 4.9 times
the half-perimeter of their pins, and one trunk net along the macro row
(``net20208``) whose bank gates arrived 55 to 59 ps later routed than on the
tree's estimate. The global routes see most of it (26 of run 018's 31 routed
leaves over 60 ps read over 40 ps at TT there), and an ECO after the
detailed route could not be routed (DRT-1231 in runs 018 and 019). So the
fixes moved ahead of the one detailed route:

* ``flow/clock_routes.tcl`` (new stage between the tree and the route) routes
  the tree globally with the route stage's layers and cuts, reads every clock
  net's sink slew at TT, and in rounds splits each leaf over 40 ps into
  clusters of at most 12 um, each on a copy of its buffer fed from the same
  net, and gives each trunk net over 150 ps a chain of ``BUFx16f`` repeaters,
  one every 60 um, to each sink cluster farther than that from its driver.
* ``flow/route.tcl`` repairs hold on the global routes with a 10 ps margin at
  every loaded corner (SS and FF), where it had none: in run 018 the global
  routes read -6.7 ps at FF where the extraction read -19.6 ps.
* ``ECO ?= 0``: the routed database goes to finish unchanged.

The clock stage (``clock_routes_report.txt``)
---------------------------------------------

.. code-block:: text

   before    9227 clock sink pins,  127 over 60 ps at TT, worst  126.9 ps; worst trunk sink  429.6 ps;  40 leaves over 40 ps,  6 trunks over 150 ps
   round 1   9227 clock sink pins,   37 over 60 ps at TT, worst  131.1 ps; worst trunk sink  403.1 ps;   7 leaves over 40 ps,  5 trunks over 150 ps (54 leaf copies, 36 trunk repeaters added)
   round 2   9227 clock sink pins,    0 over 60 ps at TT, worst   38.2 ps; worst trunk sink  397.0 ps;   0 leaves over 40 ps,  3 trunks over 150 ps (11 leaf copies, 3 trunk repeaters added)
   round 3   (nothing left to change)

The trunk figures after the rounds come from the incremental global routes of
the changed nets. A scratch session that routed the stage's database globally
from the start (3 threads, the same settings) read ``net20208``'s sinks at
36 to 100 ps at TT, where the stage's last round read 397 ps, and
``clknet_2_0_0_u_spectrum_2/_272_``'s at 70 to 170 ps; so the incremental
route's trunk figures overstate the trunks, and the stage stops adding
repeaters on them after round 2 because their clusters are nearer than 60 um.
The legalizer moved no cell more than 9.9 um.

The route stage (``route.log``, ``route_report.txt``)
-----------------------------------------------------

.. code-block:: text

   route: at global route, setup WNS -42.9 ps at ss, hold WNS -35.1 ps at ff
   route: hold repaired with a margin of 10.0 ps
     (round 1: 297 buffers for 148 slew violations, 40 setup buffers, 1,250 hold buffers)
   route: after repair round 1, setup WNS -36.5 ps at ss, hold WNS -2.4 ps at ff, 0 slew violations
   route: after repair round 2, setup WNS 0.1 ps at ss, hold WNS 4.7 ps at ff, 0 slew violations
   detailed route 0 violations (19,251 after the first pass; 2 h 34 min for the stage)
   setup at ss    WNS 0.2 ps, TNS 0.0 ps        (route.spef)
   hold at ff     WNS -12.4 ps, TNS -151.5 ps   (route.spef)

The gap between the global routes and the extraction at FF is 17.1 ps here
(+4.7 against -12.4), against 12.9 ps in run 018 (-6.7 against -19.6): the
margin of 10 ps was not enough.

The verdict
-----------

.. code-block:: text

   SIGNOFF OPEN nantong_acq (not signed off): 24 passed; open: slack, clocks, electrical
   slack:      setup met at every corner (+0.17 ps at SS); recovery met
               hold/func/FF -12.2 ps, 39 of 19,512 endpoints, u_crossbar/upper_pair[108]_reg/QN to u_spectrum_1/rdata[92]_reg/SI
               hold/func/TT -4.9 ps (4); hold/func/SS -17.6 ps (6), scan_in[10] to u_peak/state[2]_reg/SI
               hold/shift: the same, 45, 4 and 6 endpoints
   clocks:     slew/TT 90.7 ps against 60 ps, 5 of 9,087 clock pins, u_work_a_0/port_wdata[35]_reg/CLK; port skew met
   electrical: slew 9 pins over 320 ps at SS, worst 0.336 ns at u_spectrum_0/_526_/A, 0.332 ns at g_lane[0].u_lane/_4073_/A
   ir:         1.07% VDD and 1.31% VSS fed under the pads; one point a bump 2.05% and 2.09% (limit 2.4%)
   goals:      2 of 2 (die area 47,975 um2; hypothesis cycles at 4 lanes 3,264.3)
   own:        utilization 52.2%, SLVT 18.2%, gated flip-flops 96.6%, idle 11.4% and capture 11.4% of the
               workload's standard-cell power (3.454, 3.451 and 30.277 mW), 16 chains flushed, every own check passes

The routed clock (``final_clock_report.txt``, SS, min / max / mean / skew):
``clk`` over its 8,947 registers 430.2 / 624.2 / 477.9 / 194.0 ps, against
433.4 / 580.0 / 479.6 / 146.6 ps in run 017; port skew still passes at every
corner. The latest branch is ``u_spectrum_1/_546_`` (128 registers, 544.8 /
624.2 / 568.4 / 79.4 ps at SS), a bank gate of the macro row; the other
spectrum banks' gates reach 551.9 to 555.1 ps. The repeaters add a level on
the trunks that got them (``u_peak``'s, ``clk_fft_regs``' and the macro
row's); how much of the 47 ps of added skew they explain was not read.

What is left, and what it points to (not yet tried)
---------------------------------------------------

* Hold at SS on ``scan_in[10]`` to ``u_peak/state[2]_reg/SI`` (-17.6 ps) is
  worse than in run 017 (-7.1 ps at SS). From signoff's SS report: the input
  delay counts from the port registers' mean clock arrival (415.0 ps), the
  data reaches ``SI`` at 490.8 ps through the port's input buffer alone, and
  the register is clocked at 496.2 ps through ``u_gate_peak``'s chain of ten
  delay buffers (``delaybuf_179_clk`` to ``delaybuf_188_clk``) and two
  balance pads. No repeater of the clock stage is on that clock path. The
  route stage's hold repair had SS loaded and left the path; why was not
  traced.
* Hold at FF: the route stage's margin needs to cover the 17 ps gap seen
  here, or the hold repair should run on an extraction. The ten paths that
  signoff's FF report lists are crossbar to spectrum-bank registers
  (``u_crossbar/upper_pair[108]_reg`` to ``u_spectrum_1/rdata[92]_reg``),
  FFT to ``u_work_b_1`` port address registers, and paths inside ``u_ring``.
* Clock slew: five pins on the leaves of ``u_work_a_0``'s port registers read
  up to 90.7 ps routed, where the stage's global routes read every sink at
  38.2 ps or less.
* Signal slew: nine pins over 320 ps at SS on signal nets, where the route
  stage's repair read none over its 15 ps margin on the global routes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017 (no ECO)
     - Run 020 (no ECO)
   * - Setup at SS, sign-off
     - +6.6 ps
     - +0.17 ps
   * - Hold at FF, sign-off
     - -19.9 ps, 115 endpoints
     - -12.2 ps, 39 endpoints
   * - Hold at TT and SS, sign-off
     - -5.1 ps (8), -7.1 ps (4)
     - -4.9 ps (4), -17.6 ps (6)
   * - Clock slew at TT, sign-off
     - 173.7 ps, 197 of 9,087 pins
     - 90.7 ps, 5 of 9,087 pins
   * - Slew over 320 ps at SS, sign-off
     - 8 pins, worst 0.415 ns (clock trunk)
     - 9 pins, worst 0.336 ns (signal nets)
   * - Clock skew at SS, routed (``flow/clock_report.tcl``)
     - 146.6 ps
     - 194.0 ps
   * - Placed instances without taps, fill and decap
     - 84,136
     - 83,092

.. image:: images/020_units.png
