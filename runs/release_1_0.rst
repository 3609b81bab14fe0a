..
   ----------------------------------------------------------------------------
   release_1_0.rst  Release run of heze_demod 1.0
   ----------------------------------------------------------------------------

=====================================
Run release_1_0: release bars, PASS
=====================================

1. Run
======

``signoff run signoff/heze_demod.toml --release -j 8`` was run on the build of
the whole sign-off run (runs/signoff_release.rst), in the same clean clone,
after that run's figures were committed to runs/signoff.csv as commit 992d2cd.
The build is that of commit 2b91157, and commit 992d2cd adds only the recorded
figures. A tag v1.0 was set on 992d2cd in that clone, but a tag does not travel
with the branch, so the repository holds none, and the README's table of
releases names the commits instead. The release bars allow nothing open, count
only the main bench for coverage and mutants, and compare the figures with
runs/signoff.csv. The run took about 41 minutes.

2. Report
=========

The report's last lines are given below. Every check that passed in the whole
run passed again, and record compared its 16 items with runs/signoff.csv.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2475 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_msym_per_s=80.01 synth_cells=90732 die_area_um2=7.3364e+06 core_area_um2=7.0901e+06
            cell_area_um2=1.2941e+06 wire_length_um=4.6457e+06 power_mw=280.83 period_ns=10
            setup_slack_ns=0.65734 hold_slack_ns=0.083898 timed_endpoints=88456 exceptions=17
            excepted_endpoints=34832 max_delays_ns=29
   SIGNOFF PASS heze_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

3. Open at release
==================

signoff/pending holds one row of the project's own, ``handoff-read``: the
abstract's obstructions cover its pins, and the flow's final report differs
from the hand-off read-back by up to 46 ps (runs/handoff_views.rst). The
survivors, exclusions and estimates listed in runs/signoff_release.rst,
section 5, stand as they are there.

As in run signoff_release, the figures give a cell area without the taps and
the SRAMs and no macro area, so the design area of the table of runs is
empty for this run.
