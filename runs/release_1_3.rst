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

The runs were made in a clone of commit 7822b77 with ``build/`` empty, on one machine with 15
cores. Before the ECO stage began the clone was brought to 505c0fc and then to 7fa5b37, which
change only the cone comparison's planted-fault target, the pending list and documents, so
the base was built and judged from 7822b77 and the change from 7fa5b37. ``make signoff
SIGNOFF_FLAGS=--record`` ran the base, its own scripts, the change and its configuration.
CI ran at the same time in a clone of e92a4d6 with an empty HOME. The verdicts are given in
the table below.

==============================================  ==========================  ============
Run                                             Verdict                     Time
==============================================  ==========================  ============
Base flow and hand-off views                    built                       7 min 41 s
Sign-off command, ``heze_demod``                SIGNOFF PASS, 29 checks     45 min
Own scripts of the base (8)                     8 passed                    6 min 36 s
ECO stage (``make eco-flow``)                   built                       about 6 min
Sign-off command, ``heze_demod_eco``            SIGNOFF FAIL, 28 passed     44 min
Own scripts of the change (6)                   6 passed                    17 min 45 s
Read-back of the change's hand-off views        pass                        3 min 5 s
Release run of ``heze_demod_eco``               SIGNOFF FAIL, 29 passed     45 min 15 s
CI, fresh clone, empty HOME                     18 passed, 0 failed         27 min 15 s
==============================================  ==========================  ============

The change's configuration failed two checks, both listed in ``signoff/pending``. Check
equiv left the 20 LMS error bits of the equalizer undecided against the patched synthesis
(*Run eco_1_3*, section 3), and goal cells_added was missed.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2243 s
           error registers: 20 of 13316 registers' next states are undecided: u_equalizer.error_imag[0], ...
   PASS  frozen       6 of 6 items passed, 525 s
   PASS  rtl          7 of 7 items passed, 2309 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail cells_added: 33 (at most 30) [open: 33 cells added against at most 30: ...]
   SIGNOFF FAIL heze_demod_eco (not signed off): 28 passed; failed: equiv; open: goals

The verdict reads "open: goals" because the cells_added row was in ``signoff/pending`` when
the run started. The equiv row was added after it.

The release run (``--release``) was started once ``runs/signoff.csv`` held the change's
figures (commit e4c6a01, pulled into the clone), beside the change's own scripts. It passed
the record (16 of 16) and failed the same two items, because a release counts a listed item
as failed.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2135 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail cells_added: 33 (at most 30) [open: ...]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL heze_demod_eco (not signed off): 29 passed; failed: equiv, goals

The base's routed DEF equals that of release 1.2.1 byte for byte (MD5 85fcd0fc), and so does
its synthesized netlist (MD5 38198566), so every base figure is that of release 1.2.1. The
changed layout equals the one built in the working build (DEF MD5 9e5d4b72).

The read-back was first started by calling ``scripts/read_handoff.sh`` outside make, which
left the libraries unset, so every timing step failed with the kit's buffer unknown. It was
run again through make with the recipe of ``make eco-handoff-read`` on the views that ``make
signoff`` had written, and passed.

.. code-block:: text

   read_lef_gds: 0 mismatches
   read_netlists: 0 mismatches
   read_handoff_model: 0 mismatches
   pass setup +0.000 ns, hold +0.000 ns  func ss read back against the flow's final report
   pass setup +0.000 ns, hold +0.000 ns  func ff read back against the flow's final report

3. Figures
==========

The change and its figures before and after are given in the table below. The base column
is release 1.2.1, from the base run of this clone.

==================================  ====================  ====================
Figure                              Release 1.2.1         Release 1.3
==================================  ====================  ====================
Cells added / removed               none                  33 / 7
Cells moved / resized               none                  0 / 0
Nets rerouted                       none                  102
Worst setup slack, sign-off         0.736 ns              0.736 ns
Worst hold slack, sign-off          0.077 ns              0.036 ns
func ss setup / hold (final)        0.605 / 0.346 ns      0.605 / 0.176 ns
func ff setup / hold (final)        3.096 / 0.086 ns      2.997 / 0.041 ns
Power on the locked workload        237.08 mW             237.09 mW
Registers                           13,302                13,305
==================================  ====================  ====================

The change's own scripts passed as given in the table below, with their times in the run.

============================  ======  ======  ============================================
Script                        Result  Time    Lines from the logs
============================  ======  ======  ============================================
``eco-tests``                 PASS    444 s   units, acceptance seeds 1 to 3 and the 9
                                              seeded faults, four-state runs, bench runs
                                              ``stops`` and ``presetn``
``eco-route-check``           PASS    2 s     0 router and antenna violations, no slack
                                              below 0
``eco-scan``                  PASS    2 s     ``SCAN 16 passed, 0 failed``, pclk chain at
                                              356
``eco-equivalence``           PASS    233 s   both jobs exit 0 (200 s and 5 s)
``eco-equivalence-fault``     PASS    374 s   job two exit 1 at ``stop_register[0]``
``eco-changes-fault``         PASS    10 s    the moved data pin of ``error_real[3]`` found
============================  ======  ======  ============================================

``make signoff`` ended with exit 2 after 128 min 45 s, because the change's configuration
failed.

4. Not checked again
====================

The change reaches only the pclk domain's stop state, so the RTL and layout of every other
unit are the base's. The bench's seeded mutants (``make ci-bench-fault``) were not run on
the patched RTL, and of the bench's runs only ``stops`` and ``presetn`` were, outside the
sign-off command's own bench runs (*Heze-DEMOD release 1.3 stop state change*, section 7). The clock check and the floorplan check of the base were
not run on the changed layout, whose clock nets and placement outside the change are those
of the start. The picture of the layout was not drawn again, since no start cell moved.
