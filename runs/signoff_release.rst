..
   ----------------------------------------------------------------------------
   signoff_release.rst  Whole sign-off run from a clean checkout
   ----------------------------------------------------------------------------

=====================================================
Run signoff_release: whole sign-off, SIGNOFF PASS
=====================================================

1. Run
======

A clean clone of commit 2b91157 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record`` at 8 threads. The target builds the
block from the RTL to the routed database, GDS and hand-off views, runs the
sign-off command over every check, both modes and every corner, and then the
project's own checks. The whole target took 44 min 23 s, of which the build
took about 4 min and the sign-off command 37 min. The figures were recorded
in runs/signoff.csv (commit 992d2cd).

2. Sign-off report
==================

The report's summary lines are given below, with the seconds at which each
check ended.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  bench        18 of 18 items passed, 60 s
   PASS  crossings    9 of 9 items passed, 204 s
   PASS  coverage     13 of 13 items passed, 235 s
   PASS  grid         7 of 7 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 287 s
   PASS  antenna      1 of 1 items passed, 293 s
   PASS  parasitics   3 of 3 items passed, 392 s
   PASS  electrical   19 of 19 items passed, 392 s
   PASS  slack        42 of 42 items passed, 398 s
   PASS  corners      12 of 12 items passed, 401 s
   PASS  placement    4 of 4 items passed, 444 s
   PASS  macros       7 of 7 items passed, 458 s
   PASS  gatesim      24 of 24 items passed, 595 s
   PASS  power        6 of 6 items passed, 662 s
   PASS  clocks       13 of 13 items passed, 764 s
   PASS  exceptions   3 of 3 items passed, 764 s
   PASS  sdc          25 of 25 items passed, 765 s
   PASS  constrained  19 of 19 items passed, 779 s
   PASS  ir           2 of 2 items passed, 889 s
   PASS  routing      6 of 6 items passed, 911 s
   PASS  mutants      2 of 2 items passed, 1001 s
   PASS  lvs          10 of 10 items passed, 1250 s
   PASS  rtl          7 of 7 items passed, 1466 s
   PASS  drc          3 of 3 items passed, 2246 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   frozen, rebuilt, levels, faults, record
   figures: bench_msym_per_s=80.01 synth_cells=90732 die_area_um2=7.3364e+06 core_area_um2=7.0901e+06
            cell_area_um2=1.2941e+06 wire_length_um=4.6457e+06 power_mw=280.83 period_ns=10
            setup_slack_ns=0.65734 hold_slack_ns=0.083898 timed_endpoints=88456 exceptions=17
   SIGNOFF PASS heze_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The notes that qualify a pass are these. Timing through the SRAMs and their
power rest on the macros' typical-only views and are estimates. The ir check
feeds each rail at its 80 strap-end pins. The rtl check compared with scan_en
at 0 and left the scan outputs out, and 2,892 of its 40,704 compare points
rest on 20,000 random cycles instead of a proof. drc treats the SRAMs as
black boxes and checks no density. Activity for power comes from the workload
run without cell delays, so glitch power is left out. The five not
applicable checks have nothing to judge in this configuration (no frozen
design, no committed view, no hardened sub-block, no listed fault), and
record wrote the figures rather than compare them.

The cell area of the figures (1,294,055 um2) leaves out the taps and the
SRAMs, and the lines kept here give no macro area. The design area, which is
the area of the table of runs, cannot be formed from them, so that cell of
this run is empty.

3. The project's own checks
===========================

The following lines are the end of the target, after the sign-off command.

.. code-block:: text

   acceptance         PASS    12 s
   xcheck             PASS     1 s
   route-check        PASS     4 s
   clock-check        PASS     7 s
   floorplan-check    PASS     1 s
   scan-sim           PASS     1 s
   equivalence        PASS   123 s
   ci: 7 passed, 0 failed

The clock script gave the figures below (``build/flow/logs/check_clocks.log``).

.. code-block:: text

   Clock    Corner  Sinks Insertion   Limit    Skew   Limit Port regs Spread   Limit  Result
   adc_clk  ss        730     1.906   3.500   0.049   0.600        40  0.009   0.300  pass
   adc_clk  ff        730     0.696   3.500   0.031   0.600        40  0.006   0.300  pass
   dsp_clk  ss      11866     3.951   4.500   0.272   0.600         0  0.000   0.300  pass
   dsp_clk  ff      11866     1.442   4.500   0.127   0.600         0  0.000   0.300  pass
   dec_clk  ss        355     2.226   3.500   0.101   0.600       316  0.054   0.300  pass
   dec_clk  ff        355     0.827   3.500   0.041   0.600       316  0.024   0.300  pass
   pclk     ss        361     1.310   3.500   0.022   0.600       154  0.009   0.300  pass
   pclk     ff        361     0.491   3.500   0.012   0.600       154  0.005   0.300  pass

4. Before and after
===================

The table below compares this run with the whole run of commit b3b65fc
(runs/signoff_final.rst), on the same frozen RTL.

=============================  ==================  ==================
Figure                         b3b65fc (full4)     2b91157
=============================  ==================  ==================
Verdict                        SIGNOFF FAIL        SIGNOFF PASS
Setup WNS, sign-off            +0.303 ns           +0.657 ns
Hold WNS, sign-off             -0.161 ns           +0.084 ns
KLayout DRC markers            14 (npc.2)          0
Mutants, all / control         80% / 70%           93.3% / 85%
Lines / branches covered       99.0% / 98.2%       100% / 100%, 10 exclusions
Power, typical corner          277.9 mW            280.8 mW
Static drop, worst rail        0.07%, every pin    1.22% (21.9 mV), strap ends
Cell area                      1.25561e+06 um2     1,294,055 um2
Utilization, final             not recorded        59.4%
Wire length                    4.62848e+06 um      4,645,681 um
=============================  ==================  ==================

The cell area and wire length of b3b65fc are those it wrote to
runs/signoff.csv, as committed in b5e2fb6, at the precision of that file.

The fixes in between are recorded in runs/npc_padding.rst,
runs/tie_nets.rst and runs/ir_feed.rst, the mutant and coverage answers in
*Heze-DEMOD top-level testbench*, sections 7 and 8, and the clock controller faults in
*Heze-DEMOD clocking, resets and clock stop*, section 11.1. The worst static
drop lies at x 1,501 um, halfway between the two feeding die edges, on both
rails.

5. Not run or open
==================

The surviving mutants are 8 and 12 over all modules and 99, 100 and 105 in
control logic, each answered in the testbench document; only 8 has a proof.
The hand-off read-back (runs/handoff_views.rst) is not part of the target and
lists three obstruction mismatches of the abstract, which stand in
signoff/pending under ``handoff-read``. The last landed CI run before this record,
on commit 5a218fe, passed in 916 s against the aim of 30 minutes. The CI of
this landing adds the bench-fault step, more seeded faults of the acceptance
test and the directed carrier_recovery case. Its entry point ``.ci/run``, run
from a fresh clone of commit 000a4e8 with an empty HOME and an empty build
folder, passed 14 of 14 steps in 19 min 13 s (bench 316 s, flow 256 s,
equivalence 225 s, early sign-off 159 s).
