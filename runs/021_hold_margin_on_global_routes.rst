Run 021: fresh global routes in the clock stage, hold margin 20 ps, stopped in the route stage's repair
=======================================================================================================

``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` from an empty build
folder in a fresh clone of commit c586c1f. During the tree stage the clone was
fast-forwarded to commit b6b653d, whose changes beside documents touch only
``flow/route.tcl`` (the area cap and the 20 ps margin below), so every stage
that had run or was running had the same inputs on both commits, and the
route stage ran the script of b6b653d. The run was stopped after 1 hour 35
minutes in the route stage, inside its first hold repair, and gave no
sign-off verdict. It is recorded for what its clock stage and its global
routes showed.

What changed, and why
---------------------

* ``flow/clock_routes.tcl`` routes the whole block globally anew after each
  round, as the route stage will, instead of routing the changed nets
  incrementally. In run 020 the stage's last incremental round read no clock
  sink over 60 ps at TT (worst 38.2 ps), but a fresh global route of its
  database read 149.1 ps on ``clknet_4_14__leaf_u_spectrum_2/_271_`` and
  51.5 ps on ``clknet_4_11__leaf_u_work_a_0/_272_``, the leaf of run 020's
  routed 90.7 ps miss. That leaf's routed wire ran 110 um for sinks 26 um from
  their buffer, 83 um of it on M3.
* ``flow/route.tcl`` repairs hold with a 20 ps margin (run 020: 10 ps, and a
  gap of 17 ps at FF between the global routes and the extraction), with the
  hold buffers capped at 52.7% utilization (the outline's check allows
  52% +- 1%), and slew with a 30% margin (run 020: 15%, and 9 pins over
  320 ps at SS on the extraction, none on the global routes).

A scratch run of the route stage's repair on run 020's clock-stage database
with a 25 ps margin (4 threads) found 9,889 endpoints under the margin, against
938 under 10 ps, and had not finished its hold repair after an hour; it was
stopped, and the margin set to 20 ps.

The clock stage (``clock_routes_report.txt``)
---------------------------------------------

.. code-block:: text

   before    9227 clock sink pins,  127 over 60 ps at TT, worst  126.9 ps; worst trunk sink  429.6 ps;  40 leaves over 40 ps,  6 trunks over 150 ps
   round 1   9227 clock sink pins,   54 over 60 ps at TT, worst  180.7 ps; worst trunk sink  388.3 ps;  12 leaves over 40 ps,  5 trunks over 150 ps (54 leaf copies, 36 trunk repeaters added)
   round 2   9227 clock sink pins,   31 over 60 ps at TT, worst  178.0 ps; worst trunk sink  330.0 ps;  13 leaves over 40 ps,  4 trunks over 150 ps (15 leaf copies, 3 trunk repeaters added)
   round 3   9227 clock sink pins,   18 over 60 ps at TT, worst  121.6 ps; worst trunk sink  275.8 ps;   4 leaves over 40 ps,  4 trunks over 150 ps (23 leaf copies, 0 trunk repeaters added)

The figures of the first line equal run 020's, so the empty build's tree is
run 018's tree. Measured on fresh global routes, the rounds converge more
slowly than the incremental figures of run 020 suggested, and after three
rounds four trunks still read over 150 ps. No trunk repeater was added after
round 2, because the slow trunks' clusters lay within the 60 um reach.

The route stage (``route.log``)
-------------------------------

.. code-block:: text

   route: global route overflow 0
   route: at global route, setup WNS -30.5 ps at ss, hold WNS -65.4 ps at ff
   route: hold repaired with a margin of 20.0 ps
   [INFO RSZ-0038] Inserted 544 buffers in 259 nets.
   [INFO RSZ-0046] Found 6767 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -138.136 | -6705.219 | u_spectrum_1/rdata[15]_reg/D

Run 020 read -42.9 and -35.1 ps there, and its hold repair started from
-74.4 ps (TNS -2,070.9 ps, 938 endpoints under 10 ps). The hold repair ran
for over an hour without a progress line and the run was stopped.

The cause, read on the global routes
------------------------------------

A scratch session routed run 021's clock-stage database globally with the
route stage's settings (6 threads) and reported the worst hold path at SS,
``u_spectrum_1/u_macro`` to ``u_spectrum_1/rdata[15]_reg/D``, with its
clock paths expanded. The macro is clocked at 343.2 ps, the register at
698.5 ps. The capture clock loses its time on two nets:

.. code-block:: text

   Fanout  Cap   Slew  Delay   Time
        1  19.3  127.9   61.2  397.6 ^ u_spectrum_1/clk_balance42820677/Y (BUFx2_ASAP7_75t_L)
                 139.1   21.1  418.6 ^ u_spectrum_1/_546_/CLK (ICGx4_ASAP7_75t_L)
       12  48.5   41.5   39.2  534.1 ^ clkbuf_2_2_0_u_spectrum_1/_271_/Y (BUFx12_ASAP7_75t_L)
                 241.5   79.9  614.0 ^ clkrep_37/A (BUFx16f_ASAP7_75t_L)

A balance pad (``BUFx2``) drives the bank gate ``u_spectrum_1/_546_``, the
latest branch of run 020 as well, over a long wire, and a trunk net of that
bank reaches its repeater with 79.9 ps of wire delay and 241.5 ps of slew.
The clock stage cannot mend either: it splits only nets with two or more
sinks, so the pad's one-sink net is left, and it adds repeaters only to
clusters farther than 60 um, so a 60 um segment stays. The hold repair then
pads data paths against some 350 ps of skew between a macro and its own port
registers.

The fix, judged on the clock stage and its global routes
--------------------------------------------------------

``flow/clock_routes.tcl`` now puts a trunk repeater every 30 um, gives the
buffer of every one-sink clock net over 40 ps at TT the ``BUFx16f`` of its
threshold, and runs four rounds. Its result on the same tree (a scratch
stage, 12 threads):

.. code-block:: text

   before    9227 clock sink pins,  127 over 60 ps at TT, worst  126.9 ps; worst trunk sink  429.6 ps;  40 leaves over 40 ps,  6 trunks over 150 ps,  0 single-sink nets over 40 ps
   round 1   9227 clock sink pins,   73 over 60 ps at TT, worst  134.2 ps; worst trunk sink  195.0 ps;  17 leaves over 40 ps,  2 trunks over 150 ps,  4 single-sink nets over 40 ps (54 leaf copies, 89 trunk repeaters added, 0 buffers resized)
   round 2   9227 clock sink pins,   16 over 60 ps at TT, worst  123.0 ps; worst trunk sink  232.8 ps;   4 leaves over 40 ps,  1 trunks over 150 ps,  9 single-sink nets over 40 ps (26 leaf copies, 3 trunk repeaters added, 4 buffers resized)
   round 3   9227 clock sink pins,   13 over 60 ps at TT, worst   68.5 ps; worst trunk sink  163.2 ps;   7 leaves over 40 ps,  2 trunks over 150 ps, 11 single-sink nets over 40 ps (2 leaf copies, 8 trunk repeaters added, 4 buffers resized)
   round 4   9227 clock sink pins,    0 over 60 ps at TT, worst   49.2 ps; worst trunk sink  185.9 ps;   1 leaves over 40 ps,  1 trunks over 150 ps,  9 single-sink nets over 40 ps (7 leaf copies, 10 trunk repeaters added, 4 buffers resized)

On a fresh global route of that database with the route stage's settings
(a scratch session, 12 threads), before any repair:

.. list-table::
   :header-rows: 1

   * - Global routes, before repair
     - Run 021's clock stage
     - The clock stage of this commit
   * - Clock sink pins over 60 ps at TT
     - 18 (worst 121.6 ps)
     - 0 (worst 49.2 ps)
   * - Hold WNS at FF
     - -65.4 ps
     - -53.1 ps
   * - Hold WNS at SS (``u_spectrum_1/rdata[15]_reg/D``)
     - -138.1 ps
     - -105.1 ps
   * - Setup WNS at SS
     - -30.5 ps
     - -61.0 ps

The pad in front of ``u_spectrum_1/_546_`` now reads 25.5 ps and 9.6 ps of
wire (61.2 and 21.1 ps before), but the bank's trunk
``clkbuf_2_2_0_u_spectrum_1/_271_`` (9 loads, 47.2 fF) still reaches its
first repeater with 60.3 ps of wire delay and 184.0 ps of slew, and the
bank's port registers are still clocked 322 ps after their macro at SS. Setup
on the global routes is worse by 30.5 ps. Its worst path,
``u_crossbar/lane_phase[2]_reg`` to ``g_lane[1].u_lane/sum_re[16]_reg``, is
a data path whose clocks are not on the changed branches. It loses its time on
weak gates that drive long wires before repair (``_4135_``, an ``AO21x1``,
into 20.1 fF at 258.5 ps of slew, and ``_4231_``, an ``AOI21x1``, into
16.1 fF at 201.4 ps), which is the route stage's slew and setup repair's
work; why the clock stage's legalization made it worse was not traced. So the
change mends the clock slew on the global routes and part of the hold, and
leaves the macro row's bank trunks, where the next work is: the wire of that
first segment (a detour, or a layer over the macro) and the depth of the
bank trees under the gate compared with the macro's own clock.

The route stage's repair on that database (a scratch session of
``flow/route.tcl`` up to the global routes' checkpoint, 12 threads) inserted
671 buffers in 317 nets for slew and then began its hold repair with 6,848
endpoints under the 20 ps margin, from -105.1 ps and a TNS of -2,305.1 ps
(run 021: -138.1 ps and -6,705.2 ps). That repair had not finished after 57
minutes and was stopped with the session. The hold repair's run time against
this many endpoints is itself a limit: the 20 ps margin needs the bank trunks
mended first, or a smaller margin with the hold repair moved onto the
extraction.

What was not run
----------------

No detailed route, extraction, ``signoff`` check or own check ran on the
commits of this run or on the clock stage's change; the figures of ``signoff/pending`` and the README stay those of run
020. The run's clock-stage database and route log stay in the build cache.
