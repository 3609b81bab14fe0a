.. ----------------------------------------------------------------------------
.. output_buffer.rst  Output buffer unit specification
.. ----------------------------------------------------------------------------

=====================================
Heze-DEMOD output buffer (unit)
=====================================

1 Design
========

``output_buffer`` pairs the equalizer's soft symbols into 32-bit words, holds up to 2,048
words in four ``sram_512x32`` macros against decoder stalls, and pushes the words with their
first-of-frame flag into the write side of the symbol FIFO. It runs on the gated dsp_clk.

The unit contains the parts listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Function
   * - ``ob_pack``
     - Pairs symbols into words and restarts at each frame start
   * - Admission
     - Accepts a word into the buffer or drops the rest of its frame, counts drops
   * - Holding register
     - Two words waiting for their macro write
   * - ``u_obuf0`` .. ``u_obuf3``
     - Four macros, interleaved by word address
   * - ``ob_start_fifo``
     - Four word addresses of frame starts
   * - Read pipeline
     - Reads, one capture flop per macro, first-of-frame tag
   * - ``ob_queue``
     - Four words ahead of the symbol FIFO push
   * - Resume
     - Discards the rest of a frame at the queue head after a symbol FIFO clear

2 Ports
=======

The ports are listed in the table below. All are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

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
   * - ``in_valid``, ``in_data``, ``in_first``
     - in
     - 1, 16, 1
     - Soft symbol ``{q, i}`` from the equalizer, ``in_first`` on a frame's first data symbol
   * - ``test_mode``
     - in
     - 1
     - Deselects the macros in scan shift
   * - ``push``, ``push_data``
     - out
     - 1, 33
     - Word offered to the symbol FIFO, ``{first, sym1, sym0}``
   * - ``push_ready``
     - in
     - 1
     - The symbol FIFO takes the word offered
   * - ``push_clear``
     - in
     - 1
     - The symbol FIFO write side is cleared (``dsp_clear[1]``)
   * - ``status_dropped``
     - out
     - 16
     - Frames dropped, saturating at 0xFFFF

3 Packing
=========

The first symbol of a pair is held, and the second completes a word ``{sym1, sym0}`` with
``sym0`` the earlier. A symbol with ``in_first`` always starts a new word and discards a held
symbol, so a frame cut to an odd length cannot shift the next. The word of a frame's first
symbol carries the first flag. Symbols that arrive before the first frame start after reset
are discarded. A completed word is presented to admission one cycle after its second symbol,
at most once every two cycles.

4 Storage and pointers
======================

Word addresses run from 0 to 2,047. Address bits [1:0] select the macro and bits [10:2] the
row, so consecutive words fall in consecutive macros. Three 12-bit pointers count words
modulo 4,096, as the table below gives. A separate count of words accepted and not yet read
(0 to 2,048) gives the full flag from its bit 11, which keeps a subtractor off the admission
path.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pointer
     - Next word to be
   * - ``alloc_ptr``
     - accepted into the holding register
   * - ``write_ptr``
     - written from the holding register into its macro
   * - ``read_ptr``
     - read from its macro

A word is readable once ``write_ptr`` has passed it. Its space is free once ``read_ptr`` has
passed it, so the buffer counts as full while 2,048 words are accepted and not yet read.

5 Port arbitration
==================

Each macro has one port. In a cycle with both a read and a write pending, the read goes
ahead, and the write waits only if both fall in one macro, that is if the pointers' low two
bits are equal. The write then stays in the holding register for one cycle. Since
``read_ptr`` advances with every read, the next cycle's read is in another macro and the
write proceeds. Words arrive at most once every two cycles and wait at most one, so the
holding register never holds more than two words. Its slot is chosen by address bit 0.

6 Read pipeline
===============

A read is issued when a word is readable and fewer than four words are in the pipeline and
the queue together. The timing of one read is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - t
     - Address and select set up to the macro, first flag looked up
   * - t+1
     - Macro latches the address, read data valid after the falling edge
   * - t+2
     - Read data in the capture flop beside the macro
   * - t+3
     - Word with its first flag in the queue, ``push`` = 1

The capture flops take the macro output on every edge with no logic in front, because the
data is valid only from the falling edge. The read pipeline tags each read with its macro, so
the word of cycle t+2 is picked from the right capture flop.

The first flag is not stored in the macros. The word address of each accepted first word is
pushed into ``ob_start_fifo``, and a read whose address equals the head entry carries the flag
and pops it. The shortest frame (256APSK, short) has 1,013 words, so the buffer holds at most
three frame starts in service and four entries leave room.

6.1 Resume after a clear
------------------------

A clear of the symbol FIFO write side (``push_clear``, at a dec stop or reset) loses the words
in the crossing, so the frame in flight must end there. The clear sets the resume flag. While
it is set, a queue head without the first flag is popped without ``push``, one word a cycle
whether or not ``push_ready`` is high, and a head with the first flag clears it and is pushed
as usual. The words still in the macros and those yet to arrive pass through the queue in
order, so the rest of the frame is discarded and pushing resumes at the next frame start. A
frame start already at the head when the clear comes is kept, so that frame is sent whole.
``status_dropped`` does not count the discarded frame.

The symbol FIFO's write side is frozen from before the clear until after it, so no word is
pushed in a cycle with ``push_clear`` high. The flag adds one flop and a gate on ``push`` behind
the queue's read multiplexer.

7 Admission and drops
=====================

Admission takes each completed word as given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Word
     - Action
   * - First word of a frame, room and a free start entry
     - Accepted, start address pushed, dropping state cleared
   * - First word of a frame, buffer full or four starts held
     - Dropped, ``status_dropped`` incremented, dropping state set
   * - Other word, dropping state clear, room
     - Accepted
   * - Other word, dropping state clear, buffer full
     - Dropped, ``status_dropped`` incremented, dropping state set
   * - Other word, dropping state set
     - Dropped

8 Latency and throughput
========================

With an empty buffer a word reaches ``push`` 6 cycles after the cycle of its second symbol.
It is accepted in the next cycle, written in the one after, read in the third and offered
three cycles later. The read side moves one word per
cycle while ``push_ready`` is 1, twice the highest input rate of one symbol per cycle, so the
buffer drains after a stall at one word per cycle.

9 Reset
=======

The pointers, counts and flags are on the asynchronous ``rst_n``. The queue's pointers and
count and the resume flag, which drive ``push``, take ``rst_n`` synchronously, so an
asynchronous assertion cannot change ``push`` in the middle of a cycle of the symbol FIFO write
side. The data flops (held symbol, holding register, start addresses, capture flops and queue
words) have no reset, since each is written before a valid flag or pointer selects it.

10 Verification
===============

The reference is the cycle-exact model ``OutputBuffer`` in ``model/output_buffer.py``. The
drops depend on the cycles in which ``push_ready`` is low, so the model steps once per cycle
with the input symbol and the ready level of that cycle. The generator
``tests/cases/gen_unit_output_buffer.py`` writes the stimulus and the expected ``push``,
``push_data`` and ``status_dropped`` of every cycle, and also checks the model's words against
a frame-by-frame reference that knows no cycles and that the first word pushed after each clear
carries the first flag. The testbench
``tests/unit/output_buffer_tb.sv`` compares every cycle except those with ``rst_n`` low, which
it drives on the falling edge. The cases are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Covers
   * - 40 symbols before the first frame start
     - Discard before the first frame
   * - Five frames of 1,200 to 3,240 symbols, up to one symbol per cycle, ready 70 to 90%
     - Sustained input, read and write in one macro
   * - Two frames of 3,000 symbols with ready low for 5,600 cycles
     - Overflow, frame cut and counted, next frame whole
   * - Nine frames of 4 symbols with ready low
     - Frame-start FIFO full, three frames dropped whole
   * - Frame of 1,001 symbols, then frames of 7, 1,200 and 1,600
     - Odd cut frames, packing restart at each frame start
   * - Clear with ``push_ready`` low, 100 symbols into a frame, with the previous frame's
       tail still buffered
     - Tail discarded at the queue head, the frame in progress sent whole
   * - Clear about 800 symbols into a frame of 2,000 symbols arriving at 0.8 a cycle
     - Rest of the frame discarded as it arrives, the next frame whole
   * - ``rst_n`` low for 3 cycles in a frame with words buffered, then 200 symbols and two
       frames
     - Reset in mid-traffic, restart at the next frame start

The results of the run are given in the table below. The same figures come from the
simulator in two-state and four-state runs.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cycles run
     - 42,633
   * - Words pushed and taken
     - 17,440
   * - Frames seen at the output
     - 26
   * - Frames dropped
     - 4
   * - Words discarded after a clear
     - 758
   * - Cycles with a write held back by a read
     - 813
   * - Highest queue fill
     - 4

11 Synthesis
============

A quick synthesis at a 9.0 ns clock, with 2 ns of input and output delay and the slow corner
(ss, 1.60 V, 100 C), gives 1,371 cells, 507 of them flops, with 0.15 ns of estimated slack. The
macros have a typical Liberty view only, so figures through them are estimates. The count
excludes the 16 x 33-bit write side of the symbol FIFO, which is a separate instance.
