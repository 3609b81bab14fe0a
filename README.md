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

The routed block of commit c0f6b3b: ring macros in two rows, the output-buffer column at the
east end, and the pass-through channel between them.

**The block is not signed off.** The last whole sign-off run ends in SIGNOFF FAIL, with the
misses listed below and in `signoff/pending`. The RTL is frozen at commit b0d1d4e.

## Targets and results

The figures come from the whole sign-off run `signoff_final` of commit b3b65fc (frozen RTL),
built from a clean checkout with `make final` (`runs/signoff_final.rst`), except the rows
marked (*), which come from the sign-off slack and electrical groups and the project's clock
script on clean builds of commits 8609013 and c0f6b3b, after the clock and reset tree fix
(`runs/dsp_clock_entry.rst`, `runs/signoff_final.rst`).

| Target | Limit | Result |
|---|---|---|
| Synthesized cells | 90,000 planned, 180,000 ceiling | 90,742 (`EQ_TAPS` = 12) |
| Setup slack, ss 1.60 V 100 C, 5% OCV, both modes (*) | at least 0 | +0.456 ns |
| Hold slack, ss and ff, both modes (*) | at least 0 | +0.068 ns |
| Recovery and removal, every reset pin, ss and ff | at least 0, one cycle | met (slack group) |
| dsp_clk insertion / skew at ss (*) | 4.5 ns / 0.6 ns | 3.931 ns / 0.240 ns |
| adc_clk, dec_clk, pclk insertion at ss (*) | 3.5 ns | 1.853, 2.177, 1.220 ns |
| Port registers around their mean arrival, every corner | 300 ps | pass (sign-off clocks check) |
| Static IR drop, each rail | 3% | 0.07% (fed at every met5 pin; see open items) |
| Throughput, sustained workload | 79.8 Msym/s | 80.01 Msym/s |
| Utilization at placement / aspect | 56% / 1.5 | 56.8% / 1.43 (core) |
| Bench runs on RTL, synthesized and final netlists | all pass | 12 of 12, gatesim 24 of 24 |
| Coverage of lines and branches | 90% | pass |
| Mutants caught, all modules / control | 85% / 70% | **80%** (24 of 30) / pass |
| Router DRC, antennas, opens and shorts | none | none |
| KLayout DRC | no marker | **14 npc.2 markers** |
| LVS | clean | clean |
| Stop and restart acceptance test | 20 events per clock, under 50,000 cycles, first accept within 32 cycles | pass, worst accept 3 cycles |

## Closed and open

Closed in the last whole run (25 checks): design, size, bench, coverage, gatesim, structure,
crossings, equiv, rtl, placement, macros, grid, routing, antenna, power (277.9 mW), ir, lvs,
corners, parasitics, clocks, electrical, sdc, constrained, exceptions and goals. The slack group failed there on
one hold endpoint (the dsp reset root's scan branch, -0.161 ns); the tree fix of commit
8609013 closed it, and the slack group passes on the rebuilt layout (*).

Open:

- Mutants: 80% of the 30 drawn over all modules are caught, against 85%. The six survivors
  are listed in `signoff/pending` and need better tests.
- DRC: 14 markers of npc.2 (npc spacing) remain. Those traced sit where an `and2_0` abuts a
  neighbour. `conb_1`, the usual cause on this kit, is already padded, and padding `and2_0`
  the same way is the next fix.
- Coverage passes at 99.0% of lines and 98.2% of branches, but the 15 lines and branches
  that no run reaches are not yet each answered by a test or a written exclusion.
- drc, lvs, power, ir, gatesim and mutants were not run again on the layout after the tree
  fix. The next `make signoff` does that.
- The IR figure feeds each rail at every met5 pin of the block. The plan's feed at the die
  edges, where the chip grid meets the met5 straps, is not modelled, so the figure is
  optimistic.
- Every slow-corner figure through the SRAMs rests on their typical-only view and is an
  estimate.
- Three seeded faults of the clock controller (trusting a peer acknowledge at once, clearing a
  domain's FIFO sides as soon as its pin falls, and dropping the pin's direct clear of the
  reset hold) pass every test. They rest on the derivations in *Heze-DEMOD clocking, resets
  and clock stop*.
- `presetn` clears the stop requests, so a domain stopped by APB restarts once its clock runs
  (*Heze-DEMOD interface specification*, section 7).

## Building and testing

The project needs the installed sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools described in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the sky130A PDK with its SRAM macros
in `$PDK_ROOT`. Everything generated goes to `build/`, which is never committed.

| Command | What it does |
|---|---|
| `make test` | The CI test command (`tests/ci.sh`): unit tests in both simulators, the stop and restart acceptance test and its broken-clear fault, the four-state reset check, sign-off lock, design, bench, coverage and mutants, the flow through routing with its route, clock and floorplan checks, early sign-off, the scan shift simulation and the equivalence check of the routed netlist; it ends with a passed/failed count |
| `make final` | RTL to the routed database and GDS (`build/flow/final/`), every stage saved |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty and SDC of both modes (`build/flow/handoff/`) |
| `make signoff` | A full build, the whole sign-off run and the project's own checks, outside CI |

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
