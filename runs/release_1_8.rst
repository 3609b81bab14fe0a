..
   ----------------------------------------------------------------------------
   release_1_8.rst  Release 1.8 carrier loop re-acquisition
   ----------------------------------------------------------------------------

=============================================
Release 1.8: carrier loop re-acquisition
=============================================

1. Change
=========

Release 1.8 makes the carrier frequency loop find the carrier again, at every frequency loop
shift, after a converter stop in its acquisition, a carrier step, or an acquisition that ends
beside the carrier. Release 1.7 did not, at shifts 2 and 3.

Cause. A pilot block that spans a converter gap gives an arbitrary lag, and at gears 0 to 2
one coarse update, ``(14 theta) >> g``, moves the loop by up to Rs/36. A loop error beyond
Rs/36 (1,820 LSB of ``FREQ_EST``) aliases in every pilot lag of 18 symbols, and beyond Rs/90
in every header lag of 45 symbols, so coarse mode settles near a multiple of Rs/18 (-4,046 LSB
in the unit case ``gap_coarse`` at shift 3 on the release 1.7 RTL) and the header lag average
and the alias check see a wrong residual. The frame synchronizer's header estimate,
the one unambiguous measure there, restarted the loop only 6,144 LSB or more from it, and the
restart on the header lag average kept the frequency, so coarse mode went back to the same
point without end. Below shift 3 the header lag average does not run, and the alias check of
release 1.7 moved the loop by at most five steps of Rs/1,476 per 2^(kf+5) pilot blocks, with
frequency lock held at 1.

Mend, in ``cr_estimator`` and the model ``model/carrier_recovery.py``, bit for bit
(*Heze-DEMOD carrier recovery (unit)*, sections 6.1 and 6.2):

* Estimate average. Each weighed header estimate (of a header that the tagger predicted and
  the frame synchronizer verified) that does not restart the loop joins a window, in coarse
  and in fine mode. When the window holds ``2^max(floor(kf / 2), 1)`` estimates, their
  rounded mean is compared with the loop one symbol later; 2,048 LSB or more away (Rs/32,
  between Rs/36 and the nearest false point Rs/18) restarts the loop from the mean in coarse
  mode. Every reload of the frequency clears the window.
* Pilot lag average. In fine mode, at every shift, the pilot lags clipped to +-4,095 are
  averaged with shift ``kf + 2``. The average runs ahead on a frame's blocks and is kept only
  when the frame's next header is verified. A kept magnitude of 512 or more (a residual of
  Rs/2,304) ends fine mode as the header lag average does, and ``STATUS[1]`` reads 0 until
  coarse mode, whose pilot lags are unambiguous up to Rs/36, has found the carrier.
* The alias check of release 1.7 is removed. The pilot lag average sees the same lags with a
  memory an eighth as long, so a loop a step or more off leaves fine mode before an alias
  window can fill, and the check's move could no longer be reached. Its 121 registers go.

The ``STATUS`` row of the interface specification now says what bit 1 does: a loop whose
pilot lags show it a whole step of Rs/1,476 or more beside the carrier, or whose header
estimates show it Rs/32 or more, restarts, and bit 1 reads 0 until fine mode is reached again.
The acquisition time of carrier recovery section 6 (``2^(kf + 1)`` pilot blocks from the
first header or restart) and the loop latencies are unchanged; the frequency register still
takes each update in one cycle.

The tests added or changed are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Test
     - What it checks
     - Release 1.7 RTL or model against 1.8
   * - Unit case ``gap_coarse`` (``+freq_expect=0 +freq_tol=3``)
     - 8PSK 2/3 short frames at 30 dB, shift 3, 80 symbols cut at symbol 1,500 (gear 0)
     - ``status_freq`` -4,046 against -1; 149,934 errors against none
   * - Unit case ``gap_shift2`` (``+freq_expect=0 +freq_tol=3``)
     - The same at shift 2, 160 symbols cut at symbol 13,400
     - 737 against -1; 144,352 errors against none
   * - Unit case ``step_shift2`` (``+freq_expect=-101 +freq_tol=3 +min_unlocks=1``)
     - Shift 2, carrier step of -123 kHz in fine mode
     - -7 against -102, frequency lock never fell; 60,397 errors against none
   * - Unit case ``alias_step`` (``+min_unlocks=1`` added)
     - The step of Rs/1,476 + 3 kHz at shift 2 now also asks for a fall of frequency lock
     - 228,810 errors against none
   * - Top-level run ``carrier_alias`` (repair run)
     - ``STATUS[1]`` must now fall within 600 us of the step; ``FREQ_EST`` 169 for 170
     - Link words differ from word 35,100 on
   * - ``tests/model/carrier_events.py`` (model, new, out of CI)
     - Gaps in coarse mode at shifts 2, 3, 4 and 6 (81 runs each) and steps of +-40 to
       +-250 kHz at shift 2 (20 runs)
     - Steps: 12 of 20 runs fail on the release 1.7 model, none on 1.8; gaps: none of 324
       fail on 1.8

The unit stream of ``tests/cases/gen_unit_carrier_recovery.py`` now holds the last header
estimate between header ends, as the tagger does; the existing unit cases give the same
results. Of the top-level cases only ``alias_8psk`` has new link words. All 13 unit runs pass
in Verilator. The sequence at the ports of a minimum dsp reset followed by a converter stop
inside coarse mode is not run at the top level: a converter stop clears the sample FIFO at a cycle
that the cadence-free chain model cannot place, so the bench could not compare the link words
bit for bit there; the unit cases cut the stream at the symbol level instead.

2. Runs
=======

The RTL of 7f5ad08 was laid out twice on one machine with 15 cores and 47 GiB. The first
layout (``make handoff``, about 17 min) had the builder's whole dsp_clk tree, as release 1.7:
it met timing (setup +0.732 ns at 100 MHz and +0.465 ns at 110 MHz, hold +0.058 ns in the
flow's final timing), but the project's clock script failed it on dsp_clk, 18 levels and 903
buffers from the port:

.. code-block:: text

   dsp_clk  ss      12052     4.930   4.500   0.406   0.600         0  0.000   0.300  FAIL insertion

A sign-off run of the 100 MHz grade on that layout, already under way, was stopped after its
mutants check; every check it had finished had passed. The builder's insertion moves with the
netlist (*Run clock_upper: upper tree of dsp_clk*, section 2), so commit 3150ad6 turns on the
designed upper tree of that run (``CLOCK_UPPER = dsp_clk``), and the flow ran again from the
clock tree stage on the same placement (about 10 min). That layout is the release's. The later
commits change documents, records, test patches and tool log excerpts only, so the flow's
inputs are those of 3150ad6. The table below gives each step on it with its time and result.

==================================================================  ==============  ==========================
Step                                                                Time            Result
==================================================================  ==============  ==========================
``make handoff`` from the clock tree stage                          about 10 min    built
``signoff run signoff/heze_demod.toml -j 8 --record``               about 57 min    SIGNOFF PASS, 29
``signoff run signoff/heze_demod_110.toml -j 8 --record``           about 51 min    SIGNOFF PASS, 29
Own scripts (``tests/ci.sh``, the steps of ``make signoff``)        about 14 min    11 of 11 pass
``make handoff-read``                                               about 5 min     pass
``tests/model/settled_phase.py`` (3 processes)                      about 12 min    3 of 72 runs fail
``tests/model/carrier_events.py`` (4 processes)                     about 20 min    pass
``signoff run signoff/heze_demod.toml --release -j 8``              about 54 min    SIGNOFF PASS, 30
==================================================================  ==============  ==========================

.. code-block:: text

   clock_trunk: dsp_clk stop gate u_dsp_control.u_gate.u_cell drives 11 roots, 1 repeaters a trunk and 22 taps
   clock_balance_routed: 1503 branches, means 3.174 to 3.781 ns, aim 3.719, 401 delay cells, expected 3.544 to 3.794 ns
   dsp_clk  ss      12052     4.066   4.500   0.536   0.600         0  0.000   0.300  pass
   dsp_clk  ff      12052     1.447   4.500   0.189   0.600         0  0.000   0.300  pass
   SIGNOFF PASS heze_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS heze_demod_110: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS heze_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   acceptance         PASS    13 s
   acceptance-fault   PASS   119 s
   xcheck             PASS     1 s
   bench-repairs      PASS   182 s
   bench-fault        PASS    21 s
   route-check        PASS     5 s
   clock-check        PASS     9 s
   floorplan-check    PASS     1 s
   scan-sim           PASS     3 s
   equivalence        PASS    60 s
   equivalence-fault  PASS   394 s
   ci: 11 passed, 0 failed

The own scripts and the read-back ran beside the sign-off run of the 100 MHz grade, one
sign-off run at a time. The read-back compared the slack of all six modes and corners with the
flow's final report and passed. The own proof of the routed netlist ended both jobs with exit 0
(53 s and 5 s), and its planted fault ended the layout job with exit 1. The release run of the
100 MHz grade followed the CI run of section 6, alone on the machine, and its record check
found all 17 figures within the bounds of the renewed ``runs/signoff.csv``.

3. Figures of both grades
=========================

The figures of both grades against release 1.7 are given in the table below. Clock figures
are those of the project's clock script on the same layout.

==========================================  =====================  =====================
Figure                                      100 MHz grade (1.7)    110 MHz grade (1.7)
==========================================  =====================  =====================
Synthesized cells                           91,107 (92,480)        the same
Setup slack, ss                             +0.216 (+0.727) ns     +0.216 (+0.583) ns
Hold slack, ff                              +0.089 (+0.083) ns     +0.089 (+0.083) ns
Scan port hold, ff / ss                     +0.285 / +0.970 ns     the same
                                            (+0.223 / +0.719 ns)
dsp_clk insertion / skew, ss                4.066 / 0.536 ns       the same
                                            (4.047 / 0.242 ns)
adc_clk, dec_clk, pclk insertion, ss        2.207, 2.499, 1.241    the same
                                            (2.360, 2.345, 1.304)
Power on the workload, tt                   237.4 (236.4) mW       252.5 (251.2) mW
Clock power                                 42.3 (38.7) mW         46.1 (42.1) mW
Worst static drop                           19.8 mV, 1.10%         21.5 mV, 1.19%
                                            (19.6 mV, 1.09%)       (21.2 mV, 1.18%)
Signal wire                                 4.40 (4.47) m          the same
Coverage, lines / branches                  99.6 / 99.5%           the same
                                            (99.6 / 99.6%)
Mutants, all / control                      29 of 30, 16 of 20     the same
                                            (the same)
==========================================  =====================  =====================

Synthesis gives 1,373 cells fewer than for release 1.7, with 13,491 registers by the
sign-off size check (13,514 in release 1.7 by the synthesis report): the alias check's 121
registers and their logic go, and the two averages add about 100 registers (a 23-bit sum, a
7-bit count and a 16-bit mean for the estimates; two 13-bit averages, a 14-bit error and a
13-bit step for the pilot lags). By
the synthesis estimate the latest path lies in the timing recovery's interpolator. The setup
slack of both grades is now that of the port path from ``test_mode`` to ``sym_valid`` (+0.21 ns
in the flow's final timing; a path whose slack moves with the placement of its repair buffers,
*Run clock_upper*, section 7); the worst dsp_clk paths have +1.17 ns at 100 MHz and +0.29 ns
at 110 MHz. Clock power rises by 3.6 and 4.0 mW with the designed tree's buffers and the 401
delay cells of its routed balance, and the workload power of the 110 MHz grade, which has no
bar, by 1.3 mW. The skew of dsp_clk rises from 0.242 to 0.536 ns, 0.064 ns inside the limit,
the designed tree's known cost (*Run clock_upper*, section 6). Coverage reaches 1,871 of 1,878
lines and 757 of 761 branches; the four branches left are answered by probes of the carrier
unit's runs (``tb/README.rst``, section 8). The mutant draw gives survivors with the numbers
of release 1.7; its 14 is a new mutant in the pilot lag average, which the carrier unit cases
``alias_step`` and ``gap_shift2`` and the repair run ``carrier_alias`` catch (``tb/README.rst``,
section 7).

The abstract's pins keep the edge regions that the floorplan gives them, but the pin placer
ordered them anew for this netlist, so their positions differ from release 1.7; the generated
pin list of the integration notes gives the new ones.

4. Scan ports
=============

The final timing of scan shift gives the scan ports below, against the chain's clock, with the
span of the reference registers' clock arrival after the test clock edge at the pins.

.. code-block:: text

   final: scan_shift ss scan ports 32, setup WNS 18.391, hold WNS 0.970
   final: scan_shift ss scan port reference arrival 1.106 to 3.819 ns
   final: scan_shift ff scan ports 32, setup WNS 21.380, hold WNS 0.285
   final: scan_shift ff scan port reference arrival 0.415 to 1.362 ns

The integration notes, section 5, give the tester's times from the arrival span above:
``scan_in`` changes 3.9 to 16.4 ns after a rising edge and ``scan_out`` is strobed 27.9 to
40.4 ns after it (4.0 to 16.4 and 28.0 to 40.4 ns on the layout of release 1.7).

5. Settled decisions and carrier events in the model
====================================================

``tests/model/settled_phase.py`` (three processes) gives the same result as on release 1.7:

.. code-block:: text

   8psk_34_14db_first          0 of 24 runs fail
   8psk_34_14db_late_start     0 of 24 runs fail
   8psk_34_14db_gap            3 of 24 runs fail
   SETTLED PHASE FAIL

The three failures are those of release 1.7 (phases 8, 10 and 11 of noise seed 2, each with
``FREQ_EST`` 0 and timing slips about 311,150 symbols in, inside the last frame), so the test
stays a listed miss out of CI.

``tests/model/carrier_events.py`` (four processes) gives:

.. code-block:: text

   gaps shift 2: 0 of 81 runs fail; runs by ends of fine mode: 0: 16, 1: 65
   gaps shift 3: 0 of 81 runs fail; runs by ends of fine mode: 0: 55, 1: 26
   gaps shift 4: 0 of 81 runs fail; runs by ends of fine mode: 0: 56, 1: 25
   gaps shift 6: 0 of 81 runs fail; runs by ends of fine mode: 0: 75, 1: 6
   steps: 0 of 20 runs fail
   carrier_events: PASS

After a step, fine mode ended 9,290 to 42,770 symbols later and the loop was on the carrier
22,088 to 55,568 symbols after the step; the latest are the steps of about one step of
Rs/1,476 (+-40 and -60 kHz), which fine mode first follows part of the way. At shift 6 the cuts
of 80 and 240 symbols at symbol 1,500 of data seed 100 left the first acquisition 853 LSB off,
where from gear 3 on the aliased header lags held the pilot lags' pull in balance; the header
lag average ended fine mode 9,720 symbols later and the second acquisition found the carrier.
A first form of the script gave shift 6 only 30 frames beyond one acquisition, and 5 of its
runs were still in a second acquisition at the end, on the carrier; the runs now have 30
frames beyond two acquisitions.

6. CI
=====

``.ci/run`` on a fresh clone of 24be8a3 with an empty HOME passed 17 steps with none failed in
30 min 36 s, the ten repair runs among them (``bench-repairs``, 215 s) and the unit runs with
the three new carrier cases (``units-verilator``, 71 s). Its routed DEF equals that of the
signed-off build byte for byte (MD5 2c8238cd). The clone was at the commit that holds the
renewed records and the generated tables; the flow's inputs there are those of 3150ad6.

.. code-block:: text

   flow               PASS   811 s
   early              PASS   314 s
   bench              PASS  1837 s
   ci: 17 passed, 0 failed

7. Open items and what was not checked
======================================

* The port-level sequence of a minimum dsp reset followed by an adc stop of 1 to 3 us inside
  coarse mode) is not run at the top level; the unit cases and the model cut the stream at the
  symbol level (section 1).
* A loop a whole step of Rs/1,476 off leaves fine mode only when the pilot lag average passes
  512, after about 2^(kf + 2) pilot blocks: 42,770 symbols after a step of -40 kHz at shift 2,
  clean. A loop less than a step off is the fine loop's to pull in.
* At the block spread of about 850 that 8PSK 3/4 at 14 dB with the cases' echo shows at shift
  2, the kept pilot lag average has a spread of about 153 against the bound of 512 (3.3
  standard deviations), so fine mode may end now and then on noise there; shift 2 is meant
  for less noise, and the settled-decision runs there gave the same result as release 1.7.
* A gap at gear 0 can leave coarse mode at a point beyond Rs/90 where, from gear 3 on, the
  aliased header lags balance the pilot lags (853 LSB at shift 6 in section 5); the header lag
  average ends fine mode and a second acquisition follows, so such a gap costs up to two
  acquisition times.
* The estimate average trusts the frame synchronizer's estimates of verified headers; its
  window (2 estimates up to shift 3) lets one far estimate of a verified header weigh half.
* The pilot lag average trusts a frame whose next header is verified, as the alias check did.
* The carrier recovery unit's netlist was not simulated; the routed block netlist is proved
  equivalent to the RTL.
* The designed upper dsp_clk tree has now been laid out on three placements; on this one its
  skew is 0.536 ns, 0.064 ns inside the limit.
* The 110 MHz grade's setup slack of +0.216 ns is that of a port path; its worst dsp_clk path
  has +0.29 ns.
* No release run (``--release``) of the 110 MHz grade was made on this build, so its record
  check was not run against the renewed ``runs/signoff.csv``; the grade's own run passed 29
  checks.
