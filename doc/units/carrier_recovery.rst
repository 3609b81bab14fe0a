.. ----------------------------------------------------------------------------
.. carrier_recovery.rst  Carrier recovery unit specification
.. ----------------------------------------------------------------------------

=====================================
Heze-DEMOD carrier recovery (unit)
=====================================

1 Design
========

``carrier_recovery`` removes the carrier from the tagged symbol stream of the PL symbol
tagger. A frequency loop drives an NCO that derotates every symbol on the way into a ring
of six ``sram_512x32`` macros, which holds the stream in order, header and pilots included.
Each header and each 36-symbol pilot block gives a reference phase. Once the phase of a
segment's trailing reference is known, the reader takes the segment out of the ring at one
word per clock, derotates it by the phase interpolated between its two references, and
regenerates the tags. The output starts with the first header detected after reset. Every
earlier symbol is dropped.

All estimation advances on accepted input symbols only, so the output sequence, the status
and the moment (in input symbols) at which a segment is released are functions of the
input sequence and the configuration, whatever the cycle cadence. The reader alone works
in cycles.

The unit contains the parts listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Function
   * - ``cr_write``
     - Input registers, NCO, write derotation of both T/2 samples, ring write
   * - ``plheader_pattern``
     - Header sign bits of the programmed MODCOD and frame type (shared with the frame
       synchronizer)
   * - ``cr_estimator``
     - Half-block sums of every reference, segment bookkeeping, sequencer with
       ``cr_cordic`` and ``cr_divider``, frequency loop, Gold capture
   * - ``cr_record_fifo``
     - Four segment records waiting for the reader
   * - ``u_ring0`` .. ``u_ring5``
     - Segment ring, 3,072 words, with one capture flop per macro output
   * - ``cr_reader``
     - Segment reads, phase interpolation, tag regeneration, read derotation
   * - ``cr_sine``, ``cr_rotator``
     - Quarter-wave cosine table and complex derotator, used on both sides

2 Ports
=======

The ports are listed in the table below. All are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 58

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
     - Symbol ``{q_on, i_on, q_mid, i_mid}``, 10-bit two's complement each
   * - ``in_kind``, ``in_rot``, ``in_index``
     - in
     - 2, 2, 16
     - Tags of the symbol tagger (0 header, 1 data, 2 pilot, 3 unknown), rotation R,
       symbol index in the frame
   * - ``in_hdr_end``
     - in
     - 1
     - Last symbol of a header that the frame synchronizer detected or predicted. A detected
       header's end follows its ``in_freq_valid``; a predicted one (a flywheel header end
       after a miss) comes without an estimate
   * - ``in_freq``, ``in_freq_valid``
     - in
     - 16, 1
     - Coarse frequency of the frame synchronizer, cycles per symbol times 2^16, signed
   * - ``cfg_modcod``, ``cfg_short``
     - in
     - 5, 1
     - Programmed MODCOD and frame type, for the header pattern and the loop restart
   * - ``cfg_kf``, ``cfg_kp``
     - in
     - 4, 4
     - Coarse gain limit and fine gain, right shifts (section 6); ``cfg_kf`` also sets the
       window of the estimate average (section 6.1) and the shift of the pilot lag average
       (section 6.2)
   * - ``test_mode``
     - in
     - 1
     - Deselects the ring macros in scan shift
   * - ``out_valid``, ``out_data``
     - out
     - 1, 32
     - Derotated symbol ``{q_on, i_on, q_mid, i_mid}``, 8-bit each
   * - ``out_kind``, ``out_rot``, ``out_first``
     - out
     - 2, 2, 1
     - Kind (0, 1 or 2), rotation R (0 on the header), first data symbol of a frame
   * - ``status_freq_lock``
     - out
     - 1
     - The frequency loop is in fine mode and segments are interpolated
   * - ``status_freq``
     - out
     - 16
     - Frequency estimate, cycles per symbol times 2^16, signed (``in_freq`` units)

The tags of an output symbol are valid only with ``out_valid``. A kind 0 input whose
``in_index`` is 90 or more is treated as kind 3.

3 Formats and scaling
=====================

Phases are unsigned fractions of a cycle. The NCO, the reader accumulator and the segment
records use 24 bits (2^-24 cycle), the reference phases 16 bits. Frequencies and slopes
are signed, in 2^-24 cycle per symbol. The cosine table has 512 phases (0.70 degree) and
amplitude 255, and a 24-bit phase ``p`` selects entry ``(p + 2^14) >> 15`` modulo 512.

The derotation of a sample ``(i, q)`` by phase ``p`` is ``i' = i cos + q sin`` and
``q' = q cos - i sin``. The rounding and widths of the two sides are given in the table
below. Rounding adds half an LSB of the result and shifts right, and saturation limits the
result to -128 .. 127.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 14 34

   * - Side
     - Input
     - Shift
     - Output
     - Gain
   * - Write
     - 10 bit
     - 10
     - 8 bit
     - 255/1024 (a 160 LSB input radius gives 39.8)
   * - Read
     - 8 bit
     - 8
     - 8 bit
     - 255/256

The ring word and the output word are ``{q_on, i_on, q_mid, i_mid}``. On the write side the
mid sample is derotated at ``p - f/2`` (``f`` the NCO frequency), half a symbol earlier than
the on-time sample at ``p``. On the read side both samples take the same phase, because the
residual slope is below 2^-16 cycle over half a symbol.

4 Write side
============

The input registers take every cycle, and each accepted symbol then moves four stages:
NCO phase, table, products and rounding. The stages advance only when a new symbol is
accepted, so up to four symbols stay in the pipeline while the input pauses. The NCO phase
for a symbol is the accumulator before that symbol, and the accumulator then adds the
frequency.

The rounded symbol is written to the ring in the cycle after it reaches the last stage, at
the address that counts the symbols modulo 3,072 from reset. The estimator takes each
symbol at the next accepted input, four input symbols after its own.

5 Reference phases
==================

The known symbol of each reference is removed by a quarter turn of the on-time sample. A
pilot is multiplied by ``j^-R`` with its own ``in_rot``. Header symbol ``k`` with sign bit
``b`` is multiplied by ``j^-(2b + (k mod 2))``. Both then sit near ``(1 + j)`` times the
carrier phase. The first and second halves of a block (18 and 18 pilot symbols, 45 and 45
header symbols) are summed into two 15-bit complex sums.

After the last symbol of a block the CORDIC gives the angles ``a1`` and ``a2`` of the two
sums (14 iterations each, 16-bit angles). The block's phase is
``a1 + theta/2 - 1/8 cycle``, where ``theta = a2 - a1`` is the phase advance across half a
block, and ``theta`` is also the coarse frequency error of the block. A header counts only
if its 90 symbols arrived as kind 0 in order. The header of the first frame after reset
arrives as kind 3, so it has no phase.

6 Frequency loop
================

The loop has three modes. It starts idle with frequency 0, and the first ``in_freq_valid``
loads ``in_freq`` (times 2^8) and enters coarse mode. Later estimates of the frame
synchronizer restart the loop only in the cases of section 6.1, since the pilot estimates
are more accurate.

In coarse mode every pilot block adds ``(14 theta) >> g`` to the frequency. The factor 14
approximates 256/18 (lag of 18 symbols, 1.6% low). The gear ``g`` starts at 0 and rises by
one each time the count of coarse updates reaches a power of two, up to ``cfg_kf``, so early
blocks are averaged about as a running mean. Once ``g`` is 3 or more, a header that the
frame synchronizer detected (its header end came with an estimate) adds
``(5.6875 theta) >> (g - 2)`` (256/45 for its 45-symbol lag), a larger share because its
estimate is four times less noisy. The loop enters fine mode after ``2^(cfg_kf + 1)`` pilot
updates.

In fine mode each pair of consecutive references with known phases adds ``s >> cfg_kp``,
where ``s`` is the segment slope of section 7. The slope is unambiguous while the residual
stays within Rs/2,952 (27.1 kHz at 80 Msym/s), which the coarse mode must reach first.

The acquisition time is ``2^(cfg_kf + 1)`` pilot blocks from the first header or restart, plus the
65-symbol processing of the last one. For the register default ``cfg_kf = 6`` that is 128
pilot blocks, which is 5.8 normal QPSK frames (2.4 ms at 80 Msym/s), 16 normal 32APSK frames
or 25.6 short QPSK frames. ``cfg_kf`` must be chosen for the lowest Es/N0 in use, because the
coarse residual at the switch falls as the square root of the number of blocks. Where the
residual at the switch still lies beyond Rs/2,952, fine mode settles near a multiple of
Rs/1,476, and the pilot lag average of section 6.2 ends it once the loop is a whole step or
more off; a loop beyond Rs/36 is restarted by the estimate average of section 6.1.

The model runs below start from a 500 kHz offset with Wiener phase noise of 0.002 rad per
symbol on normal frames. They are made by ``tests/cases/cr_acquisition.py``, and the table
gives the results (``cfg_kp = 4``).

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 14 14 14 14

   * - Stream
     - kf
     - Lock (symbols)
     - Lock (ms)
     - Final error (kHz)
     - Phase rms (deg)
     - AWGN alone (deg)
   * - QPSK 1/2, 1 dB
     - 8
     - 776,672
     - 9.71
     - 0.02
     - 45.2
     - 36.1
   * - QPSK 1/2, 4 dB
     - 6
     - 195,308
     - 2.44
     - 0.08
     - 30.4
     - 25.6
   * - 8PSK 3/4, 9 dB
     - 5
     - 102,914
     - 1.29
     - 0.45
     - 15.1
     - 14.4
   * - 32APSK 9/10, 16 dB
     - 4
     - 54,206
     - 0.68
     - -0.33
     - 11.2
     - 6.4

The phase rms is that of the output on-time samples against the sent symbols, from 3,000
symbols after lock. The last column is the phase spread of a unit-power point in the same
noise, so the inner APSK rings raise the measured figure above it.

.. figure:: carrier_recovery_acquisition.png

   Frequency error of the loop after each reference block. Dotted lines mark the switch to
   fine mode, and the grey band is the interpolation window.

.. figure:: carrier_recovery_phase.png

   Phase error of the output per 1,476 symbols. Before lock each segment takes its leading
   reference's phase alone.

6.1 Restart
-----------

The loop finds the carrier again without a reset whenever one of the conditions in the
table below holds. They are checked on every accepted symbol, in the order of the table,
and each one clears the coarse count and the gear.

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - Condition
     - Frequency
     - Mode afterwards
   * - ``in_freq_valid`` while idle, or the first one after a change of ``cfg_modcod`` or
       ``cfg_short``
     - ``in_freq``
     - Coarse
   * - Estimate of a predicted header 6,144 or more from ``status_freq``
     - ``in_freq``
     - Coarse
   * - Estimate average 2,048 or more from ``status_freq``, one symbol after the header
       that fills its window
     - The average
     - Coarse
   * - Header lag average of 1,024 or more in fine mode, at a block end
     - Kept
     - Coarse
   * - Pilot lag average of 512 or more in fine mode, at a block end (section 6.2)
     - Kept
     - Coarse

A new MODCOD or frame type restarts the loop because its headers and pilots may have been
misplaced while the old ones were programmed. The restart waits for the next estimate, so
the exact cycle of the reload does not matter.

An estimate is weighed against the loop only when its own header end reaches the estimator
and completes a header that the tagger predicted. Estimates of headers taken in search,
false ones included, are therefore never weighed against a running loop, and a loop started
on a false header is restarted by the first header that the frame synchronizer verifies.
The bound of 6,144 (3Rs/32, 7.5 MHz at 80 Msym/s) is 4.3 standard deviations of the
estimate at the lowest Es/N0 (*Heze-DEMOD frame synchronizer (unit)*, section 4) and below
Rs/9, the smallest frequency error that no reference phase of a PL frame can see.

A loop error beyond Rs/36 (1,820 LSB) aliases in every pilot lag and beyond Rs/90 in every
header lag, so coarse mode settles near a multiple of Rs/18 (3,641 LSB) that no reference
phase sees. A pilot block across a converter gap gives an arbitrary lag, and at gear 0 one
coarse update moves the loop by up to Rs/36, so a gap early in the acquisition can leave the
loop there. Every weighed estimate that does not restart the loop therefore also joins the
window of the estimate average, in coarse and in fine mode. When the window holds
2^max(floor(``cfg_kf`` / 2), 1) estimates (2 up to ``cfg_kf = 3``, 8 at the reset value 6),
their rounded mean is compared with ``status_freq`` at the next symbol and the window starts
again. A mean 2,048 or more away (Rs/32, between Rs/36 and Rs/18) restarts the loop from the
mean. Every reload of the frequency clears the window. The window grows with ``cfg_kf``, as the
estimates' spread grows with the noise that ``cfg_kf`` is chosen for: the spread of 664 LSB at
1 dB in the frame synchronizer's table gives a mean with a spread of 166 in the window of 16
that ``cfg_kf = 8`` sets, 12 standard deviations below the bound.

In fine mode every header with a known phase that the frame synchronizer detected also
updates the average ``d`` of its lag angle,

   ``d`` ← ``d`` + ((``theta`` - ``d``) >> (``cfg_kf`` - 1)),

which is cleared in the other modes. A flywheel header end, and a header that the tagger
predicted with no header end, are placed only by the frame count, which a converter gap
leaves stale, so their lags count in neither the coarse update nor ``d``. The 45-symbol lag
of a header is unambiguous up to
Rs/90, so ``d`` sees a residual beyond the fine range that the segment slopes alias, after a
carrier step or when fine mode settles on a false slope near a multiple of Rs/1,476. A
magnitude of 1,024 (a residual of Rs/2,880) or more ends fine mode at the next block end,
which makes no frequency update. The average runs from ``cfg_kf = 3`` up, the gear at which
headers enter the coarse loop.

``status_freq_lock`` is 0 from each restart until fine mode is reached again.

6.2 Pilot lag average
---------------------

A pilot block's lag ``theta`` is unambiguous up to Rs/36, while the segment slopes of fine mode
repeat every Rs/1,476. A loop that enters fine mode more than Rs/2,952 from the carrier, or that
a carrier step puts there, therefore settles near a multiple of Rs/1,476 away from it, with
every segment interpolated by the wrong slope. The header lag average of section 6.1 sees this
only from ``cfg_kf = 3`` up, and an echo biases a header's lag, since the header pattern and
its intersymbol interference are fixed; the pilots are scrambled, so their lags carry no such
bias.

At every ``cfg_kf``, each pilot block with a known phase in fine mode therefore also updates
the pilot lag average ``p`` of its lag angle, clipped to +-4,095 (5.1 lags of Rs/1,476),

   ``p`` ← ``p`` + ((``theta`` - ``p``) >> (``cfg_kf`` + 2)),

which is cleared in the other modes. The average runs ahead on the blocks of a frame. It is
kept when the frame's next header ends where the tagger predicted it and the frame
synchronizer detected it there (its header end came with an estimate), and falls back to the
kept value when that header end is a flywheel one, when the header is missed, or when a header
ends where none was predicted, so blocks that a converter gap, a timing slip or a misplaced
frame makes meaningless do not count. After a converter stop in service the synchronizer's
grid and the tagger's are stale until the header is found again (*Heze-DEMOD frame
synchronizer (unit)*, section 4), and the blocks on that grid count in neither average. A kept magnitude of 512 (a residual of
Rs/2,304) or more ends fine mode at the next block end, as the header lag average does. A loop
one step of Rs/1,476 off gives a mean lag of 799, so the average ends fine mode on a loop a
whole step or more beside the carrier, and coarse mode, whose pilot lags are unambiguous up to
Rs/36, takes the loop to the carrier. The shift grows with ``cfg_kf``, so that the average
suits the Es/N0 that ``cfg_kf`` is chosen for: at the block spread that lets coarse mode reach
the fine range in 2^(``cfg_kf`` + 1) blocks with three standard deviations to spare, about
133 x 2^((``cfg_kf`` + 1) / 2), the kept average has a spread of about 66, and the bound of 512
lies 7.7 standard deviations above it. A block spread of 850, which a model run of 8PSK 3/4 at
14 dB with the top-level cases' echo showed in lock, is beyond what ``cfg_kf = 2`` is meant
for; there the spread is about 153 and the bound 3.3 standard deviations away.

``tests/model/carrier_events.py`` runs the model on 8PSK 2/3 short frames at 30 dB. With 80
to 240 symbols cut at nine points spread over the coarse acquisition, 81 runs at each of
``cfg_kf`` = 2, 3, 4 and 6, every run ends in fine mode on the carrier; in 65, 26, 25 and 6 of
them fine mode ended once beside the carrier and the loop locked again. At ``cfg_kf = 6`` the
cuts of 80 and 240 symbols at symbol 1,500 (gear 0) of data seed 100 left the acquisition 853
LSB off, beyond Rs/90, where from gear 3 on the aliased header lags held the pilot lags'
pull in balance; the header lag average ended fine mode 9,720 symbols later, and the second
acquisition, which starts at gear 0, found the carrier, a second acquisition time in all.
After carrier steps of +-40 to +-250 kHz in fine mode at ``cfg_kf = 2`` (QPSK 1/2 and 8PSK
2/3 short frames), fine mode ended 9,290 to 42,770 symbols
after the step and the loop was on the carrier 22,088 to 55,568 symbols after it. The latest
are the steps of about one step of Rs/1,476, which fine mode first follows part of the way, so
that the mean lag grows only as the loop leaves the carrier.
With four converter stops in service of 800 to 960 symbols each, seven frames apart once the
loop is in fine mode, and the header ends that the frame synchronizer's states give after them
(ten runs at each of ``cfg_kf`` = 2, 3, 4 and 6), fine mode never ended and every run ended
within 1 LSB of the carrier.

7 Segment records
=================

A segment runs from the first symbol of one reference block (``a``) to the first symbol of
the next (``b``). Its record is pushed when the phase of ``b`` is known, with the fields
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Meaning
   * - start
     - 12
     - Ring address of the first symbol of ``a``
   * - length
     - 11
     - Symbols from ``a`` to ``b`` (126 to 1,600 accepted, otherwise no record)
   * - header
     - 1
     - ``a`` is a header (90-symbol block), else a pilot block (36)
   * - phase
     - 24
     - Phase of the segment's first symbol
   * - slope
     - 18
     - Phase step per symbol, signed

The slope is ``s = round(256 d / D)``, where ``d`` is the phase of ``b`` minus that of ``a``
as a signed 16-bit value and ``D`` is the distance between the block centres, which is the
length less 27 from a header to a pilot block and plus 27 from a pilot block to a header. The
division is a 24-step restoring divider with ``D/2`` added for rounding, and ``s``
saturates to 18 bits.

In fine mode, with both phases known, the record phase is the phase of ``a`` extrapolated
back from its centre, ``256 pa - (c s) >> 1``, with ``c`` 89 for a header and 35 for a
pilot block, and the record slope is ``s``. Otherwise the slope is 0 and the phase is that
of ``a``, or that of ``b`` where ``a`` has none (the first frame's header). The sequencer
steps are given in the table below, one step per accepted input symbol.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Steps
     - Work
   * - 1 to 15
     - CORDIC of the first half sum
   * - 16 to 30
     - CORDIC of the second half sum
   * - 31 to 33
     - ``theta``, block phase, ``d`` and ``D``
   * - 34 to 58
     - Division
   * - 59 to 61
     - Slope, record phase and loop increments, record push and frequency update

Step 1 follows the input symbol that delivers the block's last symbol to the estimator,
so a record is pushed when the 65th input symbol after the block's last symbol is
accepted. The next block starts at least 91 symbols after a block ends, so the sequencer
is always idle by then.

8 Segment ring
==============

Ring address ``A`` (0 to 3,071) is word ``A[8:0]`` of macro ``A[11:9]``, so each macro holds
512 consecutive symbols. The writer has priority on port 0. The reader is held in any cycle
in which the writer writes its macro, and otherwise reads one word per clock. Each macro's
read data is taken into its own flop at the rising edge after the falling edge that brings
it, with no logic in between, and the word is selected from those flops one cycle later.

The reader takes the next record in the cycle that issues the last read of the current
segment, so consecutive segments are read back to back. A segment is released when the
writer has written 62 words past ``b``'s last symbol (the 65 input symbols of section 7,
less the write pipeline), so a reader that has caught up is at least 98 words behind the
writer. At one symbol per clock the distance is fixed by the header segment,
1,530 + 36 + 62 = 1,628 words, and every later record arrives before it is needed. This is
the largest distance, and it leaves 1,444 words of the ring unused.

At a rate ``r`` below one symbol per clock the reader catches up with the released data at
the end of each segment, where the distance falls to about ``B + 62 + r L`` (``B`` the next
block, ``L`` the segment length). At 80 Msym/s on a 100 MHz clock that is between 1,280
and 1,330 words after a full segment, and down to 470 words after the short last segment of
a frame (4 slots, in 16APSK normal and 32APSK short frames). Where the two meet in one
macro the reader waits for the cycles without a write, and it still reads faster than the
writer writes, so no word is lost and the distance grows again.

The record FIFO holds four records. Records are at least 126 input symbols apart and the
reader keeps up with the writer, so no more than two wait in service. A push into a full
FIFO is dropped.

9 Output tags
=============

The reader gives the first 90 symbols of a header segment kind 0 with rotation 0 and marks
symbol 90 as ``out_first``. The first 36 symbols of a pilot segment are kind 2, and the rest
of every segment is kind 1. The output stays scrambled.

The rotation of the data and pilot symbols is regenerated from the tagger's own sequence.
Both bits of R follow the recursion ``z(i+36) = z(i) + z(i+5) + z(i+10) + z(i+12) + z(i+14)
+ z(i+17) + z(i+23) + z(i+28)`` modulo 2, the product of the two Gold polynomials, whatever
the code index. The estimator captures the first 36 rotations after each header, and the
reader loads them with each header record and runs two 36-bit registers one step per data
or pilot symbol.

10 Limits
=========

The output of the first frame's header is derotated with the frequency in use before
``in_freq`` arrived, so it carries the full offset. A header end that the tagger did not
predict (a re-acquisition) drops the open segment and any block in work, and a new segment
starts at the address 89 symbols before it, without a phase. Records already queued are
read as they are. A block cut short by the tags leaves its segment without a record, and the
stream recovers at the next header end. The reader reads only released segments, which
stay in the ring as long as the distance of section 8 holds.

11 Verification
===============

``tests/unit/carrier_recovery_tb.sv`` compares every output word and tag with the model
``model/carrier_recovery.py``, counts the outputs, and checks the final ``status_freq`` and
``status_freq_lock``. The vectors in ``tests/cases/unit/carrier_recovery/`` are written by
``tests/cases/gen_unit_carrier_recovery.py`` from frames of ``model/dvbs2.py``, through a
raised-cosine channel with a carrier offset, Wiener phase noise and AWGN, quantized to
10 bits at radius 160. The stream starts inside a frame, and tags and ``in_freq`` follow
the symbol tagger and the frame synchronizer. The cases are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 26 12 12 10 22

   * - Case
     - Stream
     - Offset
     - Es/N0
     - kf, kp
     - Inputs, outputs
   * - ``short_qpsk``
     - QPSK 1/2 short, 6 frames
     - +400 kHz
     - 8 dB
     - 3, 2
     - 50,920, 49,284
   * - ``normal_32apsk``
     - 32APSK 9/10 normal, 3 frames
     - -300 kHz
     - 16 dB
     - 3, 3
     - 40,714, 38,538
   * - ``short_8psk``
     - 8PSK 2/3 short, 3 frames
     - +250 kHz
     - 11 dB
     - 2, 2
     - 17,494, 15,678
   * - ``reacquire``
     - QPSK 1/2 short, 6 frames, 1,000 symbols removed at symbol 30,000
     - -350 kHz
     - 10 dB
     - 2, 2
     - 49,920, 46,872
   * - ``step``
     - 8PSK 2/3 short, 16 frames, carrier step of +150 kHz at symbol 38,000
     - +150 kHz
     - 14 dB
     - 3, 4
     - 90,268, 88,452
   * - ``far_start``
     - 8PSK 2/3 short, 8 frames, first header estimate -21,400
     - +150 kHz
     - 14 dB
     - 3, 4
     - 45,484, 43,668
   * - ``alias_step``
     - 8PSK 2/3 short, 52 frames, carrier step of Rs/1,476 + 3 kHz at symbol 30,000
     - +100 kHz
     - 16 dB
     - 2, 4
     - 291,796, 289,980
   * - ``gap_coarse``
     - 8PSK 2/3 short, 30 frames, 80 symbols removed at symbol 1,500
     - 0
     - 30 dB
     - 3, 4
     - 168,560, 165,708
   * - ``gap_shift2``
     - 8PSK 2/3 short, 30 frames, 160 symbols removed at symbol 13,400
     - 0
     - 30 dB
     - 2, 4
     - 168,480, 165,708
   * - ``step_shift2``
     - 8PSK 2/3 short, 24 frames, carrier step of -123 kHz at symbol 60,000
     - 0
     - 30 dB
     - 2, 4
     - 135,052, 133,236
   * - ``stop_shift2``
     - 8PSK 2/3 short, 40 frames, scrambling code 7,919, four converter stops in fine mode
       from frame 8, seven frames apart
     - 0
     - 30 dB
     - 2, 4
     - 221,057, 218,340
   * - ``stop_shift3``
     - As ``stop_shift2``, scrambling code 15,838, stops from frame 11
     - 0
     - 30 dB
     - 3, 4
     - 221,057, 218,340
   * - ``stop_false``
     - 8PSK 2/3 short, 48 frames, scrambling code 23,757, four converter stops in fine mode
       from frame 8, nine frames apart, a false candidate in each search after a stop
     - 0
     - 30 dB
     - 2, 4
     - 265,760, 257,220

Each case locks within its stream. In ``reacquire`` the tagger keeps counting across the
removed symbols, so its header and pilots are misplaced until the next header end restarts
it, which exercises section 10. In ``step`` the carrier moves, phase continuous, once the
loop is in fine mode, and the header lag average of section 6.1 ends fine mode at the next
header. In ``far_start`` the loop starts from a false header's estimate, and the next verified
header, 6,144 LSB or more away, restarts it. In ``alias_step`` the carrier moves, phase
continuous, by Rs/1,476 and 3 kHz once the loop is in fine mode at ``cfg_kf = 2``, where no
header lag average runs; fine mode follows the 3 kHz and settles one step of Rs/1,476 off,
and the pilot lag average of section 6.2 ends fine mode, after which coarse mode takes the
loop onto the carrier (``status_freq`` 128, 128.8 on air). In ``gap_coarse`` the cut falls in
the first pilot blocks of coarse mode at gear 0; the block across it throws the loop beyond
Rs/36, and the estimate average of section 6.1 restarts it. In ``gap_shift2`` the cut in
coarse mode at ``cfg_kf = 2`` leaves fine mode 732 LSB off, and in ``step_shift2`` a carrier
step of -123 kHz in fine mode at ``cfg_kf = 2`` leaves it two steps of Rs/1,476 off; in both
the pilot lag average ends fine mode. In ``stop_shift2`` and ``stop_shift3`` the loop is on
the carrier in fine mode when each converter stop cuts 800 to 960 symbols, 130 to 300 symbols
after the end of a header or of one of the frame's first two pilot blocks; the header ends then
follow the frame synchronizer's states, two flywheel header ends without an estimate on the
stale grid and a search after the third miss, so the blocks and headers that the tagger places
on that grid must count in neither lag average, and fine mode must not end. In ``stop_false``
each search after a stop first takes a false candidate 600 symbols in, whose header end brings
an estimate drawn from +-20,000, and verifies it over three frame lengths, with two flywheel
header ends on its grid, before the true header is found. The testbench takes ``+case=``,
``+gap=`` (percent of idle input cycles, 30 by default), ``+rate=`` (one symbol every N
cycles), ``+hold_at=``
and ``+hold_length=`` (input held idle from that symbol, 1,300 cycles by default) and
``+min_holds=`` (reader cycles held by a write that the run must reach) and ``+min_unlocks=``
(falls of ``status_freq_lock`` that the run must reach) and ``+max_unlocks=`` (falls that it
may not exceed), and ``+freq_expect=`` with
``+freq_tol=`` (the carrier on air and the distance from it that the final ``status_freq``
may have). The runs are given in the table below. ``tests/run_units.sh`` runs them all in
Verilator (``tests/unit/carrier_recovery.runs`` lists all but the first), each in about a second
of wall time or less on this machine, ``alias_step`` the longest; the four-state
simulator of ``make ci-units-fourstate`` runs the first.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Plusargs
     - Purpose
   * - ``+case=short_qpsk``
     - Random gaps
   * - ``+case=normal_32apsk``
     - Random gaps, normal frames
   * - ``+case=short_qpsk +gap=0``
     - One symbol per clock
   * - ``+case=short_qpsk +gap=10 +hold_at=20000``
     - Input held 1,300 cycles inside a segment
   * - ``+case=short_8psk +rate=6 +hold_at=9000 +min_holds=1``
     - Writer priority, with the reader held on the writer's macro (183 cycles)
   * - ``+case=short_8psk +rate=10``
     - Low symbol rate
   * - ``+case=reacquire``
     - Header end at an unpredicted place
   * - ``+case=step +min_unlocks=1``
     - Fine mode left after a carrier step, and locked again
   * - ``+case=far_start``
     - Restart from a verified header far from a false start, with random gaps
   * - ``+case=alias_step +freq_expect=129 +freq_tol=3 +min_unlocks=1``
     - Fine mode one step of Rs/1,476 off after a carrier step, ended by the pilot lag average
   * - ``+case=gap_coarse +freq_expect=0 +freq_tol=3``
     - Converter gap at gear 0 at ``cfg_kf = 3``, loop beyond Rs/36 restarted by the estimate
       average
   * - ``+case=gap_shift2 +freq_expect=0 +freq_tol=3``
     - Converter gap in coarse mode at ``cfg_kf = 2``, fine mode beside the carrier ended by
       the pilot lag average
   * - ``+case=step_shift2 +freq_expect=-101 +freq_tol=3 +min_unlocks=1``
     - Carrier step of two steps of Rs/1,476 in fine mode at ``cfg_kf = 2``, fine mode ended
       by the pilot lag average
   * - ``+case=stop_shift2 +freq_expect=0 +freq_tol=1 +max_unlocks=0``
     - Four converter stops in service at ``cfg_kf = 2``, fine mode kept through the flywheel
       header ends
   * - ``+case=stop_shift3 +freq_expect=0 +freq_tol=1 +max_unlocks=0``
     - Four converter stops in service at ``cfg_kf = 3``, where the header lag average runs
   * - ``+case=stop_false +freq_expect=0 +freq_tol=1 +max_unlocks=0``
     - Four converter stops in service at ``cfg_kf = 2``, each followed by a false candidate
       under verification

The restarts of section 6.1 after a far estimate and after a new MODCOD, a carrier step and a
carrier step of one step of Rs/1,476 through the whole chain are tested at the top level by
the runs ``carrier_false_header``, ``carrier_switch``, ``carrier_step`` and ``carrier_alias``
(*Heze-DEMOD top-level testbench*, section 3).

A synthesized netlist of an earlier version of the unit, before the restarts of section 6.1
and the averages of sections 6.1 and 6.2, simulated from an unknown start with the PDK's cell
models and ``+define+NETLIST`` (which drops the two internal probes, so ``+min_holds`` is not
used), passed the first, third and fifth runs and ``reacquire`` bit for bit. The present
unit's netlist has not been simulated so; the block's routed netlist is proven equivalent to
the RTL instead.

12 Synthesis
============

Unit synthesis at the slow corner (ss, 1.60 V, 100 C) with a 9.0 ns clock and 2 ns port
delays gave 12,702 cells, 1,984 of them registers, and met the clock with 0.05 ns to spare
by the synthesis estimate, which trades spare time for area (a build for speed was
estimated at 2.3 ns to spare). The latest path runs from the reader's selected word through
a multiplier of the read rotator. The SRAM timing rests on a typical-only view and is an
estimate. That unit synthesis predates the restarts of section 6.1 and the pilot lag average
of section 6.2 and was not run again. The routed block of release 1.10 meets both grades, its
latest dsp_clk paths lying in timing recovery, outside this unit
(*Release 1.10: antenna ratios on the true gate areas*, section 3).
