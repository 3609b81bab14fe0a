# Heze-DEMOD

Heze-DEMOD is the DVB-S2X demodulator front end of a broadband satellite modem, hardened as
one flat block (`heze_demod`) in sky130hd with ten 2 KB SRAM macros. It takes two complex
10-bit samples per adc_clk cycle (190 Msps), recovers symbol timing with cubic Farrow
interpolators and a Gardner loop, finds the PL frame with a differential correlator over the
known header, tracks the carrier on the pilot blocks through a six-SRAM segment ring,
equalizes with a 12-tap T/2-spaced CMA and LMS equalizer, and delivers soft symbols at
80 Msym/s through a four-SRAM buffer to the LDPC decoder over a 32-bit valid/ready link. It
also carries the decoder's 136-bit baseband-frame bus across the die with a fixed latency of
two dec_clk cycles. Four asynchronous clocks (adc_clk 95 MHz, dsp_clk 100 MHz, dec_clk
110 MHz, pclk 50 MHz), three of which stop and restart on an APB request, and two modes
(functional and scan shift) are signed off.

<img src="doc/layout.png" alt="Routed heze_demod" width="480">

The routed block of releases 1.2 and 1.2.1, whose layouts are equal (commit abee5c7): ring
macros in two rows, the output-buffer column at the east end, and the pass-through channel
between them.

## Releases

Each release is given in the table below with the commit that its figures come from, its
sign-off runs and their verdict.

| Release | Figures from commit | Sign-off runs | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 2b91157, built from a clean checkout; 992d2cd adds only the recorded figures | `signoff_release` (`make signoff`), `release_1_0` (`--release`) | SIGNOFF PASS in both | First sign-off |
| 1.1 | f00ebb0, built from a clean checkout | `release_1_1` (`make signoff`, `make handoff-read`, `--release`) | SIGNOFF PASS in both; read-back passes | Routable abstract with antenna figures, netlist with supply connections, final timing per mode and corner; same layout as 1.0 |
| 1.2 | a8b3438, built from a clean checkout; the commits after it add the recorded figures and records | `release_1_2` (`make signoff`, `make handoff-read`, `--release`) | SIGNOFF PASS in both; own scripts 6 of 7 (the routed netlist's own proof is undecided and listed); read-back passes after a correction of its own | Clock gating: 89 hand-written group gates and one per SRAM, copied at the leaves of the tree; power 280.8 to 237.1 mW |
| 1.2.1 | abee5c7, built from a clean checkout | `release_1_2_1` (`make signoff`, `make handoff-read`, `--release`) | SIGNOFF PASS in both; own scripts 8 of 8; read-back passes | The routed netlist proved equal to its RTL in two jobs, with a planted fault that must fail; same RTL and layout as 1.2 |
| 1.3, not signed off | 39e4bb3, built from a clean checkout; later commits add records | `release_1_3` (`make signoff` with `signoff/heze_demod.toml` and `signoff/heze_demod_eco.toml`, the read-back of the change's views, `--release` of `heze_demod_eco`) | Base SIGNOFF PASS; `heze_demod_eco` SIGNOFF OPEN, 29 passed, equiv undecided on 20 LMS error bits (listed); release run SIGNOFF FAIL on equiv alone, 30 passed, goals and record 16 of 16 pass; own scripts of both pass; read-back of the change's views passes | The stop state is kept through `presetn`, as an ECO on the routed database of 1.2.1 (`eco/README.rst`) |

Release 1.2 gates the clocks of the registers that load on one enable, and of each SRAM
macro on its select (*Heze-DEMOD block specification*, section 2.1). Its power on the locked
workload is 237.1 mW against 280.8 mW, 15.6% less. Release 1.2.1 adds the proof of its
routed netlist and changes no RTL, constraint or layout script, so its layout equals that of
release 1.2 byte for byte. Release 1.2.1 is rebuilt from its own commit: a clone checked out
at abee5c7 gives it with `make signoff`. In any later checkout `make final` still builds the
1.2.1 database byte for byte (routed DEF MD5 85fcd0fc, run `release_1_3`), and release 1.3
is the change that `make eco-flow` makes on it, judged by `signoff/heze_demod_eco.toml`. Release 1.1 is rebuilt the same way from f00ebb0, and
`make release-netlist` in any checkout builds only its synthesized netlist under
`build/release/1.1` from `git archive f00ebb0`.

## Targets and results

Every figure below comes from the whole sign-off run of release 1.2.1 (`make signoff` in run
`release_1_2_1`, a clean checkout of commit abee5c7, `runs/release_1_2_1.rst`, figures in
`runs/signoff.csv`), with the clock figures from the project's clock script in the same run.
They equal those of release 1.2. Release 1.1's figure is given where it differs.

| Target | Limit | Result (release 1.1) |
|---|---|---|
| Synthesized cells | 90,000 planned, 180,000 ceiling | 87,755 (90,732), `EQ_TAPS` = 12 |
| Setup slack, ss 1.60 V 100 C, 5% OCV, both modes | at least 0 | +0.736 ns (+0.657 ns) |
| Hold slack, ss and ff, both modes | at least 0 | +0.077 ns (+0.084 ns) |
| Recovery and removal, every reset pin, ss and ff | at least 0, one cycle | met (slack group) |
| dsp_clk insertion / skew at ss, every register sink, gated or not | 4.5 ns / 0.6 ns | 4.308 / 0.286 ns (3.951 / 0.272 ns) |
| adc_clk, dec_clk, pclk insertion at ss | 3.5 ns | 2.314, 2.362, 1.259 ns (1.906, 2.226, 1.310 ns) |
| Clock slew at the registers, tt | 150 ps | 95 ps |
| Port registers around their mean arrival, every corner | 300 ps | pass, worst 97 ps (dec_clk) |
| Static IR drop, each rail, fed at the strap ends | 3% (54 mV) | 1.11% (20.0 mV) (1.22%) |
| Power, typical corner, whole workload run | at most 252.7 mW (10% below 280.8) | 237.1 mW (280.8 mW) |
| Throughput, sustained workload | 79.8 Msym/s | 80.01 Msym/s |
| Die area (outline frozen with the RTL) / core aspect | 7,340,000 um2 / 1.5 | 7,336,430 um2 / 1.43 |
| Bench runs on RTL, synthesized and final netlists | all pass | 12 of 12, gatesim 24 of 24 |
| Coverage of lines and branches | 90% | 100% / 99.86% (100% / 100%), with 10 written exclusions |
| Mutants caught, all modules / control | 85% / 70% | 93.3% (28 of 30) / 85% (17 of 20) |
| Router DRC, antennas, opens and shorts | none | none |
| KLayout DRC | no marker | none |
| LVS | clean | clean |
| Stop and restart acceptance test | 20 events per clock, under 50,000 cycles, first accept within 32 cycles | pass |

The power went down by 43.7 mW: 26.2 mW in the registers, 21.8 mW in the SRAM clock pins
(an estimate on their typical-only view) and 7.2 mW in the logic, against 11.5 mW more in
the clock cells, of which most is the 2,200 copies of the group gates
(`runs/release_1_2.rst`, section 4).

## Closed and open

Release 1.2.1 is signed off: the sign-off command gives SIGNOFF PASS in `make signoff` and in
the release run, and every one of the project's own scripts passes (`runs/release_1_2_1.rst`).

Closed: every check of the sign-off command on release 1.2.1 (29 pass, power within the
252.7 mW goal; frozen, rebuilt, levels, faults and record have nothing to judge in
`make signoff`), and these project scripts of the same run: the stop and restart acceptance
test, the four-state reset check, the route, clock and floorplan checks, the scan shift
simulation of all 16 chains, the proof of the routed netlist against the RTL in two jobs,
and the planted fault that this proof must fail on. The hand-off read-back passes on the
views of release 1.2.1. The seeded faults of the acceptance test and the bench are caught on
the gated RTL, and every unit test passes in both simulators. The plan of the clock gates
and its review are in *Heze-DEMOD block specification*, section 2.1, and *Heze-DEMOD design
review*, section 4. `signoff/pending` holds only the equiv row of release 1.3, a 'tool:' row
(see below). CI passed 18 steps with none failed in 23 min 33 s from a fresh clone of 8eea7bc
with an empty HOME, on an otherwise idle machine; the later commits change only the README.
Its routed and changed layouts equal those of the release 1.3 run (DEF MD5 85fcd0fc and
1d1af553).

Open, and weaknesses that are known:

- The equivalence of the release 1.2 synthesized netlist with that of release 1.1, gates
  taken as enables (`make equivalence-release`), leaves the 20 bits of the equalizer's LMS
  error registers `error_real` and `error_imag` undecided. The job of release 1.2 and three
  attempts on other grounds ended so (`runs/equivalence_1_2_1.rst`, section 3), so the
  target fails and is in neither CI nor `make signoff`. The project's proofs of the RTL
  against its netlists and the locked bench on the RTL and netlists of both releases stand in.
- The clock tree builder places the branch buffers of its upper dsp_clk levels where its
  clustering puts them, so the latest paths run 2 to 2.9 times the direct distance and the
  insertion moves with the placement (`runs/clock_trunk.rst`). A trunk of the stage's own was
  tried and reached 4.266 ns, against the 4.2 ns asked, with 0.47 ns between two placements,
  so it was not taken into the flow. Release 1.2.1 keeps 0.192 ns of dsp_clk insertion
  margin, and the clock script decides each layout.
- The 2,200 copies of the group gates take about 11.5 mW of clock power more than the
  release 1.1 tree. Copies of 20 registers drew 222.8 mW but missed the clock slew limit.
- One branch is newly unreached: the else of the record queue's push under its entry gate
  (`cr_record_fifo`, line 44), which needs an estimator last step without a push. The locked
  bench makes none, and coverage stays above its limit (99.86% of branches).
- The abstract gives no partial metal areas, so the chip's antenna check does not add the
  block's own wire behind a pin. No chip-level router has been run on the abstract, and the
  power netlist has not been through an LVS run of its own. The read-back is not in CI.
- Five mutants survive (10 and 14 over all modules, 95, 96 and 102 in control logic, numbered
  8, 12, 99, 100 and 105 in release 1.1, as the testbench document now gives). Each is argued unreachable from the ports in
  *Heze-DEMOD top-level testbench*, section 7; one more, drawn over all modules, is proved
  equivalent by the sign-off command.
- Ten coverage points are excluded with written reasons (testbench section 8), which rest on
  arguments about the RTL. The slope clamps of `cr_estimator` (lines 279 and 281) stay
  unreached with a frame-type reload in traffic, which `frames_apsk` makes, because the
  tagger never shortens a segment below 396 symbols (`runs/reload_clamps.rst`). Only an RTL
  change could reach them.
- Five of the seeded clock-controller faults and mutants show at the ports only as a
  `stop_ack` that comes too early, or at internal probes of the acceptance test. Mutant 27
  shows only with dsp_clk slowed to 5 MHz in one stop of the bench, which is not a specified
  operating point (*Heze-DEMOD clocking, resets and clock stop*, section 11.1).
- Every figure through the SRAMs (timing, power, IR drop, and the 21.8 mW that their clock
  gates save) rests on their typical-only views and is an estimate. The sign-off command
  proves the routed netlist equal to the synthesized one in full, and the synthesized one
  equal to the RTL for 10,461 of 13,313 register next states, the rest resting on 64 random
  runs of 20,000 cycles.
- The static drop assumes ideal supplies at the strap ends, and current density is not
  checked.
- In release 1.2.1 and earlier `presetn` clears the stop requests, so a domain stopped by APB
  restarts once its clock runs. Release 1.3 keeps them through `presetn` and clears them only
  when every reset pin is low together (*Heze-DEMOD interface specification*, section 7). It
  is built as an ECO on the routed database of 1.2.1 and is not signed off
  (`runs/release_1_3.rst`, `runs/eco_1_3.rst`, figures from a clean clone of 39e4bb3). Its
  configuration `heze_demod_eco` passes 29 checks, its goals among them (25 cells added
  against at most 30, 7 removed, none moved, 84 nets rerouted, 237.09 mW), and the check
  equiv stays in `signoff/pending` as a 'tool:' row: the sign-off command cannot decide the
  20 LMS error bits of the equalizer against the patched synthesis. The layout must keep the
  base synthesis's cells in those cones, every change of the RTL that was tried makes
  synthesis draw them anew (`make like-probe`, *Heze-DEMOD flow tools*, section 4), and the
  check left them undecided with four times the patience and against a synthesis that
  follows all 446 operator choices of the base run (`runs/eco_1_3.rst`, section 8, runs on
  the working build of 7bd21fd). The project's two-job proof through the edited netlist
  (both jobs exit 0, planted fault exit 1) stands in. The new tests, faults, scan
  shift of all 16 chains and the read-back of the change's views pass. The cone copy judges
  unchanged end points on random patterns, so only the proofs would find a change met on
  rare patterns. The first job of the change's proof ended in 200 s and 232 s in the two
  clean runs, but had not ended after 2,640 s when run beside a sign-off run, so its time is
  not steady under load. Run again on the working build it ended in 375 s alone and in 390 s
  beside twelve busy threads, so the cause of that stop is not known.
- Most layout rows of `runs/runs.csv` from before release 1.1 lack overflow, DRC count or area,
  because those runs' logs were not kept; each record says which figures it lacks.

## Building and testing

The project needs the installed sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools described in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the sky130A PDK with its SRAM macros
in `$PDK_ROOT`. `signoff` is the project's sign-off, and only its verdict SIGNOFF PASS counts
as signed off. The unit picture of the placement (`scripts/unit_picture.py`) also needs
Matplotlib. Everything generated goes to `build/`, which is never committed.

| Command | What it does |
|---|---|
| `make test` | The CI test command (`tests/ci.sh`): unit tests in both simulators, the stop and restart acceptance test and its seeded faults, the four-state reset check, sign-off lock, design, bench, coverage and mutants, the bench on the two seeded clock-controller mutants, the flow through routing with its route, clock and floorplan checks, early sign-off, the scan shift simulation and the equivalence check of the routed netlist, and for release 1.3 the change on the routed database, its route check, its proof and the sign-off groups lock, design and bench of `signoff/heze_demod_eco.toml`; it ends with a passed/failed count |
| `make final` | RTL to the routed database and GDS (`build/flow/final/`), every stage saved |
| `make handoff` | GDS, LEF abstract, both netlists, SPEF, Liberty and SDC of both modes (`build/flow/handoff/`) |
| `make signoff` | A full build, the whole sign-off run and the project's own checks, then the release 1.3 change on the routed database with its own sign-off run (`signoff/heze_demod_eco.toml`) and scripts, outside CI (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff-read` | Reads every hand-off view back with the open tools (`runs/handoff_views.rst`, `runs/release_1_1.rst`), outside CI |
| `make eco-flow`, `make eco-handoff-read` | The release 1.3 change on the routed database of the base (`build/eco/flow/final/`), and the read-back of its hand-off views |
| `make eco-tests` | The release 1.3 stop state change (`eco/README.rst`) on a patched copy in `build/eco/src`: unit tests of `apb_regs` and `clock_control` in both simulators, the acceptance test and every seeded fault, the four-state reset check and the bench runs `stops` and `presetn`; `make eco-synth` synthesizes the patched RTL and `make eco-base` runs the new tests on the unpatched RTL, where they must fail |
| `make trial-110` | Times a routed database (`TRIAL_FLOW_DIR`, default `build/flow`) in both modes at ss and ff with dsp_clk at 9.091 ns and its crossings bounded at 7.0 ns, and once at 10.000 ns, which must give the flow's own dsp_clk slack again (`build/trial_110/`, `runs/trial_110.rst`), outside CI |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The block specification: clocks, data path, memories, floorplan, scan, verification, budgets, freeze |
| `doc/interface.rst` | Ports, registers, link and bus behaviour, outcomes where requests meet |
| `doc/units/clocking.rst` | Resets, minimum reset lengths, clock stop and restart, crossings |
| `doc/clock_stop_note.rst` | The sequence that the chip's clock controller follows |
| `doc/integration.rst` | Hand-off views and integration notes |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `doc/units/*.rst` | Specification of each unit |
| `tb/README.rst` | The testbench runs and the cases |
| `runs/runs.csv` | Table of runs, with a record of each run that decided something |
