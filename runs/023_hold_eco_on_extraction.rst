Run 023: hold ECO on the route stage's extraction alone, stopped in its route
===============================================================================

``make signoff NUM_THREADS=14 ECO=1 ECO_STRUCTURE=0 SIGNOFF_FLAGS=--record``
on commit fb6c20e, in a clone whose build folder was a copy of run 022's.
Synthesis ran again, because its stamp reads ``design.json`` and the bench list
there had changed, and wrote a netlist equal byte for byte to run 022's
(``cmp``), so every later stage up to the route was taken from run 022 by its
stamp. The ECO's structural phase was left out (``ECO_STRUCTURE=0``, new on
this commit), so the repair phase worked on ``route.odb`` and ``route.spef``
of run 022. The run was stopped in the ECO's detailed route, 1 h 40 min in,
because a full route could no longer end in the session. No sign-off verdict.

The repair phase (``eco.log``)
------------------------------

.. code-block:: text

   eco: on the extracted wires, setup at ss WNS 15.9 ps, TNS 0.0 ps; hold at ff WNS -11.2 ps, TNS -520.3 ps
   eco: after hold repair round 1, ... hold at ff WNS -32.8 ps, TNS -406.5 ps (extracted wires, estimates for new and changed nets)
   eco: design repair, round 2, ...  hold at ff WNS 2.8 ps, TNS 0.0 ps
   eco: after hold repair round 3, ... hold at ff WNS -32.8 ps, TNS -394.8 ps
   eco: 909 nets with changed pins (0 wires removed here); 917 nets without wires to route
   eco: the incremental route stopped by the tool: DRT-1231 at u_peak/s3_magnitude[3][16]_reg/SE,
        u_peak/s3_hypothesis[0]_reg/D; 10 nets' wires removed, routing again
   eco: the incremental route left 1081 violations

Each round repaired hold to +2.8 to +3.7 ps on its own estimate, and each
legalization and incremental global route took it back to -32.8 ps at FF on
the mixed parasitics (extraction for the unchanged nets, placement estimate for
the 449 changed ones). Which path reads -32.8 ps was not traced.

The first detailed route went from 1,781 violations to 1,098 in two passes and
stopped with DRT-1231 on two ``u_peak`` registers that the ECO had not
touched, as in runs 018 and 019. The script removed the wires of the ten nets
on those cells, their scan-enable and clock nets among them, and routed
again: 2,886 violations after the first pass, 1,083 after the fourth, and
1,081 in each of the eight passes after that. Of the 1,081, 1,048 are metal
spacing, and 691 of those are between clock nets (tree root nets such as
``clknet_0_clk_fft_regs``) and the VDD or VSS rails on M1 and M2. The script
then started its fallback, a detailed route of every signal net, which takes
about 80 minutes on this block; the run was stopped there.

What it shows
-------------

An ECO on the routed block, hold alone, still does not finish: its incremental
route runs at the pace of a full one (15 to 20 minutes a pass), DRT-1231 on
untouched cells comes back in its third pass, and the second attempt stalls on
clock-to-rail spacing. Together with runs 018 and 019 (ECO with structural
fixes) and run 021 (a 20 ps margin on the global routes), this is the fourth
attempt on hold since run 017; hold stays in ``signoff/pending`` with run 022's
figures.
