# Nantong-ACQ

Nantong-ACQ is the dual-sideband FFT acquisition engine of a multi-constellation
GNSS receiver. It captures a 1 ms snapshot of 4,096 complex 2-bit samples,
transforms it once into a 4,096-bin spectrum with a block-scaled radix-4 FFT,
and then searches up to 84 hypotheses (21 Doppler offsets times 4 lobe phases)
for each satellite: it adds the lower BOC(1,1) sidelobe to the upper one,
multiplies by the conjugate code spectrum, runs a 2,048-point inverse FFT and
keeps the four strongest hits. It is one flat block, `nantong_acq`, in ASAP7 at
1.024 GHz with ten fakeram macros.

![Placement by unit of run 028](doc/layout.png)

The picture is run 028's final database (277.056 x 173.160 um): the standard
cells coloured by unit, the ten fakeram macros by name, and the reserved M7
bands hatched, without the power grid (`flow/unit_image.py`, `make
unit-image`, reduced to 64 colours). The logic fills the north half, and the
south half holds the eight large macros with the crossbar and the memory
wrappers between them.

## Targets and results

The block is signed off on run 028: `make signoff NUM_THREADS=14
SIGNOFF_FLAGS=--record` from an empty build folder on commit 2970f18 built
every stage to GDS, the targeted ECO's three rounds included, and the views,
and `signoff` gave `SIGNOFF PASS nantong_acq: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record` with an empty
`signoff/pending`; the project's own checks (`make own-checks`) passed in the
same run (`runs/028_signoff_from_empty_build.rst`). The commits after 2970f18
change documents and run records only. The figures below are run 028's.

| Target | Requirement | Measured (run 028) | Source | State |
|---|---|---|---|---|
| Core clock | 976.5625 ps, setup at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty | WNS +4.8 ps, met at every corner | `signoff` slack | met |
| Hold and recovery | met at every corner, fakeram's 50 ps input hold | func and shift: met at every corner, +12.3 ps at SS, +10.3 ps at TT, +2.2 ps at FF; recovery and removal met, the ring's asynchronous clears included | `signoff` slack | met |
| Clock quality | slew at most 60 ps at TT; port registers within 48.8 ps of the mean | port skew: worst `u_peak/s1_carry[20]_reg`, 34.9 ps at SS, 40.7 at TT, 46.3 at FF (0 of 181 over); clock slew 47.4 ps at worst at TT, 0 of 9,085 pins over | `signoff` clocks | met |
| Slew and port buffers | Liberty and SDC limits; a buffer at every port | no pin over its limit; every port buffered | `signoff` electrical | met |
| Throughput | `hypothesis_cycles - 250 x (4 - lanes)` at most 3,900 | 3,764.3 cycles at 2 lanes, so 3,264.3 | `signoff` goals | met |
| Lanes | 2 or 4, nearest 50,000 placed instances | 2 | runs 001 to 003 | decided |
| Placed instances | about 50,000 | 85,467 (85,457 cells and 10 macros; taps, fill and decap left out) | `make block-report` | over the estimate, see run 001 |
| Outline | rectangular, 1.6:1, 52% utilization; `die_area_um2` at most 47,975.1 um2 | 277.056 x 173.160 um (47,975 um2), 52.6% | `signoff` goals, `make block-report`, `check_floorplan.py` | met |
| Routing | signals M1 to M7, a third of M7 reserved, M8 and M9 power only | routing passes; `make m7-check` and `check_floorplan.py` find no metal on reserved M7 tracks, router patches included, and none on M8 and M9 | `signoff` routing, `make m7-check`, `check_floorplan.py` | met |
| DRC, LVS | the kit's deck clean | drc, lvs and parasitics pass | `signoff` drc, lvs | met |
| SLVT share | at most 28% of cells | 17.8% (15,204 of 85,457) | `make block-report` | met |
| Gated flip-flops | at least 92% | 96.6% (8,774 of 9,081) | `make block-report` | met |
| Static IR drop | at most 2.4% | 1.07% VDD, 1.21% VSS fed under each pad; one point a bump 2.03% VDD, 1.97% VSS | `signoff` ir; `signoff --only ir` on the configuration of `flow/one_point_sources.py`, read by `flow/ir_one_point.py` | met |
| Idle and capture power | at most 12% and 18% of the workload's standard-cell power | standard cells idle 3.545 mW, capture 3.542 mW, workload 29.797 mW (11.9% and 11.9%); macros 65.8 to 66.0 mW in `signoff` (Liberty plus the requirements' 37.0 mW at full access) | `signoff --only power` per workload, `make power-ratios` | met |
| Scan | 16 chains, every ICG's SE on `scan_en` | 16 of 16 chains flushed on the routed netlist (567 or 568 flops each; the six flops with an asynchronous clear are off the chains); `check_scan` passes on the final database | `make shift-sim`, `make check` | met |
| Control outputs after reset | never unknown | known after reset, checked from cycle 3 to 4,512 | `make four-state` on run 028's final netlist, `scan_en` low | met on the final netlist |
| Power-up | no configuration taken before a ring write, whichever reset is released first | `+test=power_up` passes in the bench and in gatesim; `make power-up-sim` passes 18 of 18 runs from all ones and random starts (CI) | `signoff` bench and gatesim, `make power-up-sim` | met |
| Bench | reports equal the model | 16 of 16 items | `signoff` bench | met |
| Logic | final netlist equals the synthesized one and the RTL | equiv (6 of 6), rtl (7 of 7) and gatesim (24 of 24) pass on the routed netlist | `signoff` | met |
| Mutants | 85% of 30, 70% of 20 in control | 2 of 2 items pass (90% and 95%); survivors 6, 22, 27 and 100 | `signoff` mutants | met |
| Coverage | 90% of lines and branches | met (3 of 3 items; 99.0% of lines, 98.9% of branches) | `signoff` coverage | met |

The exit criterion, peak reports of the final netlist equal to the reference
model on the sustained search, is `signoff`'s gatesim item: it runs every
bench run, `+test=workload` among them, on the final netlist of
`final.odb` (routed, scan stitched, `scan_en` held low) as well as on the
synthesized netlist, and passed 24 of 24 in run 028.

## Status

Closed: the specification, interface and review table; the reference model
and its cases; the RTL at 2 lanes, whose testbench runs all pass against the
model; the power-up order of the two resets (the ring's two request
flip-flops clear asynchronously, and `+test=power_up` with `make
power-up-sim` checks it); mutants and coverage, both in CI; constraints by
mode; the flow from synthesis to GDS and the views, with the targeted ECO
after the route; sign-off of run 028 from an empty build folder (SIGNOFF
PASS: setup and hold in both modes at every corner, clock slew, port skew,
routing, DRC, LVS, parasitics, signal slew and IR) with the project's own
checks; equivalence and the rtl check on the routed netlist of the current
RTL; the hand-off views with the abstract's open M7 bands and their checks;
the project's own scripts, each seen to fail on its bad inputs.

RTL freeze is declared at the RTL of commit c2c9067. The changes since then,
RC-1 to RC-4 in the design review and the asynchronous clears of the ring's
two requests, are in the signed-off layout. The outline in use, 277.056 x
173.160 um (47,975 um2, 1,443 M7 track triples wide), is the frozen one.

Open: nothing in `signoff/pending`, which is empty. The margins are thin in
places: hold at FF is +2.2 ps, setup at SS +4.8 ps, and the farthest port
register lies 46.3 ps from the mean at FF against 48.8 ps.

The figures in this file come from run 028 unless a row names another run.

Known weaknesses, listed and not yet fixed:

- The case `weak` compares the block-scaled transform with an 8-bit one that
  keeps a block exponent in each pass and halves the product, as the
  reference thesis settled on. That variant finds the satellites of the cases
  `workload`, `doppler` and `multi`, with margins within 0.4 dB of the
  block-scaled ones, and loses the weak satellite, which the block-scaled
  transform finds only 0.1 dB above the next hit (`model/gen_cases.py`). The
  gain of 16-bit block scaling over that variant is thus small in these cases.
- The flow SDC gives `scan_en` and `test_mode` a ten-cycle multicycle to core
  flip-flops. It serves repair only, since the mode SDCs hold both ports by
  case analysis. The specification's test protocol states what it assumes,
  and `make shift-sim` asserts that protocol around one capture edge. The
  flow's false path from both ports to `ring_clk` flip-flops leaves those
  paths unbounded.
- The bench's power-up run (`+test=power_up`) holds `test_mode` high for a
  picosecond while it asserts the resets, so that the core's asynchronous
  clears see an edge in simulation even where the synchronizer's output
  starts low; silicon clears by level. Before a ring write the run sees only
  the enable field, through `smp_ready`. On copies of the RTL with either
  fault put back, random starts showed the configuration fault on 2 of 8
  seeds and the status fault on 5 of 8, and the all-ones start showed both
  (`make power-up-sim`, `tests/cases/bench_bad/ring_*.txt`).
- A configuration update that has not taken effect when `ring_rst_n` falls
  may not reach the core: one on the last two `ring_clk` edges before the
  reset, one that waits for a running transfer until seven ring periods after
  the update, and one made during a core reset until seven ring periods after
  the release (interface, Where requests meet). Write the configuration again
  after a ring reset.
- The synthetic satellites delay the code but not the subcarrier, which a real
  BOC(1,1) signal would. The worst loss from that is about 0.7 dB.
- The block has 85,467 placed instances in run 028 against the plan's
  estimate of about 50,000 (run 001 gives the split by unit).
- The clock tree is balanced on the placement estimate, and routed the
  arrivals of `clk` at its 8,946 sinks spread over 184.9 ps at SS (447.7 to
  632.6 ps) in run 028 (`final_clock_report.txt`). Trunk nets that run along
  the macro row, where the macros obstruct M1 to M4 and M6 is the only
  horizontal clock layer above them, are routed with detours. A capacity cut
  of 10% on M4 to M7 on the global routes, instead of 25%, improved setup and
  hold before repair there (`runs/017_hold_on_global_routes.rst`) and has
  not been through a detailed route.
- Four mutants survive `signoff`'s mutants check (6, 22, 27 and 100), and
  reasoning and a simulation of the port outputs show that none can change
  them. Mutant 6 (a gather register's hold path inverted) flips the register
  on every idle edge, but every read comes an even number of edges after a
  load. Mutant 22 (`u_sequencer.state[2]` stuck at 0 in the
  logic of `peak_active_next`) keeps the peak unit's clock gate open between
  satellites, where it is idle, so it costs power only. Mutant 100
  (`cmd_valid` inverted as the condition that loads `pk_hypothesis`) changes
  when that register loads, long before its first use. Mutant 27 drops `s2_valid` from
  the peak unit's `pipeline_busy`: the engine sends a pass's peak words on
  every cycle from the first to the last, so whenever the last word is in
  stage 2 the word before it is in stage 3 and keeps the drain waiting; only
  a lone word in stage 2 would show the mutant, and no block-level input
  makes one. This rests on reading `acq_fft_control` (its read counter runs
  without a gap to the pass's last word); no unit-level test of the peak unit
  exists to kill it.
- The four-state run uses the final netlist, where the twiddle constants are
  gates. There `scan_out` follows the chain tails, which have no reset, and
  the interface calls it undefined in function, so the run prints it without
  judging it.
- The two-phase timing ECO (`flow/eco.tcl` with `flow/eco_structure.tcl`,
  `flow/eco_hold.tcl` and `flow/eco_apply.tcl`) is off (`ECO=0`: its stage
  measures the routed database and passes it on unchanged). It last ran with
  `ECO=1` at commit fb6c20e (run 023). Its detailed route went over the whole
  block at the pace of a full route, since its repairs changed the pins of
  thousands of nets, and it stopped with DRT-1231 on nets that it had not
  touched.
- The shift simulation is zero-delay. Shift timing is left to `signoff` in
  mode `shift`.
- The routing stage's own timing report (`route_report.txt`) reads the
  extraction of the routed block before the targeted ECO: setup +5.1 ps at
  SS and hold -16.5 ps at FF in run 028.
- The DRC deck ran on 101 of the die's 504 windows, as signoff draws them.
- The idle and capture runs read nearly the same standard-cell power (3.545
  and 3.542 mW in run 028). The capture window (1,587.1 to 30,897.1 ns) holds
  15 sample beats, 256 toggles on the sample port and 15 enables on each of
  spectrum banks 0 and 1, against none in the idle window. Both runs are
  dominated by the clocks, and the capture unit's clock gate is open in both
  while the block waits for a beat, so one beat in 2,000 cycles adds too
  little to show. The fakeram Liberty charges every clock edge whatever
  `ce_in` does, and `signoff` adds the requirements' 37.0 mW at full access
  in every workload. The bench prints each macro's enable rate in the power
  window (`ACCESS` lines), and the power table scales the requirements'
  figures by them: 0.000 mW idle, 0.004 mW in capture and 7.959 mW in the
  workload (`doc/power_table.rst`).
- The GDS holds the fakeram macros as empty boxes, so the GDS picture
  (`runs/images/015_layout.png`) shows them only as areas under the straps;
  the README shows the unit picture instead.
- The integration guide's figures (pins, insertion delays, IR, timing
  models), its power table and the specification's placed instances by unit
  come from run 028 (`flow/integration_tables.py` and `make power-table` on
  run 028's build).
- The targeted ECO (`flow/eco_fix.tcl`, `flow/eco_fix_hold.tcl`,
  `flow/eco_fix_swap.tcl`) decides in one multi-corner session. On run 022's
  database that session read u_peak's late register 14 ps earlier at FF than
  `signoff`'s one-corner session (322.1 against 336.1 ps) while reading SS
  alike, and setup on that register's paths 6.5 ps lower; the ECO's port
  target and setup floor are set from those readings, and why the corners
  differ was not traced. In run 028 it left 67 registers that it counts as port
  registers, `u_work_b_0`'s read registers among them, over 48.8 ps from the
  mean after its swaps, where `signoff` found none of its 181 port registers
  over; how the two sets of port registers differ was not compared. It can
  speed a late register only by SLVT swaps of the buffers between the
  register and the nearest cell that is not a buffer. Its detailed route goes
  over the whole block, in about 14 minutes with 14 threads and 38 GB in run
  028's first round. Where it stops with DRT-1231 at a pin that the ECO did not touch,
  it removes the wires of that cell's nets and routes again (run 024; not
  needed in run 028). The tree's non-default rules are off for that route and
  put back after it, so the wires that it routes again meet the kit's spacing
  only. In run 028 the last round (`flow/eco_fix_swap.tcl`) found no hold
  path under 2 ps and swapped no cell.
- The layout is not shown to repeat exactly. With the same inputs as run
  022, run 028's placement stage named and placed 16 buffers differently, and
  every later stage went its own way; setup at SS came out 5.3 ps lower and
  hold at FF 0.6 ps higher than in run 027, whose stages up to the route are
  run 022's. The placement stage's stamp does not record `NUM_THREADS`, so
  run 022's placement may have come from a build at another thread count;
  whether the stage repeats at a fixed count was not tested. With margins of
  a few picoseconds, another build from an empty folder may miss where run
  028 passed.
- `signoff`'s lock check is not applicable in a run's clone, which has no
  lock beside it; CI runs it.

## Using the repository

The tools are those installed on the build machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, and ImageMagick to reduce the pictures in `runs/`. The project also needs the machine's `signoff` command, which is the
project's sign-off: only its `SIGNOFF PASS` is signed off.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: sign-off lock, design, bench, coverage and mutants on the RTL, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan checks, and `make power-up-sim` |
| `make power-up-sim` | Builds the bench with Verilator `--x-initial unique` and runs `+test=power_up` in both reset orders from all ones and from eight random starts (`POWER_UP_SEEDS`); fails on any failed run or missing tool (about 70 s) |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement with scan stitching, repair and detailed placement |
| `make cts`, `make clock-routes`, `make route`, `make eco` | The clock tree with its clock report; the clock nets fixed on the global routes (`flow/clock_routes.tcl`: leaf splits and trunk repeaters at TT); routing with slew, setup and hold repaired on the global routes; and the two-phase timing ECO on the routed database (off unless `ECO=1`; `ECO_STRUCTURE=0` leaves out its structural phase, so that it repairs slew and hold alone on the route stage's extraction; it last ran in run 023, at commit fb6c20e) |
| `make eco-fix` | The targeted ECO on the routed database (`flow/eco_fix.tcl`, on unless `ECO_FIX=0`): clock nets with a sink over 50 ps at TT get the clock stage's global routes back and are routed again, late port registers get SLVT buffers on their clock path while setup at SS stays met, and hold endpoints get buffers beside their pin; only the changed nets are routed again, with the tree's non-default rules off for that route. A second hold round (`flow/eco_fix_hold.tcl`) does the same on the first round's routed database and extraction, and a last round (`flow/eco_fix_swap.tcl`) swaps SLVT cells to LVT on the hold paths still under 2 ps, with no route |
| `make views` | The hand-off views from the final database in `build/nantong_acq/views/`: GDS, the abstract with the reserved M7 bands open, netlist, the SDC of each mode, and timing models and parasitics at SS, TT and FF. It fails when the abstract check fails |
| `make abstract-check`, `make views-check` | The abstract against the reserved M7 bands and M7 metal of the final database, and each timing model against flat timing of the routed block at SS, TT and FF |
| `make rc-compare` | The placement estimate against the extraction of `route.odb` (`RC_SOURCE=global_route` and `RC_DB=cts.odb`: against global routing), by wire length and for the 50 worst endpoints, split into launch clock, data and capture clock |
| `CONGESTION_DB=... CONGESTION_IMAGE=... openroad -gui -no_splash flow/congestion_image.tcl` | The M2 map of a database routed globally with the flow's settings |
| `make signoff` | Every stage to GDS and the views, then `signoff run signoff/nantong_acq.toml` with every check, beside it the power check for each of the workloads `idle`, `capture` and `workload` in a folder of its own, and then the project's own checks (`make own-checks`). `ECO=0` passes the routed database unchanged to the targeted ECO, and `ECO_FIX=0` passes that stage's input unchanged to the finish |
| `make power-table POWER_TABLE_RUN="run 028 (commit 2970f18)"` | The power table of the integration guide, `doc/power_table.rst`, from the three `signoff` power runs under `build/signoff/` |
| `make integration-tables INTEGRATION_RUN="run 028 (commit 2970f18)"` | The figure tables of the integration guide and the specification's placed instances by unit, rewritten in place from a finished build (`INTEGRATION_BUILD`, default `build`), and the power table |
| `make unit-image` | Draws `runs/nantong_acq_units.png` from `final.def`: the standard cells coloured by unit, the macros by name and the reserved M7 bands, without the power grid. The finish stage draws it too |
| `make own-checks` | Floorplan and scan checks, clock report, block figures, M7 reservation, abstract and timing models, power ratios, scan shift simulation and four-state run on the final database, and each of them on bad inputs |
| `python3 model/acq_model.py --case tests/cases/workload --report` | The reference model's report for a case |
| `python3 model/gen_cases.py` | Regenerates the test cases in `tests/cases/` |

Every stage writes its checkpoint under `build/nantong_acq/` and is redone when
the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking,
  arithmetic and schedule.
- `doc/interface.rst`: ports, streams, register ring, report word and resets.
- `doc/integration.rst`: the guide for the chip integrator, with pins, the M7
  reservation, power grid and IR drop, clocks, resets, scan, the power table
  (`doc/power_table.rst`, written by `make power-table`) and the views,
  with the abstract and the timing models and their caveats.
- `doc/design_review.rst`: the review table and the test or run for each
  finding.
- `runs/`: the table of runs and a record of each run that decided something.
