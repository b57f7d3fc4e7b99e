# Nantong-ACQ

Nantong-ACQ is the dual-sideband FFT acquisition engine of a multi-constellation
GNSS receiver. It captures a 1 ms snapshot of 4,096 complex 2-bit samples,
transforms it once into a 4,096-bin spectrum with a block-scaled radix-4 FFT,
and then searches up to 84 hypotheses (21 Doppler offsets times 4 lobe phases)
for each satellite: it adds the lower BOC(1,1) sidelobe to the upper one,
multiplies by the conjugate code spectrum, runs a 2,048-point inverse FFT and
keeps the four strongest hits. It is one flat block, `nantong_acq`, in ASAP7 at
1.024 GHz with ten fakeram macros.

![Placed nantong_acq, run 007](doc/layout.png)

The picture is the placed database of run 007 (277.056 x 173.160 um, ten
macros, eight along the south edge and the two code stores in the north band,
logic spread over the north band and the row slots).

## Targets and results

The bench figures come from `signoff run signoff/nantong_acq.toml --only
lock,design,bench,coverage,mutants` on commit a597435, whose RTL is that of
c2c9067. The layout figures come from run 007 (commit 8db27cf, same RTL)
unless the table names another run. The block is not routed yet, so no
layout, timing, power or IR figure below is signed off.

| Target | Requirement | Measured | Source | State |
|---|---|---|---|---|
| Core clock | 976.5625 ps, setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty | WNS +0.5 ps after the tree, placement parasitics | run 007 | open: not routed |
| Hold | met at FF with 8 ps uncertainty, fakeram's 50 ps input hold | +1.1 ps after the tree and 4,382 hold buffers | run 007 | open: not routed |
| Throughput | `hypothesis_cycles - 250 x (4 - lanes)` at most 3,900 | 3,764.2 cycles at 2 lanes, so 3,264.2 | bench `test=workload` | met on RTL |
| Lanes | 2 or 4, nearest 50,000 placed instances | 2 | runs 001 to 003 | decided |
| Placed instances | about 50,000 | 80,476 after the tree (no tap, fill or decap) | run 007 | over the estimate, see run 001 |
| Outline | rectangular, 1.6:1, 52% utilization | 277.056 x 173.160 um at 1.6000:1; 49.9% placed, 51.4% after the tree | run 007 | open: the routed area confirms it |
| Routing layers | signals M1 to M7, a third of M7 reserved, M8 and M9 power only | 1,300 of 3,900 M7 tracks reserved; `make m7-check` passes on the tree's database | `flow/check_m7.py` | open: not routed |
| SLVT share | at most 28% of cells | 18.6% after the tree (14,988 of 80,466) | `flow/report_block.py` | open: not measured on the routed database |
| Gated flip-flops | at least 92% | 96.6% (8,620 of 8,921) after the tree | `flow/report_block.py` | open: not measured on the routed database |
| Static IR drop | at most 2.4% at full load (3% at 1.25 times) | 1.53% VDD, 1.58% VSS estimated at the floorplan with feeds under a 25 um pad; 3.24% and 2.57% with one point a bump | `ir_floorplan.txt` of this outline | open: `signoff` ir needs the routed database |
| Idle and capture power | at most 12% and 18% of the workload's standard-cell power | not measured | | open |
| Scan | 16 chains, every ICG's SE on `scan_en` | 16 of 16 chains flushed (557 or 558 flops each) | `make shift-sim` on the tree's database of run 007 | open: not run on the routed netlist |
| Control outputs after reset | never unknown | known from the third core cycle | `make four-state` on the synthesized netlist | met on the synthesized netlist |
| Bench | reports equal the model | 11 of 11 runs pass | `signoff --only bench` | met on RTL |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` | met |
| Coverage | 90% of lines and branches | met (3 of 3 items) | `signoff --only coverage` | met |
| Crossings and structure | every crossing listed, no unlisted latch or constant output | pass (6 of 6 and 7 of 7 items) | `signoff --only crossings,structure` on the tree's database of run 007 | open: final netlist not checked |

## Status

Closed: the specification, interface and review table; the reference model
and its cases; the RTL at 2 lanes, whose testbench runs all pass against the
model; mutants and coverage, both in CI; constraints by mode; the flow from
synthesis through the clock tree, with timing met after the tree; the scan
chains, grouped by clock branch with the ring segment in the middle of its
chains; the project's own scripts (block figures, M7 reservation, power
ratios, clock report, scan shift simulation, four-state run), each seen to
fail on its bad inputs.

RTL freeze is declared at the RTL of commit c2c9067, unchanged since: later
RTL changes need a reason from a report, a review or a failing test. The
outline in use is 277.056 x 173.160 um (47,975 um2, 1,443 M7 track triples
wide). The tree's database fills it to 51.4%, and at 52% its cell area would
give 275.328 x 172.080 um. The routed standard-cell area, which the outline
figure for the lock needs, is not measured yet.

Open: detailed routing, the ECO, fill, GDS and the views, and so `make
signoff` as a whole. Two detailed routings were stopped with 22,330 and
18,259 violations after their first passes, most of them on M2 (runs 005 and
006). The M2 map showed the logic packed to the placer's density target
beside empty parts of the die, so run 007 placed it again at a lower density.
That removed the packed areas but raised the global-route demand by 19% and
cost 51 ps of setup on the global routes, and the detailed router's first pass
found violations at the same rate (8,201 at 60% of the pass, against 8,109 in
run 006), when it was stopped at the session's end. The cause of the M2
misses is therefore still open, and the placement density of 0.45 in the flow
is not yet justified by a routed result. The block is not signed off, and
`signoff/pending` lists no rows because no whole run has been made.

The figures in this file come from commit a597435 for the bench and from run
007 (commit 8db27cf) for the layout, unless a row names another run.

Known weaknesses, listed and not yet fixed:

- The case `weak` shows the block-scaled transform finding a satellite that
  an unscaled 8-bit transform loses, but that 8-bit variant saturates and
  misses every case, not only the weak one.
- The flow SDC gives `scan_en` and `test_mode` a ten-cycle multicycle to core
  flip-flops. It serves repair only, since the mode SDCs hold both ports by
  case analysis, and no testbench assertion backs it.
- The synthetic satellites delay the code but not the subcarrier, which a real
  BOC(1,1) signal would. The worst loss from that is about 0.7 dB.
- The block is 80,476 instances after the tree against the plan's estimate of
  about 50,000 (run 001 gives the split by unit).
- The clock tree has about 160 ps of skew at SS between branches. Grouping the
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

## Using the repository

The tools are those installed on the build machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, and ImageMagick to reduce the pictures in `runs/`. The project also needs the machine's `signoff` command, which is the
project's sign-off: only its `SIGNOFF PASS` is signed off.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: sign-off lock, design, bench, coverage and mutants on the RTL, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan checks |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement with scan stitching, repair and detailed placement |
| `make cts`, `make route` | The clock tree with its clock report, and routing |
| `CONGESTION_DB=... CONGESTION_IMAGE=... openroad -gui -no_splash flow/congestion_image.tcl` | The M2 map of a database routed globally with the flow's settings |
| `make signoff` | Every stage to GDS and the views, then `signoff run signoff/nantong_acq.toml` with every check, the power check for each of the workloads `idle`, `capture` and `workload` in a folder of its own, and the project's own checks (`make own-checks`) |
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
