Nantong-ACQ specification
=========================

Nantong-ACQ is the FFT acquisition engine of a multi-constellation GNSS
receiver. It searches 1 ms snapshots of BOC(1,1) signal (Galileo E1, BeiDou
B1C, GPS L1C) for one satellite after another. It captures 4,096 complex
samples at 4.096 Msps, transforms them once into a 4,096-bin spectrum, and then
tries up to 84 hypotheses for each satellite: 21 Doppler offsets (-10 to +10
bins of 1 kHz) times 4 lobe phases. For each hypothesis it adds the lower
sidelobe to the upper one at the hypothesis's phase, multiplies the sum by the
conjugate code spectrum, transforms the 2,048-bin product back with an inverse
FFT, and offers every output point to the peak unit, which keeps the four
strongest hits of the satellite.

The method is the FFT code-phase search of the reference thesis
(*FPGA-Based Software GNSS Receiver Design for Satellite Applications*,
Chapter Three, section Acquisition Algorithm), extended to the two lobes of a
BOC(1,1) signal. The thesis's 8-bit hardware transform lost three of nine
satellites (Chapter Four, section Hardware FFT versus Software FFT), so every
pass here keeps 16-bit I and Q with a block exponent.

The block is one flat level, ``nantong_acq``, in ASAP7 at 1.024 GHz. Its ports
and registers are specified in the interface document, which you need beside
this one to drive the block.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Job
   * - Capture
     - ``acq_capture``
     - Accepts 8 samples a beat on ``smp_*``, expands each 2-bit I and Q to
       16 bits and writes 2 words a beat into the spectrum store in sample
       order.
   * - Transform engine
     - ``acq_fft`` with ``acq_fft_control``, ``acq_butterfly``,
       ``acq_twiddle``, ``acq_block_scale``
     - Memory-based radix-4 FFT, one butterfly (4 points) a cycle. The forward
       4,096-point transform runs 6 radix-4 passes between the spectrum store
       and the two work buffers taken together. Each 2,048-point inverse
       transform runs 1 radix-2 pass and 5 radix-4 passes between work buffers
       A and B, the last of them into the peak unit.
   * - Bin-shift crossbar
     - ``acq_crossbar``
     - Reads one aligned word per lobe per cycle from the spectrum store and
       one code word, shifts both lobes to the hypothesis's offset, feeds the
       lanes, gathers their products into words of buffer A and records their
       largest component.
   * - Combine-and-multiply lanes
     - ``acq_lane``, ``LANES`` copies
     - Each lane takes one bin a cycle, adds the rotated lower lobe to the
       upper one, multiplies by the conjugate code bin and rounds to 16 bits.
   * - Code loader
     - ``acq_code_load``
     - Accepts 512 beats of 4 code bins on ``code_*`` and writes them to the
       code store.
   * - Peak unit
     - ``acq_peak``
     - Keys every last-pass output point, keeps the best four per keeper,
       merges the 16 entries at the end of a satellite and sends the report on
       ``res_*``.
   * - Sequencer
     - ``acq_sequencer``
     - Steps snapshot, satellite, hypothesis and pass. It owns every macro's
       port selection and every unit clock-gate enable, and builds the status
       word.
   * - Register ring
     - ``acq_ring``
     - The block's segment of the chip's configuration and status ring on
       ``ring_clk``, and the crossings to and from ``clk``.
   * - Wrappers
     - ``acq_sram_256x128``, ``acq_sram_256x64``, ``acq_clock_gate``,
       ``acq_sync``, ``acq_reset_sync``
     - The only places where a macro, an ICG or a synchronizer is named.

Package ``acq_pkg`` holds the sizes that the units share. ``LANES`` is 2 or 4;
three lanes would not divide the crossbar's 4 bins a cycle.

Memories
--------

Every store is built from fakeram macros behind a wrapper. A word holds four
complex points. Point ``p`` (0 to 3) of a 128-bit word lies in bits
``32p+31:32p``, with I in the lower and Q in the upper half. A code word holds
four code bins, bin ``p`` in bits ``16p+15:16p``, with I in the lower and Q in
the upper byte. All values are two's complement.

.. list-table::
   :header-rows: 1

   * - Store
     - Instances
     - Macro
     - Words
     - Macro of word w
     - Row of word w
   * - Spectrum store
     - ``u_spectrum_0`` to ``u_spectrum_3``
     - fakeram_256x128
     - 1,024, word w holds bins 4w to 4w+3
     - ``u_spectrum_{2 w[9] + w[0]}``
     - w[8:1]
   * - Work buffer A
     - ``u_work_a_0``, ``u_work_a_1``
     - fakeram_256x128
     - 512
     - ``u_work_a_{w[0]}``
     - w[8:1]
   * - Work buffer B
     - ``u_work_b_0``, ``u_work_b_1``
     - fakeram_256x128
     - 512
     - ``u_work_b_{w[0]}``
     - w[8:1]
   * - Code store
     - ``u_code_0``, ``u_code_1``
     - fakeram_256x64
     - 512, word w holds code bins 4w to 4w+3
     - ``u_code_{w[0]}``
     - w[8:1]

In the forward transform the two work buffers form one store of 1,024 words:
word w lies in A when w[9] is 0 and in B when it is 1, at A or B word
w[8:0]. The spectrum store and the joined work buffers thus share one rule:
bank {w[9], w[0]}, row w[8:1].

The bank rule keeps both lobes on different banks in every cycle of the
combine. The lower lobe's word is always the upper lobe's plus 512 or 513
(modulo 1,024), which flips w[9] or w[0].

Each wrapper registers its inputs (the port registers, placed in the channel
beside the macro) and registers the macro's read data when the previous
access was a read. A request presented to a wrapper in cycle t is thus taken
by the macro at the end of cycle t+1, and its read data is at the wrapper's
output from cycle t+3 until the next read returns. The fakeram model drives X
on ``rd_out`` after a cycle with ``ce_in`` low, so no logic uses read data
from a cycle in which that macro was not read. Every macro's ``ce_in`` is low
in every cycle in which it is neither read nor written.

The sequencer selects one owner for each store at a time: the capture unit,
the transform engine or the crossbar for the spectrum store; the transform
engine or the crossbar for buffer A; the transform engine for buffer B; the
code loader or the crossbar for the code store. A unit that does not own a
store keeps its requests to it idle.

Schedule and cycle budget
-------------------------

A snapshot takes 512 sample beats. The forward transform follows at once, and
then each satellite in turn: 512 code beats, the configured number of
hypotheses, the merge and a report of four beats. The snapshot ends when the
last satellite's last report beat is accepted. Only then is ``smp_ready``
raised for the next snapshot, so samples can never overwrite a spectrum that a
later satellite still needs. ``code_ready`` is high only in the code-load step
of each satellite, so it is low during capture, the forward transform, the
search and the report.

.. list-table:: The steps of a hypothesis at 4 lanes
   :header-rows: 1

   * - Step
     - Reads
     - Writes
     - Cycles
   * - Combine
     - spectrum store, code store
     - A
     - 512 + crossbar and lane depth
   * - Inverse pass 1 (radix-2)
     - A
     - B
     - 512 + D
   * - Inverse passes 2 to 5 (radix-4)
     - B, A, B, A
     - A, B, A, B
     - 4 x (512 + D)
   * - Inverse pass 6 (radix-4)
     - B
     - peak unit
     - 512 + D + peak depth

D is the transform engine's depth, from the first read request of a pass to
its last write. A pass starts only when the previous pass has drained, since
its scale comes from the previous pass's largest output. Pass 6 reads B and
writes nothing, so the combine of the next hypothesis writes A while pass 6
runs. The steady state is 6 x (512 + D) plus a few cycles between passes, or
about 3,300 cycles for D = 32, against the bound of 3,900 cycles. At 2 lanes
the combine takes 1,024 cycles, and the steady state becomes about
1,024 + 5 x (512 + D), 3,740 cycles against 4,400.

The workload figure ``hypothesis_cycles`` counts from the acceptance of the
last code beat to the first report beat, divided by the number of hypotheses
searched. That window holds the search, the last pass 6, the merge and the
first report cycle.

Sample capture
--------------

Beat b (0 to 511) carries samples 8b to 8b+7. Sample j of a beat lies in bits
``4j+3:4j`` of ``smp_data``: I in bits ``4j+1:4j`` and Q in bits
``4j+3:4j+2``. Each 2-bit value is sign and magnitude, the upper bit the sign:

.. list-table::
   :header-rows: 1

   * - Code
     - Level
     - 16-bit value
   * - 00
     - +1
     - +1,024
   * - 01
     - +3
     - +3,072
   * - 10
     - -1
     - -1,024
   * - 11
     - -3
     - -3,072

Samples 8b to 8b+3 form spectrum word 2b and samples 8b+4 to 8b+7 form word
2b+1. Both are written in the cycle after the beat is taken, to banks
{b[8], 0} and {b[8], 1} at row b[7:0].

Arithmetic
----------

The reference model gives every operation below bit for bit, because the peak
reports are compared exactly. ``>>>`` is an arithmetic shift right.

Block scaling
~~~~~~~~~~~~~

Every pass records M, the largest ``|I|`` or ``|Q|`` among its outputs. The
next pass shifts each input component right by

    s = min(3, max(0, bitlength(M) - 12))

with rounding, ``x' = (x + 2^(s-1)) >>> s`` for s > 0. Its inputs are then at
most 4,096 in magnitude, and a radix-4 output is at most
4 x sqrt(2) x 4,096 < 23,200, so no pass overflows 16 bits and no saturation
is needed inside the transform. The forward pass 1 uses s = 0, because capture
values are at most 3,072. Inverse pass 1 takes its shift from the largest
component that the lanes wrote. The shifts of the passes 2 to 6 of the forward
transform add up to its block exponent ``E_f`` (0 to 15), and the six shifts
of an inverse transform to its exponent ``E_i`` (0 to 18).

Twiddles
~~~~~~~~

Twiddles are 16-bit values with 14 fractional bits, so 1.0 is exactly 16,384.
For an angle index t (0 to 4,095, units of 2 pi / 4,096) the stored octant is

    C(t) = floor(16384 cos(2 pi t / 4096) + 0.5)
    S(t) = floor(16384 sin(2 pi t / 4096) + 0.5)    for t = 0 to 512

and every other angle follows by symmetry, with no further rounding: for
u = t mod 1,024, the pair (cos, sin) is (C(u), S(u)) for u <= 512 and
(S(1,024 - u), C(1,024 - u)) above, then rotated by the quadrant t div 1,024,
(c, s) -> (-s, c) for each quarter turn. The forward transform multiplies by
``W(t) = cos - j sin`` and the inverse by ``cos + j sin``.

A complex product with a twiddle is rounded in each component:

    re = (a c - b s' + 8192) >>> 14,  im = (a s' + b c + 8192) >>> 14

where (a + jb) is the butterfly output and s' the signed sine of the
direction. Multiplying by the angle index 0 leaves a value unchanged.

Radix-4 butterfly
~~~~~~~~~~~~~~~~~

A radix-4 butterfly takes x0 to x3 (after the input shift) and forms, exactly
in 17 bits,

    y0 = x0 + x1 + x2 + x3
    y1 = x0 - j x1 - x2 + j x3    (forward)    x0 + j x1 - x2 - j x3    (inverse)
    y2 = x0 - x1 + x2 - x3
    y3 = x0 + j x1 - x2 - j x3    (forward)    x0 - j x1 - x2 + j x3    (inverse)

then multiplies y1, y2 and y3 by the twiddles of angle indices t1, t2 and t3
and leaves y0 as it is. The radix-2 mode (inverse pass 1) takes two pairs,
(x0, x1) and (x2, x3), and forms y0 = x0 + x1, y1 = x0 - x1, y2 = x2 + x3,
y3 = x2 - x3, with y1 and y3 rotated and y2 at angle index 0.

Forward transform
~~~~~~~~~~~~~~~~~

The forward transform is a decimation-in-frequency FFT of 4,096 points in six
radix-4 passes. Pass p (1 to 6) works on base-4 digit 6 - p of the point
index, whose sub-transforms are L = 4^(7-p) points long. Passes 1, 3 and 5
read the spectrum store and write the joined work buffers, and passes 2, 4
and 6 the reverse, so the result ends in the spectrum store.

The engine reads four words, a group, and runs four butterflies on them.

- Passes 1 to 5: the group's four words differ only in word-address digit
  5 - p (word bits 9:8, 7:6, 5:4, 3:2 and 1:0 for passes 1 to 5). Butterfly
  b (0 to 3) takes point b of each word, in word order, as x0 to x3, and its
  output y_m is written as point b of the group's word m. The write addresses
  are the read addresses.
- Pass 6: the group's four words are w = 256 g + r for g = 0 to 3 and one r
  (0 to 255). Butterfly g takes the four points of word 256 g + r as x0 to x3,
  and its output y_m is written as point g of word 256 m + rev4(r), where
  rev4 reverses the four base-4 digits of r. This leaves bin k at word k div 4,
  point k mod 4, in natural order.

The twiddle angle of output m of a butterfly at position q within its
sub-transform (q = point index mod L/4) is t_m = (m q 4,096 / L) mod 4,096.
Groups are taken in increasing order of their lowest word address.

Inverse transform
~~~~~~~~~~~~~~~~~

The inverse transform is a decimation-in-frequency FFT of 2,048 points with
the radices 2, 4, 4, 4, 4, 4. Pass 1 (radix-2) works on point-index bit 10,
pass p (2 to 6) on bits 13 - 2p and 12 - 2p. For a sub-transform of L points
the angle of output m at position q is t_m = (m q 2,048 / L) mod 2,048 in units
of 2 pi / 2,048, and the table is read at angle index 2 t_m.

- Pass 1: groups of two words, w and w + 256 (w = 0 to 255). In the cycle of
  pair c (0 or 1), x0 and x1 are point 2c of words w and w + 256, and x2 and
  x3 point 2c + 1. y0 and y2 go to words w and y1 and y3 to word w + 256, at
  the same points, with angle indices (in units of 2 pi / 2,048) 4w + 2c and
  4w + 2c + 1.
- Passes 2 to 5: groups of four words as in the forward passes, differing in
  word bits 7:6, 5:4, 3:2 and 1:0, with L = 1,024, 256, 64 and 16.
- Pass 6: each word w is one butterfly with angle 0 everywhere. Its output
  y_m goes to the peak unit as point m of word w.

Output point m of word w holds code phase

    tau = w[8] + 2 w[7:6] + 8 w[5:4] + 32 w[3:2] + 128 w[1:0] + 512 m

so the peak unit sees code phases in digit-reversed order. Code phase tau
counts in steps of 1/2.048 MHz (two samples) over the 1 ms code period.

Combine and multiply
~~~~~~~~~~~~~~~~~~~~

Hypothesis h (0 to 83) has Doppler offset d = (h div 4) - 10 bins and lobe
phase k = h mod 4. Window index i (0 to 2,047) reads

    U_i = bin (d - 1 + i) mod 4,096           (upper lobe, centred at +1,023)
    L_i = bin (d - 2,047 + i) mod 4,096       (lower lobe, centred at -1,023)
    G_i = code bin i, at frequency (i - 1,024) kHz

and the lane forms, exactly, the 17-bit sum ``S_i = U_i + j^k L_i`` (for k = 1,
j (a + jb) = -b + ja) and the 26-bit product ``P_i = S_i conj(G_i)``:

    P_re = S_re G_re + S_im G_im,    P_im = S_im G_re - S_re G_im

Each component is rounded and saturated to 16 bits,

    v = (P + 2^(LANE_SHIFT - 1)) >>> LANE_SHIFT, clamped to -32,767 .. +32,767

with ``LANE_SHIFT`` = 8. The forward block exponent normalises the spectrum
whatever the input level, so the shift that suits it is a constant. With
spectrum components of typically a few thousand and 8-bit code bins of up to
127, the products of the test cases lie between 2^11 and 2^13, about 2.5 bits
below the clamp. Only a full-scale single-bin spectrum against a full-scale code
bin reaches it. Product i is written as
point i mod 4 of buffer A word i div 4. The crossbar records the largest
``|I|`` or ``|Q|`` of the 2,048 clamped products for inverse pass 1.

Peak key
~~~~~~~~

Every pass 6 output point (I, Q) of hypothesis h is a candidate with

    mag = I^2 + Q^2                     (below 2^30)
    e   = 0 if mag = 0, else bitlength(mag) + 2 E_i(h)
    man = mag << (16 - bitlength(mag)) or mag >> (bitlength(mag) - 16), 16 bits
    key = {e[6:0], man[15:0]}

The key is the scaled magnitude in floating point, so candidates of different
hypotheses, with different inverse exponents, compare on one scale. The
keepers and the merge order candidates by one total order: the larger key
first, then the lower hypothesis index, then the lower code phase. Nothing
rests on arrival order, because the last pass delivers code phases
digit-reversed. Keeper m holds the best four candidates of point m of every
pass 6 word, and the merge takes the best four of the 16 entries, which are
the best four candidates of the satellite.

Report
~~~~~~

A satellite's report is four beats on ``res_*``, rank 0 (the best hit) first.
The word layout is in the interface document.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Drives
   * - ``clk``
     - ``clk``
     - 976.5625 ps (1.024 GHz, 250 x 4.096 MHz)
     - every unit
   * - ``ring_clk``
     - ``ring_clk``
     - 20 ns, asynchronous to ``clk``
     - the ring's shift and shadow registers

Unit-level clock gates (``acq_clock_gate``) for the capture unit, transform
engine, crossbar, lanes, code loader and peak unit sit near the clock entry.
Their enables come from sequencer registers beside them, computed a cycle
early. Below them, register banks that load as a unit are gated by the gates
that synthesis infers from their enables. Every gate's test enable is
``scan_en``. Clock gates stay enabled while the core is in reset.

The tree builder balances each gate's subtree alone, so the tree stage
balances the branches against each other afterwards. It pads every early
branch at its gate's clock pin, or between its leaf buffer and its
registers, until its latest register is within 10 ps of the arrival that 97%
of the ``clk`` registers meet at SS. A delay common to a whole unit is paid
once at the unit's gate. Each macro's clock buffer then hangs far enough up
the tree to clock the macro ahead of its wrapper's registers, and the ring
clock is delayed to meet ``clk`` at ``u_ring``. The budget for these is in
`Main sizes and margins`_.

``rst_n`` is the chip's asynchronous reset of the ``clk`` domain. It is
asserted asynchronously and released through ``acq_reset_sync``, two
flip-flops with an asynchronous clear that are kept off the scan chains. In
test mode the synchronizer is bypassed and ``rst_n`` drives the core reset
directly. Other flip-flops, apart from the status request of the ring
crossing below, take the synchronized reset synchronously, because ASAP7's
scan flip-flops have no reset pin, and datapath registers have no reset. The
synchronizer's output also gates ``smp_ready``, ``code_ready`` and
``res_valid`` after their port registers, so these are low from the moment
``rst_n`` falls and no handshake completes on the edges that reset the logic
behind it.

``rst_n`` takes the port table's 488 ps after the clock edge, and its paths
into both synchronizers are bounded to two core periods. The release passes
two synchronizer stages, so a release that reaches them a cycle late ends
the reset a cycle late and breaks nothing; one period would leave under
10 ps for the input buffer and the wire once the clock's mean arrival at the
registers (about 480 ps at SS) is counted, as the port budgets are.

A reset of the core alone ends any snapshot, satellite or report in
progress: the samples, the spectrum and the search are lost, and the host
must send the snapshot again. The core's configuration returns to its reset
values, and the core asks the ring to send the configuration again. The ring
is not disturbed.

``ring_rst_n`` comes from the ring master, synchronous to ``ring_clk`` within
the ring's 8 ns budget. The ring resets on the first edge at which it is low,
takes a shift on the first edge after it is high again, and drives
``ring_so`` low while it is low. A reset of the ring alone clears the ring's
shift register and its configuration shadow to reset values, and leaves the
core's configuration and the search as they were. The ring then asks the core
for its status, and the core sends it even if it has not changed.

Configuration and status cross between the domains by four-phase request and
acknowledge through two-stage ``acq_sync`` synchronizers, with the data held
from request to acknowledge.

- Configuration: the core takes the data on a rising synchronized request and
  acknowledges with the synchronized request's level. The ring starts a
  transfer after each update that writes the configuration, and after the
  core asks for one. The request flip-flop has an asynchronous clear. A ring
  reset therefore drops the request as soon as ``ring_rst_n`` falls, not on
  an edge, and the core never takes a configuration from a ring that has not
  been reset. A transfer cut short by the reset is taken whole or not at all.
- Status: after each acknowledge, and whenever it is idle, the core sends the
  newest status if it differs from the last one sent, or if the ring has asked
  for it. Its request flip-flop also clears asynchronously, as soon as
  ``rst_n`` falls, so that the ring never takes a status from a core that has
  not been reset. The status data register has no reset. After a core reset
  the core holds it unchanged and keeps the request low for 256 cycles
  (250 ns, over twelve ring periods), so that the acknowledge of a request
  from before the reset has come and gone, and then sends the current status
  unconditionally.

The sequencer uses copies of the configuration. It copies the satellite count
when it takes the first sample beat of a snapshot, and the hypothesis count
when it takes the first code beat of a satellite. A configuration that
arrives during a snapshot or a search takes effect at the next snapshot or
satellite. The enable field is read only while the block is idle.

With ``test_mode`` = 1 and ``scan_en`` = 0 the block works as in the
functional mode, except that ``rst_n`` drives the core reset directly, so the
core leaves reset on the first ``clk`` edge after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0; ``clk`` at 976.5625 ps,
       ``ring_clk`` at 20 ns
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1; both clocks at 10 ns (100 MHz)

Test
----

Full scan uses 16 chains of SDFH flip-flops, swapped in after the floorplan
and stitched by location after global placement, with a DLLx1 lockup latch
wherever a chain changes clock. Only the flip-flops with an asynchronous
clear, those of the reset synchronizers and the ring's two requests, stay off
the chains. SDFH has only QN, so chains invert. ``scan_in`` and
``scan_out`` are ports of the RTL, whose ``scan_out`` is tied low until the
chains are stitched.

Each chain covers a vertical strip of the die in four columns and starts and
ends at the north edge. The ``ring_clk`` flip-flops of a strip form one
segment in the middle of its chain, where the chain passes the north edge
again, with a lockup latch at either end. Both scan ports therefore meet
``clk`` flip-flops and keep the core clock's budgets. No synchronizer stage
hands over to a lockup latch or to ``scan_out``, because that would give the
synchronizer a second load in function mode.

Test protocol
~~~~~~~~~~~~~

``scan_en`` and ``test_mode`` are static in function. In test, you change
them at most 488 ps after a rising ``clk`` edge, the input delay of both
ports, and give the next rising edge of ``clk`` or ``ring_clk``, whether it
shifts or captures, at least ten core-clock periods (9.766 ns) after the
``clk`` edge before the change. No rising clock edge thus follows a change of
either port within 9.278 ns. At the 100 MHz shift rate, with both clocks in
phase, this holds whenever you change them in the first 488 ps after a rising
edge.

The flow constraints rely on this protocol. They give the paths from both
ports to ``clk`` flip-flops ten core-clock periods for setup and keep the hold
check on the launch edge. The sign-off modes hold both ports constant, so no
sign-off timing covers a change. The scan shift simulation asserts the
protocol at every rising ``clk`` edge, which is also a ``ring_clk`` edge there,
through one capture edge between two shifts, and fails when an edge comes too
soon after a change.

Floorplan
---------

The outline is 1.6:1, landscape. Utilization is placed standard-cell area,
taps included and fill and decap excluded, plus macro area, over the core
area. The project's own check holds it at 52% +- 1%. The first floorplan was
249.6 x 156.0 um, which the placed cells filled to 61.7%. The outline was then
sized for 52% with the cell area expected after the clock tree and hold
repair, and it is frozen at 277.056 x 173.160 um (1.6:1, 47,975.0 um2, 1,443
M7 track triples wide). The signed-off block of run 028 fills it to 52.6%. The RTL is frozen at the RTL of commit c2c9067.

The macros stand in one row along the south edge, flush with the core, west
to east: S0 S1 S2 S3, crossbar, A0 A1, transform engine, B0 B1. Macro pins are
on the west edge of an unmirrored macro, so S0 (MY) faces S1 (R0) across one
channel of about 12 um, and S2 (MY) faces S3 (R0) the same way. A1 (MY) and B0
(R0) face the engine directly, and A0 (MY) and B1 (R0) each have a channel of
about 8 um beside their partner. Each channel holds its macros' port
registers and room for about five hold buffers an input. The engine thus sits
between its two ping-pong buffers, and the crossbar between the spectrum store
and buffer A. The twiddle ROMs and multipliers use the north band above A and
B, and the row slots are sized from the first synthesis to at most 60% local
density. The code store C0 C1 sits at the north edge above the crossbar,
under the code pins, with the lanes beside it. The north band also holds
capture at the west edge next to the sample pins, the sequencer and ring near
the middle, and the peak unit above the engine, under the result pins. The
clock enters at the middle of the north edge.

Signals route on M1 to M7. M7 tracks are counted from the west die edge in
periods of 150 (9.6 um). The first 50 tracks (3.2 um) of every period carry no
block metal of any kind, and a final partial period of r tracks reserves its
first ceil(r / 3). The die width is a whole number of track triples
(0.192 um), so at least a third of the M7 tracks are reserved whatever
outline utilization gives. M8 and M9 carry power only.

Placed instances
~~~~~~~~~~~~~~~~

The requirements estimate about 50,000 placed instances. The corrected
planned size is that of the latest routed block, in the last column of the
table, with taps, fill and decap left out as ``make block-report`` counts
them. The table splits the instances by the top-level instance whose name
they carry, beside the plan's split and the first synthesis at 4 lanes (run
001, cells before placement). ``make integration-tables`` writes the last
column from the final DEF of a build; it gives run 028, the run that signed
the block off.

.. begin generated table: placed-instances (flow/integration_tables.py)

.. list-table:: Placed instances by unit
   :header-rows: 1

   * - Unit
     - Instances
     - Plan
     - Run 001, 4 lanes
     - Run 028 (commit 2970f18), 2 lanes
   * - Transform engine
     - ``u_fft``
     - 22,000
     - 33,236
     - 33,879
   * - Crossbar
     - ``u_crossbar``
     - 3,000
     - 4,524
     - 3,834
   * - Lanes
     - ``g_lane[*].u_lane``
     - 6,000
     - 16,788
     - 8,711
   * - Peak unit
     - ``u_peak``
     - 7,000
     - 17,306
     - 18,074
   * - Capture and code loader
     - ``u_capture``, ``u_code_load``
     - 3,000
     - 962
     - 518
   * - Sequencer, ring, clock gates, reset synchronizers
     - ``u_sequencer``, ``u_ring``, ``u_gate_*``, ``u_reset_sync*``
     - 2,000
     - 1,336
     - 1,570
   * - Macro ports
     - ``u_spectrum_*``, ``u_work_*``, ``u_code_0``, ``u_code_1``
     - 7,000
     - 4,908
     - 8,884
   * - Top level
     - no unit prefix
     - none
     - 1,872
     - 9,987
   * - Macros
     - ``u_*/u_macro``
     - 10
     - 10
     - 10
   * - Total
     -
     - about 50,000
     - 80,942
     - 85,467

.. end generated table: placed-instances

Synthesis at 2 lanes gives 71,808 cells in run 028, and the back end adds
13,649 standard cells to them. The hold repairs after placement, after the
clock tree and in the route stage inserted 8,389 hold buffers in that run,
and the targeted ECO's two hold rounds 612 (490 and 122) beside their
endpoints; beside these the back end adds the clock-tree, port and repair
buffers, tie cells, scan lockup latches and the owner multiplexers.
Run 001 gives the reasons for the excess of the transform engine, the lanes
and the peak unit over the plan.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Samples a snapshot
     - 4,096
     - 1 ms at 4.096 Msps
   * - Spectrum store
     - 4 x 256 x 128 bits
     - 4,096 points of 32 bits
   * - Work buffers
     - 2 x 2 x 256 x 128 bits
     - 2,048 points each; 4,096 together for the forward pass
   * - Code store
     - 2 x 256 x 64 bits
     - 2,048 bins of 16 bits
   * - Forward transform
     - 6 x (1,024 + D) cycles
     - one butterfly a cycle
   * - Hypothesis, 4 lanes
     - about 6 x (512 + D)
     - combine overlaps pass 6
   * - Largest pass output
     - below 23,200
     - 4 sqrt 2 x 4,096
   * - Largest key exponent
     - 66
     - 30 + 2 x 18
   * - Status resend hold-off
     - 256 cycles
     - over twelve ring periods of 20 ns
   * - Clock insertion at SS
     - at most 500 ps at every ``clk`` register
     - about half the period, so that 5% OCV on the unshared part of two
       branches costs at most 25 ps
   * - Clock skew at SS
     - at most 48.8 ps across every ``clk`` register
     - 5% of the period, the port-register window of sign-off, held across
       the whole tree so that no branch needs its own hold margin
   * - Port-register window
     - within 48.8 ps of the mean arrival, at every corner
     - 5% of the period; the tree stage leaves 20 ps of it to routing
   * - Macro clock lead at FF
     - 30 ps ahead of the wrapper's registers at least
     - the fakeram's 50 ps input hold, less a hold buffer or two (about
       20 ps) beside its pins; at SS the lead is about 60 ps, taken from
       write paths with most of a cycle to spare
   * - Ring clock at ``u_ring``
     - within 10 ps of ``clk`` at SS and FF
     - mode shift times both clocks together; the crossings also get a
       70 ps minimum delay in the flow
   * - Hold margin before routing
     - 10 ps at FF after the tree
     - covers the routed clock wires against their estimate
