..
   ----------------------------------------------------------------------------
   release_1_7.rst  Release 1.7 carrier loop alias check
   ----------------------------------------------------------------------------

=========================================
Release 1.7: carrier loop alias check
=========================================

1. Change
=========

Release 1.7 ends the carrier loop's false locks in fine mode, the part of the equalizer phase
repair of release 1.6 that remained open: at a frequency loop shift of 2 and Es/N0 14 dB, 8PSK
3/4 ended with the loop near a multiple of Rs / 1,476 away from the carrier in 2 of 24 first
acquisitions, 4 of 24 late starts and 5 of 24 signal gaps of ``tests/model/settled_phase.py``
(*Release 1.6: repairs at the ports, scan port timing*, section 5).

The segment slopes of fine mode repeat every Rs / 1,476, so a loop that enters fine mode more
than Rs / 2,952 from the carrier settles a whole step away, and only the header lag average,
from a shift of 3 up, could see it. ``cr_estimator`` now also sums, in fine mode, the lag
``theta`` of every pilot block, clipped to +-4,095, in frames whose next header the frame
synchronizer verified at the predicted place. Once the sum holds ``2^(kf + 5)`` blocks, the
rounded mean in whole lags of Rs / 1,476 over 18 symbols moves the loop by as many steps of
2^24 / 1,476, in place of that block's fine update, and the sum restarts. The window scales
with the shift, which is chosen for the lowest Es/N0 in use, so that the mean at the carrier
stays more than five standard deviations from the decision point at 14 dB and a shift of 2
(*Heze-DEMOD carrier recovery (unit)*, section 6.2). The frame gating and the clip were added
after a first form of the check, tried in the model, moved two runs to the wrong step, one of
them a run on the carrier whose pilot lags timing slips had spoiled. The gating drops a frame
whose next header is missed; in that run one frame with spoiled lags kept its next header,
and the clip bounds what such a frame adds (section 5).

The model carries the same check bit for bit. No existing case completes a window, so every
case's data written again by ``tests/cases/gen_cases.py`` and the unit generators equals the
committed data.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Test
     - What it checks
     - Release 1.6 RTL against 1.7
   * - Unit case ``alias_step`` (``+freq_expect=129 +freq_tol=3``)
     - 8PSK 2/3 short frames at 16 dB and a shift of 2; the carrier steps by Rs / 1,476 +
       3 kHz, phase continuous, once the loop is in fine mode
     - ``status_freq`` 81 against 128, for 128.8 on air; 32,365 errors against none
   * - Top-level run ``carrier_alias`` (``alias_8psk``, 52 frames, 14 dB)
     - The same step through the whole chain, ``FREQ_EST`` within 22 of the offset on air at
       the end, ``STATUS[1]`` 1 at the step
     - Link words differ from word 124,199 on, against pass with ``FREQ_EST`` 169 for 170
   * - ``tests/model/settled_phase.py`` (model only)
     - Last two whole frames at 10 dB MER or more, 72 runs
     - See section 5

The unit's documentation listed nine runs, of which the CI script ran four;
``tests/unit/carrier_recovery.runs`` now holds the five others and ``alias_step``, and all ten
pass in Verilator, the first also in the four-state simulator. ``carrier_alias`` joins the repair runs
of the bench (``make ci-bench-repairs``), since sign-off's bench takes twelve runs.

2. Runs
=======

The layout was built by ``make handoff`` at commit 5d88c9c on one machine with 15 cores and
47 GiB. The later commits change documents, tests and records only, so the flow's inputs are
those of 5d88c9c. The table below gives each step with its time and result.

==================================================================  ==============  ==========================
Step                                                                Time            Result
==================================================================  ==============  ==========================
``make handoff``, RTL to hand-off views                             about 17 min    built
``signoff run signoff/heze_demod.toml -j 8 --record``               about 56 min    SIGNOFF PASS, 29        
``signoff run signoff/heze_demod_110.toml -j 8 --record``           about 67 min    SIGNOFF PASS, 29        
Own scripts (``tests/ci.sh``, the steps of ``make signoff``)        about 16 min    11 of 11 pass
``make handoff-read``                                               about 5 min     pass
``tests/model/settled_phase.py`` (6 processes)                      about 12 min    3 of 72 runs fail       
``signoff run signoff/heze_demod.toml --release -j 8``              about 51 min    SIGNOFF PASS, 30        
==================================================================  ==============  ==========================

.. code-block:: text

   SIGNOFF PASS heze_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS heze_demod_110: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS heze_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   acceptance         PASS    29 s
   acceptance-fault   PASS   148 s
   xcheck             PASS     1 s
   bench-repairs      PASS   217 s
   bench-fault        PASS   159 s
   route-check        PASS     5 s
   clock-check        PASS    13 s
   floorplan-check    PASS     1 s
   scan-sim           PASS     3 s
   equivalence        PASS    66 s
   equivalence-fault  PASS   171 s
   ci: 11 passed, 0 failed

The own scripts and the read-back ran beside the sign-off run of the 100 MHz grade, one
sign-off run at a time. The own proof of the routed netlist ended both jobs with exit 0 (58 s
and 5 s), and its planted fault ended the layout job with exit 1. The read-back compared the
slack of all six modes and corners with the flow's final report and passed. The release run
of the 100 MHz grade followed the CI run of section 6, alone on the machine, and its record
check found all 17 figures within the bounds of the renewed ``runs/signoff.csv``.

3. Figures of both grades
=========================

The figures of both grades against release 1.6 are given in the table below. Clock figures
are those of the project's clock script on the same layout.

==========================================  =====================  =====================
Figure                                      100 MHz grade (1.6)    110 MHz grade (1.6)
==========================================  =====================  =====================
Synthesized cells                           92,480 (90,178)        the same
Setup slack, ss                             +0.727 (+0.664) ns     +0.583 (+0.534) ns
Hold slack, ff                              +0.083 (+0.057) ns     +0.083 (+0.057) ns
Scan port hold, ff / ss                     +0.223 / +0.719 ns     the same
                                            (+0.317 / +1.077 ns)
dsp_clk insertion / skew, ss                4.047 / 0.242 ns       the same
                                            (4.017 / 0.355 ns)
adc_clk, dec_clk, pclk insertion, ss        2.360, 2.345, 1.304    the same
                                            (2.218, 2.484, 1.346)
Power on the workload, tt                   236.4 (234.6) mW       251.2 (249.3) mW
Clock power                                 38.7 (37.0) mW         42.1 (40.3) mW
Worst static drop                           19.6 mV, 1.09%         21.2 mV, 1.18%
                                            (19.8 mV, 1.10%)       (21.4 mV, 1.19%)
Signal wire                                 4.47 (4.44) m          the same
Coverage, lines / branches                  99.6 / 99.6%           the same
                                            (99.7 / 99.7%)
Mutants, all / control                      29 of 30, 16 of 20     the same
                                            (the same)
==========================================  =====================  =====================

Synthesis gives 2,302 cells more than for release 1.6, with 13,514 registers by the synthesis
report; the alias check holds 121 registers and their scan, a 37-bit sum, a shifter by 5 to
20 places and two constant multipliers, and the difference was not broken down further. By the
synthesis estimate the latest path now runs from ``theta`` to the alias check's frame sum; the
routed block meets both grades with more setup slack than release 1.6, and hold at ff rose to
+0.083 ns. The dsp_clk tree is the builder's, 4.047 ns of insertion at ss, 47 ps above the aim
of 4.0 ns (4.017 ns on release 1.6). Coverage reaches 1,863 of 1,870 lines and 749 of 752
branches. The alias check's move is the one new branch that sign-off's twelve runs do not
reach, beside the two of release 1.6; a probe shows it taken by the unit case ``alias_step``
and the repair run ``carrier_alias`` (``tb/README.rst``, section 8). The mutant draw gives the
same survivors as release 1.6 (14, 95, 96, 101 and 103), none in the alias check.

The abstract's pins keep the edge regions that the floorplan gives them, but the pin placer
ordered them anew for this netlist, so their positions differ from release 1.6; the generated
pin list of the integration notes gives the new ones.

4. Scan ports
=============

The final timing of scan shift gives the scan ports below, against the chain's clock, with the
span of the reference registers' clock arrival after the test clock edge at the pins.

.. code-block:: text

   final: scan_shift ss scan ports 32, setup WNS 17.450, hold WNS 0.719
   final: scan_shift ss scan port reference arrival 1.170 to 3.953 ns
   final: scan_shift ff scan ports 32, setup WNS 20.960, hold WNS 0.223
   final: scan_shift ff scan port reference arrival 0.441 to 1.433 ns

On this layout the clock tree stage found the scan ports' hold at +0.052 ns at ff on the
placement estimates and added nothing. The integration notes, section 5, give the tester's
times from the arrival span above: ``scan_in`` changes 4.0 to 16.4 ns after a rising edge and
``scan_out`` is strobed 28.0 to 40.4 ns after it (3.9 to 16.4 and 27.9 to 40.4 ns on the
layout of release 1.6).

.. code-block:: text

   cts: scan ports before hold WNS 0.052 at ff
   cts: scan ports after  hold WNS 0.052 at ff

5. Settled decisions at 14 dB with a frequency loop shift of 2
==============================================================

``tests/model/settled_phase.py`` runs the chain model on 8PSK 3/4 short frames at Es/N0 14 dB,
no frequency offset, ``CARRIER_GAIN`` 0x0000_0402 and ``EQ_GAIN`` at its reset value, at 12
random carrier phases and two noise seeds, from power-up (50 frames), after a late start (52)
and across a signal gap of 2 to 3.5 frame lengths (56). A run fails if either of its last two
whole frames has an MER below 10 dB against the frames sent. The runs are longer than in
release 1.6 (10, 16 and 13 frames), because a loop one step off is moved only after
2^(2 + 5) pilot blocks of fine mode, about 43 frames.

.. code-block:: text

   8psk_34_14db_first          0 of 24 runs fail
   8psk_34_14db_late_start     0 of 24 runs fail
   8psk_34_14db_gap            3 of 24 runs fail
       phase 8 seed 2: last MER 13.1, -0.2 dB, FREQ_EST 0, header spacing off at 34292,
         timing slips in the last three frames at 311153, 311157, 311160
       phase 10 seed 2: last MER 13.1, -0.9 dB, FREQ_EST 0, header spacing off at 39898,
         timing slips in the last three frames at 311157, 311159, 311160, 311464, 311466
       phase 11 seed 2: last MER 13.1, -0.2 dB, FREQ_EST 0, header spacing off at 39903,
         timing slips in the last three frames at 311166, 311171, 311173
   SETTLED PHASE FAIL

No run ends with the carrier loop off: every failed run ends with ``FREQ_EST`` 0 and its
second-last frame at 13.1 dB. The three failures share noise seed 2 of the gap scenario, and in
each the timing loop's strobe moves by whole symbols about 311,150 symbols in, inside the last
frame. The header spacing listed is that across the gap, where the timing loop runs on zero
samples. At the gains of the table for 7 dB and more (kp 6, ki 12) and the cases' channel (an
echo of 0.2 one symbol late, 40 ppm), the model's timing loop jitters by 7.7% of a symbol rms
at 14 dB in the late-start run at phase 9, seed 1, which slipped at symbols 128,409 and 168,416
of 294,574; each slip left two frames wrong until the frame synchronizer found the next header.
The test therefore still fails, and stays a listed miss out of CI and ``make signoff``; what
it shows now is the timing loop's slips, not a carrier loop or equalizer left off.

In the model the first form of the alias check (no frame gating, no clip) gave 0 of 24, 2 of
24 and 3 of 24 failures. In both late-start failures the check moved the loop to the wrong
step: at phase 9, seed 1 a loop on the carrier moved one step off, on pilot lags that the
timing slips above had spoiled, and at phase 6, seed 2 a loop one step off moved two steps,
which was not traced further. With the frame gating alone the runs gave 0, 1 and 3, the
late-start failure being phase 9, seed 1, where one spoiled frame kept its next header; with
the clip as well they gave 0, 0 and 3.

6. CI
=====

``.ci/run`` on a fresh clone of 92ed1ba with an empty HOME passed 17 steps with none failed in
29 min 3 s, the ten repair runs among them (``bench-repairs``, 228 s). Its routed DEF equals
that of the signed-off build byte for byte (MD5 8e95a77c). A first attempt, started with the
environment cleared as well as HOME, stopped in the flow's GDS step, which reads the layout
tool's technology file through the machine's ``FLOW_HOME``; that attempt was ended and is not
counted.

7. Open items and what was not checked
======================================

* The timing loop's slips of section 5 at 14 dB with the table's gains in the cases' channel,
  which fail 3 of the 72 runs of ``settled_phase.py``. The gain table of *Heze-DEMOD timing
  recovery (unit)*, section 5.4, was not changed.
* The alias check acts after ``2^(kf + 5)`` pilot blocks of fine mode (43 short 8PSK frames,
  3.0 ms at 80 Msym/s, at a shift of 2). A loop five or more steps off needs two windows or
  more, since each lag is clipped to +-4,095 (5.1 steps). No run of this release met one; the
  false lock near -446 LSB of release 1.6 came from a lag of -28,308 in coarse mode, where no
  gating or clip acts.
* The check trusts a frame whose next header is verified. A timing excursion that spoils a
  frame's pilots but keeps its next header, as in section 5, still adds its clipped lags (3 a
  short 8PSK frame) to a window of 128.
* The header lag average still biases the coarse loop from a shift of 3 up with an echo
  (about +350 to +600 LSB on 45 symbols in the cases' channel), and its exit bound of 1,024
  lies about 2.5 standard deviations above that bias at a shift of 3 and 14 dB.
* The carrier recovery unit's netlist was not simulated; the routed block netlist is proved
  equivalent to the RTL.
* The ``tr_window`` default arm is still reached by no run that was probed.
* No release run (``--release``) of the 110 MHz grade was made on this build, so its record
  check was not run against the renewed ``runs/signoff.csv``; the grade's own run passed 29
  checks.
