# Heze-DEMOD

Heze-DEMOD is the DVB-S2X demodulator front end of a satellite modem, hardened as one flat
block (`heze_demod`) in sky130hd with ten 2 KB SRAM macros. It takes two complex 10-bit
samples per adc_clk cycle (190 Msps), recovers symbol timing, finds the PL frame, tracks the
carrier on the pilot blocks, equalizes with a 12-tap CMA and LMS equalizer, and delivers soft
symbols at 80 Msym/s to the LDPC decoder over a 32-bit valid/ready link. It also carries the
decoder's 136-bit baseband-frame bus across the die. Four asynchronous clocks (adc_clk
95 MHz, dsp_clk 100 MHz, dec_clk 110 MHz, pclk 50 MHz) and two modes (functional and scan
shift) are signed off.

<img src="doc/layout.png" alt="Routed heze_demod, release 1.4" width="480">

The routed block of release 1.4: ring macros in two rows, the output-buffer column at the
east end, and the pass-through channel between them.

## Releases

| Release | Figures from commit | Verdict | Change |
|---|---|---|---|
| 1.0 | 2b91157 | SIGNOFF PASS | First sign-off (`runs/release_1_0.rst`) |
| 1.1 | f00ebb0 | SIGNOFF PASS | Hand-off views for integration (`runs/release_1_1.rst`) |
| 1.2 | a8b3438 | SIGNOFF PASS | Clock gating, power 280.8 to 237.1 mW (`runs/release_1_2.rst`) |
| 1.2.1 | abee5c7 | SIGNOFF PASS | Routed netlist proved equal to its RTL (`runs/release_1_2_1.rst`) |
| 1.3 | 39e4bb3 | Not signed off: equiv listed | Stop state kept through `presetn`, as an ECO on the 1.2.1 database (`runs/release_1_3.rst`) |
| 1.4 | 582bdff | SIGNOFF PASS | The 1.3 change in the RTL, built by the full flow; bench for a 110 MHz dsp_clk (`runs/release_1_4.rst`) |

Each release is rebuilt from its own commit: a clone checked out there gives it with
`make signoff`. Release 1.3's ECO scripts (`eco/`, `signoff/heze_demod_eco.toml`,
`make eco-flow`) are in its commits only.

## Targets and results

Figures of release 1.4 from the whole sign-off run in a clean clone of 582bdff
(`runs/release_1_4.rst`, `runs/signoff.csv`), clock figures from the project's clock script
in the same run, with release 1.2.1 in parentheses.

| Target | Limit | Result (1.2.1) |
|---|---|---|
| Synthesized cells | 90,000 planned, 180,000 ceiling | 87,750 (87,755) |
| Setup slack, ss, 5% OCV, both modes | at least 0 | +0.297 ns (+0.736 ns) |
| Hold slack, ss and ff, both modes | at least 0 | +0.084 ns (+0.077 ns) |
| dsp_clk insertion / skew at ss | 4.5 / 0.6 ns | 4.349 / 0.358 ns (4.308 / 0.286 ns) |
| adc_clk, dec_clk, pclk insertion at ss | 3.5 ns | 2.005, 1.998, 1.482 ns (2.314, 2.362, 1.259 ns) |
| Static IR drop, each rail | 3% (54 mV) | 1.05%, 18.9 mV (1.11%) |
| Power, typical corner, workload run | at most 252.7 mW | 231.8 mW (237.1 mW) |
| Throughput, workload at 100 MHz | 79.8 Msym/s | 80.01 Msym/s (80.01) |
| Throughput at dsp_clk 110 MHz, bench run `workload_110` | 87.8 Msym/s | 88.00 Msym/s on the RTL (no run) |
| Bench runs on RTL, synthesized and final netlists | all pass | 12 of 12, gatesim 24 of 24 (the same) |
| Coverage of lines / branches | 90% | 100% / 100% (100% / 99.86%) |
| Mutants caught, all modules / control | 85% / 70% | 93.3% / 85% (the same) |
| Router DRC, antennas, KLayout DRC, LVS | clean | clean (clean) |
| Equivalence: sign-off command, own two-job proof, its planted fault | proved, proved, caught | as asked (as asked) |
| Scan shift, all 16 chains; acceptance test and its 9 seeded faults | pass | pass (pass, 5 faults) |

## Closed and open

Release 1.4 is signed off. The sign-off command gives SIGNOFF PASS in `make signoff` (29
checks) and in the release run (30 checks, record 17 of 17). The project's own scripts pass
10 of 10: the stop and restart acceptance test and its seeded faults, the four-state reset
check, the bench on the seeded mutants, the route, clock and floorplan checks, the scan shift
of all 16 chains, and the two-job proof of the routed netlist with its planted fault. The
hand-off read-back passes, and `signoff/pending` is empty. CI passed 14 steps with none
failed in 16 min 59 s from a fresh clone of e7ca181 with an empty HOME, and its routed DEF
equals the release's (MD5 b2603082). Later commits change only records and documents.

### Open

Each item is given in full, with its figures, in the record named.

- The 110 MHz grade is not met: timed unchanged with dsp_clk at 9.091 ns, the 1.4 layout
  misses dsp_clk setup at ss by 0.523 ns on 1,284 endpoints, with a fix for each unit
  (`runs/trial_110.rst`). Nothing was fixed in this release.
- dsp_clk insertion rests on the tree builder's clustering. With the pin fixed over the ring
  gap, 1.4 keeps 0.151 ns of margin to 4.5 ns (`runs/release_1_4.rst`, `runs/clock_trunk.rst`).
- The sign-off command's rtl check proves the final netlist against the RTL for all but
  2,861 of 40,723 compare points, which rest on 20,000 random cycles; the project's
  two-job proof covers them (`runs/release_1_4.rst`).
- `make equivalence-release` (the 1.2 synthesized netlist against 1.1's) leaves the 20 LMS
  error bits undecided, so it is in neither CI nor `make signoff` (`runs/equivalence_1_2_1.rst`).
- Five mutants survive, each argued unreachable from the ports, and ten coverage points are
  excluded with written reasons (`tb/README.rst`, sections 7 and 8).
- Five clock-controller faults and mutants show only as an early `stop_ack` or at internal
  probes; mutant 27 only with dsp_clk at 5 MHz (`doc/units/clocking.rst`, section 11.1).
- Every SRAM figure (timing, power, IR drop) rests on the macros' typical-only views; the
  static drop assumes ideal supplies, and current density is not checked.
- The abstract gives no partial metal areas, no chip-level router has used it, the power
  netlist has no LVS of its own, and the read-back is not in CI (`runs/handoff_views.rst`).
- The 2,200 copies of the group clock gates cost about 11.5 mW of clock power
  (`runs/release_1_2.rst`).
- In `jump_32apsk` the model ends one frame short, and the bench allows that count of short
  frames for that case alone (`runs/bench_110.rst`).
- Layout rows of `runs/runs.csv` from before release 1.1 lack some figures.

## Building and testing

The project needs the installed sign-off command `signoff`, whose verdict SIGNOFF PASS alone
counts as signed off, the synthesis, layout, simulation and equivalence tools of
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3 with NumPy and
Matplotlib, and the sky130A PDK with its SRAM macros in `$PDK_ROOT`. Everything generated
goes to `build/`.

| Command | What it does |
|---|---|
| `make test` | The CI test command (`tests/ci.sh`): unit tests, acceptance test and its faults, four-state check, sign-off lock, design, bench, coverage and mutants, the flow through routing with its checks, early sign-off, scan shift and the routed netlist's proof; ends with a passed/failed count |
| `make final`, `make handoff` | RTL to the routed database and GDS (`build/flow/final/`); GDS, LEF, netlists, SPEF, Liberty and SDC (`build/flow/handoff/`) |
| `make signoff` | The build, the whole sign-off run and the project's own scripts (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff-read` | Reads every hand-off view back with the open tools |
| `make trial-110` | Times the routed database with dsp_clk at 9.091 ns (`runs/trial_110.rst`) |

The documents are in `doc/` (specification, interface, units, integration, design review),
the testbench in `tb/README.rst`, and the runs in `runs/runs.csv` with a record of each.
