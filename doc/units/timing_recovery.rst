.. ----------------------------------------------------------------------------
.. timing_recovery.rst  Timing recovery unit specification
.. ----------------------------------------------------------------------------

=====================================
Heze-DEMOD timing recovery (unit)
=====================================

1 Design
========

``timing_recovery`` takes complex samples from the read side of the sample FIFO, two per word
at 190 Msps nominal, and delivers one symbol word per issued symbol, holding the on-time
interpolant and the mid interpolant half a symbol before it. A numerically controlled
oscillator (NCO) places both interpolants, two cubic Lagrange interpolators in Farrow form
compute them, a Gardner detector measures the timing error, and a PI loop filter corrects the
NCO step. Every register of the symbol path and of the loop advances only when a symbol is
issued, so the output sequence is a function of the input sample sequence and the
configuration alone. The unit stalls when it has too few samples and holds back its input
only while its window is full.

The unit contains the parts listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Function
   * - ``u_window`` (``tr_window``)
     - Ten-sample window, NCO, issue decision, interpolator inputs
   * - ``u_farrow_mid``, ``u_farrow_on`` (``tr_farrow``)
     - Cubic Lagrange interpolation of I and Q, five register stages
   * - ``u_gardner`` (``tr_gardner``)
     - Gardner timing error, three register stages
   * - ``u_loop_filter`` (``tr_loop_filter``)
     - Proportional and integral paths, integrator, NCO step
   * - Occupancy
     - One valid bit per pipeline stage, ``out_valid``

2 Ports
=======

The ports are listed in the table below. All are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Gated dsp_clk and dsp domain reset
   * - ``scan_en``
     - in
     - 1
     - Opens every clock gate of the unit in scan shift
   * - ``in_valid``, ``in_data``
     - in
     - 1, 40
     - Sample FIFO word ``{q1, i1, q0, i0}``, 10 bits each, sample 0 earlier
   * - ``in_ready``
     - out
     - 1
     - Pop of the sample FIFO when ``in_valid`` is also 1
   * - ``cfg_step``
     - in
     - 32
     - Nominal input samples per T/2 interpolant, unsigned Q8.24
   * - ``cfg_kp``, ``cfg_ki``
     - in
     - 4, 5
     - Right shifts of the proportional and integral paths
   * - ``out_valid``, ``out_data``
     - out
     - 1, 40
     - Symbol word ``{q_on, i_on, q_mid, i_mid}``, 10 bits each, saturated
   * - ``status_error``
     - out
     - 16
     - Loop integrator, signed (section 5.3)

``out_data`` holds its last value between symbols and is not defined before the first
``out_valid``.

3 Sample window and NCO
=======================

3.1 Window
----------

The window holds up to ten samples in arrival order. Slot 0 holds sample x[b-1], where b is
the base sample of the next symbol. A popped word appends its two samples behind the samples
already held. The unit issues a symbol in every cycle in which the window holds at least seven
samples, and the issue removes the advance a (1 to 5 samples) from the front. ``in_ready`` is 1
in every cycle in which the window holds at most nine samples, so the count never exceeds ten.
An advance of one sample occurs only at a step below 1.0, and only then can the window fill
while words arrive in consecutive cycles. The three slots above the seven that an issue needs
absorb the one-sample jitter of the advance at a step near 1.0, so the unit keeps up with one
word per cycle.

3.2 NCO
-------

The NCO holds the fractional position μ of the mid interpolant in 24 bits and the step s in
Q2.24. At each issue it computes both fractional intervals and the advance in the same cycle.

   on-time point:  μ + s,   offset d = ⌊μ + s⌋,   μ\ :sub:`on` = frac(μ + s)

   next symbol:    a = ⌊μ + 2s⌋,   μ ← frac(μ + 2s)

The mid interpolant lies between x[b] and x[b+1] at μ, so it uses slots 0 to 3. The on-time
interpolant lies between x[b+d] and x[b+d+1] at μ\ :sub:`on`, so it uses slots d to d + 3, with
d from 0 to 3. The interpolators take the top 8 bits of μ and μ\ :sub:`on`. After reset μ is 0
and the first symbol is placed at x[1].

The step is

   s = clamp(``cfg_step`` + I + P,  0.75,  2.25 - 2\ :sup:`-24`)

with the integrator I and the proportional term P of section 5. The clamp keeps d at 0 to 3
and a at 1 to 5, which the window supports. ``cfg_step`` values from 1.0 to 2.0 cover symbol
rates from 95 Msym/s down to 47.5 Msym/s at 190 Msps. The loop must move the step to both
sides of the rate on air in every symbol, because P alone swings it by about 1.3% rms with
peaks near 7% at the reset gains. The clamp therefore leaves a quarter of a sample on either
side of the range, which holds these swings and the integrator range of ±2\ :sup:`-5`. The
reset value 32'h0130_0000 (1.1875) gives 80 Msym/s.

4 Interpolator
==============

Each interpolator evaluates the cubic Lagrange polynomial through four samples
x\ :sub:`-1`, x\ :sub:`0`, x\ :sub:`1`, x\ :sub:`2` at x\ :sub:`0` + μ, in Farrow form with the
powers of μ computed beside the coefficients:

   y = x\ :sub:`0` + c\ :sub:`1` μ + c\ :sub:`2` μ\ :sup:`2` + c\ :sub:`3` μ\ :sup:`3`

   6c\ :sub:`1` = -2x\ :sub:`-1` - 3x\ :sub:`0` + 6x\ :sub:`1` - x\ :sub:`2`,
   6c\ :sub:`2` = 3x\ :sub:`-1` - 6x\ :sub:`0` + 3x\ :sub:`1`,
   6c\ :sub:`3` = -x\ :sub:`-1` + 3x\ :sub:`0` - 3x\ :sub:`1` + x\ :sub:`2`

The fixed-point rules are given in the table below. I and Q are computed alike, and every right
shift rounds toward minus infinity.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Rule
   * - u
     - μ in 8 bits, unsigned (units of 2\ :sup:`-8` sample)
   * - u\ :sub:`2`, u\ :sub:`3`
     - u\ :sub:`2` = (u x u) >> 6 and u\ :sub:`3` = (u\ :sub:`2` x u) >> 8, 10 bits each
       (units of 2\ :sup:`-10`)
   * - Coefficients
     - 6c\ :sub:`1` and 6c\ :sub:`2` in 14 bits, 6c\ :sub:`3` in 13 bits, exact
   * - Terms
     - (6c\ :sub:`1` x u) >> 2, (6c\ :sub:`2` x u\ :sub:`2`) >> 4, (6c\ :sub:`3` x u\ :sub:`3`) >> 4,
       20 bits each
   * - Sum t
     - (6x\ :sub:`0` << 6) plus the three terms, 22 bits, in units of 1/384 LSB
   * - Output y
     - (t x 2731 + 2\ :sup:`19`) >> 20, saturated to -512 .. 511

The factor 2731 / 2\ :sup:`20` stands for 1/384, so the gain is 1.0001. An 8-bit μ places the
interpolant within 1/256 sample, which costs nothing measurable against the loop jitter of
section 8.

5 Timing error and loop filter
==============================

5.1 Detector
------------

The error of symbol k is

   e\ :sub:`k` = Re{ (y\ :sub:`on`\ [k-1] - y\ :sub:`on`\ [k]) · conj(y\ :sub:`mid`\ [k]) },

exact in 22 bits signed. y\ :sub:`on`\ [-1] is taken as 0 after reset. The error is negative
when the strobes are late. At the nominal level (\|s\| = 160 LSB, RRC roll-off 0.2, 80 Msym/s)
the mean error is K\ :sub:`d` τ with K\ :sub:`d` = -37,100 for a timing offset τ in symbols.

5.2 PI filter
-------------

The filter acts once per symbol.

   P\ :sub:`k` = (e\ :sub:`k` << 10) >> ``cfg_kp``

   I\ :sub:`k` = clamp(I\ :sub:`k-1` + (((e\ :sub:`k` << 10) + h) >> ``cfg_ki``),  -2\ :sup:`19`,  2\ :sup:`19` - 1)

with h = 2\ :sup:`ki-1` for ``cfg_ki`` of 1 and more and h = 0 at 0, so the integral step is
rounded to nearest. The integrator holds, I\ :sub:`k` = I\ :sub:`k-1`, when the sum
``cfg_step`` + I\ :sub:`k-1` + P\ :sub:`k-1` lies below the clamp of section 3.2 and e\ :sub:`k`
is negative, or above it and e\ :sub:`k` is positive, so that a clamped step cannot wind up
the integrator. A floor shift would add a mean of -0.5 LSB a symbol, which a narrow loop can
only cancel with a mean error of 2\ :sup:`ki-11`. At ``cfg_ki`` 22 that lies beyond the peak of
the detector S-curve, and the integrator runs away. The sum is formed in 34 bits, so no bit of
the error is lost before the rounding at any shift up to 31.

P and I are in units of 2\ :sup:`-24` sample per T/2 interpolant, and both are 0 after reset.
A step change of Δs moves every later strobe by Δs / s symbols per symbol, so the loop has the
proportional gain K\ :sub:`1` = \|K\ :sub:`d`\| 2\ :sup:`10-kp` / (2\ :sup:`24` s) and the
integral gain K\ :sub:`2` = \|K\ :sub:`d`\| 2\ :sup:`10-ki` / (2\ :sup:`24` s). The table
below gives these figures at s = 1.1875 and the nominal level. K\ :sub:`d` scales with the
square of the input level, and so do the gains.

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - ``cfg_kp``
     - ``cfg_ki``
     - K\ :sub:`1`
     - K\ :sub:`2`
     - Damping
     - B\ :sub:`n`\ T
   * - 5
     - 11
     - 0.060
     - 9.3e-4
     - 0.98
     - 0.019
   * - 6 (reset)
     - 12 (reset)
     - 0.030
     - 4.7e-4
     - 0.69
     - 0.011
   * - 7
     - 14
     - 0.015
     - 1.2e-4
     - 0.69
     - 0.0057
   * - 11
     - 22
     - 9.3e-4
     - 4.6e-7
     - 0.69
     - 3.6e-4

Raising ``cfg_kp`` by 1 and ``cfg_ki`` by 2 halves the bandwidth at the same damping. The gains
recommended for each Es/N0 are given in section 5.4, and the slips of wider loops in section 8.

5.3 Status
----------

``status_error`` is I\ :sub:`k` bits 19 to 4, so one LSB is 2\ :sup:`-20` sample per T/2
interpolant. The relative rate offset between the input samples and the programmed symbol rate
is ``status_error`` x 2\ :sup:`-20` / s, which is 0.80 ppm per LSB at s = 1.1875. A sampling
clock fast by 300 ppm reads about +373.

5.4 Recommended gains
---------------------

Software sets the gains by the Es/N0 of the MODCOD in use, before the reload that starts it, as
the table below gives. The detector noise at 2.375 samples per symbol grows fast at low Es/N0,
and at -2.35 dB a jitter of 0.07 T needs B\ :sub:`n`\ T near 3e-4. A loop that narrow still
acquires the 0.3 T offset and 40 ppm of the top-level cases from reset. It should not be
started wide and narrowed later, because a wide phase at -2.35 dB pushes the integrator hundreds
of ppm away and the narrow loop does not pull it back.

.. list-table::
   :header-rows: 1
   :widths: 22 46 16 16

   * - Es/N0 (dB)
     - MODCOD at their threshold
     - ``cfg_kp``
     - ``cfg_ki``
   * - below 1
     - 1 to 3 (QPSK 1/4, 1/3, 2/5)
     - 11
     - 22
   * - 1 to 7
     - 4 to 13 (QPSK 1/2 to 9/10, 8PSK 3/5 and 2/3)
     - 7
     - 14
   * - 7 and more
     - 14 to 28
     - 6
     - 12

In the model the reset gains slip at 6.4 dB (QPSK 9/10). The middle row lost a header of the
8PSK case at 14 dB, 2.0 samples per symbol and -40 ppm, so it is kept below 7 dB.

6 Timing
========

The register stages of a symbol are listed in the table below. Stage n of a symbol is loaded at
the (n-1)-th issue after its own.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Contents
   * - 1
     - Interpolator samples and μ, loaded at the issue of the symbol
   * - 2
     - Coefficients, u\ :sub:`2`
   * - 3
     - Linear and square terms, u\ :sub:`3`
   * - 4
     - Cube term, partial sum
   * - 5
     - Sum t
   * - 6
     - y\ :sub:`mid`, y\ :sub:`on` (``out_data``)
   * - 7
     - On-time difference
   * - 8
     - Products
   * - 9
     - Error e\ :sub:`k`
   * - 10
     - P\ :sub:`k`, I\ :sub:`k`
   * - 11
     - Step s, clamped

The resulting latencies in symbols are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Path
     - Symbols
   * - Issue of symbol k to its ``out_data`` (``out_valid`` one cycle after issue k+5)
     - 5
   * - Timing loop, from the errors of symbols up to j-11 to the step used at issue j
     - 11
   * - ``status_error`` beside ``out_data`` of symbol k shows I\ :sub:`k-4`
     - 4

Because the pipeline advances only on an issue, the last five symbols of a burst leave the unit
when the next five are issued. The step register follows ``cfg_step`` on every cycle until the
first error reaches the filter, so the first eleven symbols after reset use the programmed step.
Later changes of ``cfg_step``, ``cfg_kp`` and ``cfg_ki`` take effect at the next issue.

The output rate is bounded by the input, one word of two samples per cycle, and by one issue
per cycle, so it is min(1, 1 / s) symbols per cycle, which is 0.842 at s = 1.1875 and 1.0 at
s = 1.0 and below. At 190 Msps and 80 Msym/s the unit pops 0.95 words and issues 0.8 symbols
per cycle on average.

7 Reset
=======

The window count, μ, ``in_ready``, the stage valid bits, ``out_valid``, the previous on-time
interpolant, P, I and the step are on the asynchronous ``rst_n``. The step resets to
26'h130_0000. The sample slots, the interpolator and detector stages have no reset. A stage is
read only when its valid bit is set, so no unwritten register reaches an output or the loop.
``in_ready`` is 0 during reset and rises in the first cycle after it.

8 Performance
=============

The figures in the table below come from the model alone (``gen_unit_timing_recovery.py
--lock``). Each row runs 120,000 samples of QPSK through an RRC pulse with roll-off 0.2 at
80 Msym/s, an initial timing offset of 0.28 T and the given sampling rate offset. The timing
error is the strobe position against the nearest true symbol centre, measured over the second
half of the run. A slip is a strobe that skips or repeats a symbol after lock. Settling is the
last symbol at which the 64-symbol mean of the timing error exceeds 0.1 T in the first 5,000
symbols. MER is measured on the on-time interpolants after an RRC matched filter applied to the
T/2 output.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 8 12 12 10 14 16

   * - Es/N0 (dB)
     - Offset (ppm)
     - kp
     - ki
     - Settled (symbols)
     - RMS error (% T)
     - Slips
     - Integrator (ppm)
     - MER (dB)
   * - 60
     - +300
     - 6
     - 12
     - 82
     - 1.00
     - 0
     - +299
     - 33.4
   * - 60
     - +300
     - 7
     - 14
     - 113
     - 0.45
     - 0
     - +297
     - 35.9
   * - 30
     - +300
     - 6
     - 12
     - 181
     - 1.27
     - 0
     - +299
     - 28.0
   * - 20
     - +300
     - 6
     - 12
     - 208
     - 2.79
     - 0
     - +298
     - 19.2
   * - 20
     - +300
     - 7
     - 14
     - 337
     - 1.57
     - 0
     - +297
     - 19.7
   * - 10
     - -500
     - 6
     - 12
     - 4,608
     - 9.30
     - 3
     - -495
     - 9.1
   * - 10
     - -500
     - 7
     - 14
     - 4,603
     - 5.12
     - 0
     - -501
     - 9.7
   * - -2.35
     - +40
     - 7
     - 14
     - not settled
     - 29.4
     - 1,213
     - +17,165
     - 2.9
   * - -2.35
     - +40
     - 11
     - 22
     - 5,000
     - 5.27
     - 0
     - +39
     - 3.0

At 10 dB the 64-symbol mean of the error still passes 0.1 T now and then after lock, so the
settling figure of those rows reflects the jitter rather than acquisition. The same holds for
kp 11, ki 22 at -2.35 dB, which tracks the offset to within 1 ppm without a slip. At kp 7, ki
14 the integrator runs away and the strobes slip throughout. The mean timing error stays
within 0.25% of T in every row without slips. Without noise (60 dB) the MER is bounded by the
self-noise of the detector at the reset gains and by cubic interpolation at 2.375 samples per
symbol.

9 Verification
==============

The reference is the class ``TimingRecovery`` in ``model/timing_recovery.py``, which steps
once per issued symbol. Its ``run`` method returns every issued symbol, and the RTL has
emitted all but the last ``OUTPUT_LATENCY`` (five) of them when its input ends. The generator
``tests/cases/gen_unit_timing_recovery.py`` writes each case under
``tests/cases/unit/timing_recovery/``. The testbench ``tests/unit/timing_recovery_tb.sv`` runs
the cases in turn with a reset between them, offers each input word after the recorded gap,
and compares ``out_data`` and ``status_error`` on every ``out_valid`` with the model. It also
fails on a wrong symbol count and on an unknown ``in_ready``, ``out_valid`` or
``status_error`` in the first cycle after reset. Before the full offset case a first run of it
is cut by a reset at word 2,345 while ``in_valid`` is high. The symbols before the cut are
checked, ``in_ready`` must be 0 in the reset, and the next case must match from its start.
Words in the first half of each case arrive back to back, and the testbench measures the
output rate there. In the second half 30% of the words follow 1 to 5 idle cycles. In the
fastest and slowest cases the rate on air equals the programmed step, and the testbench also
requires the mean of ``status_error`` over the second half of the symbols to lie within ±256.
The two clamp cases drive the step past both limits of the clamp with a wide proportional path,
so that the integrator holds and, at one word per cycle, ``in_ready`` falls. The cases are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 12 12 10 28

   * - Case
     - Rate (Msym/s)
     - ``cfg_step``
     - Offset (ppm)
     - Es/N0 (dB)
     - kp, ki
     - Measured rate (symbols/cycle)
   * - nominal
     - 80
     - 32'h0130_0000
     - +300
     - 20
     - 6, 12
     - 0.842
   * - offset
     - 80
     - 32'h0130_0000
     - -500
     - 14
     - 5, 11
     - 0.842
   * - slow
     - 63.3
     - 32'h0180_0000
     - +200
     - 25
     - 6, 12
     - 0.667
   * - full
     - 95
     - 32'h0100_0000
     - +200
     - 20
     - 7, 14
     - 1.000 (no gaps)
   * - narrow
     - 80
     - 32'h0130_0000
     - +40
     - -2.35
     - 11, 22
     - 0.842
   * - fastest
     - 95.00
     - 32'h0100_01F7
     - 0
     - 20
     - 6, 12
     - 1.000 (no gaps)
   * - slowest
     - 47.52
     - 32'h01FF_CCC4
     - 0
     - 20
     - 6, 12
     - 0.500
   * - clamp_low
     - 95.00
     - 32'h0100_01F7
     - 0
     - 20
     - 3, 8
     - 0.983 (no gaps)
   * - clamp_high
     - 47.52
     - 32'h01FF_CCC4
     - 0
     - 20
     - 3, 8
     - 0.499

Every case matches bit for bit, 41,740 output symbols in all, in Verilator and in the
four-state simulator (see ``tools/``). The synthesized netlist of section 10 passes the same
testbench with the kit's cell models in the four-state simulator. A corrupted expected line
makes the testbench report ``BENCH FAIL``. The testbench is run from the repository root with
``verilator --binary --timing -f tests/unit/timing_recovery.f --top-module tb``, and the run
takes under 1 s in either simulator.

10 Synthesis
============

Unit synthesis with the ss 100 C 1.60 V library and a 9 ns clock gives the figures in the table
below. The timing is the synthesis estimate of the layout. The equivalence checker proves this
netlist equal to the RTL, with registers matched freely.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells
     - 12,006
   * - Registers
     - 1,428
   * - Worst slack at 9 ns
     - +0.006 ns
   * - Latest path
     - u\ :sub:`2` register to u\ :sub:`3` of the mid interpolator
   * - Share of area
     - Interpolators 70%, window 17%, detector 7%, loop filter 6%
