..
   ----------------------------------------------------------------------------
   release_1_6.rst  Release 1.6 repairs at the ports and scan port timing
   ----------------------------------------------------------------------------

====================================================
Release 1.6: repairs at the ports, scan port timing
====================================================

1. Change
=========

Release 1.6 mends four faults that legal input showed at the block's ports, and times the
scan ports in scan shift. Every change is in one new layout, built by the full flow from the
RTL, and signed off in both grades. Each fault has a test in the project's testbench that fails
on the RTL of release 1.5 and passes on this one, and the reference model carries each mend,
so the bit-exact comparison holds. The tests are listed in ``tb/README.rst``, section 3. The
model's case data are written by ``tests/cases/gen_cases.py`` and the unit generators only.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Fault
     - Mend
     - Test, release 1.5 RTL against 1.6
   * - Frames at a dec stop or ``dec_rst_n``
     - ``output_buffer`` discards the rest of the frame in flight after a clear of the symbol
       FIFO and pushes again from the next frame start (one flop). The link resumes with
       ``sym_first`` at a frame start.
     - ``dec_cuts``: 10 errors (a 2,700-word frame, the link resumed at word 2,713 after a cut
       at 2,697) against pass. ``stops``, ``resets``, ``min_resets`` and ``stop_cancel``, with
       the cut rule tightened: 4, 1, 15 and 19 errors against pass.
   * - Equalizer one constellation step off
     - ``eq_phase`` measures the output phase on every SOF and pilot block in both modes. In
       CMA mode the rotator follows each block, in decision-directed mode it jumps once the
       measured phase differs by half the smallest slip of the constellation or more.
     - ``acquire``, ``relock``, ``cma_lengths``: fail at link words 3,962, 4,142 and 722
       against pass. Unit cases ``slip_psk8``, ``slip_qpsk``: 7,907 and 3,767 mismatches
       against none.
   * - Timing loop at the ends of the ``SYMBOL_STEP`` range
     - The step is clamped to 0.75 to 2.25 - 2^-24 samples, the integrator holds while the
       step is clamped in the direction of the error, and the sample window grows from 8 to 10
       slots (advance 1 to 5 samples).
     - ``step_range`` and ``step_range_110``: 7 errors each (2 of 3 frames whole, mean
       ``TIMING_ERROR`` -31,426 at 95.00 Msym/s) against pass, means within 73 LSB of 0.
   * - Carrier loop that never re-acquires
     - ``cr_estimator`` restarts coarse acquisition on a new MODCOD or frame type and on a
       verified header estimate 6,144 LSB or more from the loop, and ends fine mode when the
       average header lag reaches 1,024 (frequency loop shift 3 or more). ``STATUS[1]`` is 0
       until the loop is locked again.
     - ``carrier_step``, ``carrier_false_header``, ``carrier_switch``: ``STATUS[1]`` still 1 after
       the step or switch, ``FREQ_EST`` -25,689 against 0 after false headers; pass after.
       Unit case ``step``: lock fell 0 times against at least once.
   * - Scan ports in scan shift
     - ``scan_in`` and ``scan_out`` of each chain are timed against the chain's clock at 0.0 ns
       (hold) and 16.0 ns (setup) from its mean arrival, as the limits of both grades now ask.
       The clock tree stage repairs hold in shift mode, and the shift SDC of the hand-off is
       written in an export session of its own.
     - Sign-off slack of scan shift with the new limits, and the final timing's scan port
       line (section 4).

The nine new top-level runs go beyond the twelve that sign-off's bench takes, so CI and
``make signoff`` run them with ``tests/run_bench.sh`` (``make ci-bench-repairs``).
``+test=dec_cuts`` also ends the ``stop_cancel`` run, which sign-off runs.

2. Runs
=======

The layout was built by ``make handoff`` at commit 781e362 on one machine with 15 cores and
47 GiB. The later commits change documents, CI steps and records only, so the flow's inputs
are those of 781e362. The table below gives each step with its time and result.

==================================================================  ==============  ==========================
Step                                                                Time            Result
==================================================================  ==============  ==========================
``make handoff``, RTL to hand-off views                             about 12 min    built
``signoff run signoff/heze_demod.toml -j 8 --record``               about 44 min    SIGNOFF PASS, 29
``signoff run signoff/heze_demod_110.toml -j 8 --record``           about 50 min    SIGNOFF PASS, 29
Own scripts (``tests/ci.sh``, the steps of ``make signoff``)        about 9 min     11 of 11 pass
``make handoff-read``                                               about 7 min     pass
``signoff run signoff/heze_demod.toml --release -j 8``              about 50 min    SIGNOFF PASS, 30
``signoff run signoff/heze_demod_110.toml --release -j 8``          about 59 min    SIGNOFF PASS, 30
``tests/model/settled_phase.py``                                    about 6 min     11 of 72 runs fail
==================================================================  ==============  ==========================

.. code-block:: text

   SIGNOFF PASS heze_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS heze_demod_110: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS heze_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS heze_demod_110: 30 passed; not applicable: frozen, rebuilt, levels, faults
   acceptance         PASS    19 s
   acceptance-fault   PASS   112 s
   xcheck             PASS     1 s
   bench-repairs      PASS   126 s
   bench-fault        PASS   135 s
   route-check        PASS     5 s
   clock-check        PASS    11 s
   floorplan-check    PASS     1 s
   scan-sim           PASS     3 s
   equivalence        PASS    57 s
   equivalence-fault  PASS   183 s
   ci: 11 passed, 0 failed

The own scripts and the read-back ran beside the sign-off run of the 110 MHz grade, one
sign-off run at a time. The own proof of the routed netlist ended both jobs with exit 0 (51 s
and 5 s), and its planted fault ended the layout job with exit 1. The read-back compared the
slack of all six modes and corners with the flow's final report and passed. The release runs
of both grades followed the CI run of section 6, one after the other, alone on the machine.

3. Figures of both grades
=========================

The figures of both grades against release 1.5 are given in the table below. Clock figures
are those of the project's clock script on the same layout.

==========================================  =====================  =====================
Figure                                      100 MHz grade (1.5)    110 MHz grade (1.5)
==========================================  =====================  =====================
Synthesized cells                           90,178 (91,040)        the same
Setup slack, ss                             +0.664 (+0.492) ns     +0.534 (+0.484) ns
Hold slack, ff                              +0.057 (+0.066) ns     +0.057 (+0.066) ns
Scan port hold, ff                          +0.317 ns (untimed)    the same
dsp_clk insertion / skew, ss                4.017 / 0.355 ns       the same
                                            (4.072 / 0.261 ns)
adc_clk, dec_clk, pclk insertion, ss        2.218, 2.484, 1.346    the same
                                            (2.382, 2.202, 1.229)
Power on the workload, tt                   234.6 (232.7) mW       249.3 (247.2) mW
Clock power                                 37.0 (37.3) mW         40.3 (40.5) mW
Worst static drop                           19.8 mV, 1.10%         21.4 mV, 1.19%
                                            (19.5 mV, 1.08%)       (21.2 mV, 1.18%)
Signal wire                                 4.44 (4.42) m          the same
Coverage, lines / branches                  99.7 / 99.7%           the same
                                            (100 / 100%)
Mutants, all / control                      29 of 30, 16 of 20     the same
                                            (28 of 30, 17 of 20)
==========================================  =====================  =====================

Synthesis gives 862 cells fewer than for release 1.5. Unit synthesis runs of the mends gave
the equalizer 11 registers fewer, timing recovery 41 more and carrier recovery about 56 more,
so most of the difference lies in how synthesis mapped the rest at the same effort, which was
not broken down. Setup at ss improved in both grades. The worst hold slack at ff fell from
+0.066 to +0.057 ns. Coverage fell from 100% to 99.7% of lines and branches. The two points
left uncovered are new: the far-estimate restart branch in fine mode of ``cr_estimator`` and
the default arm of the on-time window select of ``tr_window``, which sign-off's twelve runs do
not reach. The mutant draw changed with the RTL: 29 of 30 caught over all modules and 16 of
20 in control logic, against 28 of 30 and 17 of 20. Its new survivors, 14 and 101, are in the
carrier loop's restart and are caught by the carrier unit case ``far_start``, added after the
draw (``tb/README.rst``, section 7).

4. Scan ports
=============

The final timing of scan shift gives the scan ports below, against the chain's clock, with the
span of the reference registers' clock arrival after the test clock edge at the pins.

.. code-block:: text

   final: scan_shift ss scan ports 32, setup WNS 17.741, hold WNS 1.077
   final: scan_shift ss scan port reference arrival 1.206 to 3.812 ns
   final: scan_shift ff scan ports 32, setup WNS 21.051, hold WNS 0.317
   final: scan_shift ff scan port reference arrival 0.455 to 1.382 ns

On this layout the clock tree stage found the scan ports' hold at -0.010 ns at ff on the
placement estimates, and its repair in shift mode took it to +0.092 ns (+0.750 ns at ss).

.. code-block:: text

   cts: scan ports before hold WNS -0.010 at ff
   cts: scan ports after  hold WNS 0.092 at ff

On the layout of release 1.5 the same stage found +0.062 ns at ff and added nothing. With the
new constraints on that layout, sign-off's slack check passed 42 of 42 items and the final
timing gave scan port hold +0.262 ns at ff. The integration notes, section 5, give the
tester's times from the arrival span above.

5. Settled decisions at 14 dB with a frequency loop shift of 2
==============================================================

``tests/model/settled_phase.py`` runs the chain model on 8PSK 3/4 short frames at Es/N0 14 dB,
no frequency offset, ``CARRIER_GAIN`` 0x0000_0402 and ``EQ_GAIN`` at its reset value, at 12
random carrier phases and two noise seeds. A run fails if either of its last two whole frames
has an MER below 10 dB against the frames sent. It fails on this release, so it is a listed
miss, kept out of CI and ``make signoff``, which it would stop.

.. code-block:: text

   8psk_34_14db_first          2 of 24 runs fail
       phase 7 seed 1: last MER -2.9, -2.7 dB, FREQ_EST -447
   8psk_34_14db_late_start     4 of 24 runs fail
       phase 1 seed 1: last MER -3.0, -3.0 dB, FREQ_EST 47
   8psk_34_14db_gap            5 of 24 runs fail
       phase 1 seed 2: last MER -3.0, -3.0 dB, FREQ_EST 43
   SETTLED PHASE FAIL

No failing run is one symmetry step off. Each ends with ``STATUS`` 0x7 and the carrier loop in
fine mode at a false lock near +-Rs / 1,476 (44.4 LSB), or, in two first acquisitions, near
-446 LSB. The figures below come from a sweep of the same model with its own scripts, which
are not kept in the tree. At this shift the coarse loop ends on 8 pilot blocks with a gain of
1/4, and its frequency at the switch to fine mode spread by about 15 LSB, so 12 of 96
acquisitions landed outside the fine range of +-Rs / 2,952 (22 LSB). The header lag average
that ends a false fine lock acts only at a shift of 3 or more. The same sweep passed at 30 dB:
0 of 120 runs with 2 to 3.5 frame lengths of zero samples over QPSK 1/2, 8PSK 2/3, 8PSK 3/4,
16APSK 2/3 and 32APSK 3/4, and 0 of 96 clean 8PSK runs with CMA lengths of 700, 1,024, 1,200
and 1,400.

Two mends of the exit were tried in the model and dropped. A header lag average at every
shift ended fine mode in a correctly locked run, because the header lag carries a bias of
+560 to +640 LSB from the echo of the cases. A pilot lag average, which has no such bias,
made the gap runs worse (7 of 24). A mend would need a coarse dwell or gain that does not
follow the shift, with an exit that works at every shift.

6. CI
=====

``.ci/run`` on a fresh clone of 1ac75c2 with an empty HOME passed 17 steps with none failed in
29 min 28 s, the repair runs among them (``bench-repairs``, 170 s). Its routed DEF equals
that of the signed-off build byte for byte (MD5 dbfa3d4a).

7. Open items and what was not checked
======================================

* The miss of section 5: at a frequency loop shift of 2 and 14 dB, 2 to 5 of 24 runs end
  false-locked in fine mode.
* The carrier switch case does not reproduce a residual of 272 LSB after a MODCOD switch on
  the RTL of release 1.5. Its run fails there only on ``STATUS[1]``.
* The header lag bias from an echo ahead of the equalizer lies under the exit's bound of
  1,024 by about 2.5 standard deviations at 14 dB and a shift of 3.
* A dec stop or reset cuts the frame in flight even when the symbol FIFO was empty, unless the
  next word in the output buffer starts a frame.
* The bench's cut rule allows at most 17 lost words, and a ``dec_rst_n`` with a full FIFO may
  lose one or two more, which would fail a run falsely. No run met it.
* Timing recovery may now hold the sample FIFO's read when its window is full. No run showed
  it with a word waiting.
* The uncovered restart branch and window arm of section 3 are not reached by sign-off's
  twelve runs; whether the repair runs or unit tests reach them was not measured.
* The RTL of the four mends has no equivalence proof against release 1.5, since the function
  changed; the routed netlist is proved against the RTL of 1.6.
