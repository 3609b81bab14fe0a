..
   ----------------------------------------------------------------------------
   release_1_4.rst  Release 1.4 runs from a clean checkout
   ----------------------------------------------------------------------------

==========================================================
Release 1.4: stop state change in the RTL, full flow
==========================================================

1. Change
=========

Release 1.3 kept the clock stop state through ``presetn`` as an ECO on the routed database
of release 1.2.1, and the sign-off command could not decide the equalizer's LMS error cones
of that layout against a synthesis of the changed RTL (*Run release_1_3*). Release 1.4
carries the change in its RTL and builds the layout from that RTL's own synthesis with the
flow, floorplan and scripts of release 1.2.1, with one floorplan change (section 4). The
reason for the change is given in *Heze-DEMOD block specification*, section 10, and its
behaviour in *Heze-DEMOD interface specification*, section 7.

The RTL, test and bench patches of release 1.3 were applied without fuzz in commits 9f78564,
03bf912 and dc7a82c. The RTL equals the patched copy that release 1.3 synthesized. The
check below applies ``eco/rtl.patch`` of commit 47b3f01 to that commit's ``rtl/`` and
compares the result with ``rtl/`` of the release commit; ``diff -r`` prints nothing.

.. code-block:: text

   $ git archive 47b3f01 rtl eco/rtl.patch | tar -x
   $ patch -p1 --batch --forward --fuzz=0 -s < eco/rtl.patch
   $ git archive HEAD rtl | tar -x -C head
   $ diff -r rtl head/rtl; echo "diff exit $?"
   diff exit 0
   $ cat rtl/*.sv | md5sum; cat head/rtl/*.sv | md5sum
   3447a96e8596a3163c5c7bb4a1855824  -
   3447a96e8596a3163c5c7bb4a1855824  -

The same ``diff -r`` against the patched copy in the clean-clone build of release 1.3
(39e4bb3) also printed nothing. ``eco/``, ``signoff/heze_demod_eco.toml``, the ECO's make
targets and CI steps, and the release 1.3 synthesis probe left main in commits 656c46d and
895b2a8. The four seeded faults of the stop state moved to ``tests/faults`` and joined the
acceptance faults, and ``make signoff`` now also runs the seeded faults of the acceptance
test and the bench. Release 1.3 is rebuilt from its own commit. The flow's own timing ECO
stage (``flow/eco.tcl``) is unchanged.

2. Runs
=======

A clone of commit 582bdff with ``build/`` empty ran the steps below on one machine with 15
cores, one after the other.

==================================================================  ==============  ======================
Step                                                                Time            Result
==================================================================  ==============  ======================
``make signoff SIGNOFF_FLAGS=--record``, flow and hand-off views    about 7 min     built
``make signoff``, the sign-off command                              about 43 min    SIGNOFF PASS, 29
``make signoff``, the project's own scripts                         9 min 25 s      10 of 10 pass
``make signoff`` in all                                             60 min 39 s     exit 0
``make handoff-read``                                               2 min 58 s      pass
``signoff run signoff/heze_demod.toml --release -j 8``              42 min 12 s     SIGNOFF PASS, 30
==================================================================  ==============  ======================

The sign-off command passed 29 checks in both modes at every corner, equiv among them
(13,316 of 13,316 register next states, 207 outputs and 590 macro inputs proved against the
1.4 synthesis, 274 s). Frozen, rebuilt, levels, faults and record have nothing to judge in
``make signoff``, which wrote the figures into ``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 274 s
   PASS  bench        18 of 18 items passed, 65 s
   PASS  coverage     13 of 13 items passed, 268 s
   PASS  mutants      2 of 2 items passed, 2256 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS heze_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   acceptance         PASS    20 s
   acceptance-fault   PASS   132 s
   xcheck             PASS     0 s
   bench-fault        PASS    94 s
   route-check        PASS     4 s
   clock-check        PASS     8 s
   floorplan-check    PASS     1 s
   scan-sim           PASS     2 s
   equivalence        PASS    53 s
   equivalence-fault  PASS   251 s
   ci: 10 passed, 0 failed

The own proof of the routed netlist ended both jobs with exit 0 (47 s and 5 s), and its
planted fault (the data pin of ``u_equalizer.error_real[3]`` on the data net of bit 4)
ended the second job with exit 1 after 203 s. The read-back of the hand-off views and the
release run followed in the same clone. The release run passed 30 checks, the record among
them with 17 of 17 figures within 2% of ``runs/signoff.csv`` as ``make signoff`` had written
it, and ``signoff/pending`` is empty.

.. code-block:: text

   read_lef_gds: 0 mismatches
   read_netlists: 0 mismatches
   read_handoff_model: 0 mismatches
   pass setup +0.000 ns, hold +0.000 ns  func ss read back against the flow's final report
   PASS  equiv        6 of 6 items passed, 333 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS heze_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed DEF of the clone equals that of the working build of the same commit byte for
byte (MD5 b2603082), which the trial at 110 MHz and the layout picture were made from.

3. Figures
==========

The table below compares the release figures with those of release 1.2.1 (*Run
release_1_2_1*) and of the release 1.3 ECO layout (*Run release_1_3*), from the sign-off
command, the project's clock script and the flow's final timing.

====================================  =========================  =================  ======================
Figure                                Release 1.2.1              Release 1.3 (ECO)  Release 1.4
====================================  =========================  =================  ======================
Sign-off verdict, ``make signoff``    PASS, 29                   OPEN, 29 (equiv)   PASS, 29
Sign-off verdict, ``--release``       PASS, 30                   FAIL (equiv)       PASS, 30
Synthesized cells (sign-off)          87,755                     89,200             87,750
Registers                             13,302                     13,305             13,305
Setup slack, worst of both modes, ss  +0.736 ns                  +0.736 ns          +0.297 ns
Register-to-register setup, func, ss  not recorded               not recorded       +0.502 ns
Hold slack, worst of both modes, ff   +0.077 ns                  +0.067 ns          +0.084 ns
dsp_clk insertion / skew, ss          4.308 / 0.286 ns           as 1.2.1           4.349 / 0.358 ns
adc_clk, dec_clk, pclk insertion, ss  2.314, 2.362, 1.259 ns     as 1.2.1           2.005, 1.998, 1.482 ns
Clock slew at the registers, tt       95 ps                      95 ps              109 ps
Power on the workload, tt             237.08 mW                  237.09 mW          231.81 mW
Clock power                           41.23 mW                   not recorded       40.06 mW
Static IR drop, worst rail            20.0 mV, 1.11%             not run again      18.9 mV, 1.05%
Signal wire length                    4.41 m                     4.41 m             4.27 m
Cell area (sign-off)                  1.208 mm2                  1.208 mm2          1.178 mm2
Bench runs / gatesim                  12 / 24                    12 / 24            12 / 24
``bench_msym_per_s`` / ``_110``       80.01 / none               80.01 / none       80.01 / 88.00
Coverage, lines / branches            100% / 99.86%              100% / 99.86%      100% / 100%
Mutants, all modules / control        28 of 30 / 17 of 20        as 1.2.1           28 of 30 / 17 of 20
rtl check, left to random cycles      2,852 of 13,313 registers  not recorded       2,861 of 40,723 points
Own scripts of ``make signoff``       8 of 8                     8 of 8 and 6 of 6  10 of 10
====================================  =========================  =================  ======================

The worst setup slack of release 1.4 is the path from ``test_mode`` to the output
``sym_valid`` against its 3.6 ns budget at ss, and the worst register-to-register path is in
the frame synchronizer's correlator. Power fell by 5.3 mW with 4.3 m of wire against 4.41 m.
The change adds three registers to the pclk domain, and the synthesis of the whole RTL
gives 5 cells fewer than that of release 1.2.1.

4. dsp_clk pin
==============

The first build of the merged RTL (commit 656c46d, routed DEF MD5 d6faa6dc) passed the
sign-off command's layout, timing and logic groups but failed the project's clock script:
dsp_clk insertion at ss was 5.462 ns against the 4.5 ns limit.

.. code-block:: text

   dsp_clk  ss      11866     5.462   4.500   0.315   0.600         0  0.000   0.300  FAIL insertion

The floorplan left the north pins to the pin placer, which had put the dsp_clk pin at x
1241 um for the release 1.2.1 netlist and at x 1712 um, above ring macro 2, for this one.
The stop gate and the root stand beside the pin, so the first branch ran round the macro
to (1706, 1085) um, and every level of the tree took 0.48 to 0.65 ns on 0.14 to 0.25 pF. The
latest sinks (the configuration shadows in the north strip) came back up to the strip
through nine levels, and the builder padded every other branch to them (median sink 5.30
ns). The tree builder reported a latency of 4.70 to 5.13 ns and a depth of 11 to 21 levels,
against 3.81 to 4.06 ns and 10 to 17 for release 1.2.1.

Commit 582bdff fixes the pin above the middle of the 120 um gap between ring macros 1 and 2
(x 1564.69 um), which lies over the centroid of the dsp_clk loads, and keeps the pin placer
for the other pins (*Heze-DEMOD block specification*, section 6.3). The table below gives
the two builds of the same netlist.

======================================  ==================  ==================
Figure                                  Pin placed freely   Pin fixed
======================================  ==================  ==================
Builder latency, dsp_clk                4.70 to 5.13 ns     3.84 to 4.21 ns
Builder depth, dsp_clk                  11 to 21            10 to 17
dsp_clk insertion / skew, ss            5.462 / 0.315 ns    4.349 / 0.358 ns
Flow final timing, func ss setup        +0.517 ns           +0.320 ns
Flow final timing, func ff hold         +0.074 ns           +0.088 ns
Sign-off setup / hold slack             +0.669 / +0.069 ns  +0.297 / +0.084 ns
Power on the workload                   238.77 mW           231.81 mW
======================================  ==================  ==================

The sign-off figures of the first build come from a run of every group but bench, coverage
and mutants on the working build (25 passed). Its own scripts failed only the clock check.
The margin of dsp_clk insertion is 0.151 ns against 0.192 ns in release 1.2.1, so the tree
still rests on the builder's clustering (``runs/clock_trunk.rst``); no second placement was
made to measure its spread.

5. Bench and trial
==================

The bench gained the run ``workload_110`` at 88 Msym/s with dsp_clk at 110 MHz, which gives
88.00 Msym/s against the 87.8 asked, and the case ``jump_32apsk`` in ``offsets``, which
reaches the branch of ``cr_record_fifo`` (line 44) that release 1.2 left unreached
(*Run bench_110*). The sign-off command allows twelve bench runs, so the full-rate case now
plays as the last case of ``frames_psk`` (commit 0987163). Every bench run also passes with
``+period_ns=9.091`` (*Run bench_110*, section 3): ``workload``, ``workload_110``,
``frames_short``, ``frames_psk``, ``frames_apsk``, ``fullrate`` (now in ``frames_psk``,
which passed at 9.091 ns with it), ``offsets``, ``stall``, ``resets``, ``min_resets``,
``presetn``, ``stops`` and ``stop_cancel``. The diff of ``tb/`` against the merged bench
of dc7a82c is given in *Run bench_110*, section 6, with the fold of commit 0987163 on top.

The routed database of this release, timed unchanged with dsp_clk at 9.091 ns, misses
dsp_clk setup at ss by 0.523 ns on 1,284 endpoints (*Run trial_110*).

6. Open items in full
=====================

The items below moved out of the README in this release, with their detail.

- The 110 MHz grade is not met. Timed unchanged with dsp_clk at 9.091 ns and the dsp_clk
  crossings bounded at 7.0 ns, the routed database misses dsp_clk setup at ss by 0.523 ns on
  1,284 endpoints (equalizer 758, timing recovery 316, frame sync 121, carrier recovery 89);
  hold, the other clocks, the crossings and scan shift pass, and the dsp_clk reset releases
  with 1.340 ns of recovery (*Run trial_110*). Sizing at the new period and copies of the
  launch registers that drive many loads come first, then logic within the stages of the
  timing and LMS loops, whose bounds stay. Nothing was fixed in this release.
- The equivalence of the release 1.2 synthesized netlist with that of release 1.1, gates
  taken as enables (``make equivalence-release``), leaves the 20 bits of the equalizer's LMS
  error registers undecided. The job of release 1.2 and three attempts on other grounds ended
  so (*Run equivalence_1_2_1*, section 3), so the target fails and is in neither CI nor
  ``make signoff``. The proofs of the RTL against its netlists stand in.
- The clock tree builder places the branch buffers of its upper dsp_clk levels where its
  clustering puts them, so the insertion moves with the placement (*Run clock_trunk*). A
  trunk of the stage's own reached 4.266 ns with 0.47 ns between two placements and was not
  taken. Release 1.4 fixes the dsp_clk pin over the ring gap (section 4) and keeps 0.151 ns
  of insertion margin. The clock script decides each layout.
- The 2,200 copies of the group gates take about 11.5 mW of clock power more than the
  release 1.1 tree (*Run release_1_2*, section 4). Copies of 20 registers drew 222.8 mW but
  missed the clock slew limit.
- The abstract gives no partial metal areas, so the chip's antenna check does not add the
  block's own wire behind a pin. No chip-level router has been run on the abstract, and the
  power netlist has not been through an LVS run of its own. The read-back is not in CI.
- Five mutants survive (11 and 14 over all modules, 95, 96 and 102 in control logic). Each is
  argued unreachable from the ports in *Heze-DEMOD top-level testbench*, section 7, and one
  more, drawn over all modules, is proved equivalent by the sign-off command.
- Ten coverage points are excluded with written reasons (testbench section 8), which rest on
  arguments about the RTL. The slope clamps of ``cr_estimator`` stay unreached, because the
  tagger never shortens a segment below 396 symbols (*Run reload_clamps*).
- In ``jump_32apsk`` the model drops the segment as the RTL does and ends one frame short, so
  the bench allows that count of short frames for that case alone and leaves its rate out
  (*Run bench_110*, section 5).
- Five of the seeded clock-controller faults and mutants show at the ports only as a
  ``stop_ack`` that comes too early, or at internal probes of the acceptance test. Mutant 27
  shows only with dsp_clk slowed to 5 MHz in one stop of the bench, which is not a specified
  operating point (*Heze-DEMOD clocking, resets and clock stop*, section 11.1).
- Every figure through the SRAMs (timing, power, IR drop) rests on their typical-only views
  and is an estimate. The sign-off command proves the routed netlist equal to the
  synthesized one in full, and its rtl check leaves 2,861 of 40,723 compare points of the
  synthesized netlist against the RTL to 20,000 random cycles. The project's two-job proof
  of the routed netlist against the RTL is complete (exit 0).
- The static drop assumes ideal supplies at the strap ends, and current density is not
  checked.
- Most layout rows of ``runs/runs.csv`` from before release 1.1 lack overflow, DRC count or
  area, because those runs' logs were not kept.

7. Not checked
==============

The following were not run or not measured in this release.

- No second placement or seed was made, so the spread of dsp_clk insertion between
  placements of the 1.4 netlist is not known; the 0.151 ns of margin holds for this layout
  only.
- The figures of the first build (dsp_clk pin left to the placer) come from the working
  build, from a sign-off run without the bench, coverage and mutant groups, and its own
  scripts; it was not built from a clean checkout.
- The four-state simulator ran every bench run at 9.091 ns on the bench of commit e5836a9;
  after the full-rate case joined ``frames_psk``, that run was repeated at 10 and 9.091 ns in
  the compiled model only. The bench's runs at 9.091 ns time nothing: the simulations have
  no cell delays, and the layout's timing at that period is the trial's.
- The trial at 110 MHz timed the working build's database of commit 582bdff, whose DEF
  equals that of the clean clone; no fix it names was tried or timed.
- The read-back of the hand-off views is outside CI, and its faulty copies
  (``make handoff-read-faults``) were not run again.
- ``make equivalence-release`` was not run again and stays undecided.
