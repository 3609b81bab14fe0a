.. ----------------------------------------------------------------------------
.. lowsnr_timing.rst  Timing loop slips at the lowest Es/N0
.. ----------------------------------------------------------------------------

==========================================
Timing loop slips at the lowest Es/N0
==========================================

1 Failure
=========

The testbench runs ``frames_short`` and ``offsets`` fail at the lowest QPSK and 8PSK Es/N0.
The link words equal the model, but frames are lost, because timing recovery slips symbols
between headers. The cause was found in the model alone (``model/timing_recovery.py``),
with the stimulus of ``tests/cases/gen_cases.py``. No design file has been changed yet.

2 Diagnosis
===========

The Gardner detector works on the interpolants of the unfiltered samples, so at 2.375
samples per symbol the noise of the whole 190 MHz band reaches it. At -2.35 dB the
noise-by-noise term dominates. The measured detector figures are given in the table below
(60,000 symbols, loop open, 2,000 ppm sweep).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Es/N0 (dB)
     - Error std (units of e)
     - S-curve peak (units of e)
   * - -2.35 (QPSK)
     - 96,600
     - about 4,500
   * - 5.50 (8PSK)
     - 33,900
     - about 5,000
   * - 12.0 (QPSK)
     - 21,300
     - about 5,000

The slope at the zero crossing is about 29,000 per symbol with the echo of the cases. A
jitter of 0.07 T at -2.35 dB therefore needs a loop bandwidth B\ :sub:`n`\ T of about 3e-4,
which is ``cfg_kp`` 11 and an integral shift of 22 at a damping of 0.7. The integral field of
``TIMING_GAIN`` has 4 bits, so the narrowest loop that can be programmed with a useful
damping is near kp 8, ki 15 (B\ :sub:`n`\ T about 0.005).

A second fault shows only in loops narrower than the register allows. The integral
increment ``(e << 10) >> ki`` rounds toward minus infinity, which adds a mean of -0.5 LSB
to the integrator at every symbol. The loop can cancel it only with a mean error of
2\ :sup:`ki-11`, which is 2,048 at ki 22 and 8,192 at ki 24, beyond the S-curve peak. The
integrator then runs away and the strobes slip continuously, at 12 dB as well.

3 Model results
===============

The table below counts the runs with a slip after the first header (symbol 600) in
``short_qpsk`` and ``offset_qpsk_low``, each run about 19,000 symbols. The rows with
rounding to nearest use the case seed and seven more seeds of each case (16 runs), the rows
with floor fewer seeds, as stated.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - kp
     - ki
     - Integral rounding
     - Runs with slips
   * - 6
     - 12
     - floor
     - 8 of 8 (case seed and 3 more)
   * - 8
     - 15
     - floor
     - 8 of 8 (case seed and 3 more)
   * - 8
     - 15
     - round to nearest
     - 16 of 16, 50 to 280 slips
   * - 9
     - 15
     - round to nearest
     - 16 of 16
   * - 11
     - 22
     - floor
     - 5 of 12 (case seed and 5 more)
   * - 12
     - 24
     - floor
     - 12 of 12 (integrator runaway)
   * - 10
     - 20
     - round to nearest
     - 8 of 16
   * - 10
     - 21
     - round to nearest
     - 5 of 16
   * - 11
     - 22
     - round to nearest
     - 0 of 16
   * - 12
     - 24
     - round to nearest
     - 0 of 16
   * - 13
     - 26
     - round to nearest
     - 0 of 16

The 8PSK case at 5.5 dB is free of slips at kp 7, ki 14 and at kp 8, ki 15 with the present
rounding. A gear shift that starts from the programmed gains and narrows by one in kp and two
in ki at 32 to 4,096 symbols failed in 13 to 16 of 16 QPSK runs, even from kp 8, ki 15. At
-2.35 dB any wide phase drives the integrator hundreds of ppm away, and the narrow loop never
pulls it back. A narrow loop from reset acquires the 0.31 T offset and 40 ppm of the cases
without a slip.

4 Fix proposed
==============

The loop filter should round the integral increment to nearest, and the integral path must
reach a shift of at least 22. Because the testbench checks the reset value 0x0000_0C06 and
the writable mask 0x0000_0F0F of ``TIMING_GAIN``, neither the reset value nor the field width
can change. The integral shift must therefore be counted from a smaller preshift of the
error, or derived from both fields, and software must program the gains by MODCOD (kp 11 and
an integral shift of 22 for QPSK 1/4, kp 7 and 14 or narrower for 8PSK 3/5). Either change
alters the meaning of the ``TIMING_GAIN`` integral field, so it must be agreed for the
interface specification before the RTL, the model, the unit vectors and every case are
regenerated.

5 Sign-off bench before the fix
===============================

The bench stage of sign-off, run at the commit before this record, gives the lines below.

.. code-block:: text

   fail run/test=frames_short,seed=1: BENCH FAIL, after: ERROR 138331.7 ns: frame of 3600 words ended, expected 4050
   fail run/test=offsets,seed=1: BENCH FAIL, after: ERROR 246312.7 ns: case offset_qpsk_low: 1 of 2 frames reached the link whole
   figures: bench_msym_per_s=80.01

6 Not done
==========

No RTL, model, vector or case has been changed, so ``frames_short`` and ``offsets`` still
fail, and sign-off still cannot judge coverage or mutants. The unit tests, the stop and
restart test and unit synthesis were not rerun. Frame synchronizer detection at -2.35 dB
(0.835 per header in the unit figures) and the carrier recovery handling of a late header
were not studied, because the slips account for the lost frames.

7 Fix
=====

The loop filter now rounds the integral increment to nearest. The error, scaled by 2\ :sup:`10`,
is shifted right by one less than ``cfg_ki`` into 33 bits, and the bit shifted last enters the
integrator sum as a carry. The sum is formed in 34 bits, so no bit of the error is lost at any
shift up to 31. The model applies the same rule and the unit vectors match bit for bit.

The integral field of ``TIMING_GAIN`` is widened to bits 12 to 8 (shift 0 to 31). The reset
value stays 0x0000_0C06 and the writable mask becomes 0x0000_1F0F. ``cfg_ki`` of timing
recovery, ``cfg_tr_ki`` of the register block and the shadow, and ``dsp_tr_ki`` are 5 bits
wide.

The gains are set by Es/N0, as the table below gives. Every top-level case writes
``TIMING_GAIN`` from this table, because the testbench resets only the data domains between
cases and the registers keep the gains of the previous case. The first version wrote the gains
only for QPSK 1/4 and 8PSK 3/5, and ``short_16apsk`` then ran with the gains of ``short_8psk``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Es/N0 (dB)
     - Cases
     - kp, ki
   * - below 1
     - ``short_qpsk``, ``offset_qpsk_low``
     - 11, 22
   * - 1 to 7
     - ``short_8psk``, ``normal_qpsk``
     - 7, 14
   * - 7 and more
     - all others
     - 6, 12

``normal_qpsk`` (QPSK 9/10 at 6.42 dB) lost its frame at the reset gains once the floor bias was
removed. At 7, 14 the model frames it without a header spacing error. ``fullrate_8psk`` (14 dB,
2.0 samples per symbol) lost a header at 7, 14 in the model, so the middle band ends at 7 dB.

8 Sign-off bench after the fix
==============================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   FAIL  bench        17 of 18 items passed, 29 s
           fail run/test=offsets,seed=1: BENCH FAIL, after: ERROR 246386.3 ns: case offset_qpsk_low: 1 of 2 frames reached the link whole
   figures: bench_msym_per_s=80.01

The table below compares the two bench runs and the quick unit synthesis of timing recovery
(slow corner, 9 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - Bench runs passed
     - 10 of 12
     - 11 of 12
   * - ``frames_short``
     - fail, 3,600 of 4,050 words
     - pass
   * - ``offsets``
     - fail, 1 of 2 frames
     - fail, 1 of 2 frames
   * - Timing recovery cells
     - 13,990
     - 14,005
   * - Worst slack at 9 ns
     - +0.03 ns
     - +0.002 ns

The unit tests pass in both simulators (10 of 10 each), including the new ``narrow`` case
(-2.35 dB, +40 ppm, kp 11, ki 22, 6,730 symbols). In the lock figures of the model (120,000
samples at -2.35 dB and +40 ppm) kp 11, ki 22 gives no slip, an RMS timing error of 5.3% of T
and an integrator at +39 ppm. kp 7, ki 14 slips 1,213 times with the integrator at +17,165 ppm. The stop and restart test passes for seeds 1,
2 and 3, and the X check passes.

9 Remaining failure
===================

``offset_qpsk_low`` still delivers one frame of two. Timing now holds in this case: the model
issues 19,093 strobes for 19,093.1 symbol periods of input, and the 1,000-symbol means of the
integrator stay between 0 and -93 ppm. The loss is in frame synchronization. The first header
is found at symbol 688 and the synchronizer enters verification. At the predicted second header
the largest correlation magnitude is 115,721, below the threshold of 131,072, so the
synchronizer returns to search. The flywheel bridges misses only in lock, not in verification.
A noise peak of 163,445 at symbol 11,839 is then taken as a header, and the case ends before it
can be verified. This agrees with the detection probability of 0.835 per header at -2.35 dB. A
fix belongs to the frame synchronizer (for example a second chance in verification, or a lower
threshold at the lowest MODCODs) and was not attempted.

The synthesized timing recovery netlist was proved equal to the RTL by the equivalence checker
(registers matched freely). Coverage, mutants and the gate-level runs of sign-off were not run.
The gain bands
rest on the model runs of the cases at their own seeds. The 1 dB and 7 dB boundaries were not
swept in Es/N0, and QPSK 1/2 at 1 dB was not simulated.

10 Frame synchronizer fix
=========================

The powers at the header ends of ``offset_qpsk_low`` were read from the model and are given in
the table below. The threshold is 131,072 (``cfg_threshold`` 16'h2000) and the frame length
8,370 symbols.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Header end (symbol)
     - Power P
     - Decision before the fix
   * - 688
     - 141,245
     - Peak in SEARCH, go to VERIFY
   * - 9,058
     - 73,384
     - Miss in VERIFY, go to SEARCH
   * - 17,428
     - 25,700
     - Not reached, a noise peak of 163,445 at 11,839 was taken

The second and third headers lie below the threshold, and the third lies far below the noise
peaks of the case. A lower threshold at the predicted end would not have accepted it without
also accepting the floor, so verification now bridges misses as lock does. At a predicted end
that is not above the threshold, VERIFY emits a flywheel header end without frequency and counts
a miss, and only the third miss in a row returns to SEARCH. The miss count is cleared on entry
to VERIFY, since a loss of lock leaves it at two. Peaks away from the predicted end are still
ignored, so a candidate is never replaced by a search peak before it has failed. The model and
``frame_sync.sv`` make the same change, and no register changes.

A true candidate at 0.835 detection per header now fails verification with a probability of
0.0045 instead of 0.165. A false candidate reaches lock with at most 3.3e-4 at the floor rate of
1.1e-4, and it holds the synchronizer for three frame lengths with two flywheel header ends
before the search resumes. The table below gives the model on 400,000 QPSK data symbols at -2 dB
without a header.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - False candidates
     - 26
     - 12
   * - False locks
     - 0
     - 0
   * - Header ends emitted
     - 26
     - 35
   * - Symbols in SEARCH
     - 46%
     - 28%

The rule and these figures are in *Heze-DEMOD frame synchronizer (unit)*, section 4.

The ``loss`` unit case now blanks headers 1 to 3 and 7 to 9 of 12 frames, so it takes two
flywheel ends and a third miss in VERIFY as well as in LOCK. No other unit vector changed. Of
the top-level cases only ``offset_qpsk_low`` changed, and every case keeps a header spacing
error of zero in the model.

11 Results after the frame synchronizer fix
===========================================

The bench stage of sign-off gives the lines below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 34 s
   figures: bench_msym_per_s=80.01
   CASE offset_qpsk_low done: 8816 words, 3 frame starts, 2 whole frames of 2 sent, 0 cuts

The table below compares the runs before and after the change. Unit synthesis is at the slow
corner and 9 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - Bench runs passed
     - 11 of 12
     - 12 of 12
   * - ``offsets``
     - fail, 1 of 2 frames
     - pass, 2 of 2 frames
   * - Frame synchronizer unit test, output symbols
     - 121,798
     - 128,602, pass in both simulators
   * - Frame synchronizer cells
     - 12,527
     - 12,428
   * - Worst slack at 9 ns
     - +0.05 ns
     - +0.007 ns

The latest path moved from the term sign registers to the power sum, so the state logic is not
on it. The slack is small because synthesis trades spare time for area at a met clock. The
netlist was proved equal to the RTL (registers matched freely), and it passes the unit testbench
with the kit's cell models. The descrambler unit test, the stop and restart test (seeds 1, 2 and
3) and the X check pass.

12 Not checked
==============

Coverage, mutants, the gate-level runs and the layout stages of sign-off were not run. The
acquisition time with a true header behind a false candidate was not measured, and the noise
run is too short to measure a false lock rate near 3.3e-4 per candidate. The earlier diagnosis
gave 115,721 as the largest power near the second header, where the model gives 73,384 at the
predicted end. The difference was not traced, and the fix holds for either figure.
