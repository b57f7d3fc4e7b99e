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

Every figure here names the run that made it. Unless a sentence says
otherwise it comes from run 013, ``make signoff`` from an empty build folder
on commit a9c222a, whose verdict is SIGNOFF OPEN: the block is not signed
off, and its open items (setup and recovery at SS, hold in both modes, port
skew, signal slew and one reserved-band finding) stand in ``signoff/pending``
with their figures. The release run will replace these figures.

Outline and orientation
-----------------------

The block is a rectangle of 277.056 x 173.160 um (47,975.0 um2, 1.6:1, run
013). Its origin is the lower left corner, and in its own orientation (R0)
north is +y. The core area is 272.592 x 168.480 um. Eight of the ten macros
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
group as run 013's ``final.def`` places them. The abstract LEF and the DEF
give every pin exactly.

.. list-table:: Signal pins, run 013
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

The block was timed with a BUFx2 cell driving every input and 10 fF on every
output, and each port has a buffer and a register next to its pin. Keep your
drivers and loads within those.

The supply pins ``VDD`` and ``VSS`` are the block's M8 and M9 straps, 1.9 um
wide. On each layer the two nets alternate every 3 um, so each net has a
strap every 6 um.

.. list-table:: Supply pins, run 013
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

Routing over the block
----------------------

M7 is vertical, with 4,329 tracks at a 0.064 um pitch from x = 0.016 um.
The tracks are counted from the west edge in periods of 150 (9.6 um). The
first 50 tracks of every period are reserved for your front-end control and
tracking buses, and the final partial period of 129 tracks reserves its first
43. That makes 1,443 of the 4,329 tracks (33.3%) in 29 bands that cross the
block from south to north. The block puts no metal of any kind in them:
no wire, via, strap, pin or fill. Each band covers the metal of its tracks, from
half a wire width (0.016 um) before its first track to half a wire width
after its last, as ``flow/check_m7.py`` and ``flow/check_floorplan.py``
compute them.

.. list-table:: Reserved M7 bands, run 013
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

The bands are thus 0 to 3.168 um, 9.600 to 12.768 um, 19.200 to 22.368 um and
so on to 259.200 to 262.368 um, and then 268.800 to 271.520 um. The free
6.432 um between two bands hold the block's own M7 signal wires and one VDD
and one VSS strap 0.544 um wide. Over the block, your signal wiring uses the
reserved M7 bands only.

``make m7-check`` found no metal on a reserved track, and no signal metal on M8
or M9, on run 013's final database. ``flow/check_floorplan.py`` found one M7
shape of net15188 at x = 143.76 um that reaches into the band starting at
144.000 um. It is a router patch on a wire at x = 143.888 um, which the check
widens to two pitches either side because the Python binding gives no patch
offsets. ``check_m7.py``, which reads the patch's rectangle, finds nothing
there. Whether the patch itself reaches the band was not measured, so the
finding stays open in ``signoff/pending``.

The abstract leaves the bands open on M7, and `Placing the block`_ gives
the rules that keep them on your tracks.

Power grid and IR drop
----------------------

The block's grid has M1 and M2 rails along the rows, M5 and M6 straps every
5.4 um, the M7 straps of the free bands, and a mesh of M8 and M9 straps 1.9 um
wide every 3 um, ``VDD`` and ``VSS`` alternating. The macros take their M4
supply stripes up through the M5 straps that cross them. The supply is
0.70 V at TT.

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

Full load is the sustained search as ``signoff`` signs it off, 95.4 mW at TT
(136 mA at 0.70 V). It counts each macro at its Liberty power plus the
requirements' 4.0 mW a 256x128 and 2.5 mW a 256x64 at full access rate (see
`Power`_).

.. list-table:: Static drop at full load, run 013
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
     - Source
   * - Under each pad (124 ``VDD`` and 128 ``VSS`` points)
     - 1.08% (7.5 mV)
     - 1.30% (9.1 mV)
     - ``signoff`` ir
   * - One point a bump (7 ``VDD`` and 8 ``VSS`` points)
     - 2.04% (14.3 mV)
     - 2.06% (14.4 mV)
     - ``signoff`` ir on the configuration of ``flow/one_point_sources.py``

Both feeds give their worst ``VDD`` drop at the macro ``u_spectrum_0/u_macro``
(10.52, 44.064 um) and their worst ``VSS`` drop at a clock buffer of
``u_code_0`` (105.786, 170.640 um).

The requirement is at most 3% on each rail at 1.25 times full load. No run at
1.25 times full load was made. The project holds the block to 2.4% at full
load instead, which equals 3% at 1.25 times if the drop grows in proportion
to the load, as a static drop on a fixed grid does. On that assumption the
block uses 54% of the 3% on ``VSS``, the worse rail, fed under the pads (45%
on ``VDD``) and leaves 46% of it, 1.37% at 1.25 times full load, to the levels
above. Fed at one point a bump it uses 86% on ``VSS`` and leaves 14%, 0.42%.
Because the drops of the levels add, your package and chip grid must stay
within that remainder.

Clocks
------

``clk`` enters at the middle of the north edge and ``ring_clk`` 2.3 um east
of it. Each drives its own tree from the pin. The unit clock gates sit near
the root of the ``clk`` tree. The tree's insertion delay is part of the
block, and the clock reaches the registers hundreds of picoseconds after the
pin.

.. list-table:: Insertion delay from the clock pin to the registers (ps), run 013
   :header-rows: 1

   * - Clock
     - Corner
     - Clock report, min / mean / max
     - Timing model, min / max
   * - ``clk``
     - SS
     - 340.5 / 428.4 / 575.7
     - 299.1 / 576.3
   * - ``clk``
     - TT
     - not reported
     - 224.0 / 451.2
   * - ``clk``
     - FF
     - 173.8 / 221.2 / 322.2
     - 181.4 / 380.2
   * - ``ring_clk``
     - SS
     - 344.0 / 355.7 / 399.6
     - 314.1 / 418.4
   * - ``ring_clk``
     - TT
     - not reported
     - 237.4 / 313.9
   * - ``ring_clk``
     - FF
     - 182.7 / 188.5 / 222.0
     - 193.3 / 255.3

The clock report is ``final_clock_report.txt`` of ``make final-clock-report``
on the final database with extracted parasitics. It gives the late arrival at
SS and the early one at FF over all 8,787 ``clk`` and 140 ``ring_clk`` sinks,
and it has no TT column. The timing model columns are the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the Liberty views,
the earliest and latest over rise and fall.

Port budgets count from the mean clock arrival at the block's port registers,
not from the clock pin. An input delay of 380 ps thus means that your logic
may change the input from the clock edge at those registers on and must
deliver it at most 380 ps after that edge. An output delay of 480 ps means
that the block drives the output by 480 ps before the next edge and leaves
you those 480 ps to your capturing register. Clock your launching and
capturing registers with the block's port registers, that is about the
block's insertion delay after its clock pin. Seen at the pin, an input must
hold for a long time after the edge: the SS timing model gives ``smp_valid``
a hold time of 253.6 ps and a setup time of -143.7 ps at the ``clk`` pin
(see `Timing models`_).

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
hold check. The port registers are meant to lie within 48.8 ps (5% of
the period) of their mean, but run 013 has them within 60.8 ps at SS (11 of
185 over) and 66.2 ps at FF (1 over). That skew is open.

Resets
------

Each clock domain has its own reset, and you can assert either alone. The
interface document gives what each does at the ports.

- ``rst_n`` resets the ``clk`` domain. You can assert it at any time, without
  regard to ``clk``, and it is released inside the block through a two-stage
  synchronizer. From the moment it falls, ``smp_ready``, ``code_ready`` and
  ``res_valid`` are low, and a snapshot, search or report in progress is lost.
  The core then asks the ring for its configuration again. With the ring
  configured, the block is enabled again within about five ring periods of
  the release. The block times ``rst_n`` with the 488 ps budget of the port
  table. The recovery check of the synchronizer fails by 16.5 ps at SS
  in run 013.
- ``ring_rst_n`` resets the ring segment. Drive it from the ring master,
  synchronous to ``ring_clk`` within the 8 ns budget. The segment resets on
  the first edge at which it is low, drives ``ring_so`` low while it is low,
  and shifts on the first edge at which it is high again. The core and a
  search in progress are not disturbed.

With ``test_mode`` high, ``rst_n`` bypasses the synchronizer and drives the
core reset directly, and the core leaves reset on the first ``clk`` edge after
``rst_n`` rises. The shift mode bounds the paths from ``rst_n`` to one shift
period (10 ns).

Scan
----

The block has 16 scan chains of SDFH flip-flops, with every flip-flop on a
chain except the four of the two reset synchronizers. Each chain starts at
``scan_in[i]`` and ends at ``scan_out[i]`` on the north edge. SDFH has only a
QN output, so every stage inverts. Where a chain passes between ``clk`` and
``ring_clk`` flip-flops it has a DLLx1 lockup latch, and both scan ports of
every chain meet ``clk`` flip-flops.

.. list-table:: Scan chains, run 013 (``scan_chains.txt`` of ``flow/scan_stitch.tcl``)
   :header-rows: 1

   * - Chains
     - Flip-flops each
     - Lockup latches each
   * - 0, 1
     - 557
     - 2
   * - 6
     - 558
     - 2
   * - 2, 4, 5, 7, 8, 10, 11, 13, 14
     - 557
     - 0
   * - 3, 9, 12, 15
     - 558
     - 0

The chains hold 8,917 flip-flops and 6 lockup latches. A full load or unload
takes 558 shift cycles, 5.58 us at 100 MHz. ``make shift-sim`` flushed all 16
chains on the routed netlist of run 013, without delays.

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
once that protocol is written. Shift hold is open in run 013: -16.6 ps at FF
and -8.8 ps at TT, on paths from ``ring_clk`` to ``clk`` registers inside
``u_ring``.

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
clear. The core takes a configuration within about four ring periods of the
update, and a status change reaches the ring within about eight.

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
to each run's totals. The row of the macros scaled by their access rate is to
be filled from the access rates that the testbench will measure. Until then,
the macros have no figure for their real access.

.. include:: power_table.rst

The standard cells meet the requirements' ratios: idle and live capture each
take 9.2% of the sustained search's standard-cell power, against 12% and 18%
(``make power-ratios``). The idle and capture runs read almost the same
standard-cell power, and the capture run's own activity has not been looked
into.

The macro figures of the sign-off are not measured access. ``signoff`` adds
each macro's requirement figure at full access to its Liberty power in every
workload, idle too. The fakeram Liberty itself gives the clock pin 1.345 pJ on
every rising and every falling edge, whatever ``ce_in`` does, and 128.9 uW of
leakage, so each macro draws 2.88 mW at 1.024 GHz even when it is never
accessed. The macros therefore read 65.8 mW in idle, 28.8 mW from the model
and 37.0 mW from the requirements' figures, and the whole block reads
68.5 mW, 72% of its 95.4 mW in the sustained search.

.. list-table:: One macro at 1.024 GHz, the model and the requirements side by side
   :header-rows: 1

   * - Macro
     - Liberty model, any access rate
     - Requirements, full access
     - Requirements, scaled by access rate
   * - fakeram_256x128 (8 instances)
     - 2.88 mW
     - 4.0 mW
     - to be filled
   * - fakeram_256x64 (2 instances)
     - 2.88 mW
     - 2.5 mW
     - to be filled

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
       extraction rules, with the hierarchy divider ``/``. In run 013 the
       three files differ only in their header.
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

The views that this section describes were written by ``make views`` from
run 013's final database, in a build folder of their own, after run 013.
Run 013's own views held the tool's abstract and one SDC file. Their timing
models and functional constraints equal those described here apart from the
model header and the file name.

Abstract
~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro of 277.056 x 173.160 um
(``FOREIGN nantong_acq 0 0``) with the 207 signal pins of `Pins`_ and the
supply pins ``VDD`` and ``VSS``. ``flow/abstract_lef.py`` writes it from the
abstract of ``write_abstract_lef -bloat_occupied_layers``. It keeps the
tool's pins and implant layers, replaces the metal obstructions by those of
the table, and adds the M8 straps to the supply pins, because the tool writes
only the M9 straps as pins.

.. list-table:: Obstructions of the abstract, run 013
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

Each M7 obstruction covers the metal of the block's own tracks and stands
one M7 spacing (0.032 um) clear of the next band, so a wire of yours on the
outer track of a band is legal against it. The header comments of the LEF
list the 29 bands of `Routing over the block`_, one a line
(``# M7 reserved band LOW HIGH``).

``make abstract-check`` passes on this abstract and run 013's final database.
The bands that the abstract states are those of the database's M7 tracks, no
M7 obstruction reaches into a band, M1 to M6 are obstructed over the whole
outline, and all 4,551 M7 shapes of the database (wires, vias, router
patches, straps and their vias) lie under the M7 obstruction. The supply pins
have shapes on M8 and M9, and no signal pin lies on M8, M9 or in a band.

Run 013's own abstract came straight from the tool, with one obstruction
from x = 0 to 274.752 um over the full height on every layer from M1 to M9.
It covers every reserved band and the supply straps, and leaves a strip
2.304 um wide along the east edge open on M1 to M6. The check fails it on 12 items, which
``tests/test_check_abstract.sh`` keeps as its case ``stock_bloat``. Do not
use that abstract.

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

.. list-table:: Setup and hold of the inputs in the timing models (ps), run 013
   :header-rows: 1

   * - Inputs
     - Clock
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - ``smp_data``
     - ``clk``
     - -200.3 / 260.3
     - -162.9 / 202.7
     - -140.4 / 174.8
   * - ``smp_valid``
     - ``clk``
     - -143.7 / 253.6
     - -122.3 / 197.6
     - -108.4 / 170.3
   * - ``code_data``
     - ``clk``
     - -123.6 / 281.4
     - -111.7 / 219.8
     - -101.7 / 184.1
   * - ``code_valid``
     - ``clk``
     - -61.5 / 186.3
     - -61.9 / 146.6
     - -60.8 / 131.7
   * - ``res_ready``
     - ``clk``
     - -100.4 / 264.4
     - -83.1 / 203.2
     - -71.7 / 167.9
   * - ``scan_in``
     - ``clk``
     - -164.5 / 304.9
     - -116.3 / 221.7
     - -90.9 / 175.3
   * - ``ring_rst_n``, ``ring_si``, ``ring_upd``
     - ``ring_clk``
     - 101.2 / 217.1
     - 78.1 / 160.8
     - 67.3 / 130.1

.. list-table:: Clock-to-output in the timing models at 10 fF (ps), run 013
   :header-rows: 1

   * - Outputs
     - Clock
     - SS
     - TT
     - FF
   * - ``smp_ready``
     - ``clk``
     - 675.0
     - 494.0
     - 394.8
   * - ``code_ready``
     - ``clk``
     - 658.5
     - 490.0
     - 394.8
   * - ``res_valid``
     - ``clk``
     - 656.8
     - 489.3
     - 394.4
   * - ``res_data``
     - ``clk``
     - 618.8
     - 449.6
     - 354.9
   * - ``scan_out``
     - ``clk``
     - 798.8
     - 609.1
     - 501.2
   * - ``ring_so``
     - ``ring_clk``
     - 509.6
     - 378.1
     - 302.6

``make views-check`` holds each model against flat timing of the routed
block. It times ``final.odb`` with the corner's SPEF and the model's SDC,
takes off the derates, uncertainty and port delays, constrains every port at
0 against its clock with 10 fF on each output, and writes each port's slacks.
It then reads the model into a wrapper of one instance with the same
constraints and propagated clocks, and compares each port's setup, hold and
clock-to-output. Every figure may differ by at most 2 ps, which covers the
interpolation in the model's load tables and rounding.

.. list-table:: Timing models against flat timing, run 013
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
     - 0.92 ps
     - PASS
   * - TT
     - 314
     - 0.00 ps
     - 0.00 ps
     - 0.89 ps
     - PASS
   * - FF
     - 314
     - 0.00 ps
     - 0.00 ps
     - 0.85 ps
     - PASS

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

.. list-table:: How much earlier flat timing reaches an output than its arc (ps), run 013
   :header-rows: 1

   * - Output
     - SS
     - TT
     - FF
   * - ``smp_ready``
     - 106.99
     - 81.88
     - 61.68
   * - ``code_ready``
     - 45.83
     - 26.24
     - 14.67
   * - ``res_valid``
     - 27.67
     - 22.87
     - 25.74
   * - ``res_data[54]``, the worst bit of ``res_data``
     - 25.52
     - 17.64
     - 13.23

The functional SDC bounds ``rst_n`` with ``set_max_delay
-ignore_clock_latency``, which a Liberty model cannot carry. The model holds
the recovery check at the reset synchronizer instead, and that arc lets
``rst_n`` arrive later than flat timing does. Keep ``rst_n`` within its
488 ps budget with a constraint of your own. Since the change to a bound
of two core periods (after run 015), flat timing allows two core periods
less the block's own delay; the table below is from run 013, with the bound
of one period.

.. list-table:: Latest arrival of ``rst_n`` after the clock edge at the ``clk`` pin (ps), run 013
   :header-rows: 1

   * - Corner
     - Flat timing
     - Recovery arc of the model
   * - SS
     - 889.23
     - 1,283.27
   * - TT
     - 901.54
     - 1,205.09
   * - FF
     - 907.35
     - 1,154.04

``fakeram_256x128`` and ``fakeram_256x64`` have one typical Liberty view,
which is read at every corner. Each model's header marks every arc whose
paths pass through a macro as a typical-only estimate. At every corner none
of the worst paths from the inputs and to the outputs passes through a
macro, so the arcs of the tables above rest on the standard-cell views only.

Layout
~~~~~~

The GDS holds the top cell ``nantong_acq`` and 138 cells in all, with a
database unit of 0.00025 um. The kit has no layout for its fakeram macros,
so their two cells are empty, with no shape and no child. Merge the layout
of your SRAMs under exactly these cell names, with its origin at the lower
left corner of the outline of the kit's LEF (``FOREIGN ... 0 0``).

.. list-table:: Empty macro cells in the GDS, run 013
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
- The macros' access rates in each workload, so their power at the
  requirements' figures scaled by access is not known yet.
- The capture timing of ``scan_en`` and ``test_mode``, which waits for the
  specification's test protocol.
- A placement and routing at the top with the abstract, and timing at the
  top with the models beyond the wrapper of ``make views-check``.
- ``make views``, ``make abstract-check`` and ``make views-check`` within a
  ``make signoff`` run. They ran on run 013's database after that run.
