Run 026: a second hold round on run 024's routed block
=======================================================

``make signoff NUM_THREADS=14 SIGNOFF_FLAGS=--record`` on commit 428b812 in a
fresh clone whose build folder was a copy of run 024's. The first round of
the targeted ECO (``flow/eco_fix.tcl``) is byte for byte that of run 024, so
make took it by its stamp; the new stage ``eco_fix_hold``, the finish, the
views and every ``signoff`` check ran. The clone's ``signoff/pending`` was
emptied before the run, so that a met figure could not fail on a row that
matches nothing and a miss could not stand under a row: the rows of run 024
are those of clock slew and port skew, now met, and of hold.

Verdict: every check but slack passes; slack fails on one endpoint at FF by
0.13 ps. The own checks of this run were stopped unread, since run 027
followed at once.

What changed, and why
---------------------

Run 024 left hold at -1.2 ps at FF on five endpoints that its one round had
read above the 3 ps target, and at -1.5 ps at SS from ``scan_in[12]``. Wider
targets in that round (run 025) put 673 buffers in and stalled the route. The
new stage ``flow/eco_fix_hold.tcl`` reads the first round's routed database
and its extraction, and puts buffers beside every endpoint still under the
target (3 ps at FF, 8 ps at SS and TT, 15 ps on paths from input ports), in
the same way as the first round.

The stage (``eco_fix_hold_report.txt``)
---------------------------------------

.. code-block:: text

   before    setup at ss 3.2 ps; hold at ss 5.8, tt 6.4, ff -0.8 ps (extraction of eco_fix.odb)
   hold      72 endpoints under the target (ff 3.0 tt 8.0 ss 8.0 ps, 15.0 ps from input ports);
             80 buffers (64 with 1, 8 with 2), 80 new cells with a free site either side; 0 left for setup
   route     147 nets with changed pins to route; 80 hold buffers
   route     non-default rules taken off 334 nets for the route
   routed    setup at ss 3.3 ps; hold at ss 12.2, tt 9.9, ff 0.1 ps (extraction of eco_fix_hold.odb)

The detailed route went from 408 violations after its first pass to 0 in five
passes, with no DRT-1231; the stage took 1,336 s.

Sign-off's timing
-----------------

.. code-block:: text

   setup   +10.1 ps at SS, met at every corner
   hold    SS +9.8 ps, TT +10.8 ps, FF -0.13 ps (1 endpoint), func and shift alike
           u_fft/pk_data[104]_reg/QN to u_work_b_1/port_wdata[104]_reg/D, through the SLVT
           inverter u_fft/_10062_ and the buffer wire15026
   clocks  16 of 16 items pass

The one endpoint is the only one that the stage's session reads under 2 ps at
FF (+0.1 ps there). Run 027 swaps its SLVT inverter to LVT.
