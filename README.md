# Nantong-ACQ

Nantong-ACQ is the dual-sideband FFT acquisition engine of a multi-constellation
GNSS receiver. It captures a 1 ms snapshot of 4,096 complex 2-bit samples,
transforms it once into a 4,096-bin spectrum with a block-scaled radix-4 FFT,
and then searches up to 84 hypotheses (21 Doppler offsets times 4 lobe phases)
for each satellite: it adds the lower BOC(1,1) sidelobe to the upper one,
multiplies by the conjugate code spectrum, runs a 2,048-point inverse FFT and
keeps the four strongest hits. It is one flat block, `nantong_acq`, in ASAP7 at
1.024 GHz with ten fakeram macros.

![Routed nantong_acq, run 008](doc/layout.png)

The picture is the GDS of run 008, routed with no violation (277.056 x
173.160 um; M3 red, M4 blue, M5 green, M6 orange, M7 violet; drawn by
`flow/layout_image.py` and reduced to 640 pixels): the logic fills the north
band, and the south half holds the eight macros, crossed by M5 to M7 wires
and straps. The fakeram macros are empty black boxes in the GDS.

## Targets and results

The figures come from `make signoff ECO=0` on run 008 (flow of commit
5991a28 plus the ECO switch, landed in bb8e20c; RTL of c2c9067), except the
one-point-a-bump drop (run 009, same database). The flow at the head of
`main` has changed since (placement, clock tree and ECO; runs 009 and 010)
and has been run only to the clock tree, so no sign-off figure comes from it
yet. The run 008 sign-off is
`signoff run signoff/nantong_acq.toml` with every check, the three power
runs and the own checks, on the routed database without the timing ECO.
The verdict is SIGNOFF FAIL on slack, clocks and electrical; 25 checks pass.
Every miss is listed in `signoff/pending`.

| Target | Requirement | Measured (run 008) | Source | State |
|---|---|---|---|---|
| Core clock | 976.5625 ps, setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty | WNS -63.6 ps, 55 of 19,198 endpoints | `signoff` slack | open (pending) |
| Hold | met at every corner, fakeram's 50 ps input hold | func: -90.0 ps at FF (501 endpoints); shift: -148.7 ps at SS, -110.3 ps at FF | `signoff` slack | open (pending) |
| Clock quality | slew at most 60 ps at TT; port registers near the mean arrival | 194.55 ps (220 of 8,927 pins); port skew 77 ps against 48.8 ps | `signoff` clocks | open (pending) |
| Slew and port buffers | Liberty and SDC limits; a buffer at every port | 400 pins over 320 ps on one tie net; 11 ports unbuffered | `signoff` electrical | open (pending) |
| Throughput | `hypothesis_cycles - 250 x (4 - lanes)` at most 3,900 | 3,764.2 cycles at 2 lanes, so 3,264.2 | `signoff` goals | met |
| Lanes | 2 or 4, nearest 50,000 placed instances | 2 | runs 001 to 003 | decided |
| Placed instances | about 50,000 | 81,007 routed (80,997 cells and 10 macros; taps and fill left out) | `make block-report` | over the estimate, see run 001 |
| Outline | rectangular, 1.6:1, 52% utilization | 277.056 x 173.160 um, 51.6% routed; at 52% the routed area gives 275.712 x 172.320 um | `make block-report`, `check_floorplan.py` | met within 1%; figure for the lock given |
| Routing | signals M1 to M7, a third of M7 reserved, M8 and M9 power only | 0 violations, opens or shorts; 1,443 of 4,329 M7 tracks reserved and empty; M8 and M9 power only | `signoff` routing, `check_floorplan.py`, `make m7-check` | met |
| DRC, LVS | the kit's deck clean | pass (258 rules on 101 of 504 windows; LVS traced to cell pins, no device deck) | `signoff` drc, lvs | met |
| SLVT share | at most 28% of cells | 19.0% (15,384 of 80,997) | `make block-report` | met |
| Gated flip-flops | at least 92% | 96.6% (8,620 of 8,921) | `make block-report` | met |
| Static IR drop | at most 2.4% | 1.52% VDD, 2.00% VSS with feeds over the straps under each pad; one point a bump: 3.38% VDD and 3.08% VSS on the same routed database (run 009) | `signoff` ir; `signoff --only ir` on the configuration of `flow/one_point_sources.py`, read by `flow/ir_one_point.py` | met as fed; one point a bump open (pending) |
| Idle and capture power | at most 12% and 18% of the workload's standard-cell power | standard cells: idle 2.60 mW, capture 2.60 mW, workload 28.44 mW (9.1% and 9.1%); macros 65.8 mW in every run | `signoff --only power` per workload, `make power-ratios` | met |
| Scan | 16 chains, every ICG's SE on `scan_en` | 16 of 16 chains flushed on the routed netlist (557 or 558 flops each); `check_scan` passes on the final database | `make shift-sim`, `make check` | met in function; shift hold open |
| Control outputs after reset | never unknown | known after reset | `make four-state` on the synthesized netlist | met on the synthesized netlist |
| Bench | reports equal the model | 15 of 15 items | `signoff` bench | met |
| Logic | final netlist equals the synthesized one and the RTL | equiv and rtl pass (rtl: 420 of 29,458 points on random runs); gatesim 22 of 22 | `signoff` | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `signoff` mutants | met |
| Coverage | 90% of lines and branches | met (3 of 3 items) | `signoff` coverage | met |

## Status

Closed: the specification, interface and review table; the reference model
and its cases; the RTL at 2 lanes, whose testbench runs all pass against the
model; mutants and coverage, both in CI; constraints by mode; the flow from
synthesis to GDS and the views (clock tree, routing to zero violations, fill,
GDS through KLayout, abstract and one timing view a corner); `make signoff`
end to end; the project's own scripts, each seen to fail on its bad inputs.

RTL freeze is declared at the RTL of commit c2c9067, unchanged since: later
RTL changes need a reason from a report, a review or a failing test. The
routed block of run 008 has 10,845.8 um2 of standard cells (signoff's
`cell_area_um2` 10,846) and fills the outline in use, 277.056 x 173.160 um
(47,975 um2, 1,443 M7 track triples wide), to 51.6%. At 52% and 1.6:1 with a
whole number of M7 track triples, the routed area gives 275.712 x 172.320 um
(47,510.7 um2, 1,436 triples): that is the outline figure for a goal on
`die_area_um2`.

Open, each in `signoff/pending` with its figure:
- `make signoff` has run end to end only with `ECO=0` on run 008's database,
  where earlier stages had been built step by step, not from a clean
  checkout. On a new machine with an empty build folder, run 010 rebuilt
  synthesis to the clock tree from the committed files in about 17 minutes;
  routing, the ECO and sign-off of the present flow take about five hours
  more (runs 008 and 009) and have not run.
- Timing: setup -63.6 ps at SS, hold -90.0 ps in mode func and -148.7 ps in
  mode shift (run 008, no ECO). The ECO in the flow now repairs on the
  extracted wires and routes every signal net again, since the incremental
  detailed route read about 950,000 violations at 30% of its first pass
  (run 008). On run 008's database it reached setup +82.0 ps and hold
  -31.1 ps on the global-route estimate before its detailed route, which was
  cut off when the machine was replaced (run 009). No routed ECO result and
  no sign-off of it exist.
- Hold in mode shift: the ring's configuration registers (ring_clk) into the
  cfg registers' D pins (clk). The clock tree now delays the ring clock at
  its entry until it reaches u_ring within 3.4 ps of the core clock (run 010,
  placement estimate); not yet routed or signed off.
- Clock slew at TT (194.55 ps against 60 ps) and port skew (77 ps against
  48.8 ps) in run 008. The tree now splits every leaf net over 45 ps of
  estimated slew (53 nets in run 010); the port skew is not addressed: the
  earliest port registers sit 99 to 105 ps before the mean on the estimate,
  and the clk skew there is 170.8 ps.
- Tie fanout and port buffers: placement now gives each tie cell a handful
  of loads (393 tie cells) and each port a buffer (199), run 010; not yet
  routed or signed off.
- IR drop with one point a bump: 3.38% VDD and 3.08% VSS on run 008's routed
  database (run 009), against 2.4%. Each bump fed over the straps under its
  pad gives 1.52% and 2.00%, the signed-off figures.

The figures in this file come from run 008 unless a row names another run.

Known weaknesses, listed and not yet fixed:

- The case `weak` shows the block-scaled transform finding a satellite that
  an unscaled 8-bit transform loses, but that 8-bit variant saturates and
  misses every case, not only the weak one.
- The flow SDC gives `scan_en` and `test_mode` a ten-cycle multicycle to core
  flip-flops. It serves repair only, since the mode SDCs hold both ports by
  case analysis, and no testbench assertion backs it.
- The synthetic satellites delay the code but not the subcarrier, which a real
  BOC(1,1) signal would. The worst loss from that is about 0.7 dB.
- The block is 81,007 instances routed against the plan's estimate of about
  50,000 (run 001 gives the split by unit).
- The clock tree has about 200 ps of skew at SS between branches. Grouping the
  chains halved the hold buffers it caused, but the ungated registers and the
  gated branches are not balanced against each other.
- Four mutants survive, and reasoning and a simulation of the port outputs
  show that none can change them. Mutant 6 (a gather register's hold path
  inverted) flips the register on every idle edge, but every read comes an
  even number of edges after a load. Mutant 24 keeps the peak unit's clock
  gate open between satellites, where it is idle, so it costs power only.
  Mutant 99 loads `pk_hypothesis` a cycle later, long before its first use.
  Mutant 105 lets `lane_phase` follow the hypothesis register before the first
  start, when the lanes ignore it.
- The four-state run uses the synthesized netlist, because Icarus does not
  read the twiddle package's unpacked-array constants, and there `scan_out`
  is tied low. On the stitched netlist `scan_out` follows the chain tails,
  which have no reset, and the interface calls it undefined in function.
- The shift simulation is zero-delay. Shift timing is left to `signoff` in
  mode `shift`.
- In run 008 the routing stage's own timing report (`route_report.txt`) read
  the global-route estimate, not the extraction, since `extract_parasitics`
  does not annotate the timer. `route.tcl` now reads the SPEF back, as the
  ECO, views and clock report do, but no routing has run with it yet.
- signoff's rtl check rests on a `[[retimed]]` list of the 42 register bits
  that synthesis removed, written out from the check's own report for this
  netlist. Why synthesis could remove each was not traced, and a new
  synthesis needs the list made again.
- The DRC deck ran on 101 of the die's 504 windows, as signoff draws them.
- The idle and capture runs read the same standard-cell power (2.60 mW); the
  capture run's own activity was not looked into. The fakeram models give
  65.8 mW in every run, which dominates the block's power.
- The layout picture is drawn from the GDS, where the fakeram macros are
  empty black boxes, so the macros show only as areas under the straps.

## Using the repository

The tools are those installed on the build machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, and ImageMagick to reduce the pictures in `runs/`. The project also needs the machine's `signoff` command, which is the
project's sign-off: only its `SIGNOFF PASS` is signed off.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: sign-off lock, design, bench, coverage and mutants on the RTL, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan checks |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement with scan stitching, repair and detailed placement |
| `make cts`, `make route`, `make eco` | The clock tree with its clock report, routing, and the timing ECO on the routed database |
| `CONGESTION_DB=... CONGESTION_IMAGE=... openroad -gui -no_splash flow/congestion_image.tcl` | The M2 map of a database routed globally with the flow's settings |
| `make signoff` | Every stage to GDS and the views, then `signoff run signoff/nantong_acq.toml` with every check, beside it the power check for each of the workloads `idle`, `capture` and `workload` in a folder of its own, and then the project's own checks (`make own-checks`). `ECO=0` passes the routed database to the finish unchanged, as run 008 did |
| `make own-checks` | Floorplan and scan checks, clock report, block figures, M7 reservation, power ratios, scan shift simulation and four-state run on the final database, and each of them on bad inputs |
| `python3 model/acq_model.py --case tests/cases/workload --report` | The reference model's report for a case |
| `python3 model/gen_cases.py` | Regenerates the test cases in `tests/cases/` |

Every stage writes its checkpoint under `build/nantong_acq/` and is redone when
the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking,
  arithmetic and schedule.
- `doc/interface.rst`: ports, streams, register ring, report word and resets.
- `doc/design_review.rst`: the review table and the test or run for each
  finding.
- `runs/`: the table of runs and a record of each run that decided something.
