Run 022: asynchronous clears on the ring's two requests, from an empty build
=============================================================================

``make signoff NUM_THREADS=14 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit af17de9 with an empty build folder. During the route stage the clone
was fast-forwarded to commit dfd8ca7, whose changes are the documents, the
bench's new ``power_up`` run and ``make power-up-sim``: no input of a layout
stage changed, so the layout is that of af17de9, and every ``signoff`` check
ran on dfd8ca7 (the bench, gatesim, coverage and mutants with the new run).

Verdict: SIGNOFF FAIL, 24 checks pass. Slack is open under its pending rows
(hold). Clocks fail on port skew, a new miss with no pending row (one port
register, 0.4 ps over at SS), and on clock slew under its row. Electrical
fails only because its pending row matched nothing: no pin is over its slew
limit now, so the row is removed.

What changed, and why
---------------------

* RTL: the ring's configuration request and the core's status request clear
  asynchronously on their own domain's reset, so that neither side takes a
  request from the other before that side has been reset. At power-up the
  core could take the ring's unreset configuration when ``rst_n`` was
  released before the ring's first ``ring_clk`` edge. The two flip-flops are
  DFFASRHQN and stay off the scan chains (``flow/check_scan.py``).
* Clock stage: back to the rounds of run 020 (incremental global routes, a
  repeater every 60 um). Route stage: hold margin 10 ps on the global routes,
  as in run 020, and a slew margin of 30% in place of 15%.

Before the layout, ``signoff run --only crossings`` on this run's
``place.odb`` passed 6 of 6 with the new clears.

Stage times
-----------

.. code-block:: text

   synth 105 s, floorplan 10 s, pdn 293 s, scan 3 s, global_place 191 s, place 117 s,
   cts 489 s, clock_routes 290 s, route 4,785 s, signoff (every check) 1,442 s

The clock stage and the route stage
-----------------------------------

.. code-block:: text

   before    9225 clock sink pins,  165 over 60 ps at TT, worst  141.2 ps; worst trunk sink  430.0 ps
   round 1   9225 clock sink pins,   13 over 60 ps at TT, worst  119.2 ps; worst trunk sink  233.5 ps
   round 2   9225 clock sink pins,    0 over 60 ps at TT, worst   38.6 ps; worst trunk sink  233.5 ps

   route: at global route, setup WNS -37.3 ps at ss, hold WNS -49.2 ps at ff
   route: hold repaired with a margin of 10.0 ps (round 1: 607 slew buffers on 283 nets, 1,749 hold buffers)
   route: after repair round 2, setup WNS 0.3 ps at ss, hold WNS 10.0 ps at ff, 0 slew violations
   detailed route 0 violations
   setup at ss    WNS 15.9 ps, TNS 0.0 ps       (route.spef)
   hold at ff     WNS -11.2 ps, TNS -520.3 ps   (route.spef)

The gap between the global routes and the extraction at FF is 21.2 ps here
(+10.0 against -11.2), against 17.1 ps in run 020.

The verdict
-----------

.. code-block:: text

   SIGNOFF FAIL nantong_acq (not signed off): 24 passed; failed: clocks, electrical; open: slack
   slack:      setup met at every corner (+17.2 ps at SS); recovery and removal met, the new clears
               included (removal +51.4 ps at FF, ring_rst_n to u_ring/config_request_reg/RESETN)
               hold/func/FF -11.5 ps, 133 of 19,510 endpoints, u_fft/pk_data[17]_reg to u_work_b_0/port_wdata[17]_reg/D
               hold/func/TT -12.2 ps (4), hold/func/SS -20.3 ps (4), scan_in[10] to u_peak/state[3]_reg/SI
               hold/shift: the same figures
   clocks:     port_skew at SS, TT and FF: u_peak/s1_carry[20]_reg at 49.2, 51.0 and 52.9 ps from the
               mean, against 48.8 ps (1 of 181 port registers)
               slew/TT 152.8 ps against 60 ps, 13 of 9,085 pins, the leaf of u_work_a_0's port_wdata registers
               (10 pins at 146.8 to 152.8 ps) and u_spectrum_3's rdata registers (3 pins, 71.6 to 96.5 ps)
   electrical: no pin over its limit; the pending row for slew matched nothing
   ir:         1.07% VDD and 1.20% VSS (limit 2.4%)
   gatesim:    24 of 24, the power_up run on the synthesized and the final netlist included
   own:        utilization 52.6%, SLVT 17.8%, gated flip-flops 96.6%, idle 11.8% and capture 11.8% of the
               workload's standard-cell power, 16 chains flushed; every own check passes

With the new pending rows (a port-skew row, the electrical row removed),
``signoff run --only clocks,electrical,slack`` on this build read electrical
PASS (13 of 13), slack OPEN (42 of 48) and clocks OPEN (11 of 16).

The routed clock (``final_clock_report.txt``, SS, min / max / mean / skew):
``clk`` over its 8,946 registers 440.9 / 621.4 / 504.7 / 180.5 ps, against
430.2 / 624.2 / 477.9 / 194.0 ps in run 020.

A hold ECO probe on this run's ``route.odb`` (``ECO=1 ECO_STRUCTURE=0``, 6
threads, beside the sign-off run) inserted its buffers on 909 changed nets,
and was stopped in its detailed route when the machine had 3 GB of memory
left; it was run again as run 023.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020 (no ECO)
     - Run 022 (no ECO)
   * - Setup at SS, sign-off
     - +0.17 ps
     - +17.2 ps
   * - Hold at FF, sign-off
     - -12.2 ps, 39 endpoints
     - -11.5 ps, 133 endpoints
   * - Hold at TT and SS, sign-off
     - -4.9 ps (4), -17.6 ps (6)
     - -12.2 ps (4), -20.3 ps (4)
   * - Clock slew at TT, sign-off
     - 90.7 ps, 5 pins
     - 152.8 ps, 13 pins
   * - Port skew, sign-off
     - met
     - 49.2 ps at SS against 48.8 ps, 1 register
   * - Slew over the limit, sign-off
     - 9 pins, worst 0.336 ns
     - none
   * - Clock skew at SS, routed
     - 194.0 ps
     - 180.5 ps
   * - Placed instances without taps, fill and decap
     - 83,092
     - 85,382

.. image:: images/022_units.png
