..
   ----------------------------------------------------------------------------
   release_1_5.rst  Release 1.5 runs from a clean checkout
   ----------------------------------------------------------------------------

====================================================
Release 1.5: one layout at 100 and at 110 MHz
====================================================

1. Change
=========

Release 1.5 is a faster grade of the same block. dsp_clk may run at 110 MHz (9.091 ns, setup
uncertainty 0.273 ns), and every other clock, port budget, mode, corner and limit is that of
release 1.4. One layout is signed off in both grades (*Heze-DEMOD block specification*,
section 2.2). The RTL, the testbench, its models and its case data are those of release 1.4:
``git diff 2780587 2a7e336 -- rtl tb/heze_demod_tb.sv tb/models tests/cases`` prints nothing.

The changes are in the constraints, the sign-off configuration and the flow.

* ``constraints/func_110.sdc`` is generated from ``constraints/func.sdc`` by
  ``scripts/grade_sdc.py`` (``make constraints``). It changes the dsp_clk period to 9.091 ns,
  its setup uncertainty to 0.273 ns, and the four crossing bounds between dsp_clk and adc_clk
  or pclk from 8.0 to 7.0 ns by the rule of the specification. ``make constraints-check``
  fails if the committed file differs from what the generator gives, and the generator stops
  on a source whose bounds break the rule (seen with adc_clk to pclk set to 7.0 ns).
* ``signoff/heze_demod_110.toml`` includes the 110 MHz limits and judges the same build as
  ``signoff/heze_demod.toml`` with ``func_110.sdc`` and the activity of the run
  ``test=workload_110,seed=1,period_ns=9.091``. The settings both grades share are in
  ``signoff/heze_demod.common.toml``. The power bar of 252.7 mW stays with the 100 MHz grade.
  The open-item list is ``tb/pending``.
* The flow synthesizes and lays out at 9.091 ns, at the higher synthesis effort, and writes
  the hand-off SDC of both grades. Final timing, the route check and the hand-off read-back
  cover ``func``, ``func_110`` and ``scan_shift``.
* Placement puts a buffer beside each switching data and select pin of every SRAM, and the
  clock tree stage keeps the buffers that placement put behind an input port (section 3.2).

2. Runs
=======

A clone of commit 2a7e336 with ``build/`` empty ran the steps below on one machine with 15
cores and 47 GiB. The CI runs of section 6 shared the machine with them.

The table below gives each step with its time and result.

==================================================================  ==============  ==========================
Step                                                                Time            Result
==================================================================  ==============  ==========================
``make signoff SIGNOFF_FLAGS=--record``, flow and hand-off views    about 13 min    built
``make signoff``, the sign-off command, 100 MHz grade               about 49 min    SIGNOFF PASS, 29
``make signoff``, the sign-off command, 110 MHz grade               about 21 min    killed by the kernel
``make signoff``, the project's own scripts                         about 12 min    9 of 10 pass
``make signoff`` in all                                             93 min 33 s     exit 2
``tests/check_route.py`` of commit c8a1683 on the same build        under 1 min     pass
``make handoff-read``                                               6 min 10 s      pass
``signoff run signoff/heze_demod.toml --release -j 7``              55 min 16 s     SIGNOFF PASS, 30
``signoff run signoff/heze_demod_110.toml -j 8 --record``           44 min 19 s      SIGNOFF PASS, 29
``signoff run signoff/heze_demod_110.toml --release -j 8``          42 min 13 s     SIGNOFF PASS, 30
==================================================================  ==============  ==========================

Two steps of ``make signoff`` did not pass, and neither was a fault of the layout.

* The run of the 110 MHz grade was killed by the kernel's out-of-memory killer after 21
  minutes, at 47.2 GiB of the machine's 47.2 GiB in use, because the release run of the
  100 MHz grade had been started beside it on the same build to save time. It was run again
  alone on the same build, with ``--record`` as ``make signoff`` passes it. Two sign-off runs
  and the own scripts must not share this machine.
* The route check counted four slack lines in the final timing log, those of one functional
  grade, and failed on the six that the flow now writes. ``tests/check_route.py`` was fixed in
  commit c8a1683, seen to fail on a log without the func_110 ff line, and the fixed check
  passed on the release build. The other nine own scripts passed, as below.

.. code-block:: text

   SIGNOFF PASS heze_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   /bin/bash: line 6: 16848 Killed    signoff run signoff/heze_demod_110.toml -j 8 --record ...
   acceptance         PASS    28 s
   acceptance-fault   PASS   145 s
   xcheck             PASS     1 s
   bench-fault        PASS    99 s
   route-check        FAIL     5 s
   clock-check        PASS    13 s
   floorplan-check    PASS     1 s
   scan-sim           PASS     4 s
   equivalence        PASS    50 s
   equivalence-fault  PASS   245 s
   route check: 0 failed, 0 listed as open        (commit c8a1683, same build)

The own proof of the routed netlist ended both jobs with exit 0 (43 s and 6 s), and its
planted fault (the data pin of ``u_equalizer.error_real[3]`` on the data net of bit 4) ended
the second job with exit 1 after 192 s. The read-back of the hand-off views compared the
slack of all six modes and corners, both functional grades among them, with the flow's final
report, and passed.

.. code-block:: text

   read_lef_gds: 0 mismatches
   read_netlists: 0 mismatches
   read_handoff_model: 0 mismatches
   pass setup +0.000 ns, hold +0.000 ns  func_110 ss read back against the flow's final report
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS heze_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS heze_demod_110: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed DEF of the clone equals that of the working build of the same commit byte for
byte (MD5 14f94eee), from which the path groups, the clock figures and the layout picture
were made.

3. Closure at 9.091 ns
======================

3.1 Synthesis and repair at the new period
------------------------------------------

The trial of release 1.4 timed its layout unchanged at 9.091 ns and missed dsp_clk setup by
0.523 ns at ss on 1,284 endpoints (*Run trial_110*). That layout had been synthesized and
repaired against 10 ns. The first step was therefore to give synthesis and the flow the new
period and to judge the result at global route. Synthesis at 9.091 ns was run at three
efforts, each through the whole flow on 4 threads. The table below gives the figures of each,
from the synthesis report, the flow's logs and the final timing of func_110 at ss.

==============================  ===========  ==================  ===========  ===========
Synthesis                       Cells        Estimate with trees Global route Routed (ECO)
==============================  ===========  ==================  ===========  ===========
Release 1.4, 10 ns, medium      87,760       +0.22 ns at 10 ns   none         none
9.091 ns, medium                93,391       +0.03 ns            +0.413 ns    +0.386 ns
9.091 ns, high                  91,050       +0.005 ns           +0.481 ns    +0.427 ns
9.091 ns, max                   91,050       same netlist as high
==============================  ===========  ==================  ===========  ===========

The maximum effort gave the netlist of the high effort byte for byte (MD5 52822f9e) in three
times its time, so the flow takes the high effort. That build met every path group of both
grades, with func_110 at +0.427 ns at ss and hold at +0.047 ns at ff, before any change of the
RTL.

3.2 Flow changes found by sign-off
----------------------------------

Sign-off runs on the working builds failed two checks of the layout, and both were fixed in
the flow.

* ``electrical:port_buffers`` failed on ``adc_rst_n``. Placement had put one buffer behind
  the port, so the clock tree stage added no port buffer, and repair at 9.091 ns then took
  that buffer out and left the port on an inverter and a synchronizer flop. The stage now
  marks such buffers dont_touch (``flow/cts.tcl``, commit c22da3b), and the check passed on
  the next build.
* ``antenna`` failed on a later build of the same flow, on ``din0[18]`` of
  ``u_carrier_recovery.u_ring4.u_macro``: a long met4 wire into the pin gave a side-area
  ratio of 7,382 against 4,408. The layout tool's own check read 800 on the same pin and
  passed it. Placement now puts a buf_4 beside each switching data and select pin of every
  SRAM, as it has put a buf_8 beside each address and mask pin since release 1.1, and the
  clock tree stage holds these 430 drivers in place (``flow/place.tcl``, commit 17a8288).
  Sign-off's antenna check passed on the release build.

The first run also lacked the full name of its power run and its ``runs/signoff.csv`` rows,
which the configuration and ``make signoff SIGNOFF_FLAGS=--record`` now give.

3.3 RTL trials
--------------

Three branches restructured the arithmetic of the units that the 1.4 trial named, each
within the same cycle and with the same loop latencies, in parallel with the flow work.
None is in the RTL of release 1.5, because the flow closed the grade without them, and the
one trial that was laid out gave less slack than the unchanged RTL. Each is kept as a patch
under ``runs/rtl_110`` against commit 2a7e336.

* Timing recovery (``timing_recovery.patch``): the Farrow saturation by direct compares
  beside a 19-bit product, the window fill built for both carry values, and copies of the
  ``mu`` delay, square and cube registers (56 flops). The unit tests and five bench runs
  passed. The equivalence tool proved the saturation and window change against the 1.4 RTL
  with registers paired (exit 0), and the copies by a chain of three jobs that assumes each
  copy powers up equal to its source. Laid out with the flow of commit c22da3b, it gave
  +0.374 ns of dsp_clk setup against +0.427 ns without it, and the worst paths stayed in the
  equalizer.
* Equalizer (``equalizer.patch``): the step shift taken on each gradient term with the lost
  carry added back, the error target chosen after the multipliers with five copies of the
  error registers, and one adder tree for each phase sum. The unit tests and five bench runs
  passed. The tap and phase changes were proved against the 1.4 RTL (exit 0); the error
  change and the copies were not decided (exit 2), and 91 million simulated vectors showed no
  difference, which is no proof.
* Frame sync and carrier recovery (``frame_sync_carrier.patch``): one-hot shift selects and a
  registered arctangent in both CORDICs, and copies of the table values and samples that the
  rotators and the correlator read. The unit tests and five bench runs passed. Both CORDICs
  were proved against the 1.4 RTL (exit 0); the reader, writer and correlator copies were not
  decided (exit 2).

Neither the equalizer nor the frame sync and carrier branch was laid out.

3.4 Path groups before and after
--------------------------------

The table below compares the func_110 path groups at ss of the 1.4 trial with those of the
release build, from ``make path-groups`` on the working build whose routed DEF equals the
release's (section 2). The trial's figures are those of *Run trial_110*, section 3.

==========================  ===================================  ======================
Path group, func_110, ss    Release 1.4 layout at 9.091 ns       Release 1.5
==========================  ===================================  ======================
dsp_clk setup               -0.523 ns, 1,284 endpoints           +0.351 ns, none failing
dsp_clk TNS                 -271.104 ns                          0
adc_clk setup               +2.914 ns                            +2.311 ns
dec_clk setup               +0.320 ns                            +0.500 ns
pclk setup                  +2.347 ns                            +2.196 ns
adc_clk to dsp_clk bound    +1.356 ns                            +1.150 ns
dsp_clk reset recovery      +1.340 ns                            +2.449 ns
dsp_clk hold, ff            +0.120 ns                            +0.115 ns
==========================  ===================================  ======================

The 1.4 trial's failing endpoints lay in the equalizer (758), timing recovery (316), frame
sync (121) and carrier recovery (89). In release 1.5 the 20 worst dsp_clk endpoints lie in
the same four units, carrier recovery first (+0.351 ns, ``u_estimator.angle1`` to
``b_phase``), then timing recovery (+0.370 ns), the equalizer (+0.382 ns) and frame sync
(+0.391 ns). Over those 20 paths the cell delay fell from 8.659 to 7.819 ns on the mean, the
clock's cost (late launch less early capture less CRPR) from 0.137 to 0.098 ns, and the CRPR
credit rose from 0.261 to 0.273 ns. The gain comes from the cells that synthesis and repair
chose at the new period.

4. dsp_clk tree
===============

A designed upper tree for dsp_clk was built (``flow/clock_trunk.tcl`` and
``flow/clock_balance.tcl``, *Run clock_upper*). It finds the pin, the stop gate, the unit
regions and the clock gates by query, puts 22 taps at the load centroids of the units, and
feeds them from 8 roots beside the stop gate. It met insertion and skew on three placements
(3.572 / 0.498, 3.681 / 0.461 and 3.771 / 0.541 ns at ss), but on the release placement it
missed the skew limit with three, two and one taps a root (0.878, 0.685 and 0.777 ns),
because its taps are balanced on placement estimates that miss the routed trunks by up to
0.6 ns and its roots drive long trunks with no repeater (*Run clock_upper*, section 5). The
release build therefore has the builder's whole tree. A later version (v3) repeats each trunk
and balances the tree again at the ECO stage on the routed parasitics. It met both limits on
the release placement (4.096 / 0.429 ns) and on a second placement (4.103 / 0.404 ns), but
against the builder's tree it gave 0.034 and 0.010 ns less func_110 setup slack, more skew
and about 700 more clock cells, and only its clock check of sign-off was run (*Run
clock_upper*, sections 6 and 7). v3 is in the flow after the release commit, selected by
``CLOCK_UPPER=dsp_clk`` in ``flow/backend.mk``, and off by default; with it off the flow gives
the release layout (section 6). The table below gives the trees of both
releases from the project's clock script and ``scripts/clock_levels.tcl`` at ss, and the
CRPR credit of the 20 worst dsp_clk setup paths of func_110 at ss.

==========================================  =================  =================
Figure                                      Release 1.4        Release 1.5
==========================================  =================  =================
dsp_clk insertion / skew, ss                4.349 / 0.358 ns   4.072 / 0.261 ns
dsp_clk insertion / skew, ff                not recorded       1.484 / 0.108 ns
Latest path: buffers + gates                not recorded       7 + 2 (4.072 ns)
Earliest path: buffers + gates              not recorded       8 + 1 (3.437 ns)
dsp_clk clock buffers                       not recorded       806
CRPR credit, 20 worst paths, mean (range)   0.261 (0.166-0.329) 0.273 (0.174-0.336)
==========================================  =================  =================

The insertion keeps 0.43 ns to the limit, less than the 0.47 ns seen between two placements
in release 1.2. It still rests on the builder's clustering, and it is above the aim of 4.0 ns,
so this part of the release is open (section 7).

5. Figures of both grades
=========================

The table below compares the figures of both grades with those of release 1.4 (*Run
release_1_4*), from the sign-off command, the project's clock script and the flow's final
timing. Both grades judge one layout, so the synthesis, layout, clock, bench and proof
figures are the same for both, and are given once.

=======================================  ======================  ======================  ======================
Figure                                   Release 1.4             1.5, 100 MHz grade      1.5, 110 MHz grade
=======================================  ======================  ======================  ======================
Sign-off verdict, whole run              PASS, 29                PASS, 29                PASS, 29
Sign-off verdict, ``--release``          PASS, 30                PASS, 30 (record 17)    PASS, 30 (record 17)
dsp_clk period                           10.000 ns               10.000 ns               9.091 ns
Setup slack, worst of both modes, ss     +0.297 ns               +0.492 ns               +0.484 ns
Worst path                               test_mode to sym_valid  test_mode to sym_valid  angle1 to b_phase
Register-to-register setup, func, ss     +0.502 ns               +1.366 ns               +0.484 ns
Hold slack, worst of both modes          +0.084 ns               +0.066 ns               +0.066 ns
Power on the workload, tt                231.81 mW               232.70 mW               247.24 mW
Clock power                              40.06 mW                37.27 mW                40.51 mW
Static IR drop, worst rail               18.9 mV, 1.05%          19.5 mV, 1.08%          21.2 mV, 1.18%
Synthesized cells (sign-off)             87,750                  91,040
Registers                                13,305                  13,305
Cell area (sign-off)                     1.178 mm2               1.193 mm2
Signal wire length                       4.27 m                  4.42 m
dsp_clk insertion / skew, ss             4.349 / 0.358 ns        4.072 / 0.261 ns
adc_clk, dec_clk, pclk insertion, ss     2.005, 1.998, 1.482 ns  2.382, 2.202, 1.229 ns
Clock slew at the registers, tt          109 ps                  109 ps
``bench_msym_per_s`` / ``_110``          80.01 / 88.00           80.01 / 88.00
Bench runs / gatesim                     12 / 24                 12 / 24
Coverage, lines / branches               100% / 100%             100% / 100%
Mutants, all modules / control           28 of 30 / 17 of 20     28 of 30 / 17 of 20
rtl check, left to random cycles         2,861 of 40,723 points  2,858 of 40,723 points
Own scripts of ``make signoff``          10 of 10                9 of 10, 10 with c8a1683
=======================================  ======================  ======================  ======================

The worst setup path of the 100 MHz grade is, as in release 1.4, the path from the static
``test_mode`` input to the ``sym_valid`` output under its port budget, in dec_clk. Its
register-to-register worst is 1.366 ns, ``u_estimator.angle1`` to ``b_phase`` in carrier
recovery, the same path that is worst in dsp_clk at 9.091 ns. The power of the 100 MHz grade
rose by 0.9 mW, within its bar of 252.7 mW, for 3,290 more cells and 2.8 mW less clock
power. In the 110 MHz grade the worst setup path is that register-to-register path, at +0.484 ns
(``u_carrier_recovery.u_estimator.angle1[1]`` to ``b_phase[15]``), just ahead of the same
output path at +0.492 ns. Its power is 247.24 mW on the activity of ``workload_110`` (no bar),
6.3% more than the 100 MHz grade for 10% more dsp_clk cycles, and its worst drop is 21.2 mV
(1.18%) against 54 mV. The grades share every check that does not depend on the period, and
the configuration of each includes its own locked limits.

.. code-block:: text

   figures: bench_msym_per_s=80.01 bench_msym_per_s_110=88 synth_cells=91040 die_area_um2=7.3364e+06
            core_area_um2=7.0901e+06 cell_area_um2=1.1934e+06 wire_length_um=4.4204e+06 power_mw=232.7
            period_ns=10 setup_slack_ns=0.49199 hold_slack_ns=0.06596
   figures: ... power_mw=247.24 period_ns=9.091 setup_slack_ns=0.48375 hold_slack_ns=0.06596
   SIGNOFF PASS heze_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS heze_demod_110: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

6. Hand-off and CI
==================

The hand-off views serve both grades: one GDS, LEF, pair of Liberty models, netlist, power
netlist and SPEF of each corner, with ``heze_demod_func.sdc`` for the 100 MHz grade,
``heze_demod_func_110.sdc`` for the 110 MHz grade and ``heze_demod_scan_shift.sdc`` for
both. The 110 MHz SDC is written in an OpenROAD session of its own (``flow/export_grade.tcl``),
because a second functional SDC read into the session of the first stopped on the port
budgets that the first had set. *Heze-DEMOD integration notes*, section 3, says which SDC a
chip uses for which grade. The timing models are written from the 100 MHz grade's SDC; no
dsp_clk register launches or captures a port path, so their arcs are the same in both grades.

CI runs, in this order: the generated SDC (``make constraints-check``), the unit tests in
both simulators, the acceptance test and its faults, the four-state check, the 110 MHz
grade's lock, design and bench groups, the bench faults, the flow with the route, clock and
floorplan checks, the early check of both grades on the placed DEF, the scan shift and the
proof of the routed netlist; the 100 MHz grade's lock, design, bench, coverage and mutants
run beside them. ``make trial-110`` left main in commit aaaa9e2, replaced by
``make path-groups``; the trial's record stays.

Two CI runs were made with ``.ci/run`` from fresh clones with an empty HOME. The run of the
release commit 2a7e336 passed 15 steps and failed the route check (26 min 33 s), for the
cause of section 2. The run of commit 1226636, with the fixed route check, passed all 16
steps in 28 min 58 s, and its routed DEF equals the release's (MD5 14f94eee). Both shared the
machine with the release runs. The later merge of the designed tree (a2f4abe) leaves the
default flow as it was: a run of its flow with ``CLOCK_UPPER`` empty from the clock tree stage
on gave the release DEF again (MD5 14f94eee).

.. code-block:: text

   constraints        PASS     1 s
   bench-110          PASS    67 s
   flow               PASS   833 s
   route-check        PASS     4 s
   early              PASS   349 s
   bench              PASS  1738 s
   ci: 16 passed, 0 failed

7. Open items and what was not checked
======================================

The following items are open.

* The release layout has the builder's dsp_clk tree (section 4). Its insertion, 4.072 ns at
  ss, is above the aim of 4.0 ns, keeps 0.43 ns to the limit, and rests on the builder's
  clustering. The designed tree of the release commit missed the skew limit on the release
  placement, and its later version met the limits on two placements without a whole sign-off
  run and without a gain in timing.
* The RTL trials of section 3.3 are not in the RTL. The equalizer's error change and the
  register copies of two trials were not proved against the 1.4 RTL by the equivalence tool.
* ``tb/pending`` holds no row. The locked list allows any item; the project's copy narrows
  it to none, since nothing of either grade is open at sign-off.
* The items that release 1.4 left open stand as they were: the rtl check leaves 2,858 of
  40,723 compare points to 20,000 random cycles (the own two-job proof covers them),
  ``make equivalence-release`` is undecided, five mutants survive with written arguments,
  ten coverage points are excluded, every SRAM figure rests on typical-only views, the
  abstract has no partial metal areas, and ``jump_32apsk`` lets the model end one frame short.

The following was not checked.

* Power of the 110 MHz grade has no bar; it is given on the ``workload_110`` activity.
* The hold slack at ff fell from +0.084 to +0.066 ns in sign-off, and the adc_clk hold at ff
  of func_110 is +0.070 ns in the flow's timing; no margin beyond zero is asked.
* No second placement of the release flow was run through sign-off, so the spread of the
  builder's insertion between placements was seen only in the trials of *Run clock_upper*
  (4.072 and 4.192 ns).
* The timing models were not written from the 110 MHz grade's SDC.
