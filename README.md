# Heze-DEMOD

Heze-DEMOD is the DVB-S2X demodulator front end of a satellite modem, hardened as one flat
block (`heze_demod`) in sky130hd with ten 2 KB SRAM macros. It takes two complex 10-bit
samples per adc_clk cycle (190 Msps), recovers symbol timing, finds the PL frame, tracks the
carrier on the pilot blocks, equalizes with a 12-tap CMA and LMS equalizer, and delivers soft
symbols at 80 Msym/s to the LDPC decoder over a 32-bit valid/ready link. It also carries the
decoder's 136-bit baseband-frame bus across the die. Four asynchronous clocks (adc_clk
95 MHz, dsp_clk 100 or 110 MHz, dec_clk 110 MHz, pclk 50 MHz) and two modes (functional and
scan shift) are signed off. One layout serves two grades: dsp_clk at 100 MHz (80 Msym/s) and
at 110 MHz (88 Msym/s).

<img src="doc/layout.png" alt="Routed heze_demod, release 1.5" width="480">

The routed block of release 1.5: ring macros in two rows, the output-buffer column at the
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
| 1.5 | 2a7e336 | SIGNOFF PASS, both grades | The same RTL closed at dsp_clk 110 MHz; one layout signed off in the 100 and 110 MHz grades (`runs/release_1_5.rst`) |

Each release is rebuilt from its own commit: a clone checked out there gives it with
`make signoff`. Release 1.3's ECO scripts (`eco/`, `signoff/heze_demod_eco.toml`,
`make eco-flow`) are in its commits only.

## Targets and results

Figures of release 1.5 from the sign-off runs of both grades in a clean clone of 2a7e336
(`runs/release_1_5.rst`, `runs/signoff.csv`), clock figures from the project's clock script
on the same layout, with release 1.4 in parentheses. Both grades judge one layout, so the
layout, clock, bench and proof figures hold for both.

| Target | Limit | 100 MHz grade (1.4) | 110 MHz grade |
|---|---|---|---|
| Synthesized cells | 90,000 planned, 180,000 ceiling | 91,040 (87,750) | the same |
| Setup slack, ss, 5% OCV, both modes | at least 0 | +0.492 ns (+0.297 ns) | +0.484 ns |
| Hold slack, ss and ff, both modes | at least 0 | +0.066 ns (+0.084 ns) | +0.066 ns |
| dsp_clk insertion / skew at ss | 4.5 / 0.6 ns | 4.072 / 0.261 ns (4.349 / 0.358 ns) | the same |
| adc_clk, dec_clk, pclk insertion at ss | 3.5 ns | 2.382, 2.202, 1.229 ns (2.005, 1.998, 1.482 ns) | the same |
| Static IR drop, each rail | 3% (54 mV) | 1.08%, 19.5 mV (1.05%, 18.9 mV) | 1.18%, 21.2 mV |
| Power, typical corner, workload run | at most 252.7 mW (100 MHz) | 232.7 mW (231.8 mW) | 247.2 mW on `workload_110`, no bar |
| Throughput, workload | 79.8 / 87.8 Msym/s | 80.01 Msym/s (80.01) | 88.00 Msym/s |
| Bench runs on RTL, synthesized and final netlists | all pass | 12 of 12, gatesim 24 of 24 (the same) | the same |
| Coverage of lines / branches | 90% | 100% / 100% (the same) | the same |
| Mutants caught, all modules / control | 85% / 70% | 93.3% / 85% (the same) | the same |
| Router DRC, antennas, KLayout DRC, LVS | clean | clean (clean) | clean |
| Equivalence: sign-off command, own two-job proof, its planted fault | proved, proved, caught | as asked (as asked) | the same |
| Scan shift, all 16 chains; acceptance test and its 9 seeded faults | pass | pass (pass) | the same |

## Closed and open

Release 1.5 closes the 110 MHz grade with the RTL of release 1.4. In a clean clone of
2a7e336 the sign-off command gives SIGNOFF PASS for both grades, 29 checks each, in both modes
at every corner, and the release run of each grade gives SIGNOFF PASS (30 checks, record
17 of 17). The project's own scripts pass 10 of 10 on that build, the route check with its fix of c8a1683
(the script of 2a7e336 still counted the four slack lines of one grade). The hand-off
read-back passes for func, func_110 and scan_shift at both corners, and `tb/pending` is
empty. CI passed 16 steps with none failed in 28 min 58 s from a fresh clone of 1226636 with
an empty HOME, and its routed DEF equals the release's (MD5 14f94eee). The later commits
change records and documents, and add the designed dsp_clk tree to the flow, off by default,
where the flow still gives the release DEF.

### Open

Each item is given in full, with its figures, in the record named.

- The release layout has the builder's dsp_clk tree, 4.072 ns of insertion, above the aim
  of 4.0 ns and resting on its clustering. The first designed upper tree missed the 0.6 ns
  skew limit on the release placement (0.685 to 0.878 ns). Its later version, with repeated
  trunks and a balance on the routed parasitics, met the limits on two placements (4.096 /
  0.429 and 4.103 / 0.404 ns) but gained no timing, has only the clock check of sign-off
  behind it, and is off by default (`CLOCK_UPPER`; `runs/clock_upper.rst`, sections 5 to 7).
- No RTL change was needed to close the 110 MHz grade. Three RTL trials are kept as patches;
  the equalizer's error change and the copies of two trials were not proved against the 1.4
  RTL (`runs/release_1_5.rst`, section 3.3).
- The sign-off command's rtl check proves the final netlist against the RTL for all but
  2,858 of 40,723 compare points, which rest on 20,000 random cycles; the project's
  two-job proof covers them (`runs/release_1_5.rst`).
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
- The timing models are written with the 100 MHz grade's constraints only; their arcs hold
  port paths, which no dsp_clk register launches or captures (`doc/integration.rst`).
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
| `make test` | The CI test command (`tests/ci.sh`): the generated constraints, unit tests, acceptance test and its faults, four-state check, sign-off lock, design, bench, coverage and mutants, the 110 MHz grade's lock, design and bench, the flow through routing with its checks, early sign-off of both grades, scan shift and the routed netlist's proof; ends with a passed/failed count |
| `make final`, `make handoff` | RTL to the routed database and GDS (`build/flow/final/`); GDS, LEF, netlists, SPEF, Liberty and SDC (`build/flow/handoff/`) |
| `make signoff` | The build, the whole sign-off run of each grade and the project's own scripts (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff-read` | Reads every hand-off view back with the open tools |
| `make path-groups` | Slack by path group, and the worst dsp_clk paths by unit, for both grades and scan shift |
| `make constraints` | Writes `constraints/func_110.sdc` from `constraints/func.sdc` (`make constraints-check` compares) |

The documents are in `doc/` (specification, interface, units, integration, design review),
the testbench in `tb/README.rst`, and the runs in `runs/runs.csv` with a record of each.
