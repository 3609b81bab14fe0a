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

<img src="doc/layout.png" alt="Routed heze_demod, release 1.10" width="480">

The routed block of release 1.10: ring macros in two rows, the output-buffer column at the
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
| 1.6 | 781e362 | SIGNOFF PASS, both grades, release runs too | Repairs at the ports (frames at dec events, equalizer phase, timing loop range, carrier re-acquisition) and scan port timing, in one new layout (`runs/release_1_6.rst`) |
| 1.7 | 5d88c9c | SIGNOFF PASS, both grades, release run at 100 MHz | Carrier loop alias check: a fine mode that started beside the carrier is moved onto it at every frequency loop shift, in a new layout (`runs/release_1_7.rst`) |
| 1.8 | 3150ad6 | SIGNOFF PASS, both grades, release run at 100 MHz | Carrier loop re-acquisition: an estimate average and a pilot lag average restart a loop left beside the carrier by a converter stop, a carrier step or an acquisition, at every frequency loop shift, with `STATUS[1]` at 0 until it locks again; the alias check is removed; the designed upper dsp_clk tree is on; one new layout (`runs/release_1_8.rst`) |
| 1.9 | 5a9c475 | SIGNOFF PASS, both grades | Carrier loop through converter stops: lags of headers and pilot blocks that the frame synchronizer only predicted count in neither lag average nor in the coarse header update, so a loop on the carrier stays in fine mode through a stop in service; at most 10 trunk roots on the dsp_clk stop gate; the routed clock balance only where the skew limit is missed; one new layout (`runs/release_1_9.rst`) |
| 1.10 | 02be01a | SIGNOFF PASS, both grades | Antenna ratios on the true gate areas: the flow's repair and the sign-off check read a copy of the cell LEF without the antenna diode's gate area, and the repair keeps 10% below the rule on detailed routes; trunk repeaters placed with the branches to their taps counted; the RTL of 1.9; one new layout (`runs/release_1_10.rst`) |

Each release is rebuilt from its own commit: a clone checked out there gives it with
`make signoff`. Release 1.3's ECO scripts and sign-off configuration are kept under `eco/` as
its record, outside the build and CI; they run in a checkout of 39e4bb3.

## Targets and results

Figures of release 1.10 from the sign-off runs of both grades on the build of 02be01a
(`runs/release_1_10.rst`, `runs/signoff.csv`), clock figures from the project's clock script
on the same layout, with release 1.9 in parentheses. Both grades judge one layout, so the
layout, clock, bench and proof figures hold for both.

| Target | Limit | 100 MHz grade (1.9) | 110 MHz grade (1.9) |
|---|---|---|---|
| Synthesized cells | 90,000 planned, 180,000 ceiling | 91,507 (91,507) | the same |
| Setup slack, ss, 5% OCV, both modes | at least 0 | +0.515 ns (+0.463 ns) | +0.411 ns (+0.443 ns) |
| Hold slack, ss and ff, both modes | at least 0 | +0.039 ns (+0.044 ns) | +0.039 ns (+0.044 ns) |
| Scan port hold in shift, ff and ss | at least 0 | +0.297 / +1.032 ns (+0.191 / +0.676 ns) | the same |
| dsp_clk insertion / skew at ss | 4.5 / 0.6 ns | 4.047 / 0.439 ns (4.071 / 0.577 ns) | the same |
| adc_clk, dec_clk, pclk insertion at ss | 3.5 ns | 2.184, 2.041, 1.325 ns (2.177, 2.027, 1.342 ns) | the same |
| Static IR drop, each rail | 3% (54 mV) | 1.11%, 20.0 mV (1.15%, 20.7 mV) | 1.20%, 21.7 mV (1.25%, 22.5 mV) |
| Power, typical corner, workload run | at most 252.7 mW (100 MHz) | 238.9 mW (245.2 mW) | 254.3 mW on `workload_110`, no bar (261.1 mW) |
| Throughput, workload | 79.8 / 87.8 Msym/s | 80.01 Msym/s (80.01) | 88.00 Msym/s (88.00) |
| Bench runs on RTL, synthesized and final netlists | all pass | 12 of 12, gatesim 24 of 24 (the same) | the same |
| Repair runs of the bench (CI) | all pass | 10 of 10 (10 of 10) | the same |
| Coverage of lines / branches | 90% | 99.6% / 99.5% (99.6% / 99.5%) | the same |
| Mutants caught, all modules / control | 85% / 70% | 96.7% / 85% (96.7% / 85%) | the same |
| Router DRC, antennas, KLayout DRC, LVS | clean | clean (clean) | clean |
| Equivalence: sign-off command, own two-job proof, its planted fault | proved, proved, caught | as asked (as asked) | the same |
| Scan shift, all 16 chains; acceptance test and its 9 seeded faults | pass | pass (pass) | the same |

The setup slack of the 100 MHz grade is that of the port path from `test_mode` to
`sym_valid` (its worst dsp_clk path has +1.293 ns); that of the 110 MHz grade is a dsp_clk path in timing
recovery, from `u_config_shadow.dsp_step[21]` to the loop filter's `integrator[8]`.
Power falls by 6.3 mW, nearly all in combinational cells (77.1 against 82.8 mW): the routing
stage's setup repair resized 18,295 cells on this layout against 35,561 on release 1.9's, and
the cell area is 1.226 against 1.283 mm2 (`runs/release_1_10.rst`, section 3). The antenna
check of both grades reads the routed database, whose cell views are the flow's LEF copies
(`runs/release_1_10.rst`, section 1).

## Closed and open

Release 1.10 lays out the RTL of release 1.9 (78fec67) again, in one new layout built by the
full flow at 02be01a, so that antenna repair and the sign-off command's antenna check take the
true gate area of every net. The block now does the following.

- A dec stop or `dec_rst_n` now ends the frame in flight as a leading part, and the link
  resumes with `sym_first` at a frame start (interface specification, sections 5.2 and 5.3).
- The equalizer measures its absolute phase on every SOF and pilot block, so decision-directed
  LMS no longer stays one symmetry step off, after a first acquisition or a re-acquisition and
  for every CMA length.
- The timing loop clamps its step to 0.75 to 2.25 samples and holds its integrator against
  the clamp, so every rate from 95 down to 47.5 Msym/s is tracked.
- The carrier frequency loop restarts after a new MODCOD or frame type, a far verified header
  estimate, a mean of verified header estimates Rs / 32 or more from it (which a converter
  gap early in the acquisition can cause), or, in fine mode, a header lag average or a pilot
  lag average that shows it beside the carrier, and `STATUS[1]` reads 0 until it locks again
  (*Heze-DEMOD carrier recovery (unit)*, sections 6.1 and 6.2). The pilot lag average runs at
  every frequency loop shift, so a loop left a step or more of Rs / 1,476 off by a carrier
  step or an acquisition leaves fine mode; it replaces the alias check of release 1.7.
- The lag averages, the estimate average and the coarse header update take only headers that
  the frame synchronizer detected, not the flywheel header ends that it predicts after a
  miss, so the stale grid after a converter stop in service moves none of them and the loop
  stays in fine mode (*Heze-DEMOD carrier recovery (unit)*, sections 6, 6.1 and 6.2).
- `scan_in` and `scan_out` are timed against their chains' clocks at the locked budgets, the
  flow repairs their hold in shift, and the integration notes give the tester's times.
- The flow's antenna repair and the sign-off command's antenna check read a copy of the kit's
  cell LEF in which the antenna diode's pin has no gate area (the kit's LEF gives it one equal
  to its diffusion area, which hid nets over the rule behind one diode), and the repair keeps
  10% below the rule on detailed routes as well as 30% on global routes. Trunk repeaters of
  the dsp_clk tree count the branches to their taps in the last segment
  (`runs/release_1_10.rst`, section 1).

On the build of 02be01a the sign-off command gives SIGNOFF PASS for both grades, 29 checks
each, in both modes at every corner (records renewed); no release run (`--release`) was made
for either grade. The project's own scripts pass 11 of 11, the bench's ten repair runs among
them. The hand-off read-back passes for func, func_110 and scan_shift at both corners, and
`tb/pending` is empty. CI passed 17 steps with none failed in 35 min 43 s from a fresh clone
of 0fdd8f7 with an empty HOME, and its final DEF equals the signed-off build's (MD5
47776207). Later commits change records, documents and tool log excerpts only.

### Open

Each item is given in full, with its figures, in the record named.

- At Es/N0 14 dB with the cases' echo and 40 ppm, the timing loop at the gains of the table
  for 7 dB and more slips now and then (twice in 294,574 symbols of one model run), and each
  slip leaves about two frames wrong. `tests/model/settled_phase.py` (8PSK 3/4, frequency loop
  shift 2) therefore still fails 3 of its 72 runs, each on a slip in its last frame, with the
  carrier loop on the carrier and the frame before at 13.1 dB; it is not in CI
  (`runs/release_1_8.rst`, section 5).
- A loop a whole step of Rs / 1,476 off leaves fine mode only once the pilot lag average
  passes 512, after about `2^(shift + 2)` pilot blocks (42,770 symbols after a step of -40 kHz
  at shift 2 in the model). At the block spread of 8PSK 3/4 at 14 dB with the cases' echo at
  shift 2, the bound lies 3.3 standard deviations of the average away, so fine mode may end
  on noise there now and then. A converter gap at gear 0 can leave coarse mode at a point
  beyond Rs / 90 where aliased header lags balance the pilot lags, which costs a second
  acquisition. Both averages trust frames and estimates of detected headers
  (`runs/release_1_8.rst`, section 7).
- The port-level sequences of a dsp reset followed by a converter stop in coarse mode, and of
  converter stops in service with the loop locked, are run as symbol cuts in the carrier
  unit's cases and in `tests/model/carrier_events.py` (not in CI), not at the top level, where
  the chain model cannot place the sample FIFO's clear (`runs/release_1_8.rst`, section 1;
  `runs/release_1_9.rst`, section 1).
- Fine mode's segment slopes still update the loop on the stale or false grid after a
  converter stop. With a false candidate under verification after each of four stops, fine
  mode never ended in the model, but one traced run moved `FREQ_EST` by up to 6 LSB (inside
  the fine range of 22 LSB), and 5 of the 40 such runs of `tests/model/carrier_events.py
  stops` end 2 or 3 LSB off, over the script's bound of 1 LSB; they stay in as listed misses
  (`runs/release_1_9.rst`, section 5).
- The carrier switch case does not reproduce the residual of 272 LSB after a MODCOD switch;
  its run fails on the RTL of release 1.5 only on `STATUS[1]`. The exit's bound of 1,024 lies
  about 2.5 standard deviations above the header lag bias of an echo at 14 dB.
- A dec stop or reset cuts the frame in flight even when nothing was lost, unless the next
  word starts a frame. Timing recovery may hold the sample FIFO's read when its window is
  full, which no run showed with a word waiting.
- The release layout has the designed upper dsp_clk tree (`CLOCK_UPPER`) with 10 trunk roots
  and no routed balance, since the routed tree met the skew limit: 4.047 ns of insertion at
  ss, above the aim of 4.0 ns, and 0.439 ns of skew. On the netlist of release 1.9 the routed
  balance's delay cells and the repair after them cost up to 0.33 ns of setup slack at
  110 MHz once routed, so a layout whose routed tree misses the skew limit may miss setup
  after the balance (`runs/release_1_9.rst`, section 2; `runs/clock_upper.rst`, section 7).
  The trunk repeaters are placed on an estimate of the branches' wire (the sum of the taps'
  distances from their centroid), not on the routed wire (`runs/release_1_10.rst`,
  section 1).
- The project runs no antenna check on the drawn GDS. The sign-off command's antenna check
  and the flow's repair take the gate and diffusion areas of the LEF copies (the kit's cell
  LEF without the antenna diode's gate area, and 0.06 um2 on each SRAM input) and the routed
  wires; on the two nets that a check on the GDS of release 1.9 found over the rule, they read
  0.6% and 1.9% under that check. The flow keeps 10% below the rule on detailed routes, but
  the last detailed route left one net at 96.1% of the rule (`runs/release_1_10.rst`,
  section 2). The SRAM nets are judged on that 0.06 um2, not on the macros' own gates.
- Tie cells of SRAM pins on a macro edge along the core's edge lie 406 to 424 um from the pin,
  and each `scan_in` port keeps the buffer that placement put behind it as its port buffer,
  up to 644 um from the pin (`scan_in[0]`); the antenna repair covers those nets
  (`runs/release_1_10.rst`, section 6).
- The margins of the 110 MHz grade rest on the layout tool's price of speed in the routing
  stage's repair (`tools/README.rst`, section 3), which raised the workload power of the
  100 MHz grade by 7.7 mW in release 1.9 (`runs/release_1_9.rst`, section 3); on the layout
  of release 1.10 the same repair resized half as many cells, and that power is 238.9 mW,
  13.8 mW under its bar (`runs/release_1_10.rst`, section 3).
- Three RTL trials of release 1.5 are kept as patches; the equalizer's error change and the
  copies of two trials were not proved against the 1.4 RTL (`runs/release_1_5.rst`,
  section 3.3).
- The sign-off command's rtl check rests on random cycles for the compare points it cannot
  prove; the project's two-job proof covers them (`runs/release_1_5.rst`).
- `make equivalence-release` (the 1.2 synthesized netlist against 1.1's) leaves the 20 LMS
  error bits undecided, so it is in neither CI nor `make signoff` (`runs/equivalence_1_2_1.rst`).
- Mutants 96, 97 and 103 of the draws of releases 1.9 and 1.10 (95, 96 and 103 in 1.6 to 1.8) survive,
  each argued unreachable from the ports; survivor 14 (in the pilot lag average) is caught
  only by the carrier unit cases `alias_step`, `gap_shift2` and the three stop cases and by
  the repair run `carrier_alias`, which sign-off's mutant run does not use; coverage points are
  excluded with written reasons, and the four branches that sign-off's runs leave are
  answered by probes of the carrier unit's runs on the RTL of release 1.8, not repeated on
  1.9 (the RTL of 1.10), but for one window arm (`tb/README.rst`, sections 7 and 8).
- The abstract's pins keep their edge regions but move within them with each new layout, so
  a top placed against the LEF of an earlier release must take the new one
  (`doc/generated/pin_list.rst`).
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
- The short cases of the bench end inside acquisition: the MER of their last whole frame is
  below 0 dB in the generator's report, so their link words test bit-exactness, not settled
  decisions.
- Layout rows of `runs/runs.csv` from before release 1.1 lack some figures.

## Building and testing

The project needs the installed sign-off command `signoff`, whose verdict SIGNOFF PASS alone
counts as signed off, the synthesis, layout, simulation and equivalence tools of
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3 with NumPy and
Matplotlib, and the sky130A PDK with its SRAM macros in `$PDK_ROOT`. Everything generated
goes to `build/`.

| Command | What it does |
|---|---|
| `make test` | The CI test command (`tests/ci.sh`): the generated constraints, unit tests, acceptance test and its faults, four-state check, sign-off lock, design, bench, coverage and mutants, the 110 MHz grade's lock, design and bench, the bench's repair runs, the flow through routing with its checks, early sign-off of both grades, scan shift and the routed netlist's proof; ends with a passed/failed count |
| `make final`, `make handoff` | RTL to the routed database and GDS (`build/flow/final/`); GDS, LEF, netlists, SPEF, Liberty and SDC (`build/flow/handoff/`) |
| `make signoff` | The build, the whole sign-off run of each grade and the project's own scripts (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff-read` | Reads every hand-off view back with the open tools |
| `make path-groups` | Slack by path group, and the worst dsp_clk paths by unit, for both grades and scan shift |
| `make constraints` | Writes `constraints/func_110.sdc` from `constraints/func.sdc` (`make constraints-check` compares) |

The documents are in `doc/` (specification, interface, units, integration, design review),
the testbench in `tb/README.rst`, and the runs in `runs/runs.csv` with a record of each.
