Nantong-ACQ interface
=====================

This document gives everything that you see at the ports of ``nantong_acq``:
the ports, the three streaming interfaces, the register ring with its fields,
the report word, and what happens wherever two requests meet on one resource.
The arithmetic behind the reports is in the specification.

Ports
-----

Every input is driven by a BUFx2 cell and every output loads 10 fF. Budgets
count from the mean clock arrival at the port registers, and every port has a
register next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north, middle
     - Core clock, 976.5625 ps
   * - ``rst_n``
     - in
     - 1
     - north, middle
     - Core reset, active low, asynchronous assertion
   * - ``smp_valid``
     - in
     - 1
     - west
     - A sample beat is offered
   * - ``smp_data``
     - in
     - 32
     - west
     - Eight samples of 2-bit I and Q
   * - ``smp_ready``
     - out
     - 1
     - west
     - The block takes the beat offered in this cycle
   * - ``code_valid``
     - in
     - 1
     - north
     - A code beat is offered
   * - ``code_data``
     - in
     - 64
     - north
     - Four code bins of 8-bit I and Q
   * - ``code_ready``
     - out
     - 1
     - north
     - The block takes the code beat offered in this cycle
   * - ``res_valid``
     - out
     - 1
     - north
     - A report beat is offered
   * - ``res_data``
     - out
     - 64
     - north
     - One hit of the report
   * - ``res_ready``
     - in
     - 1
     - north
     - The fabric takes the report beat offered in this cycle
   * - ``ring_clk``
     - in
     - 1
     - north
     - Ring clock, 20 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - Ring reset, active low, synchronous to ``ring_clk``
   * - ``ring_si``
     - in
     - 1
     - north
     - Ring serial input
   * - ``ring_upd``
     - in
     - 1
     - north
     - Ring update strobe
   * - ``ring_so``
     - out
     - 1
     - north
     - Ring serial output
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     - north
     - Test mode, 0 in function
   * - ``scan_in``
     - in
     - 16
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - north
     - Scan chain outputs, undefined in function

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Mode
     - Input and output delay
   * - ``smp_*``
     - ``func``
     - 380 ps
   * - ``code_*``
     - ``func``
     - 500 ps
   * - ``res_*``
     - ``func``
     - 480 ps
   * - ``ring_*``
     - ``func``
     - 8 ns, against ``ring_clk``
   * - other ports
     - ``func``
     - 488 ps
   * - every port
     - ``shift``
     - 4 ns, both clocks at 10 ns

Streaming interfaces
--------------------

The three streams are valid/ready interfaces on ``clk``. A beat is
transferred on a rising edge at which valid and ready are both high. A source
holds valid high and its data unchanged until the beat is transferred. The
block never lowers ``res_valid`` or changes ``res_data`` before the transfer.
The block's ready outputs do not depend on the valid inputs in the same
cycle.

Samples
~~~~~~~

A snapshot is 512 beats. Beat b carries samples 8b to 8b+7, sample j in bits
``4j+3:4j``, with I in bits ``4j+1:4j`` and Q in bits ``4j+3:4j+2``. Each value
is sign and magnitude: 00 is +1, 01 is +3, 10 is -1 and 11 is -3.

``smp_ready`` is high while the block is idle with the enable field set, and
while it captures, until beat 511 is taken. It then stays low through the
forward transform and the search of every satellite of the snapshot, until
the last satellite's last report beat has been taken. With the enable field
set, it rises again within four cycles of the edge that takes the last report
beat. The capture buffer can therefore leave ``smp_valid`` high with the
next snapshot's first beat at any time, and no beat is taken into a spectrum
that is still in use.

Code spectra
~~~~~~~~~~~~

A satellite's code spectrum is 512 beats. Beat w carries code bins 4w to
4w+3, bin p in bits ``16p+15:16p``, with I in the lower and Q in the upper
byte, two's complement. Code bin i (0 to 2,047) holds the code's spectrum at
frequency (i - 1,024) kHz, not in the usual FFT order: bin 1,024 is the code's
zero frequency, and bin 0 is -1,024 kHz. The lanes conjugate the bins
themselves.

``code_ready`` is high only in the code-load step of each satellite: after
the forward transform has ended (first satellite) or after the previous
satellite's last report beat has been taken (later satellites), until beat
511 is taken. It rises within four cycles of the edge that takes the previous
satellite's last report beat. It is low during capture, the forward
transform, the search and the report.

Reports
~~~~~~~

Each satellite produces four report beats, rank 0 (the best hit) first.

.. list-table:: Report word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - satellite
     - Satellite number within the snapshot, from 0
   * - 55:54
     - rank
     - 0 for the best hit to 3
   * - 53:47
     - hypothesis
     - Hypothesis index h, 0 to 83
   * - 46:42
     - doppler
     - Doppler offset in bins of 1 kHz, -10 to +10, two's complement
   * - 41:40
     - phase
     - Lobe phase k: the lower lobe was added at k x 90 degrees
   * - 39:29
     - code_phase
     - Code phase tau, 0 to 2,047, in steps of 1/2.048 MHz
   * - 28:23
     - zero
     - Always 0
   * - 22:16
     - exponent
     - Key exponent e
   * - 15:0
     - mantissa
     - Key mantissa

Hypothesis h stands for Doppler offset (h div 4) - 10 and phase h mod 4, and a
satellite searches hypotheses 0 to H - 1 for its configured count H. The key
``{exponent, mantissa}`` is the hit's scaled magnitude; a larger key is a
stronger hit.

Hits are ranked by the larger key, then the lower hypothesis index, then the
lower code phase. This order is total, so the report of a snapshot is the same
whatever order the transform delivers its points in. With a code spectrum of
all zeros every key is 0, and the report holds hypothesis 0 at code phases 0,
1, 2 and 3.

``res_ready`` can be held low for any time. The report beat waits, and the
block waits with it: the next satellite's code load does not start until the
last beat of the report has been taken.

Register ring
-------------

The block's segment of the chip's ring is a 64-bit shift register on
``ring_clk``. At each rising edge with ``ring_rst_n`` high:

- with ``ring_upd`` low, the segment shifts: bit 0 takes ``ring_si`` and every
  other bit takes the one below it. ``ring_so`` is bit 63.
- with ``ring_upd`` high, the segment does not shift. If bit 31 is set, bits
  30:0 are written into the configuration. Then bits 63:32 take the newest
  status received from the core and bits 31:0 the configuration, with bit 31
  clear.

To write a configuration word C, shift in 64 bits, the last 32 of them C from
bit 31 down to bit 0, with bit 31 set, and raise ``ring_upd`` for one edge.
The status and configuration are then shifted out on ``ring_so``, status bit
31 first. To read without writing, leave bit 31 clear.

.. list-table:: Configuration, ring bits 31:0
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 31
     - write
     - 0
     - Write bits 30:0 at the update; reads as 0
   * - 30:17
     - zero
     - 0
     - Write as 0
   * - 16
     - enable
     - 0
     - Take snapshots
   * - 15:8
     - satellites
     - 1
     - Satellites a snapshot, 1 to 255; 0 is taken as 1 and reads back as 0
   * - 7
     - zero
     - 0
     - Write as 0
   * - 6:0
     - hypotheses
     - 84
     - Hypotheses a satellite, 1 to 84; 0 and values over 84 are taken as 84
       and read back as written

.. list-table:: Status, ring bits 63:32
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 35:32
     - state
     - 0 idle, 1 capture, 2 forward transform, 3 code load, 4 search, 5 report
       (from the end of the last hypothesis, the merge included)
   * - 42:36
     - hypotheses
     - Hypotheses of the current satellite whose last pass has ended
   * - 50:43
     - reported
     - Satellites of the current snapshot whose report has been taken
   * - 58:51
     - snapshots
     - Snapshots completed since reset, modulo 256
   * - 62:59
     - exponent
     - Forward block exponent E_f of the current snapshot, 0 from its first
       sample beat until its forward transform has ended
   * - 63
     - zero
     - Always 0

The reported field restarts at 0 when a snapshot's first sample beat is
taken, and the hypotheses field when a satellite's first code beat is taken.
Status reaches the ring through a four-phase crossing, so a read returns a
status that the core held, never a torn word, and never an older one than the
previous read returned, apart from the 0 after a ring reset. The newest
status arrives within eight ring periods (160 ns) of its last change, because
a change just after a send waits for that transfer's acknowledge. After a core
reset the core sends nothing for 256 cycles, and the current status arrives
within eight ring periods of the end of that hold-off.

Configuration takes effect in the core within four ring periods (80 ns) of
the update. A transfer's handshake takes six ring periods from its start, and
an update that comes while the previous one is still running waits for it and
takes effect within seven ring periods (140 ns) of the update. During a core
reset the transfer waits for the release, and the update then takes effect
within seven ring periods of the release. The core uses the configuration as
follows.

- The satellite count is copied when the first sample beat of a snapshot is
  taken, and the hypothesis count when the first code beat of a satellite is
  taken. An update during a snapshot or a search changes nothing until the
  next snapshot or satellite.
- The enable field is read only while the block is idle: clearing it stops
  the block after the current snapshot.

Resets
------

Each clock domain has its own reset, and either can be asserted alone. Each
side's request to the other is cleared as soon as its own reset is asserted,
so the core never takes a configuration from a ring that has not been reset,
and the ring never takes a status from a core that has not been reset.

At power-up, assert both resets. Keep ``ring_rst_n`` low until ``ring_clk``
has given at least one rising edge, because the ring's contents are undefined
until then. You can release the two resets in either order.

``rst_n`` (core) is asserted asynchronously and released through a two-stage
synchronizer. From the moment it falls, ``smp_ready``, ``code_ready`` and
``res_valid`` are low, so no transfer completes on an edge at which the core
is in reset. The snapshot, spectrum, search and any unfinished report are
lost. The core's configuration returns to its reset values (enable clear), and
the core then asks the ring for the configuration again, so with the ring
configured the block is enabled again within five ring periods (100 ns) of
the release and takes the next snapshot from its first beat. A beat offered
in the first cycle after the release waits until then. Every status field
restarts at 0. With ``test_mode`` high, ``rst_n`` bypasses the synchronizer,
and a reset that spans a single ``clk`` edge is enough.

``ring_rst_n`` is sampled on ``ring_clk``. The segment resets on the first
edge at which it is low, and shifts on the first edge at which it is high
again, so a master can shift from that edge on. ``ring_so`` is low while the
segment is in reset. The shift register returns to 0, and the configuration
held in the ring to its reset values. The core keeps the configuration that it
last took, and the search goes on. After the reset the ring asks the core for
its status again. An update on one of the first three ``ring_clk`` edges after
``ring_rst_n`` rises reads status 0. From the fourth edge on, a read returns
the current status even if it has not changed, or, while the core's 256-cycle
hold-off after its own reset runs, from the fifth edge after the hold-off. To
make the ring's configuration match the core's again, write it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Sample beats while the block is not capturing
     - ``smp_ready`` is low; the beat waits in the capture buffer. No beat is
       dropped or taken twice.
   * - Code beats before the spectrum is ready
     - ``code_ready`` stays low until the forward transform has ended; the
       beat waits.
   * - Code beats during a search or report
     - ``code_ready`` is low; the next satellite's code is taken after the
       report's last beat.
   * - ``res_ready`` held low
     - The report beat is held with its data; the block stalls before the
       next satellite.
   * - A ring update during a search
     - Taken by the core at once; used from the next satellite (hypotheses)
       or snapshot (satellites, enable).
   * - ``rst_n`` in mid-transfer
     - No transfer completes from the first edge at which ``rst_n`` is low.
       Partial snapshots, code spectra and reports are discarded.
   * - ``ring_rst_n`` in mid-shift
     - The bits shifted so far are lost. The core and the search are not
       disturbed, and an update reads status 0 until the core's status has
       arrived again (see `Resets`_).
   * - A configuration update that has not taken effect when ``ring_rst_n``
       falls
     - The core may not take it. This can happen to an update on one of the
       last two ``ring_clk`` edges before ``ring_rst_n`` is low. For an update
       that waits for a running transfer, it can happen until seven ring
       periods after the update, and for an update made during a core reset,
       until seven ring periods after the release. A configuration is taken
       whole or not at all, so write it again after the reset.
   * - An access in the first cycle after ``rst_n`` rises
     - Held off until the configuration has arrived again; then taken.
   * - A shift on the first ``ring_clk`` edge after ``ring_rst_n`` rises
     - Taken.
   * - Equal keys in the peak unit
     - The lower hypothesis index ranks first, then the lower code phase.
   * - Snapshot samples and the status word
     - The status counts are updated with the events that they count; their
       order within one cycle is free.
