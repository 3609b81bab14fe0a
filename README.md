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

The routed block of release 1.1 (commit f00ebb0): ring macros in two rows, the output-buffer
column at the east end, and the pass-through channel between them.

## Releases

Each release is given in the table below with the commit that its figures come from, its
sign-off runs and their verdict.

| Release | Figures from commit | Sign-off runs | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 2b91157, built from a clean checkout; 992d2cd adds only the recorded figures | `signoff_release` (`make signoff`), `release_1_0` (`--release`) | SIGNOFF PASS in both | First sign-off |
| 1.1 | f00ebb0, built from a clean checkout | `release_1_1` (`make signoff`, `make handoff-read`, `--release`) | SIGNOFF PASS in both; read-back passes | Routable abstract with antenna figures, netlist with supply connections, final timing per mode and corner; same layout as 1.0 |

Release 1.1 changes no RTL and no layout. Its routed DEF equals, byte for byte, a rebuild of
the 1.0 flow, and its sign-off figures equal those of 1.0. Only the hand-off views, the
flow's final reports, the tests and the records differ (`runs/release_1_1.rst`).

## Targets and results

Every figure below comes from the whole sign-off run of release 1.1 (`make signoff` in run
`release_1_1`, a clean checkout of commit f00ebb0, `runs/release_1_1.rst`, figures in
`runs/signoff.csv`), with the clock figures from the project's clock script in the same run.
They equal those of release 1.0, whose layout is the same.

| Target | Limit | Result |
|---|---|---|
| Synthesized cells | 90,000 planned, 180,000 ceiling | 90,732 (`EQ_TAPS` = 12) |
| Setup slack, ss 1.60 V 100 C, 5% OCV, both modes | at least 0 | +0.657 ns |
| Hold slack, ss and ff, both modes | at least 0 | +0.084 ns |
| Recovery and removal, every reset pin, ss and ff | at least 0, one cycle | met (slack group) |
| dsp_clk insertion / skew at ss | 4.5 ns / 0.6 ns | 3.951 ns / 0.272 ns |
| adc_clk, dec_clk, pclk insertion at ss | 3.5 ns | 1.906, 2.226, 1.310 ns |
| Port registers around their mean arrival, every corner | 300 ps | pass, worst 54 ps (dec_clk) |
| Static IR drop, each rail, fed at the strap ends | 3% (54 mV) | 1.22% (21.9 mV) |
| Throughput, sustained workload | 79.8 Msym/s | 80.01 Msym/s |
| Die area (outline frozen with the RTL) / core aspect | 7,340,000 um2 / 1.5 | 7,336,430 um2 / 1.43 |
| Bench runs on RTL, synthesized and final netlists | all pass | 12 of 12, gatesim 24 of 24 |
| Coverage of lines and branches | 90% | 100% / 100%, with 10 written exclusions |
| Mutants caught, all modules / control | 85% / 70% | 93.3% (28 of 30) / 85% (17 of 20) |
| Router DRC, antennas, opens and shorts | none | none |
| KLayout DRC | no marker | none |
| LVS | clean | clean |
| Power, typical corner, workload | none set | 280.8 mW |
| Stop and restart acceptance test | 20 events per clock, under 50,000 cycles, first accept within 32 cycles | pass |

## Closed and open

Closed: every check of the sign-off command (29 pass; frozen, rebuilt, levels, faults and
record have nothing to judge here), and the project's own scripts: the stop and restart
acceptance test with its seven seeded faults, the four-state reset check, the route, clock
and floorplan checks, the scan shift simulation of all 16 chains and the equivalence check of
the routed netlist. `signoff/pending` is empty. The hand-off read-back (`make handoff-read`)
passes on the views of release 1.1: the abstract leaves every signal pin open with its
layer's spacing and obstructs met5 only along the straps, its antenna figures agree with
sums taken from the netlist and the kit's cell views, both netlists have the LEF's ports,
and the flow's final report agrees with the read-back in both modes at both corners
(`runs/release_1_1.rst`). The fixes of the 1.0 closure are recorded in `runs/npc_padding.rst`,
`runs/tie_nets.rst`, `runs/ir_feed.rst` and `runs/placement_review.rst`.

Open, and weaknesses that are known:

- The abstract gives no partial metal areas, so the chip's antenna check does not add the
  block's own wire behind a pin. No chip-level router has been run on the abstract, and the
  power netlist has not been through an LVS run of its own. The read-back is not in CI.
- Five mutants survive (8 and 12 over all modules, 99, 100 and 105 in control logic). Each is
  argued unreachable from the ports in *Heze-DEMOD top-level testbench*, section 7; only 8 has
  a proof.
- Ten coverage points are excluded with written reasons (testbench section 8), which rest on
  arguments about the RTL. The slope clamps of `cr_estimator` (lines 279 and 281) stay
  unreached with a frame-type reload in traffic, which `frames_apsk` makes, because the
  tagger never shortens a segment below 396 symbols (`runs/reload_clamps.rst`). Only an RTL
  change could reach them.
- Five of the seeded clock-controller faults and mutants show at the ports only as a
  `stop_ack` that comes too early, or at internal probes of the acceptance test. Mutant 27
  shows only with dsp_clk slowed to 5 MHz in one stop of the bench, which is not a specified
  operating point (*Heze-DEMOD clocking, resets and clock stop*, section 11.1).
- Every figure through the SRAMs (timing, power, IR drop) rests on their typical-only views
  and is an estimate. The equivalence of the routed netlist with the RTL in sign-off is not a
  full proof for 2,892 of 40,704 compare points, which rest on 20,000 random cycles.
- The static drop assumes ideal supplies at the strap ends, and current density is not
  checked.
- `presetn` clears the stop requests, so a domain stopped by APB restarts once its clock runs
  (*Heze-DEMOD interface specification*, section 7).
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
| `make test` | The CI test command (`tests/ci.sh`): unit tests in both simulators, the stop and restart acceptance test and its seeded faults, the four-state reset check, sign-off lock, design, bench, coverage and mutants, the bench on the two seeded clock-controller mutants, the flow through routing with its route, clock and floorplan checks, early sign-off, the scan shift simulation and the equivalence check of the routed netlist; it ends with a passed/failed count |
| `make final` | RTL to the routed database and GDS (`build/flow/final/`), every stage saved |
| `make handoff` | GDS, LEF abstract, both netlists, SPEF, Liberty and SDC of both modes (`build/flow/handoff/`) |
| `make signoff` | A full build, the whole sign-off run and the project's own checks, outside CI (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff-read` | Reads every hand-off view back with the open tools (`runs/handoff_views.rst`, `runs/release_1_1.rst`), outside CI |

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
