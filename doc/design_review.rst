Nantong-ACQ design review
=========================

The plan was reviewed against the requirements by reviewers who had no part in
it, each working concrete cases through it by reading and calculation. Every
finding below was shown with its failing case, and the specification carries
the fix. The last column names the test or run that shows the finding closed;
a run named there is a ``+test=`` run of the top-level testbench unless it
says otherwise. A second review of the plan, made later by reading alone,
added DR-15 to DR-18.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Configuration crossed on a single toggle. A ring reset mid-search clears
       the toggle and the shadow, and the core loads an all-zero
       configuration. A core reset alone after an even number of updates
       never reloads.
     - serious
     - Four-phase request and acknowledge with the data held. The core takes
       configuration only on a rising request and asks for a resend after its
       own reset.
     - ``reset_ring`` (ring reset mid-search, reports equal the model);
       ``reset_core`` (core reset after an odd and an even number of updates,
       next search equals the model)
   * - DR-2
     - Status toggled into the ring without acknowledge is lost when it
       changes twice within a ring period, and torn when changes come 20 to
       60 core cycles apart.
     - serious
     - Four-phase request and acknowledge. After each acknowledge the core
       sends the newest status if it has changed.
     - ``status`` (final status after the last satellite, every status read
       in a burst is one the core held)
   * - DR-3
     - ``smp_ready`` from a synchronously reset register is still high on the
       first edges of a reset, so a beat is counted as taken while the
       capture unit resets.
     - serious
     - Reset synchronizer of two asynchronously cleared flip-flops, off the
       scan chains. Its output gates ``smp_ready``, ``code_ready`` and
       ``res_valid`` after their port registers. The reset paths are bounded
       with ``set_max_delay``.
     - ``reset_core`` (``rst_n`` at several offsets from the clock edge on
       each port, no transfer at an edge in reset, an access in the first
       cycle after release); continuous check in every run
   * - DR-4
     - With an asynchronous release through two synchronizer stages, the ring
       drops the first one or two bits that the master shifts after
       ``ring_rst_n`` rises.
     - serious
     - ``ring_rst_n`` is synchronous to ``ring_clk`` within the ring budget,
       and the ring shifts on the first edge after it is high.
     - ``reset_ring`` (a configuration shifted from the first edge after the
       release and read back)
   * - DR-5
     - Clock gates inserted by synthesis tie their test enable low, so a
       stage whose enable is itself shifting is not clocked in shift and the
       chain flush fails.
     - serious
     - The scan script connects the test enable of every clock gate to
       ``scan_en``. The floorplan and scan check fails on any gate whose test
       enable is connected elsewhere.
     - Scan shift simulation through the 16 chains on the routed netlist; the
       scan check's test on a netlist with one gate's test enable tied low
   * - DR-6
     - With ``scan_en`` held at 1, the timer passes no clock through the ICG;
       held at 0, scan paths vanish. Shift hold misses appear only at
       sign-off.
     - minor
     - The flow repairs with one SDC that leaves ``scan_en`` and
       ``test_mode`` free. Sign-off reads the two mode SDCs.
     - ``signoff`` timing in mode ``shift`` at the fast corner
   * - DR-7
     - Keepers that keep the incumbent on a tie report the code phases in
       arrival order, which is digit-reversed, where the model gives 0, 1, 2,
       3.
     - minor
     - Keepers and merge compare one total order: scaled magnitude, then
       hypothesis index, then code phase.
     - ``ties`` (an all-zero code spectrum, and exact ties across hypotheses
       and code phases); ``plateau`` (equal keys in two keepers across four
       hypotheses)
   * - DR-8
     - The plan reported only after 84 hypotheses, so a ten-hypothesis
       workload never reports. With code sent during the forward transform
       the window holds the transform, 3,954 cycles a hypothesis against
       3,900.
     - serious
     - A configured hypothesis count (1 to 84, in search order).
       ``code_ready`` low until the forward transform ends. The figure counts
       from the last code beat to the first report beat.
     - ``workload`` (``FIGURE hypothesis_cycles`` under the locked goal);
       continuous check that ``code_ready`` is low during capture and the
       forward transform
   * - DR-9
     - Code spectra in the usual FFT order put -1,024 kHz at each lobe's
       centre, so no hypothesis correlates.
     - minor
     - Code bin i holds frequency (i - 1,024) kHz, stated in the interface
       document and used by the model and the testbench.
     - ``workload`` (satellite at known code phase, Doppler and phase, report
       equal to the model and to the injected values)
   * - DR-10
     - SRAMs alone dissipate 0.95 W/mm2. With one feed point a bump on a
       checkerboard, the static drop is about 5.4% against 2.4%.
     - serious
     - Dense interleaved M8 and M9 mesh, M7 straps in every free band, feeds
       on each net's own M9 straps under an assumed 25 um pad, grid checked at
       the floorplan with the SRAM power and the cells' estimate.
     - IR estimate at the floorplan stage; ``signoff`` ir on every routed
       database
   * - DR-11
     - The row slots cannot hold engine, crossbar and lanes (93% before the
       growth from scan netlist to route). A1 and B0 turned their pinless
       sides to the engine.
     - serious
     - Lanes in the north band beside the code store, twiddle ROMs and
       multipliers above A and B, slots sized to at most 60% local density,
       A1 (MY) and B0 (R0) facing the engine.
     - Placement density map and layout picture of the first placement; the
       floorplan check of macro orientation and keep-outs
   * - DR-12
     - Whole M7 band periods of 19.2 um make the outline jump, so 52%
       utilization cannot be held.
     - serious
     - Periods of 150 tracks with 50 reserved, any die width that is a whole
       number of track triples, and a final partial period reserving a third
       of its tracks.
     - The M7 check on the routed database; the utilization figure at RTL
       freeze
   * - DR-13
     - A vertical M9 strap through a checkerboard bump column runs under VDD
       and VSS bumps alike, so a VSS feed would sit on VDD metal.
     - minor
     - Interleaved VDD and VSS M9 straps, each pad feeding only its own net's
       straps.
     - ``signoff`` ir with ``power.sources`` on each net's own wires
   * - DR-14
     - The size split left out 2,404 macro port registers and 3,756 to 6,260
       hold buffers.
     - minor
     - The split counts them, and the lane count is set from the placed
       instance count.
     - Placed instance count in the first placement's run record
   * - DR-15
     - Nothing ended a snapshot. With the next snapshot waiting, new beats
       overwrite spectrum words while a later satellite of the snapshot still
       needs them.
     - serious
     - A configured satellite count a snapshot. ``smp_ready`` is low from
       beat 512 until the last satellite's last report beat is taken, and
       ``code_ready`` is high only in each satellite's code-load step.
     - ``multi`` (two satellites with the next snapshot offered at once, both
       snapshots equal the model; continuous check that no beat is taken
       early)
   * - DR-16
     - A configuration that arrives during a search had no defined time of
       effect, so a new hypothesis count could end the search early or run it
       past hypothesis 83.
     - serious
     - The sequencer copies the satellite count at a snapshot's first beat
       and the hypothesis count at a satellite's first code beat, and uses
       the copies to the end.
     - ``doppler`` (an update to 84 hypotheses during satellite 0's search of
       4 acts only from satellite 1)
   * - DR-17
     - After a core reset, the acknowledge of a status request from before the
       reset can be taken as the acknowledge of the first new request, so the
       new status never reaches the ring.
     - serious
     - The status data register has no reset. After a core reset the request
       stays low for 256 cycles, longer than the ring takes to acknowledge
       and release a stale request, and the current status is then sent
       unconditionally.
     - ``status`` (core reset while a status request is in the ring's
       synchronizer, later read equals the core's state)
   * - DR-18
     - A ring reset alone clears the received status, and the core sends
       status only when it changes, so the ring can return the reset value
       for as long as the core waits.
     - serious
     - After its reset the ring asks the core for its status, and the core
       sends it even if unchanged.
     - ``reset_ring`` (status read after a ring reset alone equals the core's
       unchanged status)

Changes after RTL freeze
------------------------

The RTL was frozen at commit c2c9067. Each later change rests on a report of
run 013, ``make signoff`` on commit a9c222a (RC-1 to RC-3), or of run 015
(RC-4), and is listed here with that reason. Synthesis figures come from ``make synth``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - ID
     - Reason
     - Change
     - Covered by
   * - RC-1
     - Setup in mode func at SS misses by 58.7 ps from
       ``u_sequencer/spec_owner[1]_reg`` to
       ``u_spectrum_0/port_wdata[19]_reg``. The one owner register selects
       the requests and write data of all four spectrum banks, which stand
       apart along the macro row, through five levels of buffers (72, 76 and
       59 loads). In synthesis each owner bit reached 1,228 gates in four
       banks.
     - The sequencer registers one copy of the owner for each bank, and each
       copy selects the requests and write data of its own bank. In
       synthesis each copy reaches about 309 gates of one bank.
     - Testbench runs; ``signoff`` equiv and rtl against the netlist after
       global placement; setup of the next routed run
   * - RC-2
     - The next control registers with the same cause pass by little.
       ``u_crossbar/tag_group[4]_reg`` selects the second-half points of both
       lanes through four levels of buffers (35 loads on one), +1.3 ps to
       ``u_crossbar/lane_lower[63]_reg``. ``u_crossbar/lane_phase[0]_reg``
       turns the lower lobe of both lanes, +15.2 ps to
       ``g_lane[1].u_lane/sum_re[15]_reg``.
     - The crossbar keeps one copy of the second-half mark and one copy of
       the phase for each lane.
     - Testbench runs; ``signoff`` equiv and rtl against the netlist after
       global placement; setup of the next routed run
   * - RC-3
     - ``signoff`` rtl found no partner for 42 register bits that synthesis
       had removed (run 013's ``[[retimed]]`` list). Bits 3:0 of the lanes'
       saved sum rows are never read: the carry row is zero there, so they
       reach neither the rounded bits 25:8 nor a carry into them. Bit 0 of
       row 0 of the butterfly's multiplier rows is never read: rows 1 to 3
       are zero in bit 0, so it is bit 0 of the product, below the kept bits
       29:14, and carries nothing. The code-phase point of keepers 1 to 3 and
       of their candidates is constant: keeper m takes only stream point m.
     - The lanes save bits 25:4 of both rows. The butterfly registers its
       rows without that bit. Keepers 1 to 3 hold no point, and keeper 0
       holds its points beside its entries. Assertions check the zero bits
       of the lane and butterfly rows in every run. None of the three was a
       fault in the function.
     - Testbench runs with the assertions; ``signoff`` rtl against the
       netlist after global placement, which finds a partner for every
       register

   * - RC-4
     - Run 015 (``make signoff`` on commit 0fa2d2f, ECO=0): setup
       in mode func at SS misses by 104.5 ps from ``u_fft/pk_data[29]_reg``
       to ``u_peak/s1_carry[113]_reg``. The engine's one write-data register
       feeds the eight work and spectrum banks along the macro row and the
       peak unit's squares above the engine; the path crosses three wire
       buffers (325 ps) before 520 ps of square and carry-save logic, and 46
       of the 51 worst paths at global route end in the peak unit's first
       stage. In run 016's flow on the RTL before this change, the global
       routes read -281.9 ps before repair.
     - The peak unit registers the point word, its valid, word, hypothesis
       and exponent in a stage 0 of its own and squares them a cycle later.
       The drain also waits for stage 0. The unit's latency grows by one
       cycle. Synthesis: +150 flip-flops and one clock gate in the peak
       unit, 364 cells fewer in all, the same area.
     - Testbench runs, coverage and mutants; ``signoff`` equiv and rtl
       against the netlist after global placement; global route of a
       scratch flow through the tree stage on this RTL, which read -53.3 ps
       before repair (worst path in the crossbar and lanes, none in the peak
       unit) and -9.4 ps after the route stage's two repair rounds

The synthesis figures below are from ``synth_cells.txt`` of run 013 and of
``make synth`` on these changes. RC-3 changes no flip-flop count, because
synthesis had removed those bits before. The copies of RC-1 and RC-2 add ten
flip-flops. The rest of the cell difference lies in the peak unit (+227),
the lanes (+86) and the crossbar (-73), whose logic ABC mapped afresh, and
was not traced further.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Run 013
     - After RC-1 to RC-3
   * - Cells
     - 71,849
     - 72,133
   * - Flip-flops
     - 8,921
     - 8,931
   * - Flip-flops in sequencer, ring and gates
     - 316
     - 322
   * - Flip-flops in the crossbar
     - 814
     - 818
   * - Cell area (um2)
     - 8,711.1
     - 8,731.9
   * - Scan flip-flops in 16 chains (global placement)
     - 8,917
     - 8,927
