Nantong-ACQ integration guide
=============================

``nantong_acq`` is the FFT acquisition engine of the receiver, delivered as
one flat hard block in ASAP7. It runs its core on ``clk`` at 1.024 GHz and
its segment of the chip's register ring on ``ring_clk`` at 50 MHz, holds ten
fakeram macros, and takes samples from the capture buffer on its west edge
and code spectra from the fabric on its north edge, where it also returns its
reports. This guide tells you what you need to place, connect, feed and time
the block on the chip. What the block does at its ports is in the interface
document, and its function in the specification.

Every figure here names the run that made it. Each table of figures names
its run in its title, and ``make integration-tables`` writes these tables
anew from a finished build folder (see `Updating the figures`_). A figure in a
sentence comes from run 028 unless the sentence names another run.

The block is signed off on run 028: ``make signoff NUM_THREADS=14`` from an
empty build folder on commit 2970f18 built every stage to GDS, the targeted
ECO's rounds included, and the views; ``signoff`` gave SIGNOFF PASS with no
pending row, and the project's own checks passed.

Outline and orientation
-----------------------

The block is a rectangle of 277.056 x 173.160 um (47,975.0 um2, 1.6:1), and
its core area is 272.592 x 168.480 um (run 028). Its origin is the lower left
corner, and in its own orientation (R0) north is +y. Eight of the ten macros
stand in a row along the south edge, and the two macros of the code store sit
in the logic of the north band, under the code pins.

.. figure:: layout.png
   :width: 100%

   The GDS of run 013 (M3 red, M4 blue, M5 green, M6 orange, M7 violet). The
   fakeram macros are empty black boxes in the GDS, so they show only as
   areas under the straps.

Signals are routed on M1 to M7 and the block's power grid uses M1 to M9.
M8 and M9 carry power only, and the block pins of both supplies are its M8
and M9 straps. A third of the M7 tracks are reserved for your buses and
carry no block metal (see `Routing over the block`_).

Pins
----

Every signal pin is a rectangle of 0.024 x 0.384 um flush with its edge: on
M5 at the north edge, with its centre at y = 172.968 um, and on M4 at the
west edge, with its centre at x = 0.192 um. The south and east edges have no
signal pins. The table gives the centres of the first and last pin of each
group as the ``final.def`` of its run places them. The abstract LEF and the
DEF give every pin exactly.

.. begin generated table: signal-pins (flow/integration_tables.py)

.. list-table:: Signal pins, run 028 (commit 2970f18)
   :header-rows: 1
   :widths: 22 8 8 8 30 24

   * - Port
     - Dir
     - Edge
     - Layer
     - Centre of bit 0 to the last bit (um)
     - Spacing (um)
   * - ``smp_valid``
     - in
     - west
     - M4
     - y = 92.316
     -
   * - ``smp_data[31:0]``
     - in
     - west
     - M4
     - y = 94.620 to 165.708
     - about 2.29
   * - ``smp_ready``
     - out
     - west
     - M4
     - y = 168.012
     -
   * - ``test_mode``
     - in
     - north
     - M5
     - x = 7.260
     -
   * - ``scan_en``
     - in
     - north
     - M5
     - x = 9.468
     -
   * - ``scan_in[15:0]``
     - in
     - north
     - M5
     - x = 11.676 to 44.844
     - about 2.21
   * - ``scan_out[15:0]``
     - out
     - north
     - M5
     - x = 47.052 to 80.220
     - about 2.21
   * - ``code_valid``
     - in
     - north
     - M5
     - x = 85.692
     -
   * - ``code_data[63:0]``
     - in
     - north
     - M5
     - x = 86.508 to 135.372
     - about 0.78
   * - ``code_ready``
     - out
     - north
     - M5
     - x = 136.140
     -
   * - ``rst_n``
     - in
     - north
     - M5
     - x = 138.012
     -
   * - ``clk``
     - in
     - north
     - M5
     - x = 139.020
     -
   * - ``ring_clk``
     - in
     - north
     - M5
     - x = 141.324
     -
   * - ``ring_rst_n``
     - in
     - north
     - M5
     - x = 142.908
     -
   * - ``ring_upd``
     - in
     - north
     - M5
     - x = 144.540
     -
   * - ``ring_si``
     - in
     - north
     - M5
     - x = 146.124
     -
   * - ``ring_so``
     - out
     - north
     - M5
     - x = 147.708
     -
   * - ``res_ready``
     - in
     - north
     - M5
     - x = 155.148
     -
   * - ``res_valid``
     - out
     - north
     - M5
     - x = 156.492
     -
   * - ``res_data[63:0]``
     - out
     - north
     - M5
     - x = 157.836 to 242.652
     - about 1.35

.. end generated table: signal-pins

The block was timed with a BUFx2 cell driving every input and 10 fF on every
output, and each port has a buffer and a register next to its pin. Keep your
drivers and loads within those.

The supply pins ``VDD`` and ``VSS`` are the block's M8 and M9 straps, which
are 1.9 um wide in run 028. On each layer the two nets alternate, and the
table gives the number and centres of each net's straps.

.. begin generated table: supply-pins (flow/integration_tables.py)

.. list-table:: Supply pins, run 028 (commit 2970f18)
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Centres (um)
     - Extent (um)
   * - ``VDD``
     - M9, vertical
     - 45
     - x = 6.160 to 270.160
     - y = 2.151 to 170.649
   * - ``VSS``
     - M9, vertical
     - 46
     - x = 3.160 to 273.160
     - y = 2.151 to 170.649
   * - ``VDD``
     - M8, horizontal
     - 28
     - y = 6.160 to 168.160
     - x = 5.210 to 271.110
   * - ``VSS``
     - M8, horizontal
     - 28
     - y = 3.160 to 165.160
     - x = 2.210 to 274.110

.. end generated table: supply-pins

Routing over the block
----------------------

M7 is vertical, and its tracks are counted from the west edge in periods of
150 (9.6 um). The first 50 tracks of every period are reserved for your
front-end control and tracking buses, and the final partial period reserves
its first third. In run 028 the block has 4,329 M7 tracks at a 0.064 um pitch
from x = 0.016 um, and 1,443 of them (33.3%) are reserved, in the 29 bands of
the table that cross the block from south to north. The block puts no metal
of any kind in them: no wire, via, strap, pin or fill. Each band covers the
metal of its tracks, from half a wire width (0.016 um) before its first track
to half a wire width after its last, as ``flow/check_m7.py`` and
``flow/check_floorplan.py`` compute them.

.. begin generated table: m7-bands (flow/integration_tables.py)

.. list-table:: Reserved M7 bands, run 028 (commit 2970f18)
   :header-rows: 1

   * - Band
     - Tracks
     - From x (um)
     - To x (um)
   * - k = 0 to 27
     - 150 k to 150 k + 49
     - 9.600 k
     - 9.600 k + 3.168
   * - 28
     - 4,200 to 4,242
     - 268.800
     - 271.520

.. end generated table: m7-bands

The free 6.432 um between two bands hold the block's own M7 signal wires and,
in run 028, one VDD and one VSS strap 0.544 um wide. Over the block, your
signal wiring uses the reserved M7 bands only.

``make m7-check`` found no metal on a reserved track, and no signal metal on M8
or M9, on run 028's final database. ``flow/check_floorplan.py``, which reads
every router patch at its own rectangle, found no M7 metal in the reserved
bands of that database either.

The abstract leaves the bands open on M7, and `Placing the block`_ gives
the rules that keep them on your tracks.

Power grid and IR drop
----------------------

The block's grid has M1 and M2 rails along the rows, M5 and M6 straps of each
net every 5.4 um, the M7 straps between the bands, and the mesh of M8 and M9
straps that `Pins`_ describes. The macros take their M4 supply stripes up
through the M5 straps that cross them. The supply is 0.70 V at TT.

The IR analysis assumes bumps on a 50 um checkerboard centred on the block,
with a ``VDD`` bump at the centre. Each bump is fed either at every crossing
of its own net's M8 and M9 straps under an assumed 25 um square pad (the
signed-off figure), or at the one crossing nearest its centre (one point a
bump). The drop figures hold only where your bump map puts bumps of the same
nets at these places relative to the block.

.. list-table:: Bumps of the IR analysis, in block coordinates (um)
   :header-rows: 1

   * - y
     - x = 38.528
     - x = 88.528
     - x = 138.528
     - x = 188.528
     - x = 238.528
   * - 136.580
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 86.580
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 36.580
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

Full load is the sustained search as ``signoff`` signs it off, 95.8 mW at TT
in run 028 (137 mA at 0.70 V). It counts each macro at its Liberty power plus
the requirements' 4.0 mW a 256x128 and 2.5 mW a 256x64 at full access rate
(see `Power`_).

.. begin generated table: ir-drop (flow/integration_tables.py)

.. list-table:: Static drop at full load, run 028 (commit 2970f18)
   :header-rows: 1
   :widths: 24 14 14 20 16 12

   * - Feed
     - VDD
     - VSS
     - Source
     - Share of the 3% at 1.25 times full load, worse rail
     - Left to the levels above
   * - Under each pad (124 ``VDD`` and 128 ``VSS`` points)
     - 1.07% (7.5 mV)
     - 1.21% (8.4 mV)
     - ``signoff`` ir
     - 50% on ``VSS``
     - 1.49%
   * - One point a bump (7 ``VDD`` and 8 ``VSS`` points)
     - 2.03% (14.2 mV)
     - 1.97% (13.8 mV)
     - ``signoff`` ir on the configuration of ``flow/one_point_sources.py``
     - 85% on ``VDD``
     - 0.46%

.. end generated table: ir-drop

In run 028 both feeds give their worst ``VDD`` drop at the macro
``u_spectrum_0/u_macro`` (10.52, 44.064 um) and their worst ``VSS`` drop at a
clock buffer of ``u_code_0`` (105.786, 170.640 um).

The requirement is at most 3% on each rail at 1.25 times full load. No run at
1.25 times full load was made. The project holds the block to 2.4% at full
load instead, which equals 3% at 1.25 times if the drop grows in proportion
to the load, as a static drop on a fixed grid does. The last two columns of
the table rest on that assumption. They give the share of the 3% that the
block uses on its worse rail, and the drop at 1.25 times full load that it
leaves to the levels above. Because the drops of the levels add, your package
and chip grid must stay within that remainder.

Clocks
------

``clk`` enters at the middle of the north edge and ``ring_clk`` 2.3 um east
of it. Each drives its own tree from the pin. The unit clock gates sit near
the root of the ``clk`` tree. The tree's insertion delay is part of the
block, and the clock reaches the registers hundreds of picoseconds after the
pin.

.. begin generated table: insertion-delay (flow/integration_tables.py)

.. list-table:: Insertion delay from the clock pin to the registers (ps), run 028 (commit 2970f18)
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Clock report, min / mean / max
     - Timing model, min / max
   * - ``clk``
     - 8,946
     - SS
     - 447.7 / 508.4 / 632.6
     - 339.2 / 638.6
   * - ``clk``
     - 8,946
     - TT
     - not reported
     - 267.3 / 494.4
   * - ``clk``
     - 8,946
     - FF
     - 227.0 / 260.5 / 353.5
     - 227.3 / 415.1
   * - ``ring_clk``
     - 139
     - SS
     - 493.0 / 500.5 / 529.1
     - 453.7 / 574.5
   * - ``ring_clk``
     - 139
     - TT
     - not reported
     - 339.0 / 402.1
   * - ``ring_clk``
     - 139
     - FF
     - 257.5 / 261.6 / 276.7
     - 272.3 / 310.2

.. end generated table: insertion-delay

The clock report is ``final_clock_report.txt`` of ``make final-clock-report``
on the final database with extracted parasitics. It gives the late arrival at
SS and the early one at FF over all sinks of each clock, and it has no TT
column. The timing model columns are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the Liberty views, the earliest and latest
over rise and fall.

Port budgets count from the mean clock arrival at the block's port registers,
not from the clock pin. An input delay of 380 ps thus means that your logic
may change the input from the clock edge at those registers on and must
deliver it at most 380 ps after that edge. An output delay of 480 ps means
that the block drives the output by 480 ps before the next edge and leaves
you those 480 ps to your capturing register. Clock your launching and
capturing registers with the block's port registers, that is about the
block's insertion delay after its clock pin. Seen at the pin, an input of
``clk`` therefore has a long hold time and a negative setup time, which
`Timing models`_ gives for each input.

.. list-table:: Port budgets, from ``constraints/func.sdc`` and ``constraints/shift.sdc``
   :header-rows: 1

   * - Ports
     - Mode
     - Input and output delay, max
     - Min
   * - ``smp_*``
     - ``func``
     - 380 ps
     - 0
   * - ``code_*``
     - ``func``
     - 500 ps
     - 0
   * - ``res_*``
     - ``func``
     - 480 ps
     - 0
   * - ``ring_*``
     - ``func``
     - 8 ns, against ``ring_clk``
     - 0
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``func``
     - 488 ps
     - 0
   * - every port
     - ``shift``
     - 4 ns, both clocks at 10 ns
     - 0

The block was timed with 30 ps of setup and 8 ps of hold uncertainty, 5% OCV
on cells and wires, and 10% either way on the fakeram macros, whose Liberty
is typical only. In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by
case analysis. The assertion of ``rst_n`` is bounded to two core periods
(the reason is in the specification, Clocks, resets and modes) and has no
hold check. The port registers of ``clk`` must lie within 48.8 ps (5% of
the period) of their mean. In run 028 all 181 do; the farthest,
``u_peak/s1_carry[20]_reg``, lies 34.9 ps from the mean at SS, 40.7 ps at TT
and 46.3 ps at FF. No clock pin sees more than 47.4 ps of slew at TT.

In run 028 setup and hold are met at every corner in both modes: setup with
4.8 ps of slack at SS, hold with 12.3 ps at SS, 10.3 ps at TT and 2.2 ps at
FF.

Resets
------

Each clock domain has its own reset, and you can assert either alone. The
Resets section of the interface document gives what each does at the ports
and the order to follow at power-up.

- ``rst_n`` resets the ``clk`` domain. You can assert it at any time, without
  regard to ``clk``, and it is released inside the block through a two-stage
  synchronizer. From the moment it falls, ``smp_ready``, ``code_ready`` and
  ``res_valid`` are low, and a snapshot, search or report in progress is lost.
  The core then asks the ring for its configuration again. With the ring
  configured, the block is enabled again within five ring periods (100 ns)
  of the release. The block times ``rst_n`` with the 488 ps budget of the port
  table. The recovery checks of the core reset are met at every corner of
  run 028. The tightest, 657.8 ps at SS, is at the ring's status request,
  which the synchronized reset clears asynchronously.
- ``ring_rst_n`` resets the ring segment. Drive it from the ring master,
  synchronous to ``ring_clk`` within the 8 ns budget. The segment resets on
  the first edge at which it is low, drives ``ring_so`` low while it is low,
  and shifts on the first edge at which it is high again. It clears the
  ring's configuration request at once, and its removal check there is met
  with 50.5 ps at FF in run 028. The core and a search in progress are not
  disturbed.

With ``test_mode`` high, ``rst_n`` bypasses the synchronizer and drives the
core reset directly, and the core leaves reset on the first ``clk`` edge after
``rst_n`` rises. The shift mode bounds the paths from ``rst_n`` to one shift
period (10 ns).

Scan
----

The block has 16 scan chains of SDFH flip-flops, with every flip-flop on a
chain except the six with an asynchronous clear: the four of the two reset
synchronizers and the register ring's two request flip-flops (ASAP7 has no
scan flip-flop with a reset). Each chain starts at
``scan_in[i]`` and ends at ``scan_out[i]`` on the north edge. SDFH has only a
QN output, so every stage inverts. Where a chain passes between ``clk`` and
``ring_clk`` flip-flops it has a DLLx1 lockup latch, and both scan ports of
every chain meet ``clk`` flip-flops.

.. begin generated table: scan-chains (flow/integration_tables.py)

.. list-table:: Scan chains, run 028 (commit 2970f18), from ``scan_chains.txt`` of ``flow/scan_stitch.tcl``
   :header-rows: 1

   * - Chains
     - Flip-flops each
     - Lockup latches each
   * - 0, 1
     - 567
     - 2
   * - 2, 3, 4, 6, 7, 8, 9, 11, 12, 13, 14
     - 567
     - 0
   * - 5, 10, 15
     - 568
     - 0
   * - Total of the 16 chains
     - 9,075
     - 4

.. end generated table: scan-chains

A full load or unload takes as many shift cycles as the longest chain has
flip-flops, at 10 ns a cycle. ``make shift-sim`` flushed all 16 chains on the
routed netlist of run 028, without delays.

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Function
     - 0
     - 0
     - ``clk`` at 976.5625 ps, ``ring_clk`` at 20 ns
   * - Shift
     - 1
     - 1
     - both at 10 ns (100 MHz), in phase
   * - Capture
     - 1
     - 0
     - given by the test protocol

In shift every flip-flop takes its scan input and every clock gate is open,
because ``scan_en`` is the test enable of every gate. With ``test_mode`` high
and ``scan_en`` low the block works as in function, except that ``rst_n``
drives the core reset directly. How long ``scan_en`` and ``test_mode`` must
hold their capture values before a capture edge is given by the test
protocol of the specification's Test section, and this guide will repeat it
once that protocol is written. The hold misses of `Clocks`_ apply to the
shift mode as well.

Register ring
-------------

The block's segment of the chip's configuration and status ring is a 64-bit
shift register on ``ring_clk``. Connect ``ring_si`` to the previous segment's
output and ``ring_so`` to the next segment's input, and drive ``ring_upd``
from the ring master. The budgets are 8 ns in and out against ``ring_clk``.

To write the configuration, shift in 64 bits whose last 32 are the
configuration word with bit 31 set, and raise ``ring_upd`` for one edge.
The segment then loads the newest status into bits 63:32 and the
configuration into bits 31:0, which the next 64 shifts bring out on
``ring_so``, status bit 31 first. To read without writing, leave bit 31
clear. The core takes a configuration within four ring periods (80 ns) of
the update, or within seven (140 ns) when the previous transfer is still
running, and a status change reaches the ring within eight (160 ns).

After reset the configuration has the enable field clear, one satellite a
snapshot and 84 hypotheses a satellite. The block takes no snapshot until
your ring master sets the enable field. The fields are in the interface
document.

Power
-----

The table gives the block's power at TT in the three workloads of the
requirements: idle (configured, no burst), live capture (one sample beat
every 2,000 cycles) and sustained search (one snapshot, ten hypotheses).
``make power-table`` writes it with ``flow/power_table.py`` from the
``signoff`` power runs of ``make signoff`` and checks that its parts add up
to each run's totals. The row of the macros scaled by their access rate
multiplies each macro's requirement figure by the share of cycles in which
its chip enable is high, which the testbench counts over the power window of
each run.

.. include:: power_table.rst

In run 028 the standard cells meet the requirements' ratios of 12% in idle
and 18% in live capture, as the row of the standard cells against the
sustained search shows and ``make power-ratios`` checks. The idle and capture
runs read almost the same standard-cell power, and the capture run's own
activity has not been looked into.

The macro figures of the sign-off are not measured access. ``signoff`` adds
each macro's requirement figure at full access to its Liberty power in every
workload, idle too. The fakeram Liberty itself gives the clock pin 1.345 pJ on
every rising and every falling edge, whatever ``ce_in`` does, and 128.9 uW of
leakage, so each macro draws 2.88 mW at 1.024 GHz even when it is never
accessed. The two macro rows that the sign-off adds up, by Liberty and at full
access, therefore change little between the workloads, and in idle they make
up most of the block's power as signed off.

.. list-table:: One macro at 1.024 GHz, the model and the requirements side by side
   :header-rows: 1

   * - Macro
     - Liberty model, any access rate
     - Requirements, full access
     - Requirements, scaled by access rate in the sustained search, run 028
   * - fakeram_256x128 (8 instances)
     - 2.88 mW
     - 4.0 mW
     - 0.27 mW in each spectrum bank (6.8% of cycles), 1.63 mW in each work
       buffer (40.8%)
   * - fakeram_256x64 (2 instances)
     - 2.88 mW
     - 2.5 mW
     - 0.17 mW (6.8%)

In run 028 no macro is accessed in the power window of the idle run, and in
live capture only ``u_spectrum_0`` and ``u_spectrum_1`` are, in 0.05% of
cycles.

The IR analysis takes the macros as the sign-off power does, the Liberty
power and the full-access figure together, which is more than either figure
alone.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/nantong_acq/views/``, after ``make finish`` has written the final
database, DEF, netlist and GDS. Both targets first run every earlier stage
whose inputs changed. Each corner's timing model and each mode's constraints
are written in an OpenROAD session of their own. The timing models are
written in the ``func`` mode only.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 18 52

   * - File
     - View
     - Notes
   * - ``nantong_acq.gds``
     - layout
     - A copy of ``final.gds``, top cell ``nantong_acq``. The macros are
       empty cells in it (see `Layout`_).
   * - ``nantong_acq.lef``
     - abstract
     - Pins and obstructions, with the reserved M7 bands open (see
       `Abstract`_).
   * - ``nantong_acq_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model
     - At SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), see
       `Timing models`_.
   * - ``nantong_acq_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics
     - Extracted from the final database with the kit's one set of
       extraction rules, with the hierarchy divider ``/``. In run 028 the
       three files differ only in the date line of their header.
   * - ``nantong_acq.v``
     - netlist
     - A copy of ``final.v``, the routed netlist with scan, without the
       taps and fill.
   * - ``nantong_acq_func.sdc``, ``nantong_acq_shift.sdc``
     - constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` as the timer
       wrote them back after reading them on the final database, in ps.

The port delays of both SDC files refer to the clock pin of one port
register of each clock (``-reference_pin``), and their crossing and lockup
exceptions name internal pins. They describe the block in its own analysis,
and you cannot apply them at the top.

.. list-table:: Targets for the views
   :header-rows: 1
   :widths: 25 75

   * - Command
     - What it does
   * - ``make views``
     - Writes every view. It fails when the abstract check fails.
   * - ``make abstract-check``
     - Checks ``views/nantong_acq.lef`` against the reserved M7 bands and the
       M7 metal of ``final.odb`` (``flow/check_abstract.py``).
   * - ``make views-check``
     - Compares each timing model with flat timing of the routed block at
       SS, TT and FF (``flow/check_views.tcl``), each side in a session of
       its own. The logs and a comparison table for each corner go to
       ``build/nantong_acq/views_check/``.

``make own-checks`` runs both checks, and ``make own-reports-bad`` shows each
of them failing on bad inputs (``tests/test_check_abstract.sh`` and
``tests/test_check_views.sh``).

The views that this section describes are those of run 028. ``make signoff``
wrote them through its prerequisite ``make views``, which checks the abstract
as it writes it (``abstract_check.log`` in the build folder). ``make signoff``
then ran ``make abstract-check`` and ``make views-check`` among its own
checks, and the model check left its logs and comparisons in
``views_check/``.

Abstract
~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro of the block's outline (``FOREIGN
nantong_acq 0 0``) with the signal pins of `Pins`_ and the supply pins
``VDD`` and ``VSS``. ``flow/abstract_lef.py`` writes it from the
abstract of ``write_abstract_lef -bloat_occupied_layers``. It keeps the
tool's pins and implant layers, replaces the metal obstructions by those of
the table, and adds the M8 straps to the supply pins, because the tool writes
only the M9 straps as pins.

.. begin generated table: abstract-obstructions (flow/integration_tables.py)

.. list-table:: Obstructions of the abstract, run 028 (commit 2970f18)
   :header-rows: 1
   :widths: 25 75

   * - Layers
     - Obstruction
   * - M1 to M6
     - The whole outline.
   * - M7
     - The block's own spans between the reserved bands, over the full
       height: x = 9.6 k + 3.200 to 9.6 k + 9.568 um (k = 0 to 27) and
       271.552 to 277.024 um.
   * - M8, M9
     - None. Only the supply pins are there.
   * - LVTN, LVTP, SLVTN, SLVTP
     - x = 0 to 274.752 um over the full height, as the tool writes them.

.. end generated table: abstract-obstructions

Each M7 obstruction covers the metal of the block's own tracks and stands
one M7 spacing (0.032 um) clear of the next band, so a wire of yours on the
outer track of a band is legal against it. The header comments of the LEF
list the 29 bands of `Routing over the block`_, one a line
(``# M7 reserved band LOW HIGH``).

``make abstract-check`` passes on this abstract and run 028's final database.
The bands that the abstract states are those of the database's M7 tracks, no
M7 obstruction reaches into a band, M1 to M6 are obstructed over the whole
outline, and all 4,795 M7 shapes of the database (wires, vias, router
patches, straps and their vias) lie under the M7 obstruction. The supply pins
have shapes on M8 and M9, and no signal pin lies on M8, M9 or in a band.

The tool's own abstract, ``views_abstract_bloated.lef`` in the build folder,
has one obstruction from x = 0 to 274.752 um over the full height on every
layer from M1 to M9. It covers every reserved band and the supply straps, and
leaves a strip 2.304 um wide along the east edge open on M1 to M6. The check
fails it on 12 items in run 028, and ``tests/test_check_abstract.sh`` keeps it
as its case ``stock_bloat``. Do not use that abstract.

Placing the block
~~~~~~~~~~~~~~~~~

The bands stay usable only when you place the block as follows.

- Place the block so that its first M7 track, 0.016 um east of its origin,
  lies on one of your M7 tracks. With the kit's M7 tracks (offset 0.016 um,
  pitch 0.064 um) the block's x origin must be a multiple of 0.064 um.
- Use the orientation R0 or MX. MX keeps the bands where they are and turns
  the north pins to the south. MY and R180 mirror the bands about the
  block's vertical centre line, so the bands of this guide no longer apply
  and they leave your track grid.

Timing models
~~~~~~~~~~~~~

``write_timing_model`` writes each model from the final database, its
extracted parasitics and ``constraints/func.sdc`` without its input drivers,
with the clock source latency at 0, so the model holds the block's own
insertion delay only (see `Clocks`_). OpenSTA sets the SDC's derates and port
delays aside while it writes a model. The arcs therefore hold no derate and
no clock uncertainty, and you apply your own. ``VDD`` and ``VSS`` appear as
input pins of 0 fF without arcs.

The tables give the setup and hold times at the block's clock pin, the
largest over the bits of each group and over rise and fall, and the
clock-to-output times at 10 fF. ``res_data[23]`` to ``res_data[28]`` are
always zero and are driven by tie cells, so they have no arcs.
``scan_en`` and ``test_mode`` have none either, because ``func`` holds them
at 0.

.. begin generated table: input-timing (flow/integration_tables.py)

.. list-table:: Setup and hold of the inputs in the timing models (ps), run 028 (commit 2970f18)
   :header-rows: 1

   * - Inputs
     - Clock
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - ``smp_data``
     - ``clk``
     - -265.5 / 329.8
     - -212.9 / 255.4
     - -179.4 / 215.2
   * - ``smp_valid``
     - ``clk``
     - -239.4 / 317.8
     - -189.7 / 246.0
     - -159.9 / 205.6
   * - ``code_data``
     - ``clk``
     - -267.0 / 343.7
     - -212.6 / 263.7
     - -176.5 / 218.8
   * - ``code_valid``
     - ``clk``
     - -221.4 / 341.0
     - -174.5 / 259.2
     - -145.6 / 215.5
   * - ``res_ready``
     - ``clk``
     - -189.0 / 322.8
     - -148.5 / 247.8
     - -122.7 / 207.0
   * - ``scan_in``
     - ``clk``
     - -88.4 / 369.6
     - -102.6 / 269.4
     - -111.7 / 214.4
   * - ``ring_rst_n``, ``ring_si``, ``ring_upd``
     - ``ring_clk``
     - -23.9 / 359.6
     - -23.6 / 265.3
     - -17.3 / 212.7

.. end generated table: input-timing

.. begin generated table: output-timing (flow/integration_tables.py)

.. list-table:: Clock-to-output in the timing models at 10 fF (ps), run 028 (commit 2970f18)
   :header-rows: 1

   * - Outputs
     - Clock
     - SS
     - TT
     - FF
   * - ``smp_ready``
     - ``clk``
     - 742.0
     - 541.7
     - 427.4
   * - ``code_ready``
     - ``clk``
     - 725.0
     - 535.3
     - 428.1
   * - ``res_valid``
     - ``clk``
     - 723.5
     - 534.4
     - 427.3
   * - ``res_data``
     - ``clk``
     - 648.6
     - 470.6
     - 371.7
   * - ``scan_out``
     - ``clk``
     - 779.5
     - 569.8
     - 450.3
   * - ``ring_so``
     - ``ring_clk``
     - 693.1
     - 509.3
     - 402.7

.. end generated table: output-timing

``make views-check`` holds each model against flat timing of the routed
block. It times ``final.odb`` with the corner's SPEF and the model's SDC,
takes off the derates, uncertainty and port delays, constrains every port at
0 against its clock with 10 fF on each output, and writes each port's slacks.
It then reads the model into a wrapper of one instance with the same
constraints and propagated clocks, and compares each port's setup, hold and
clock-to-output. Every figure may differ by at most 2 ps, which covers the
interpolation in the model's load tables and rounding.

.. begin generated table: model-check (flow/integration_tables.py)

.. list-table:: Timing models against flat timing, run 028 (commit 2970f18)
   :header-rows: 1

   * - Corner
     - Figures compared
     - Worst setup difference
     - Worst hold difference
     - Worst clock-to-output difference
     - Verdict
   * - SS
     - 314
     - 0.00 ps
     - 0.00 ps
     - 0.85 ps
     - PASS
   * - TT
     - 314
     - 0.01 ps
     - 0.00 ps
     - 0.82 ps
     - PASS
   * - FF
     - 314
     - 0.00 ps
     - 0.00 ps
     - 0.77 ps
     - PASS

.. end generated table: model-check

``tests/test_check_views.sh`` shows the check failing on a model whose
``code_valid`` setup arc is shifted by 5 ps, on one without the arc of
``smp_ready`` and on a missing model.

Time the models with propagated clocks. The arcs already hold the block's
insertion delay, and with ideal clocks OpenSTA adds the model's clock tree
path to every check as well. A trial of the check with ideal clocks on run
013's SS model differed from flat timing by up to 533 ps.

Each output has a single clock-to-output arc, the latest. Flat timing
reaches some outputs earlier, as the table shows, so a hold check of yours on
a path from one of these outputs is optimistic by that amount. Time such
paths flat, or add that margin.

.. begin generated table: early-outputs (flow/integration_tables.py)

.. list-table:: How much earlier flat timing reaches an output than its arc (ps), run 028 (commit 2970f18)
   :header-rows: 1

   * - Output
     - SS
     - TT
     - FF
   * - ``smp_ready``
     - 44.68
     - 16.17
     - 14.34
   * - ``code_ready``
     - 26.39
     - 19.48
     - 18.87
   * - ``res_valid``
     - 58.92
     - 44.38
     - 38.00
   * - ``res_data[54]``, the worst bit of ``res_data``
     - 26.01
     - 17.39
     - 12.61
   * - ``scan_out[12]``, the worst bit of ``scan_out``
     - 27.34
     - 18.37
     - 13.08
   * - ``ring_so``
     - 16.56
     - 11.33
     - 7.90

.. end generated table: early-outputs

The functional SDC bounds ``rst_n`` with ``set_max_delay
-ignore_clock_latency``, which a Liberty model cannot carry. The model holds
the recovery check at the reset synchronizer instead. Since the change to a
bound of two core periods after run 015, flat timing allows two core periods
less the block's own delay. In run 028 the model's arc allows an earlier
arrival than flat timing at every corner, as the table shows, so timing with
the model is pessimistic for ``rst_n``. The arc still allows a later arrival
than the 488 ps budget of the port table, so keep ``rst_n`` within that
budget with a constraint of your own.

.. begin generated table: reset-arrival (flow/integration_tables.py)

.. list-table:: Latest arrival of ``rst_n`` after the clock edge at the ``clk`` pin (ps), run 028 (commit 2970f18)
   :header-rows: 1

   * - Corner
     - Flat timing
     - Recovery arc of the model
   * - SS
     - 1,896.57
     - 1,413.52
   * - TT
     - 1,908.93
     - 1,304.43
   * - FF
     - 1,915.15
     - 1,239.61

.. end generated table: reset-arrival

``fakeram_256x128`` and ``fakeram_256x64`` have one typical Liberty view,
which is read at every corner. Each model's header marks every arc whose
paths pass through a macro as a typical-only estimate. In run 028, at every
corner, none of the worst paths from the inputs and to the outputs passes
through a macro, so the arcs of the tables above rest on the standard-cell
views only.

Layout
~~~~~~

The GDS of run 028 holds the top cell ``nantong_acq`` and 141 cells in all,
the two macro cells included, with a database unit of 0.00025 um. The kit has
no layout for its fakeram macros, so the GDS names their two cells where it
places them but holds no structure for either. Merge the layout of your SRAMs
under exactly these cell names, with its origin at the lower left corner of
the outline of the kit's LEF (``FOREIGN ... 0 0``).

.. list-table:: Macro cells without layout in the GDS, run 028
   :header-rows: 1
   :widths: 22 18 12 48

   * - Cell
     - Size (um)
     - Instances
     - Instance names
   * - ``fakeram_256x128``
     - 16.720 x 84.000
     - 8
     - ``u_spectrum_0`` to ``u_spectrum_3``, ``u_work_a_0``, ``u_work_a_1``,
       ``u_work_b_0`` and ``u_work_b_1``, each ``/u_macro``
   * - ``fakeram_256x64``
     - 16.720 x 42.000
     - 2
     - ``u_code_0/u_macro`` and ``u_code_1/u_macro``

What was not measured
---------------------

- The static drop at 1.25 times full load. The margin above rests on the drop
  growing in proportion to the load.
- The insertion delay at TT in the clock report. Only the timing models give
  it.
- The capture timing of ``scan_en`` and ``test_mode``, which waits for the
  specification's test protocol.
- A placement and routing at the top with the abstract, and timing at the
  top with the models beyond the wrapper of ``make views-check``.

Updating the figures
--------------------

``make integration-tables`` writes every table of figures in this guide, the
power table included, and the table of placed instances by unit in the
specification. Give it the run that made the build and, where the build is
not in ``build/``, the folder that holds its ``nantong_acq/`` and
``signoff/``::

   make integration-tables INTEGRATION_RUN="run 021 (commit abc1234)" INTEGRATION_BUILD=build

``flow/integration_tables.py`` reads the final DEF, the abstract, the timing
models, the clock report, the scan chains, the logs and comparisons of
``make views-check``, the block report and the two ``signoff`` ir runs, and
``flow/power_table.py`` the three ``signoff`` power runs (see `Power`_). Each
table lies between a ``.. begin generated table`` and a ``.. end generated
table`` comment, and the script replaces only what lies between them. It
fails, naming the file, when a source or a section of it is missing or a line
cannot be read, and then writes nothing. The sentences around the tables are
not generated, so check the figures that they quote after each update.
