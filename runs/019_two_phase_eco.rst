Run 019: the ECO in two phases, on run 018's routed database
=============================================================

``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` in a clone whose build
folder was a copy of run 018's without its ECO files. Every stage up to the
route has the same inputs on these commits as in run 018 (the commits since
7ed0409 change only the ECO, its test and the records), so make took them
from run 018 by their stamps, and only the ECO ran. The first attempt ran on
commit e41a684, the second on 052692c. The run was stopped in the second
attempt's detailed route after 3 hours 20 minutes, at its third start. It has
no sign-off verdict, and ``signoff/pending`` keeps run 017's rows.

Two measurements first
----------------------

Both come from scratch sessions on run 018's ``route.odb`` with its
``route.spef``, before the run.

*How many cells the hold repair inserts.* With every routed cell locked,
``repair_timing -hold -hold_margin 10`` reported ``Inserted 3 hold buffers``
(RSZ-0032), but 2,057 new ``BUFx2`` cells (``hold*``) stood in the database
afterwards, and the legalizer moved 2,057 cells. In run 018 the same count
read 645 and 66 while the legalizer moved 2,980 new cells, so that ECO
inserted about 2,900 hold cells, and they, not untraced changes, explain
most of its 5,841 changed nets (each hold cell changes two nets and makes
one). The tool's count is not the number of cells.

*How far hold is from its margin.* ``report_checks -path_delay min -format
end`` over all 20,329 endpoints:

.. list-table::
   :header-rows: 1

   * - Hold slack
     - Endpoints at FF
     - Endpoints at SS
   * - under 0 ps
     - 422
     - 9
   * - under 5 ps
     - 796
     - 13
   * - under 10 ps
     - 1,524
     - 20

The misses at FF end mostly on fakeram write-data inputs: 128 on
``u_spectrum_0/u_macro/wd_in``, 60 on ``u_work_a_0``, 35 on ``u_spectrum_3``
and 25 on ``u_spectrum_2``, then the port registers of the work and spectrum
banks. A 10 ps margin doubles the endpoints to repair, so the ECO's margin
became 5 ps (commit e41a684), which still covers the 4 to 6 ps that
``signoff help closing`` gives for hold lost in flat timing at the top.

First attempt: the changed nets estimated (commit e41a684)
----------------------------------------------------------

Run 018's ECO timed its hold repair on the routed extraction, in which the
split clock leaves kept wires to sinks they no longer had. This attempt left
the nets whose pins had changed out of the extraction it read back
(``flow/spef_filter.py``), so that they took the placement estimate:

.. code-block:: text

   eco: 97 routed nets changed, left out of the extraction read back
   spef_filter: 84136 nets kept, 97 left out
   eco: on the extracted wires, setup at ss WNS 1.2 ps, TNS 0.0 ps; hold at ff WNS -69.0 ps, TNS -6707.2 ps
   [INFO RSZ-0046] Found 719 endpoints with hold violations.

Hold read -69.0 ps, where the extraction before the changes read -19.6 ps
and run 018's stale extraction -37.8 ps. The 97 nets are the clock nets that
the structural changes touched: the trunk nets whose drivers were upsized,
the split leaves and the trunk nets that feed their new copies. Their
placement estimate takes the clock wire on M5, and run 017 found those
trunks 55 to 59 ps slower routed than on that estimate, so the timer saw the
registers under them clocked early. No estimate of these nets serves the
hold repair. The attempt was stopped before its repair, about 20 minutes in.

Second attempt: structural changes routed first (commit 052692c)
----------------------------------------------------------------

The ECO now runs in two sessions. The structural phase (``ECO_PHASE=structure``,
``flow/eco_structure.tcl``) makes the setup sizing, tie, port, trunk, leaf and
ring-clock changes, routes them in detail and writes ``eco_struct.odb`` with
its extraction; the repair phase (``ECO_PHASE=repair``, ``flow/eco_hold.tcl``)
repairs slew and hold on that extraction and routes its own changes. A cell
that was only resized keeps its nets' extraction in the repair phase.

.. code-block:: text

   eco: structure phase, before, setup at ss WNS -1.9 ps, TNS -3.6 ps; hold at ff WNS -19.6 ps, TNS -2726.7 ps
   eco: after sizing, setup at ss WNS 7.9 ps, TNS 0.0 ps; hold at ff WNS -19.6 ps, TNS -2726.7 ps
   eco: 6 ports buffered: res_data[23] to res_data[28]
   eco: 8 clock trunk nets over 150 ps: ... net20208 (BUFx24_ASAP7_75t_L, 317 to 304 ps) ...
   eco: 40 clock leaves over 50 ps split, 25 buffers added; 36 trunk nets over 50 ps left
   eco: ring clock 1 delay buffers; core minus ring arrival in u_ring 9.6 ps at ss, 3.3 ps at ff
   eco: 129 nets with changed pins (0 wires removed here); 129 nets without wires to route
   [INFO DRT-0199]   Number of violations = 1771.     (pass 0, about 40 minutes)
   [INFO DRT-0199]   Number of violations = 955.      (pass 1, about 40 minutes)
   [ERROR DRT-1231] Pin u_code_0/port_addr\[3\]_reg/SI does not have access point
   eco: the incremental route stopped by the tool: DRT-1231 at u_code_0/port_addr\[3\]_reg/SI; 5 nets' wires removed, routing again
   [INFO DRT-0199]   Number of violations = 2732.     (pass 0 again)
   [INFO DRT-0199]   Number of violations = 1890.
   [ERROR DRT-1231] Pin u_ring/segment\[38\]_reg/SI does not have access point
   [ERROR DRT-1231] Pin u_crossbar/work_wdata\[121\]_reg/D does not have access point
   eco: the incremental route stopped by the tool: DRT-1231 at u_ring/segment\[38\]_reg/SI, u_crossbar/work_wdata\[121\]_reg/D; 10 nets' wires removed, routing again

With 129 nets to route, the router's first pass still took about 40 minutes,
as long as run 018's with 5,851 nets: it works through every tile of the
block. The router's report after the second start's second pass (1,890
violations) shows where they are: 1,638 have VDD or VSS as one source, on M1
(600) and M2 (1,028), and 916 name a clock net (``clknet_*``), such as
``clknet_0_u_fft/_05608_``; whether each such net was among the 129 changed
ones was not checked. The passes cleared about 800 violations each. The third pass stopped with DRT-1231, on the same
pin as in run 018, a register that the ECO had not changed; after its nets'
wires were removed, the route started again from its first pass with more
violations than before, and its third pass stopped on two other unchanged
registers. The run was stopped there, at 08:23, since the repair phase and
sign-off could no longer end within the session. Commit 507a67f, which takes
the wires off the named cells' nets before the repair phase's route, never ran.

What this shows
---------------

Three ECO routes have now failed to finish on this block: run 017's (killed
for memory), run 018's (DRT-1231 after three passes) and this one (DRT-1231
twice, 3 hours 20 minutes). An incremental detailed route here costs about
40 minutes a pass whatever the size of the change, and stops in its third
pass on cells it did not touch. The ECO cannot be the step that closes hold
and clock slew. What it repairs has to be in place before the one detailed
route of the route stage:

* the leaf split, to the clock slew limit of 60 ps at TT, in the tree stage;
* hold with a margin that covers the difference between the global routes
  and the extraction (-6.7 against -19.6 ps at FF in run 018), in the route
  stage;
* the trunk along the macro row, whose routed slew the ECO's BUFx24 took only
  from 317 to 304 ps at SS, driven through repeaters in the tree stage.

The ECO then keeps only what needs no new wires (threshold swaps), or runs
with ``ECO=0``.

Where the clock slew comes from
-------------------------------

After the run was stopped, two scratch sessions timed run 018's clock leaves
at TT (the corner of the 60 ps limit), one on ``cts.odb`` with the tree
stage's placement estimate and one on ``route.odb`` with ``route.spef``:

.. code-block:: text

   cts.odb, placement estimate:  9096 leaf sink pins, 0 over 60 ps at tt
   route.odb, route.spef:        9096 leaf sink pins, 212 over 60 ps at tt
   leaves 1109, over 60 ps routed 31; routed over estimated slew: median 1.02, 90th percentile 1.17
   clknet_4_1__leaf_u_spectrum_2/_272_   8 sinks  BUFx12  estimate 24.4 ps  routed 227.3 ps
   clk_balanced61820848                  7 sinks  BUFx12  estimate 26.9 ps  routed 180.7 ps
   clknet_4_0__leaf_u_spectrum_2/_272_  12 sinks  BUFx12  estimate 30.6 ps  routed 177.6 ps
   estimate of the 31 leaves over 60 ps routed: 13.2 to 36.1 ps

Most leaves route as estimated, but the 31 that break the limit read 13 to
36 ps on the estimate, so no split threshold on the tree stage's estimate
finds them: a threshold of 30 ps would split 29 leaves and catch 8 of them.
They are the spectrum banks' leaves and balance pads in the macro row. Their
wires, read from ``route.odb``, are 2.5 to 4.9 times the half-perimeter of
their pins (the trunks 2.2 to 3.3 times, ``net20208`` 1.5 times):

.. code-block:: text

   clknet_4_1__leaf_u_spectrum_2/_272_   9 pins  half-perimeter  32.3 um  routed 157.2 um
   clknet_4_0__leaf_u_spectrum_2/_272_  13 pins  half-perimeter  35.4 um  routed 142.6 um
   clk_balanced61820848                  8 pins  half-perimeter  85.3 um  routed 214.6 um
   clknet_2_1_0_u_spectrum_2/_271_       5 pins  half-perimeter  53.5 um  routed 178.5 um
   clknet_2_2_0_u_spectrum_1/_271_      10 pins  half-perimeter  97.6 um  routed 214.1 um
   net20208                             11 pins  half-perimeter 251.2 um  routed 382.9 um

The clock is routed on M4 to M7 only, and in the macro row the macros
obstruct M1 to M4, so these nets reach registers in the channels by detours.
The same detours slow the trunks (``clknet_2_1_0_u_spectrum_2/_271_``: 21.8 ps
estimated, 190.4 ps routed at TT) and make the late bank branches behind the
hold misses. The cause is the routing of the clock in the macro row, not the
split threshold.

The global routes see most of it. A third scratch session routed run 018's
``cts.odb`` globally with the route stage's settings and timed the leaves on
the global-route estimate at TT: 127 of 9,096 leaf sink pins over 60 ps,
worst 126.9 ps (the placement estimate: none; routed: 212). Of the 31 leaves
over 60 ps routed, a global-route slew over 40 ps at TT marks 26 and flags
40 leaves in all (over 50 ps: 22 of 31, 28 flagged). The same session with
the clock allowed on M2 to M7 read worse (208 pins over 60 ps, worst
231.9 ps; the ``u_spectrum_2`` leaf's global route grew from 83.8 to
148.8 um), so the clock stays on M4 to M7. These figures come from a fresh
global route of the tree, not from the route stage's global routes after its
repairs, and run 018's detailed route came from another global route, so the
match is by net name only.

A fourth scratch session tried the leaf split there, on the same fresh
global route: every leaf over 40 ps at TT on the global-route estimate split
into clusters of at most 12 um half-perimeter, each copy at its cluster's
centre on the same feed, then legalized and routed globally again:

.. code-block:: text

   grsplit before: 9096 leaf sink pins, 127 over 60 ps at tt, worst 126.9 ps, 40 leaves over 40 ps
   grsplit: 40 leaves split, 54 copies
   grsplit after: 9096 leaf sink pins, 38 over 60 ps at tt, worst 136.0 ps, 7 leaves over 40 ps

One round takes the pins over 60 ps from 127 to 38 on the global routes but
not the worst one, and seven leaves stay over 40 ps; why the worst grew was
not traced. This is a global-route figure only; no detailed route ran on it.

What comes next, none of it run yet in a flow stage: in the route stage,
after the first global route, split or move, in rounds, the leaves whose
sinks exceed about 40 ps at TT on the global-route estimate, repair hold there with a margin, and drive the
macro row's trunk through repeaters, then judge the result at global route
before one detailed route, with the ECO left to threshold swaps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 019
   * - Hold at FF, route.spef (the same database)
     - -19.6 ps (TNS -2,726.7 ps)
     - -19.6 ps (TNS -2,726.7 ps)
   * - Hold at FF as the ECO's repair saw it
     - -37.8 ps (stale extraction of the changed nets)
     - -69.0 ps (placement estimate of the changed nets, first attempt)
   * - Nets that the ECO routes again
     - 5,841 (structure and hold together)
     - 129 (structural phase)
   * - ECO route
     - 4,795 then 1,146 violations, DRT-1231 in pass 2
     - 1,771 then 955, DRT-1231 in pass 2; again 2,732 then 1,890, DRT-1231 in pass 2
   * - Verdict
     - none
     - none

Picture
-------

No final database was written; the README keeps run 017's picture.
