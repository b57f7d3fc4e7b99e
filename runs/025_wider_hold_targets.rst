Run 025: wider hold targets in the targeted ECO, stalled in its route
=======================================================================

``make signoff NUM_THREADS=14 SIGNOFF_FLAGS=--record`` on commit 14a6db4 in a
fresh clone whose build folder was a copy of run 024's, so that only the
stage ``eco_fix`` and the stages after it were to run. No sign-off verdict:
the stage stopped with FLW-152 after 2,293 s.

What changed, and why
---------------------

Run 024 left hold at -1.2 ps at FF on five endpoints that had no new buffer
(the stage read them above its 3 ps target before the route) and at -1.5 ps
at SS from ``scan_in[12]``, a path from an input port, which the stage reads
better than sign-off. The targets were widened to 6 ps at every corner
between registers and 15 ps on paths from an input port.

The stage (``eco_fix.log``)
---------------------------

.. code-block:: text

   hold      562 endpoints under the target (ff 6.0 tt 6.0 ss 6.0 ps, 15.0 ps from input ports);
             673 buffers (455 with 1, 103 with 2, 4 with 3), 673 new cells with a free site either side
   route     1193 nets with changed pins and 2 clock leaves to route; 673 hold buffers
   route     attempt 1 stopped by the tool: DRT-1231 at u_peak/s3_magnitude\[3\]\[16\]_reg/SE; their nets' wires removed
   route     left 73 violations

The first route went from 1,747 violations to 82 in two passes and stopped
with DRT-1231 at the same untouched register as in run 024. The second went
from 1,844 to 73 in five passes and stayed at 73 for 42 more: 41 shorts, 21
cut spacing, 6 end-of-line keep-outs, 4 metal spacing and one end-of-line
spacing, the shorts mostly between a new buffer's net and a neighbour's, as
in run 024's stalled attempt.

What it shows
-------------

Twice as many buffers beside their endpoints, each with a free site either
side, leave shorts at their pins that the router does not remove. The targets
went back to run 024's on commit b14de36, whose stage differs from run 024's
in comments only. A second round on run 024's routed block, with few
buffers, came next (run 026).
