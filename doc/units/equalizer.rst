.. ----------------------------------------------------------------------------
.. equalizer.rst  Equalizer unit specification
.. ----------------------------------------------------------------------------

=====================================
Heze-DEMOD equalizer (unit)
=====================================

1 Design
========

``equalizer`` is a T/2-spaced complex FIR with ``TAPS`` taps (12 planned, 4 to 16 accepted)
over the 8-bit T/2 samples from the carrier loop. It takes one symbol word (two samples) per
accepted input and gives one soft symbol per data symbol. The taps start as a unit centre
tap, acquire by CMA for ``cfg_cma_len`` symbols and then track by decision-directed LMS.
Known symbols (the 26 SOF symbols of each header and every pilot) are used as decisions in
both phases. The symbols are equalized scrambled, and the output is descrambled by j^-rot.

Every state update, pipeline register included, advances only on ``in_valid``. The output
sequence is therefore a function of the input sequence and the configuration alone, and all
latencies below are counted in accepted symbols.

The unit contains the parts listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Function
   * - Input tagging
     - Symbol class, known reference, mode flags per symbol, SOF and symbol counters
   * - Delay line
     - ``TAPS`` + 16 T/2 samples, newest first
   * - ``eq_tap`` (one per tap)
     - Tap register, four FIR products, four gradient products, update
   * - FIR sum
     - Groups of four taps, then the group sum, clamp to 11 bits
   * - ``eq_phase``
     - Phase measured on each block of known symbols, rotator angle and vector
   * - Rotator
     - Output multiplied by the rotator vector in DD mode
   * - ``eq_slicer`` with ``eq_constellation``
     - Fold into the first octant, ring and angle decision, CMA radius error
   * - Error
     - Data-aided, decision-directed or CMA error, step size selection

2 Ports
=======

The ports are listed in the table below. All are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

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
   * - ``in_valid``
     - in
     - 1
     - A symbol is accepted in this cycle
   * - ``in_data``
     - in
     - 32
     - ``{q_on, i_on, q_mid, i_mid}``, 8-bit two's complement each
   * - ``in_kind``
     - in
     - 2
     - 0 header, 1 data, 2 pilot, 3 unknown
   * - ``in_rot``
     - in
     - 2
     - Scrambling rotation R, the symbol was multiplied by j^R
   * - ``in_first``
     - in
     - 1
     - First data symbol of a frame
   * - ``cfg_modcod``
     - in
     - 5
     - MODCOD, selects the slicer rings and the CMA radius
   * - ``cfg_mu_cma``, ``cfg_mu_lms``
     - in
     - 4 each
     - Step sizes as right shifts
   * - ``cfg_cma_len``
     - in
     - 16
     - Symbols of CMA acquisition after reset
   * - ``out_valid``, ``out_data``, ``out_first``
     - out
     - 1, 16, 1
     - Soft data symbol ``{q, i}``, descrambled, and its first-of-frame flag
   * - ``status_dd``
     - out
     - 1
     - Decision-directed mode

The configuration inputs must be stable while symbols flow. ``out_valid`` is high for exactly
one cycle per data symbol, in the cycle after the accepting cycle that completes it.

3 Fixed-point formats
=====================

The formats are given in the table below. A unit-power point has radius 64 at the output and
at every internal point after the FIR.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Quantity
     - Bits
     - Format
   * - T/2 sample
     - 8 + 8
     - Input LSB, no assumed scale (the CMA sets the gain)
   * - Tap register
     - 24 + 24
     - Unit gain 2^20, range plus or minus 8, wraps
   * - FIR coefficient
     - 12 + 12
     - Tap bits [23:12], unit gain 256
   * - FIR product
     - 20
     - Coefficient times sample
   * - FIR output y
     - 11 + 11
     - Sum shifted right by 8, clamped to plus or minus 1,023
   * - Rotated output z
     - 11 + 11
     - (y times rotator) shifted right by 8, clamped to plus or minus 1,023
   * - Output symbol
     - 8 + 8
     - z times j^-rot, clamped to plus or minus 127
   * - Phase sum
     - 20 + 20
     - Sum of y conj(sign(d)) over one known block, wraps
   * - Rotator
     - 10 + 10
     - Unit 256, 64 angles 5.625 degrees apart
   * - abs(z)^2
     - 21
     - Unsigned
   * - CMA radius difference
     - 14
     - R2 minus abs(z)^2, clamped to plus or minus 8,191
   * - Error e
     - 10 + 10
     - Clamped to plus or minus 511
   * - Gradient
     - 19 + 19
     - e times conj(x)
   * - Tap step
     - 24 + 24
     - Gradient shifted left by 8, then right by the step shift (floor)

All right shifts are arithmetic and round towards minus infinity. With an input at radius 40
(for example a 10-bit stimulus at radius 160 reduced by two bits), a shift of 10 gives an
effective step of about 6e-4 for a unit-power error and regressor, and each shift less
doubles it.

4 Pipeline and latencies
========================

The FIR step of an accepted symbol s is the product of the taps with the delay line holding
symbol s as its newest sample pair. Its centre tap (index 2 * floor(TAPS / 4)) falls on the
on-time sample of symbol s - floor(TAPS / 4), so the tags are delayed by floor(TAPS / 4)
symbols to meet it. The stages after the delay line are given in the table below. Stage k of
a FIR step is loaded when the k-th later symbol is accepted.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Content
   * - 1
     - FIR products, four per tap
   * - 2
     - Sums of four taps
   * - 3
     - y, clamped, and the rotator for the next stage
   * - 4
     - z = y times the rotator, and the phase measurement
   * - 5
     - Output register, octant fold and squares of z
   * - 6
     - abs(z)^2, angle comparisons
   * - 7
     - Decision, CMA radius difference
   * - 8
     - Error and its step shift
   * - 9
     - Gradient products, four per tap
   * - 10
     - Tap update

The latencies follow from the stages and are listed in the table below. They are exact and the
model reproduces them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Latency
     - Symbols
   * - Input symbol n to output
     - Loaded when symbol n + 5 + floor(TAPS / 4) is accepted (n + 8 at 12 taps)
   * - LMS error to tap
     - 10, the error of FIR step m is first in the taps of FIR step m + 10

The gradient of FIR step m needs the regressor of step m when step m + 8 is in the delay line,
so the delay line runs 16 samples past the last tap and the gradient of tap k reads sample
k + 16. The last 5 + floor(TAPS / 4) accepted symbols stay in the pipeline until later input
pushes them out.

5 Adaptation
============

5.1 Symbol classes
------------------

Each symbol is put in one class at the input, as the table below gives. The SOF counter counts
consecutive header symbols and restarts on any other kind.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Symbol
     - Class
     - Reference
   * - Pilot
     - Known
     - 45 + 45j times j^rot
   * - Header, symbols 0 to 25
     - Known
     - SOF (18D2E82, first bit first) in pi/2-BPSK, (1 - 2b)(45 + 45j) for even and
       (1 - 2b)(-45 + 45j) for odd symbols
   * - Header, symbols 26 to 89
     - Header
     - None, sliced as QPSK
   * - Data
     - Data
     - None, sliced with the MODCOD's constellation
   * - Unknown
     - None
     - No tap update, not counted

The PLS code part of the header is not used as a reference, because its pattern depends on
the frame type, which the unit is not given. Its pi/2-BPSK symbols lie on the QPSK points, so
the QPSK slicer decides them correctly.

5.2 Error and step
------------------

The error of each symbol is chosen as the table below gives. d is the decision or reference,
u the rotator of that symbol (unity in CMA mode), and R2 the CMA radius.

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - Class
     - Mode
     - e
     - Step shift
   * - Known
     - CMA or DD
     - (d conj(u)) / 256 - y
     - ``cfg_mu_lms``
   * - Data, header
     - DD
     - (d conj(u)) / 256 - y
     - ``cfg_mu_lms``
   * - Data, header
     - CMA
     - y (R2 - abs(z)^2) / 4096
     - ``cfg_mu_cma``
   * - None
     - either
     - No update
     -

Every tap k is updated with c[k] += ((e conj(x[k])) * 256) >> shift, where x[k] is the delay
line sample under tap k at the FIR step of the error. The decision is made on z, and taking it
back through conj(u) keeps the taps in the frame of y.

5.3 Slicer
----------

z is folded into the octant from 0 to 45 degrees by a quarter turn and a mirror about the
diagonal. The ring follows from abs(z)^2 against the squared mid-radii between rings, and the
point on the ring from comparisons of 256 b against a tan(angle) * 256 (51, 106, 148, 171 for
11.25, 22.5, 30 and 33.75 degrees). The candidates in the octant are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Constellation
     - Ring
     - Angles in the octant (degrees)
   * - QPSK, header
     - 1
     - 45
   * - 8PSK
     - 1
     - 0, 45
   * - 16APSK, 32APSK
     - inner 4
     - 45
   * - 16APSK, 32APSK
     - 12
     - 15, 45
   * - 32APSK
     - outer 16
     - 0, 22.5, 45

Ring radii come from the ring ratios of the code rate (ETSI EN 302 307-1, section 5.4) at unit
power and radius 64. R2 is 4,096 E(abs(s)^4) / E(abs(s)^2), 4,096 for QPSK, 8PSK and the
header. MODCOD 0 is taken as QPSK and 29 to 31 as 32APSK 9/10.

6 CMA to DD switch and absolute phase
=====================================

A 16-bit counter counts accepted symbols of kinds 0 to 2. Symbols that arrive while it is
below ``cfg_cma_len`` are in CMA mode and the rest in DD mode, so the mode is a tag of each
symbol and changes on one symbol boundary. ``status_dd`` is set when the first DD symbol
reaches stage 8 and is cleared only by ``rst_n``. The mode returns to CMA after a reset only.

CMA is blind to phase, and the data-aided updates on known symbols pull the phase back too
slowly (about 15 degrees left of 17 after 4,096 QPSK symbols at a shift of 9). DD LMS can
also settle one symmetry step of the constellation away from the right points, where every
decision agrees with the data. This happens while the carrier loop is in coarse mode, where
each segment carries a phase ramp, and after a re-acquisition, where a segment starts without
a phase. The phase of the output is therefore measured on every block of known symbols (the
26 SOF symbols of a header or a pilot block), in both modes. Each known symbol adds
y conj(sign(d)) to a complex sum, which restarts at the first symbol of a block. After the
last symbol of the block, the angle of the sum is rounded to one of 64 steps of 5.625 degrees.

The rotator takes every new angle while the first symbol after the block is in CMA mode. In
DD mode it takes an angle only if it differs from the present one by at least the threshold of
the table below, which is half the smallest slip of the constellation. A slip is thus undone
at the next known block in one step, while measurement noise of a few degrees leaves the
rotator alone and LMS removes the residual of up to 2.8 degrees.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Constellation
     - MODCOD
     - Smallest slip (degrees)
     - Threshold (steps)
   * - QPSK
     - 0 to 11
     - 90
     - 8
   * - 8PSK
     - 12 to 17
     - 45
     - 4
   * - 16APSK
     - 18 to 23
     - 30
     - 3
   * - 32APSK
     - 24 to 31
     - 22.5
     - 2

The rotator is the conjugate unit vector of the angle at radius 256, and it starts at
0 degrees. The sum of a block is complete when its first non-known symbol reaches stage 4.
The angle is folded, sectored and formed in the next three stages and loaded when the seventh
symbol after that FIR step is accepted, under the mode of the first non-known symbol.

DD symbols are multiplied by the rotator after the FIR (stage 4, with the rotator taken as
the symbol enters stage 3), and their decisions are taken back by its conjugate in the error
(stage 8, with the rotator taken as the symbol enters stage 7). This has the effect of rotating every tap whenever the angle changes,
without a multiplier per tap, and the taps keep adapting in the frame of y. The few symbols
between stages 3 and 7 when the angle changes are taken back by the new angle, and the model
does the same.

7 Reset
=======

The taps reset to 1.0 on the centre tap and 0 elsewhere. The delay line, the counters, the
symbol tags, the phase sum, the angle registers, ``out_valid``, ``out_first``, ``out_data``
and ``status_dd`` are on the asynchronous ``rst_n``. The FIR, slicer and error registers have no
reset. Until the first symbols after reset reach them, the tags beside them are of class
None, so they update no tap and give no output.

8 Verification
==============

The reference is the bit-exact model ``Equalizer`` in ``model/equalizer.py``, which steps
once per accepted symbol. The generator ``tests/cases/gen_unit_equalizer.py`` builds one short
frame per case with the DVB-S2 frame builder, passes it through a channel of one echo at one
symbol and a Nyquist pulse (roll-off 0.25) sampled on time and half a symbol early, adds noise,
and quantizes to radius 40. It drives the model and writes stimulus, expected output and
configuration. Each input symbol is preceded by up to three idle cycles at random, during
which ``in_data`` and ``in_kind`` carry random values. The testbench
``tests/unit/equalizer_tb.sv`` resets the unit before each case, compares every output word and
flag, checks the output count and checks that ``status_dd`` is set. The cases are listed in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 10 8 10 12 16

   * - Case
     - MODCOD
     - Echo
     - Phase (rad)
     - SNR (dB)
     - Shifts
     - CMA length
     - Idle probability
   * - qpsk
     - 4
     - 0.3
     - 0.2
     - 20
     - 9, 8
     - 1,500
     - 0.3
   * - psk8
     - 13
     - 0.3 at 1.1 rad
     - 0.5
     - 24
     - 10, 9
     - 2,000
     - 0.2
   * - apsk16
     - 19
     - 0.3 at 0.6 rad
     - -0.3
     - 24
     - 10, 9
     - 2,000
     - 0.2
   * - apsk32
     - 25
     - 0.3 at -0.4 rad
     - 1.75
     - 28
     - 10, 9
     - 2,000
     - 0.1
   * - dd_start
     - 31
     - 0.2
     - 0.1
     - 30
     - 12, 11
     - 10
     - 0.5
   * - large_steps
     - 0
     - 0.5
     - -2.5
     - 8
     - 3, 2
     - 300
     - 0.3
   * - slip_psk8
     - 14
     - 0.2 at 0.7 rad
     - 1.2
     - 24
     - 10, 9
     - 1,024
     - 0.2
   * - slip_qpsk
     - 5
     - 0.2
     - -0.6
     - 20
     - 10, 9
     - 0
     - 0.2

The results are given in the table below. Each case has 40 symbols of kind 3 ahead of its
frame (two frames in slip_psk8), and MODCODs 0 and 31 are sent as MODCOD 1 and 28. Both
simulators print BENCH PASS, and each run takes under a second.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Case
     - Symbols in
     - Outputs
     - Mismatches
     - Model MSE, first 300 and last 1,000 outputs (dB)
   * - qpsk
     - 8,410
     - 8,092
     - 0
     - -8.9, -20.2
   * - psk8
     - 5,638
     - 5,392
     - 0
     - -5.5, -22.8
   * - apsk16
     - 4,252
     - 4,042
     - 0
     - -7.4, -19.0
   * - apsk32
     - 3,442
     - 3,232
     - 0
     - 2.3, -11.9
   * - dd_start
     - 3,442
     - 3,232
     - 0
     - -7.7, -7.4
   * - large_steps
     - 8,410
     - 8,092
     - 0
     - 9.2, 9.1
   * - slip_psk8
     - 11,236
     - 10,792
     - 0
     - -0.4, -24.4
   * - slip_qpsk
     - 8,410
     - 8,092
     - 0
     - -6.5, -20.5

The apsk32 case starts a quarter turn off and is still converging at its end. It covers the
rotator at 90 degrees, not the final error. The last two cases cover paths, not convergence.
dd_start runs in DD mode from the first symbol with the rotator at 0 degrees and MODCOD 31
read as 32APSK 9/10. large_steps saturates the error on most symbols and drives the taps to
the edge of their range, where they wrap. In slip_psk8 (from symbol 3,000) and slip_qpsk (from
symbol 4,000) the channel turns by one symmetry step (45 and -90 degrees) in DD mode, and LMS
follows it onto the adjacent points. The generator fails unless each of the last 1,000
decisions of the model is the symbol sent, and the rotator must take the slip at the next
known block for that.

The same bench also passed, outside the regression, with vectors generated for 4, 5 and 16
taps, and with a random two-state start of every register of the unit.

8.1 Convergence
---------------

``tests/cases/eq_convergence.py`` runs the model alone on longer streams with the default step
shifts (10 and 9) and a CMA length of 4,096. It is not part of the regression. The results
are given in the table below. Raw is the MSE of the on-time input sample scaled to unit power,
the other two columns are the MSE of the output over its first 500 and last 2,000 data
symbols, and the last column is the angle of the rotator at the end.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 12 12 12 14 14

   * - MODCOD
     - Phase (rad)
     - SNR (dB)
     - Raw (dB)
     - First (dB)
     - Last (dB)
     - Data symbols
     - Rotator (deg)
   * - 4
     - 0.20
     - 20
     - -8.7
     - -8.2
     - -20.1
     - 16,192
     - 11.25
   * - 4
     - 1.75
     - 20
     - 3.8
     - 2.2
     - -20.2
     - 16,192
     - 90.0
   * - 13
     - 0.30
     - 24
     - -7.3
     - -7.2
     - -23.8
     - 16,192
     - 11.25
   * - 19
     - 0.30
     - 24
     - -7.3
     - -7.4
     - -23.4
     - 12,142
     - 16.875
   * - 25
     - 0.30
     - 28
     - -7.4
     - -7.4
     - -25.7
     - 12,952
     - 16.875
   * - 25
     - 1.75
     - 28
     - 3.8
     - 2.3
     - -25.9
     - 12,952
     - 90.0

The QPSK runs end at the noise floor. With the rotator held at unity in the model, the 32APSK
run at 0.3 rad ends at -8.0 dB, because about 15 degrees of phase are left at the switch, more
than the 11.25 degree decision half-width of the outer ring. The QPSK run at 0.2 rad is
unchanged by it (-20.3 dB).

9 Synthesis
===========

The unit was synthesized alone for the slow corner (ss, 1.60 V, 100 C) with a 9.0 ns clock and
2 ns port delays. The results are given in the table below. Timing is an estimate before
placement. The table holds the figures of the RTL before the phase was measured on every known
block. At 12 taps and medium effort, the unit with that measurement gave 43,671 cells, 3,540
registers and 364,749 um2, against 44,103, 3,551 and 364,262 um2 for the RTL before it with
the same settings.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - TAPS
     - Cells
     - Registers
     - Area (um2)
     - Slack at 9.0 ns
   * - 4
     - 21,040
     - 1,693
     - 171,904
     - 0.04 ns
   * - 12
     - 46,037
     - 3,547
     - 384,596
     - 0.10 ns
   * - 16
     - 59,174
     - 4,466
     - 492,106
     - 0.14 ns

Each tap adds about 3,200 cells, for its eight multipliers (four 12 x 8 for the FIR and four
10 x 8 for the gradient), their registers and its share of the FIR sum. The rest of the unit
is about 8,000 cells, so the taps hold about 83% of it at 12 taps.
