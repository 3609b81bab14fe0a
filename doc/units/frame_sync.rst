.. ----------------------------------------------------------------------------
.. frame_sync.rst  Frame synchronizer unit specification
.. ----------------------------------------------------------------------------

=====================================
Heze-DEMOD frame synchronizer (unit)
=====================================

1 Design
========

``frame_sync`` finds the 90-symbol PL header in the on-time symbols from timing recovery,
holds frame lock with a flywheel on the known frame length, and measures the carrier offset
from the phase of the header correlation. MODCOD and frame type are programmed, so the whole
header is known and no PLS code is decoded. The symbol stream passes through with a fixed
delay, and the last header symbol of each frame is tagged. Every register of the symbol path
advances only on ``in_valid``, so the outputs are a function of the input sequence alone.

The unit contains the parts listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Function
   * - ``u_pattern`` (``plheader_pattern``)
     - Sign bits of the 90 header symbols for ``cfg_modcod`` and ``cfg_short``, pilots on
   * - ``u_length`` (``fs_frame_length``)
     - PL frame length in symbols
   * - ``u_correlator`` (``fs_correlator``)
     - Differential products, line of 89 terms, sum in three stages
   * - Power and peak
     - Squared magnitude of the correlation, threshold and local maximum
   * - Lock state machine
     - Search, verify and lock, flywheel position count, frame count
   * - ``u_cordic`` (``fs_cordic``)
     - Angle of the correlation at each detected header
   * - Delay line
     - 24 symbols of ``in_data`` with the header and frequency tags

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
     - Symbol word ``{q_on, i_on, q_mid, i_mid}``, 10 bits each
   * - ``cfg_modcod``, ``cfg_short``
     - in
     - 5, 1
     - Programmed MODCOD and frame type
   * - ``cfg_threshold``
     - in
     - 16
     - Detection threshold on the correlation power (section 4)
   * - ``out_valid``, ``out_data``
     - out
     - 1, 40
     - ``in_data`` delayed by 24 symbols
   * - ``out_hdr_end``
     - out
     - 1
     - ``out_data`` is the last symbol of a header, detected or predicted
   * - ``out_freq``, ``out_freq_valid``
     - out
     - 16, 1
     - Coarse frequency, signed, cycles per symbol x 2^16, new with a detected header
   * - ``status_lock``
     - out
     - 1
     - Frame lock
   * - ``status_frames``
     - out
     - 16
     - Headers detected, wrapping at 2^16

``out_hdr_end`` and ``out_freq_valid`` are 0 whenever ``out_valid`` is 0. ``out_freq`` holds the
last estimate and is 0 after reset.

3 Correlator
============

Header symbol k is (1-2b\ :sub:`k`)(1+j)/√2 for even k and (1-2b\ :sub:`k`)(-1+j)/√2 for odd
k, where b\ :sub:`k` is bit k of ``plheader_pattern``. The product of symbol k and the conjugate
of symbol k-1 is therefore j c\ :sub:`k` with

   c\ :sub:`k` = (-1)^(b\ :sub:`k` ⊕ b\ :sub:`k-1` ⊕ [k even]),   k = 1 .. 89.

The correlator forms the term t(n) from the on-time sample r(n) and the one before it, and sums
the last 89 terms with these signs,

   t(n) = -j r(n) r*(n-1),   z(n) = Σ\ :sub:`k=1..89` c\ :sub:`k` t(n-89+k).

A clean header ending at symbol n with a carrier offset of f cycles per symbol gives
z(n) = 89 \|t\| e\ :sup:`j2πf`, on the positive real axis at f = 0. The factor -j is folded into
the term. The fixed-point rules are given in the table below. Every right shift rounds toward
minus infinity.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Rule
   * - Sample r
     - ``i_on`` and ``q_on`` shifted right by 2, 8 bits signed
   * - Term t
     - Real part Im(r(n) r*(n-1)), imaginary part -Re(r(n) r*(n-1)), each shifted right by 5
       and clipped to ±127 before the sign
   * - Signed term
     - A term with c\ :sub:`k` = -1 enters as its bitwise complement, and the number of such
       terms is added in the last stage, which gives the exact sum
   * - Sums
     - Groups of 6 terms (11 bits), blocks of 4 groups (13 bits), total (15 bits), one register
       stage each
   * - Power P
     - (Re z shifted right by 3)^2 + (Im z shifted right by 3)^2, 22 bits unsigned

At the nominal input level (\|s\| = 160 LSB) a term has a magnitude of 50, the clean peak is
\|z\| = 4,450 and P = 309,000. The clip of the terms bounds the noise floor at low Es/N0.

4 Detection and lock
====================

A header end is looked for at every symbol n, with the powers of the symbols before and
after it:

* above(n): P(n) ≥ 16 x ``cfg_threshold``, which is \|z\| ≥ 32 √\ ``cfg_threshold`` to within
  the truncation.
* peak(n): above(n), P(n) ≥ P(n-1) and P(n) > P(n+1).

The reset value 16'h2000 sets \|z\| ≥ 2,896, 65% of the clean peak. A position count gives the
distance in symbols from the last emitted header end, and the predicted header end is the
symbol at which it reaches the frame length L of the programmed MODCOD and type (3,402 to
33,282 symbols). The state machine acts on each symbol as given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - State
     - Condition
     - Action
   * - SEARCH
     - peak(n)
     - Header end with frequency, frame counted, go to VERIFY
   * - VERIFY
     - predicted end, above(n)
     - Header end with frequency, frame counted, go to LOCK
   * - VERIFY
     - predicted end, not above(n), first or second miss
     - Header end without frequency (flywheel), miss counted
   * - VERIFY
     - predicted end, not above(n), third miss in a row
     - Go to SEARCH, no header end
   * - LOCK
     - predicted end, above(n)
     - Header end with frequency, frame counted, misses cleared
   * - LOCK
     - predicted end, not above(n), first or second miss
     - Header end without frequency (flywheel), miss counted
   * - LOCK
     - predicted end, not above(n), third miss in a row
     - Go to SEARCH, no header end

Detections away from the predicted end are ignored in VERIFY and LOCK, so a candidate under
verification is never replaced by a later search peak before it has failed three times. The
miss count is cleared on entry to VERIFY and on every detected header. Every header end
restarts the position count. ``status_lock`` is 1 in LOCK, so lock is declared on the first
header found at a multiple of the frame length from the candidate, and dropped on the third
consecutive miss. Header ends are at least 3,402 symbols apart in every state.

The thresholds and miss counts of the three states are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - State
     - Threshold on P(n)
     - Position
     - Misses bridged
   * - SEARCH
     - 16 x ``cfg_threshold``, local maximum
     - any
     - none
   * - VERIFY
     - 16 x ``cfg_threshold``
     - predicted end
     - 2 (``MISS_LIMIT`` - 1)
   * - LOCK
     - 16 x ``cfg_threshold``
     - predicted end
     - 2 (``MISS_LIMIT`` - 1)

Verification bridges misses because the detection rate at the lowest Es/N0 is 0.835 per header.
A true candidate then fails verification with a probability of 0.165\ :sup:`3` = 0.0045 instead
of 0.165. A false candidate reaches LOCK only if above(n) holds at one of its three predicted
ends, which at the floor rate of 1.1e-4 bounds a false lock to 3.3e-4 per false candidate. The
cost is acquisition time. A false candidate holds the synchronizer for three frame lengths and
emits two flywheel header ends before the search resumes. In 400,000 QPSK data symbols at -2 dB
without a header (``gen_unit_frame_sync.py --performance``), the model takes 12 false candidates
and never locks, and it is in SEARCH for 28% of the symbols. A header that arrives in such
noise can therefore be found up to three frame lengths late. From 1 dB upwards the floor is 0
and no false candidate arises.

The detection figures in the table below come from the model over 400 isolated short-frame
headers per row, at a 300 kHz offset and the reset threshold (``gen_unit_frame_sync.py
--performance``). The floor column gives the fraction of data positions at which above(n)
holds.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 16 17 17

   * - MODCOD
     - Es/N0 (dB)
     - Detected
     - Floor above
     - Freq. bias (LSB)
     - Freq. std (LSB)
   * - 1 (QPSK 1/4)
     - -2.0
     - 0.835
     - 1.1e-4
     - -127
     - 1,423
   * - 4 (QPSK 1/2)
     - 1.0
     - 0.988
     - 0
     - -17
     - 664
   * - 4 (QPSK 1/2)
     - 3.0
     - 1.000
     - 0
     - -12
     - 423
   * - 24 (32APSK 3/4)
     - 10.0
     - 1.000
     - 0
     - -1
     - 89
   * - 28 (32APSK 9/10)
     - 16.0
     - 1.000
     - 0
     - -3
     - 29

At the lowest Es/N0 a lower threshold raises the detection rate at the cost of false peaks in
SEARCH, which the VERIFY state then rejects after three frame lengths.

5 Frequency estimate
====================

At each detected header the correlation z(n) is loaded into an iterative CORDIC in vectoring
mode. A point in the left half-plane is first negated with the angle set to half a turn.
Fourteen iterations follow, one per cycle, on 19-bit x and y with two guard bits, and the angle
is accumulated in 20 bits in units of 2^-20 turn. The result is rounded to 16 bits,

   ``out_freq`` = round(arg z / 2π x 2^16),

so one LSB is Rs / 65,536 (1.22 kHz at 80 Msym/s) and the range is ±Rs / 2. The CORDIC runs on
cycles, not symbols, and is started at most once per header.

6 Timing
========

The latencies are given in symbols in the table below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Symbols
   * - ``in_data`` to ``out_data``
     - 24
   * - Header end at the input to its decision
     - 9
   * - Decision to ``out_hdr_end``
     - 15

The CORDIC needs 15 cycles from its start to a stable angle. A symbol takes at least one
cycle, so the angle is ready when the header end leaves the delay line, whatever the input
cadence. ``out_valid`` follows ``in_valid`` by one cycle from the 25th accepted symbol on.

Configuration is taken as a static input. A change of ``cfg_modcod`` or ``cfg_short`` reaches
the term signs one cycle later and is fully in effect once 89 new terms have entered. A frame
length that shrinks below the position count makes the next symbol a predicted end.

7 Reset
=======

The state, miss count, position count, frame count, start-up count, the header and frequency
tags, ``out_valid``, ``out_freq`` and the CORDIC control are on the asynchronous ``rst_n``.
The term line, sums, powers and delay line have no reset. Decisions start at the 101st
accepted symbol, after the line and the sum stages hold only terms of real symbols, and
``out_valid`` starts at the 25th, so no unwritten datapath register reaches an output or a
decision.

8 Verification
==============

The reference is the class ``FrameSync`` in ``model/frame_sync.py``, which steps once per
accepted symbol. The generator ``tests/cases/gen_unit_frame_sync.py`` builds short PL frames
with ``model/dvbs2.py``, scales them to \|s\| = 160 LSB, adds noise and a carrier offset at 80
Msym/s, quantizes to 10 bits and places 1 to 3 idle cycles before 30% of the symbols, except
in the apsk32 case, which runs at one symbol per clock. The frames follow 517 random symbols,
so the search starts in data. The testbench ``tests/unit/frame_sync_tb.sv`` compares
``out_data``, ``out_hdr_end``, ``out_freq_valid``, ``status_lock`` and ``status_frames`` on
every output symbol, and ``out_freq`` with each frequency. It also fails when a control output
is unknown in the first cycle after reset. The cases are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 28 14 14 32

   * - Case
     - Frames
     - Es/N0 (dB)
     - Offset
     - Covers
   * - qpsk
     - 4 x QPSK 1/2 short
     - 3
     - +300 kHz
     - Search, verify, lock
   * - apsk32
     - 8 x 32APSK 3/4 short
     - 14
     - -250 kHz
     - Shortest frame length, one symbol per clock
   * - loss
     - 12 x 32APSK 4/5 short, headers 1 to 3 and 7 to 9 replaced by data
     - 16
     - +400 kHz
     - Two flywheel header ends and a third miss in VERIFY and in LOCK, search, verify
       and lock again
   * - lowsnr
     - 3 x QPSK 1/4 short
     - -2
     - +150 kHz
     - Lowest Es/N0

Every case matches bit for bit, 128,602 output symbols in all, in Verilator and in the
four-state simulator (see ``tools/``), and the synthesized netlist of section 9 passes the same
testbench with the kit's cell models. A corrupted expected line makes the testbench report
``BENCH FAIL``. The testbench is run from the repository root with
``verilator --binary --timing -f tests/unit/frame_sync.f --top-module frame_sync_tb``, and the
run takes under 2 s in either simulator.

9 Synthesis
===========

Unit synthesis with the ss 100 C 1.60 V library and a 9 ns clock gives the figures in the
table below. The timing is the synthesis estimate of the layout.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells
     - 12,428
   * - Registers
     - 3,317
   * - Worst slack at 9 ns
     - +0.007 ns
   * - Latest path
     - Squared correlation register to the power sum

The slack is small because synthesis trades spare time for area at a met clock. Its estimate
for a build for speed leaves some 2.7 ns. An equivalence check proves the netlist equal to the
RTL, with registers matched freely.
