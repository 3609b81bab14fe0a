..
   ----------------------------------------------------------------------------
   release_1_3.rst  Release 1.3 runs from a clean checkout
   ----------------------------------------------------------------------------

==============================================
Release 1.3: stop state kept through presetn
==============================================

1. Change
=========

Release 1.3 keeps the clock stop state through ``presetn`` (*Heze-DEMOD release 1.3 stop
state change*, section 1). The RTL and scripts of release 1.2.1 are unchanged, so make
builds its database as before, and the change is an ECO on that routed database with its
own sign-off configuration, ``signoff/heze_demod_eco.toml``. The layouts that led to this one
are recorded in *Run eco_1_3*.

2. Runs
=======

The runs were made in a clone of commit 39e4bb3 with ``build/`` empty, on one machine with 15
cores. ``make signoff SIGNOFF_FLAGS=--record`` ran the base, its own scripts, the change
(layout D of *Run eco_1_3*, section 5) and its configuration, and then the change's own
scripts; it ended with exit 0 after 134 min 1 s. The read-back of the change's hand-off
views and the release run followed in the same clone. The verdicts are given in the table
below; times not printed by a run are read from the files' times and are approximate.

==============================================  ==========================  ============
Run                                             Verdict                     Time
==============================================  ==========================  ============
Base flow and hand-off views                    built                       about 8 min
Sign-off command, ``heze_demod``                SIGNOFF PASS, 29 checks     about 43 min
Own scripts of the base (8)                     8 passed                    about 6 min
ECO stage (``make eco-flow``)                   built                       about 7 min
Sign-off command, ``heze_demod_eco``            SIGNOFF OPEN, 29 passed     about 50 min
Own scripts of the change (6)                   6 passed                    20 min 21 s
Read-back of the change's hand-off views        pass                        3 min 33 s
Release run of ``heze_demod_eco``               SIGNOFF FAIL, 30 passed     55 min 45 s
==============================================  ==========================  ============

The change's configuration passed every check but equiv, which is listed in
``signoff/pending``: it left the 20 LMS error bits of the equalizer undecided against the
patched synthesis (*Run eco_1_3*, section 3). The goals, cells_added among them, passed.
Later runs on the working build, with four times the patience and against a synthesis that
follows all of the base run's operator choices, left the same 20 bits undecided, and the
row now starts with 'tool:' (*Run eco_1_3*, section 8); the figures of this record are
unchanged.

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 2162 s
           error registers: 20 of 13316 registers' next states are undecided: u_equalizer.error_imag[0], ...
   PASS  frozen       6 of 6 items passed, 509 s
   PASS  rtl          7 of 7 items passed, 2488 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN heze_demod_eco (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

The release run (``--release``, its own ``--out``) started once ``make signoff`` had written
the change's figures into ``runs/signoff.csv``, beside the change's own scripts and the
read-back. It passed the goals and the record (16 of 16) and failed equiv alone, because a
release counts a listed item as failed.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2169 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL heze_demod_eco (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults

The base's routed DEF equals that of release 1.2.1 byte for byte (MD5 85fcd0fc), so every
base figure is that of release 1.2.1. The changed layout equals the one built in the working
build from commit 838cc42 (DEF MD5 1d1af553).

.. code-block:: text

   read_lef_gds: 0 mismatches
   read_netlists: 0 mismatches
   read_handoff_model: 0 mismatches
   pass setup +0.000 ns, hold +0.000 ns  func ss read back against the flow's final report
   pass setup +0.000 ns, hold +0.000 ns  func ff read back against the flow's final report
   pass setup +0.000 ns, hold +0.000 ns  scan_shift ss read back against the flow's final report
   pass setup +0.000 ns, hold +0.000 ns  scan_shift ff read back against the flow's final report

3. Figures
==========

The change and its figures before and after are given in the table below. The base column
is release 1.2.1, from the base run of this clone; the sign-off rows are the command's.

==================================  ====================  ====================
Figure                              Release 1.2.1         Release 1.3
==================================  ====================  ====================
Cells added / removed               none                  25 / 7
Cells moved / resized               none                  0 / 0
Nets rerouted                       none                  84
Worst setup slack, sign-off         0.736 ns              0.736 ns
Worst hold slack, sign-off          0.077 ns              0.067 ns
func ss setup / hold (final)        0.605 / 0.346 ns      0.605 / 0.254 ns
func ff setup / hold (final)        3.096 / 0.086 ns      3.089 / 0.072 ns
scan_shift ss setup / hold (final)  1.628 / 0.485 ns      1.524 / 0.485 ns
scan_shift ff setup / hold (final)  3.549 / 0.105 ns      3.519 / 0.105 ns
Power on the locked workload        237.08 mW             237.09 mW
Registers                           13,302                13,305
==================================  ====================  ====================

Of the 25 added cells, 20 belong to the change (3 registers, 16 copied gates and a tie cell)
and 5 are repair buffers (*Run eco_1_3*, section 5). The row ``release_1_3_eco_d`` of ``runs/runs.csv``
gives these figures and leaves overflow and area empty, because the ECO stage runs no
global route of the whole block and the area of that table's earlier rows was not taken
again.

The change's own scripts passed as given in the table below, with their times in the run.

============================  ======  ======  ============================================
Script                        Result  Time    Lines from the logs
============================  ======  ======  ============================================
``eco-tests``                 PASS    497 s   units, acceptance seeds 1 to 3 and the 9
                                              seeded faults, four-state runs, bench runs
                                              ``stops`` and ``presetn``
``eco-route-check``           PASS    1 s     0 router and antenna violations, no slack
                                              below 0
``eco-scan``                  PASS    3 s     ``SCAN 16 passed, 0 failed``, pclk chain at
                                              356
``eco-equivalence``           PASS    264 s   both jobs exit 0 (the first in 232 s)
``eco-equivalence-fault``     PASS    441 s   the proof ends with exit 1 on the planted
                                              fault
``eco-changes-fault``         PASS    15 s    the moved data pin is found
============================  ======  ======  ============================================

The first job of ``eco-equivalence`` ended in 200 s and 232 s in the two clean-clone runs.
In the working build, started beside a sign-off run, the same job on the same inputs had
not ended after 2,640 s and was stopped; the job's time is not steady under load, and its
budget is 3,600 s. Run again on the working build on 2026-12-25, the job ended in 375 s on an
otherwise idle machine and in 390 s beside twelve busy threads on the 15 cores, so load on
the cores alone does not explain the stop; its cause is not known, and the memory that the
sign-off run beside it held was not recorded.

4. Earlier run of release 1.3
=============================

The first clean-clone run of release 1.3 (clone of 7822b77, brought to 7fa5b37 before the
ECO stage) judged layout C, whose new cells stood at the middle of their loads. Its base
passed as here, and ``heze_demod_eco`` failed equiv on the same 20 bits (2,243 s) and
cells_added with 33 cells against 30; its release run failed the same two items with the
record at 16 of 16 (45 min 15 s). CI passed 18 steps in 27 min 15 s from a fresh clone of
e92a4d6 with an empty HOME beside that run. Layout D replaces layout C, and
``runs/signoff.csv`` now holds the figures of this run.

5. Not checked again
====================

The change reaches only the pclk domain's stop state, so the RTL and layout of every other
unit are the base's. The bench's seeded mutants (``make ci-bench-fault``) were not run on
the patched RTL, and of the bench's runs only ``stops`` and ``presetn`` were, outside the
sign-off command's own bench runs (*Heze-DEMOD release 1.3 stop state change*, section 7).
The clock check and the floorplan check of the base were not run on the changed layout,
whose clock nets and placement outside the change are those of the start. The picture of
the layout was not drawn again, since no start cell moved. CI was not run again on the
commits of layout D before this record.
