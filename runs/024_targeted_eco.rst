Run 024: targeted ECO on run 022's routed block
===================================================

``make signoff NUM_THREADS=14 SIGNOFF_FLAGS=--record`` on commit 8e6dee7 in a
fresh clone whose build folder was a copy of run 022's. Synthesis ran again
(a comment in ``rtl/acq_ring.sv`` changed its stamp) and wrote the same
netlist, so every layout stage up to the route was taken from run 022 by its
stamp; the two ECO phases ran as a pass-through (``ECO=0``; their stamps now
name ``ECO_STRUCTURE``), and the new stage ``eco_fix``, the finish, the views,
every ``signoff`` check and the own checks ran. The layout is run 022's with
this stage's changes.

Verdict: SIGNOFF FAIL, 25 checks pass. Clocks fail only because both of
their pending rows matched nothing: clock slew and port skew are met. Slack is
open: hold misses by 1.5 ps at SS (one endpoint) and 1.2 ps at FF (five).

What changed, and why
---------------------

Run 022 missed three figures that run 020 had met or come closer to. They
were read off run 022's database in scratch sessions with sign-off's own
timing (its libraries, extraction and one corner a session), which gave its
figures to the tenth of a picosecond:

* Clock slew. The leaf ``clknet_4_10__leaf_u_work_a_0/_272_`` had 140 um of
  wire for 42 um of half-perimeter, 85 um of it on M3: its buffer stands in
  the channel west of ``u_work_a_1``'s macro and its ten registers east of
  it. The clock stage's global route had it straight over the macro on M6
  (the guide in ``clock_routes.odb``); the route stage routes every net
  globally again and sent it round the macro's north end on M3
  (``route_grt.odb``), where the detailed router followed. ``u_spectrum_3``'s
  three registers at 71.6 to 96.5 ps hang on ``clk_balanced45021321``, which
  went the same way.
* Port skew. ``u_peak/s1_carry[20]_reg`` is a port register because it heads
  the chain of ``scan_in[2]``. The ten registers of its leaf arrive within
  1 ps of it, 51 ps after the mean at TT, behind the peak unit's gate
  ``u_peak/_32329_``, two repeaters of the clock stage and a long wire to
  ``clkrep_11``. Swapping the leaf buffer alone to SLVT took it to
  50.4 ps at FF; the leaf and ``clkrep_11`` to 47.7 ps at FF, 42.0 at TT and
  36.0 at SS, with setup at SS at +10.0 ps; the six buffers from that gate
  down, to 38.7 ps at FF but -13.4 ps of setup at SS.
* Hold at SS and TT: ``scan_in[10]``'s input buffer drives the four
  ``u_peak/state`` registers' ``SI`` pins over a routed detour (26 fF,
  29.5 ps of wire at TT). SLVT on the eleven delay buffers of the peak unit's
  register tree gained only 4.5 ps at SS.

The new stage ``flow/eco_fix.tcl`` makes three repairs on the routed block,
all cells that were routed locked:

* clock nets with a sink over 50 ps at TT get the clock stage's guides back
  and are routed again (two nets here);
* late port registers get SLVT copies of the buffers on their clock path, leaf
  first, while setup at SS stays met in the stage's own timing;
* hold endpoints under the target get one or two ``BUFx2`` beside their pin,
  counted from the extraction in one round, with a free site either side.

The detailed route of the changed nets runs with the tree's non-default rules
taken off. With them, a scratch route of only the two clock leaves on run
022's ``route.odb`` read 1,387 violations after its first pass (749 on M1
and 625 on M2, metal spacing, as the 1,081 that stalled run 023); without
them the same route read 10 at 80% of that pass.

Attempts
--------

* Commit 500f8ca: the port repair stopped after the leaf buffer, since the
  next swap read 3.5 ps of setup at SS in the stage's timing (floor 5 ps),
  where sign-off's read 10.0 ps. Stopped in its detailed route; the floor is
  now that setup stays met.
* Commit 6c07b00: the route stopped once with DRT-1231 at
  ``u_peak/s3_magnitude[3][16]_reg/SE`` (a register that the ECO had not
  touched, as in run 023), and after the wires of that register's nets were
  removed it went from 1,068 violations to 43 in four passes and stayed at
  43 for 55 more: 22 M2 shorts and 17 cut spacing, each at a new buffer's
  pin, legalized against its locked neighbours without a gap. The stage
  stopped with FLW-152 after 2,203 s.
* Commit 8e6dee7 (this run): a free site either side of each new buffer. The
  route went from 1,036 violations after its first pass to 0, with no
  DRT-1231; the stage took 1,329 s.

The stage (``eco_fix_report.txt``)
----------------------------------

.. code-block:: text

   before    setup at ss 15.9 ps; hold at ss -16.0, tt -8.8, ff -11.2 ps (route extraction)
   leaves    2 clock nets over 50.0 ps at tt get the clock stage's guides:
             clk_balanced45021321 (95.9 ps), clknet_4_10__leaf_u_work_a_0\/_272_ (150.2 ps)
   port      u_peak/s1_carry[20]_reg: clkbuf_leaf_4_u_peak/_16717__split3 to BUFx8_ASAP7_75t_SL, 44.3 ps, setup at ss 10.4 ps
   port      u_peak/s1_carry[20]_reg: clkrep_11 to BUFx16f_ASAP7_75t_SL, 40.8 ps, setup at ss 3.5 ps
   port      u_peak/s1_carry[20]_reg: clkbuf_1_0_0_u_peak/_16717_ to BUFx12_ASAP7_75t_SL would take setup at ss to -2.1 ps, kept
   hold      287 endpoints under the target (ff 3.0 tt 8.0 ss 8.0 ps); 330 buffers (244 with 1, 43 with 2)
   route     594 nets with changed pins and 2 clock leaves to route; 330 hold buffers
   routed    setup at ss 3.2 ps; hold at ss 5.8, tt 6.4, ff -0.8 ps (extraction of eco_fix.odb)
   leaves    worst sink slew at tt on the rerouted leaves 26.2 ps

The stage also lists 51 port registers more than 40 ps early in its own
timing (``u_fft/u_control`` among them) and leaves them; sign-off's port
skew reads none of them outside the window. Its placement estimate after
legalization read hold at -32 to -33 ps at every corner; that estimate
drops the routed detours of the reconnected driving nets, and the stage does
not act on it.

The verdict
-----------

.. code-block:: text

   SIGNOFF FAIL nantong_acq (not signed off): 25 passed; failed: clocks; open: slack
   slack:   setup met at every corner (+10.0 ps at SS, scan_in[2] to u_peak/s1_carry[20]_reg/SI)
            hold/func/SS -1.5 ps, 1 of 19,510 endpoints, scan_in[12] to u_peak/res_data[30]_reg/SI
            hold/func/FF -1.2 ps, 5 endpoints, u_fft/pk_data[110]_reg to u_work_b_1/port_wdata[110]_reg/D
            hold/func/TT met (+3.4 ps); hold/shift: the same figures
            recovery +659.7 ps at SS, removal +51.8 ps at FF (ring_rst_n to u_ring/config_request_reg)
   clocks:  slew/TT 43.3 ps at worst (u_spectrum_3/rdata[31]_reg), 0 of 9,085 pins over 60 ps
            port_skew/clk u_peak/s1_carry[20]_reg at 36.0 ps (SS), 42.1 ps (TT) and 47.7 ps (FF)
            from the mean, against 48.8 ps; 0 of 181 over
            nothing fails under the pending rows for clock slew and port skew: remove the rows
   ir:      1.07% VDD and 1.20% VSS; one point a bump 2.03% and 1.96%
   own:     utilization 52.7%, SLVT 17.7%, gated flip-flops 96.6%, idle 11.8% and capture 11.7% of the
            workload's standard-cell power (3.504, 3.500 and 29.806 mW), 16 chains flushed, timing
            models within 2.0 ps of flat timing at SS, TT and FF; every own check passes

The placed instances without taps, fill and decap are 85,712 (85,702 cells and
10 macros), 330 more than in run 022.

No clock pin reads over 60 ps at TT. The five FF endpoints had no new
buffer: the stage read them above its 3 ps target before the route. The SS
endpoint starts at an input port, whose hold this stage reads several
picoseconds better than sign-off does (run 022: -16.0 against -20.3 ps at
SS), since sign-off counts each corner's port budgets from the register
nearest that corner's mean.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 022
     - Run 024
   * - Setup at SS
     - +0.17 ps
     - +17.2 ps
     - +10.0 ps
   * - Hold at SS
     - -17.6 ps (6)
     - -20.3 ps (4)
     - -1.5 ps (1)
   * - Hold at TT
     - -4.9 ps (4)
     - -12.2 ps (4)
     - +3.4 ps
   * - Hold at FF
     - -12.2 ps (39)
     - -11.5 ps (133)
     - -1.2 ps (5)
   * - Clock slew at TT
     - 90.7 ps, 5 pins
     - 152.8 ps, 13 pins
     - met
   * - Port skew
     - met
     - 52.9 ps at FF, 1 register
     - met
