..
   ----------------------------------------------------------------------------
   release_1_2_1.rst  Release 1.2.1 of heze_demod: the gated design proved
   ----------------------------------------------------------------------------

=================================================================
Run release_1_2_1: the routed netlist proved equal to its RTL
=================================================================

1. Runs
=======

Release 1.2.1 changes no RTL, constraint or layout script of release 1.2. It proves the
routed netlist against the RTL in two jobs (``runs/equivalence_1_2_1.rst``), runs the
planted fault of that proof in ``make signoff``, runs the sign-off bench group beside the
flow in CI, and numbers the mutants of the testbench document by the current draw. A clean
clone of commit abee5c7 with an empty build folder ran the steps below at 8 threads. The
read-back and the release run started once the sign-off command's part of
``make signoff`` had ended, beside the project's own scripts.

====================================================================  ===============  ==============
Step                                                                  Time             Result
====================================================================  ===============  ==============
``make signoff SIGNOFF_FLAGS=--record``, flow and sign-off command    45 min 12 s      SIGNOFF PASS
``make signoff``, the project's own scripts                           4 min 32 s       8 of 8 pass
``make handoff-read``                                                 2 min 39 s       pass
``signoff run signoff/heze_demod.toml --release -j 8``                37 min 13 s      SIGNOFF PASS
====================================================================  ===============  ==============

The sign-off command passed 29 checks in both modes at every corner. Frozen, rebuilt,
levels, faults and record have nothing to judge in ``make signoff``. The release run passed
30, with the record at 16 of 16 items. The recorded figures
equal those of release 1.2, so ``runs/signoff.csv`` is unchanged, and the routed DEF equals
that of the release 1.2 build byte for byte (MD5 85fcd0fc).

.. code-block:: text

   SIGNOFF PASS heze_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS heze_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   acceptance         PASS    11 s
   xcheck             PASS     1 s
   route-check        PASS     3 s
   clock-check        PASS     6 s
   floorplan-check    PASS     0 s
   scan-sim           PASS     2 s
   equivalence        PASS    40 s
   equivalence-fault  PASS   205 s

2. Own proof of the routed netlist
==================================

The two jobs of ``make equivalence NETLIST_STAGE=final`` ended with exit 0 in 35 s and 4 s.
The planted fault (the data pin of ``u_equalizer.error_real[3]`` on the data net of bit 4)
passed the first job and ended the second with exit 1 after 159 s, which
``make equivalence-fault`` requires. In release 1.2 the one job of this proof had ended
undecided after 3,600 s, so ``make signoff`` passed 6 of its 7 own scripts.

.. code-block:: text

   rtl     Verdict: EQUIVALENT (exit 0) ... mode replace ... boxes, compared at their pins alone: 10
   layout  Verdict: EQUIVALENT (exit 0) ... mode strict, register by register ... cloned_gates: allow
           ... clock_gates: as_enables ... cells of the candidate that only load a net let off: 139
   fault   Found difference for PO: u_equalizer.error_real[3]$_DFF_P_:data (index 0)
           Verdict: NOT-EQUIVALENT (exit 1)

3. Figures
==========

The following table compares the figures of release 1.2 and release 1.2.1, from the
sign-off command, the project's clock script and the flow's final timing.

===============================================  ===================  ===================
Figure                                           Release 1.2          Release 1.2.1
===============================================  ===================  ===================
Setup slack, ss, both modes (sign-off)           +0.736 ns            +0.736 ns
Hold slack, ff, both modes (sign-off)            +0.077 ns            +0.077 ns
dsp_clk insertion / skew, ss                     4.308 / 0.286 ns     4.308 / 0.286 ns
dsp_clk insertion / skew, ff                     1.554 / 0.119 ns     1.554 / 0.119 ns
adc_clk insertion / skew, ss                     2.314 / 0.121 ns     2.314 / 0.121 ns
dec_clk insertion / skew, ss                     2.362 / 0.148 ns     2.362 / 0.148 ns
pclk insertion / skew, ss                        1.259 / 0.022 ns     1.259 / 0.022 ns
Clock slew at the registers, tt                  95 ps                95 ps
Clock power                                      41.23 mW             41.23 mW
Total power                                      237.08 mW            237.08 mW
Mutants caught, all modules / control            28 of 30 / 17 of 20  28 of 30 / 17 of 20
Own scripts of ``make signoff``                  6 of 7               8 of 8
Own proof of the routed netlist                  undecided, 3,600 s   exit 0, 39 s
CI                                               4,784 s              739 s (12 min 19 s)
===============================================  ===================  ===================

The same five mutants survive (10 and 14 over all modules, 95, 96 and 102 in control logic),
with the numbers that the testbench document now gives.

4. Not reached and not checked
==============================

The upper dsp_clk tree was not changed. Its cause was found (``runs/clock_trunk.rst``), but
the trunk that was tried reached 4.266 ns of dsp_clk insertion against the 4.2 ns asked and
moved by 0.47 ns between two placements against 0.2 ns, so it was not taken into the flow.
The release keeps 0.192 ns of insertion margin, and larger gate copies were not tried.

Release 1.2 against release 1.1 (``make equivalence-release``) stays undecided on the 20
bits of the LMS error registers after three further attempts, and is listed.

The CI time was measured after this record was first written, by ``.ci/run`` with an empty
HOME in a fresh clone of 43b9295, which holds the 1.2.1 design with the release 1.3 ECO work
beside it (the ECO steps were not yet in CI). It passed 14 steps with none failed in 12 min
19 s. The sign-off bench group ran beside the flow and took 738 s, which sets the total. The
flow took 366 s, early sign-off 131 s, the bench on the seeded mutants 68 s, the acceptance
faults 47 s and the routed netlist's proof 40 s. The ECO layout of release 1.3 ran on the
same machine at the time.
