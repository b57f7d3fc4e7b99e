Run 018: an ECO that routes only what it changed
================================================

``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` in a fresh clone with
an empty build folder, on a new machine whose build cache was empty. The run
started on commit 7ed0409; the clone took commit 9bbad8a before its ECO
stage began and commit bcde327 after the first ECO attempt had been stopped
(below), so every stage up to the route ran on the flow of 7ed0409, which
those commits leave unchanged, and the ECO ran on bcde327. The ECO's
detailed route stopped with DRT-1231 after three passes, and its fallback,
a detailed route of every signal net, could not end within the session, so
the run was stopped there. It has no sign-off verdict.

What changed in the ECO
-----------------------

Run 017's ECO had 8,899 nets to route again and was killed for memory in
that route; its ``repair_design`` stopped with RSZ-0074 before it had
repaired any slew. The ECO (``flow/eco.tcl``) now:

* sizes for setup only where the routed slack is under 5 ps, and to that
  margin (run 017: a 15 ps margin over +6.6 ps resized cells on nearly
  every path near it);
* leaves the tie cells alone when each drives one load (run 017 took out and
  put back all 393);
* gives every clock net that drives buffers or gates and reaches a sink with
  more than 150 ps a stronger driver, a size at a time up to BUFx24;
* makes the structural changes (ports, trunks, leaf splits, ring delay)
  first, and only then repairs slew and hold, on the extracted wires read
  over a placement estimate, where ``repair_design`` runs through;
* repeats the slew and hold repair in up to three rounds, each legalized and
  routed globally, until the result holds (commit bcde327, after the first
  attempt below).

The stages
----------

.. code-block:: text

   place: setup at ss WNS 2.2 ps, hold at ff 2.3 ps, 75,742 cells, 50.1% utilization
   cts: 96 clock nets over 45 ps of slew split, 193 buffers added
   cts: 834 balance buffers up to 490.9 ps at ss, skew 196.1 ps before and 96.6 ps after
   route: at global route, setup WNS -73.9 ps at ss, hold WNS -37.9 ps at ff
   route: after repair round 1, setup WNS -11.7 ps at ss, hold WNS -71.3 ps at ff, 100 slew violations
   route: after repair round 2, setup WNS 0.9 ps at ss, hold WNS -6.7 ps at ff, 2 slew violations
   route: detailed route violations 0; 9,986 s
   routing report (route.spef): setup at ss WNS -1.9 ps, TNS -3.6 ps; hold at ff WNS -19.6 ps, TNS -2,726.7 ps

The placement and the tree repeat run 017's figures to the picosecond, but
the global routes read setup 21.8 ps worse and hold 10.4 ps better than in
run 017, so the route stage does not repeat exactly at 12 threads.

The ECO
-------

.. code-block:: text

   eco: before, setup at ss WNS -1.9 ps, TNS -3.6 ps; hold at ff WNS -19.6 ps, TNS -2726.7 ps
   eco: after sizing, setup at ss WNS 7.9 ps, TNS 0.0 ps; hold at ff WNS -19.6 ps, TNS -2726.7 ps
   eco: 393 tie cells before, 393 after; 0 drove more than one load
   eco: 6 ports buffered: res_data[23] to res_data[28]
   eco: 8 clock trunk nets over 150 ps: ... net20208 (BUFx24, 317 to 304 ps) ...
   eco: 40 clock leaves over 50 ps split, 25 buffers added; 36 trunk nets over 50 ps left
   eco: ring clock 1 delay buffers; core minus ring arrival in u_ring 9.6 ps at ss, 3.3 ps at ff
   eco: on the extracted wires, setup at ss WNS 7.9 ps; hold at ff WNS -37.8 ps, TNS -7149.1 ps
   eco: design repair, round 1, slew violations 5 before, 0 after
   eco: after hold repair round 1, hold at ff WNS -16.7 ps, TNS -32.5 ps; 3 slew violations
   eco: design repair, round 2, slew violations 3 before, 3 after; hold at ff WNS 4.6 ps
   eco: after hold repair round 2, hold at ff WNS -16.7 ps, TNS -29.9 ps; 3 slew violations
   eco: after hold repair round 3, hold at ff WNS -16.7 ps, TNS -29.9 ps; 3 slew violations
   eco: 5841 nets with changed pins; 5851 nets without wires to route

The first attempt (commit 9bbad8a) ran one round of repair and read the
result that round 1 reads above; it was stopped in its detailed route, and
the rounds were added. They did not change the figure: the hold repair
inserted 645 buffers in round 1, 66 in round 2 and none in round 3, which
found 2 endpoints under its 10 ps margin. The timer reads +4.6 ps at ff as
soon as ``global_route -start_incremental`` has run, and -16.7 ps once the
extraction is read back. The extraction still carries the old wires of the
nets whose loads the ECO moved: the leaves it split keep their full routed
RC in the SPEF, while the timer drops the pins that left them (STA-1651),
so the remaining registers on those leaves are timed against wires they no
longer have. Neither figure is the routed one; the ECO's routed extraction
and sign-off below are.

Strengthening the trunks did little: ``net20208``, the trunk along the macro
row whose branches arrive late, went from 317 to 304 ps at BUFx24. Its slew
comes from the wire, not the driver. The tree stage splits trunk nets as
well as leaves (``clock_fixes::split_wide_clock_nets`` over 45 ps), and the
copies of a trunk buffer hang on the net that fed it, which then runs the
length of the macro row. The three slew violations that the rounds leave are
on clock nets, which ``repair_design`` does not touch.

The ECO's route
---------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4795.     (pass 0, about 35 minutes)
   [INFO DRT-0199]   Number of violations = 1146.     (pass 1, about 28 minutes)
   [ERROR DRT-1231] Pin u_code_0/port_addr\[3\]_reg/SI does not have access point
   eco: the incremental route stopped by the tool: DRT-1231

The router works through every tile of the block even when only 5,851 nets
lack wires, so a pass costs about half of a pass of the route stage, and
the memory (39 GB at 12 threads) is the same. The register it stopped on
was not changed by the ECO; its neighbours were. The fallback, which takes
every signal wire off and routes again, would have needed about two more
hours, and the run was stopped in it.

``flow/eco.tcl`` now catches the router's messages while it runs (commit
9f6adb2). On DRT-1231 it removes the wires of every net on each cell that the
message names and routes again, up to three more times, before it falls back
to a full route, as ``signoff help closing`` advises for this error. That
path has been exercised only on a logged message in a scratch session (the
pin name parsed, the cell found, 7 pins); no ECO route has yet run through
it.

The verdict
-----------

None: no final database was written, so no ``signoff`` check and none of the
project's own checks ran on this run. ``signoff/pending`` keeps run 017's
rows and figures, which remain the latest verdict.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 018
   * - Setup at SS, route.spef
     - +6.6 ps
     - -1.9 ps (TNS -3.6 ps)
   * - Hold at FF, route.spef
     - -20.5 ps (TNS -600.9 ps)
     - -19.6 ps (TNS -2,726.7 ps)
   * - Nets that the ECO routes again
     - 8,899 (killed in pass 0)
     - 5,841 (stopped in pass 2, DRT-1231)
   * - ECO's setup sizing
     - 15 ps margin on every path (6.6 to 19.0 ps)
     - 5 ps margin, 4 endpoints, 1 cell swapped (-1.9 to 7.9 ps)
   * - ECO's slew repair
     - stopped with RSZ-0074
     - 5 signal slew violations to 0; 3 on clock nets left
   * - Route stage time
     - 10,189 s
     - 9,986 s

What was not done, and what comes next
--------------------------------------

No figure of the ECO's routed result, no sign-off and no own check came
from this run. Of the 5,841 nets that the ECO routes again, about 1,500
follow from the changes it reports (711 hold buffers in two rounds, 16
slew buffers, 25 leaf copies on 40 leaves, 8 trunk drivers, 6 port buffers);
where the rest come from was not traced. Three causes stand for the next
run, none of them tried here:

* The ECO's own timing of its result reads stale wires for the nets whose
  loads it moved (the split leaves), so it cannot tell when its hold repair
  is done. The extraction it reads over the estimate should leave out the
  nets whose pins it changed.
* Hold at FF after the route stage (-19.6 ps, TNS -2,726.7 ps here) is what
  makes the ECO large. The route stage repairs hold on the global routes to
  a margin of 0; a margin that covers the difference between the global
  routes and the extraction would move those buffers into the one detailed
  route.
* The clock trunk along the macro row is slow because of its wire. The tree
  stage should not split trunk nets (only leaves, as the ECO does), and the
  trunk should reach the east end of the row through repeaters rather than
  one net.

Picture
-------

``runs/images/018_place.png``: the placement density of this run
(``place_density_small.png`` of the place stage). No final database was
written, so there is no routed picture; the README keeps run 017's.
