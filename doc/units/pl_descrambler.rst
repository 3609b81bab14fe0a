.. ----------------------------------------------------------------------------
.. pl_descrambler.rst  Symbol tagger unit specification
.. ----------------------------------------------------------------------------

=====================================
Heze-DEMOD symbol tagger (unit)
=====================================

1 Design
========

``pl_descrambler`` tags every symbol with its kind, its PL scrambling rotation and its index in
the frame. It counts each frame from the header end given by ``frame_sync`` and runs the PL
Gold sequence of the programmed code index over the data and pilot symbols. The symbols
themselves pass unchanged, because the stream is equalized scrambled and only the tags carry
the rotation (*Heze-DEMOD block specification*, section 3.1). The header end and the coarse
frequency pass with the symbol. All symbol state advances only on ``in_valid``.

2 Ports
=======

The ports are listed in the table below. All are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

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
     - Symbol word from ``frame_sync``
   * - ``in_hdr_end``
     - in
     - 1
     - The symbol is the last of a header
   * - ``in_freq``, ``in_freq_valid``
     - in
     - 16, 1
     - Coarse frequency from ``frame_sync``
   * - ``cfg_modcod``, ``cfg_short``
     - in
     - 5, 1
     - Programmed MODCOD and frame type
   * - ``cfg_gold_n``
     - in
     - 18
     - Gold code index n
   * - ``out_valid``, ``out_data``
     - out
     - 1, 40
     - ``in_data`` one cycle later
   * - ``out_kind``
     - out
     - 2
     - 0 header, 1 data, 2 pilot, 3 unknown
   * - ``out_rot``
     - out
     - 2
     - Rotation R, the symbol was multiplied by j^R, 0 for header and unknown
   * - ``out_index``
     - out
     - 16
     - Symbol index in the frame, 0 on the first header symbol, 0 when unknown
   * - ``out_hdr_end``, ``out_freq``, ``out_freq_valid``
     - out
     - 1, 16, 1
     - Inputs of the same names, one cycle later

Every output is registered and follows its input symbol by one cycle. ``out_hdr_end`` and
``out_freq_valid`` are 0 whenever ``out_valid`` is 0.

3 Frame count
=============

A frame of L symbols is the 90-symbol header followed by S slots of 90 data symbols, with a
block of 36 pilots after every 16 slots when more slots follow. The count therefore runs in
segments of 1,476 symbols after the header, of which the first 1,440 are data and the rest
pilots. L comes from the same table as in ``frame_sync``. Each accepted symbol is tagged as
given in the table below, in order of priority.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Condition
     - Tags and state
   * - ``in_hdr_end`` = 1
     - Kind 0, index 89, Gold generator and segment count restarted, frame known
   * - Frame unknown
     - Kind 3, index 0
   * - Next index below 90
     - Kind 0, index as counted (0 after L-1). At index 89 without ``in_hdr_end`` the frame
       becomes unknown
   * - Otherwise
     - Kind 1 or 2 by the segment count, R of the Gold generator, which then steps once

A header end at any index restarts the count, which is how a new acquisition takes over.
``frame_sync`` gives a header end at every predicted header while it is locked, so a predicted
header without one means that lock was lost, and the tags fall back to unknown until the next
header end. Symbols before the first header end after reset are unknown, including the first
89 symbols of that header.

4 Gold sequence
===============

The generator holds the 18-bit states of x and y, with bit k of a state holding x(i+k) or
y(i+k), and steps both once per data or pilot symbol. For the symbol with states X and Y the
rotation is

   R\ :sub:`0` = X[0] ⊕ Y[0],   R\ :sub:`1` = parity(X & 18'h08050) ⊕ parity(Y & 18'h0FF60),

because x(i+2^17) and y(i+2^17) are the fixed linear combinations of x(i .. i+17) and
y(i .. i+17) given by these masks (the coefficients of x^(2^17) modulo each polynomial). The
second sequence therefore needs no second generator. At each header end y is loaded with all
ones and x with the start state for code n.

The start state is the state of x after n steps from x(0) = 1. It is computed in hardware as
the polynomial x^n mod (x^18 + x^7 + 1), by square and multiply on the bits of n from the most
significant, one bit per cycle, followed by a fixed linear map from the polynomial to the
state. One pass takes 20 cycles and repeats without end, so a new ``cfg_gold_n`` is in use
within 40 cycles and no change detector is needed. The start state is reset to code 0. Code
2^18-1 gives the same sequence as code 0.

5 Reset
=======

``out_valid``, ``out_hdr_end``, ``out_freq_valid``, the tags, the frame-known flag, the
segment count, both Gold states, the start state and the pass count are on the asynchronous
``rst_n``. ``out_data``, ``out_freq`` and the square-and-multiply registers have no reset. The
first two only reach the outputs with ``out_valid``, and the last are loaded at the start of
each pass. The first header end must come at least 40 cycles after reset, which ``frame_sync``
meets because it decides nothing before its 101st symbol.

6 Verification
==============

The reference is the class ``PlDescrambler`` in ``model/pl_descrambler.py``. The generator
``tests/cases/gen_unit_pl_descrambler.py`` places header ends where ``frame_sync`` would give
them, after 300 symbols of unknown position, with random data words, random frequency words
and 1 to 3 idle cycles before 25% of the symbols, except in the psk8_short case, which runs at
one symbol per clock. It also checks the model's kind and rotation against the frame builder
of ``model/dvbs2.py``, which computes the Gold sequence by the stated recursions, on every
frame that has its header end. The testbench ``tests/unit/pl_descrambler_tb.sv`` compares
every output symbol, with the data checked against the testbench's own input, and fails when a
tag is unknown in the first cycle after reset. The cases are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 42

   * - Case
     - Frames
     - Code n
     - Covers
   * - qpsk_short
     - 5 x QPSK 1/2 short
     - 43,240
     - Dropped header end in frame 2, header end at index 1,000 of frame 4
   * - psk8_short
     - 3 x 8PSK 2/3 short
     - 131,071
     - Code 2^17 - 1, one symbol per clock
   * - apsk16_normal
     - 2 x 16APSK 4/5 normal
     - 242,447
     - Normal frame, 11 pilot blocks
   * - apsk32_short
     - 3 x 32APSK 5/6 short
     - 262,142
     - Largest code, last segment without pilots
   * - qpsk_normal
     - 1 x QPSK 1/4 normal
     - 0
     - Longest frame, 22 pilot blocks

Every case matches bit for bit, 137,004 output symbols in all, in Verilator and in the
four-state simulator (see ``tools/``), and 109,949 tags agree with the frame builder. The
synthesized netlist of section 7 passes the same testbench with the kit's cell models. The run
takes under 1 s in either simulator.

7 Synthesis
===========

Unit synthesis with the ss 100 C 1.60 V library and a 9 ns clock gives the figures in the
table below. The timing is the synthesis estimate of the layout.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells
     - 641
   * - Registers
     - 186
   * - Worst slack at 9 ns
     - +0.02 ns, with some 4.3 ns to spare in a build for speed
   * - Latest path
     - ``cfg_modcod`` through the frame length compare to the segment count

An equivalence check proves the netlist equal to the RTL, with registers matched freely.
