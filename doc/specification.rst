.. ----------------------------------------------------------------------------
.. specification.rst  Heze-DEMOD block specification
.. ----------------------------------------------------------------------------

===============================
Heze-DEMOD block specification
===============================

1 Design
========

Heze-DEMOD is the DVB-S2X demodulator front end of a broadband satellite modem, hardened as
one flat block named ``heze_demod`` in sky130hd. It takes two complex 10-bit samples per
adc_clk cycle from the converter, recovers symbol timing, finds the frame, removes the
carrier, equalizes, descrambles, and hands soft symbols to the LDPC decoder over a 32-bit
valid/ready link. It also carries the decoder's 136-bit baseband-frame bus from the south
edge to the north edge with a fixed latency of two dec_clk cycles.

The block holds ten 2 KB SRAM macros and about 90,000 synthesized cells. There are no hardened
partitions, so the block is timed flat. The equalizer tap count ``EQ_TAPS`` is the sizing
parameter. It is 12 as planned, accepts 4 to 16, and is set once from the first synthesis to
bring the synthesized count nearest 90,000 cells.

The ports and registers are specified in *Heze-DEMOD interface specification*. The reset and
clock-stop behaviour is specified in *Heze-DEMOD clocking, resets and clock stop*. Each unit
has its own specification under ``doc/units``.

2 Clocks and modes
==================

The four clocks are mutually asynchronous. Each enters on its own port, and the SDC clock
carries the port's name. The table below gives the targets of each clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ns)
     - Setup uncertainty (ns)
     - Insertion max (ns)
     - Stops on request
   * - adc_clk
     - 95 MHz
     - 10.526
     - 0.316
     - 3.5
     - yes
   * - dsp_clk
     - 100 MHz
     - 10.000
     - 0.300
     - 4.5
     - yes
   * - dec_clk
     - 110 MHz
     - 9.091
     - 0.273
     - 3.5
     - yes
   * - pclk
     - 50 MHz
     - 20.000
     - 0.600
     - 3.5
     - no

Setup uncertainty is 3% of each period and hold uncertainty is 0.05 ns on every clock. Skew
is at most 0.6 ns within each domain, and the registers on each clock's port paths arrive
within 300 ps of their mean at every corner. Setup is signed off at ss 1.60 V 100 C with 5%
on-chip variation, and hold at ss and at ff 1.95 V -40 C.

Two modes are signed off. In ``func`` the clocks run as above. In ``scan_shift`` every clock
port carries the same 25 MHz test clock (40 ns, setup uncertainty 1.2 ns), ``test_mode`` and
``scan_en`` are 1, every domain reset is held off, the stop gates are forced open and the
SRAM selects are held inactive. Crossings keep their ``set_max_delay`` bounds in both modes,
and no bound exceeds 9.0 ns.

2.1 Clock gating
----------------

Below the stop gates, groups of registers that load on one enable, and each SRAM macro, are
clocked through a gate of their own. The gate is the ``clock_gate`` wrapper, a latch-based
cell whose output never glitches, with the group's enable on its gate input and ``scan_en``
on its test enable. A gate's enable is exactly the enable that every register behind it had
in release 1.1, so a unit whose registers load on several enables gets one gate for each.
Under a gate the registers lose their own enable and load on every edge of the gated clock,
and synthesis maps plain scan flops where release 1.1 had enable flops. The power of
release 1.1 by unit and by enable, from which the groups were chosen, is in *Run power_1_1:
power of release 1.1 by unit*. The groups are listed in the table below.

.. list-table::
   :header-rows: 1

   * - Group
     - Enable
     - Gates
     - Registers (1.1)
     - Enable duty
   * - SRAM macro clock pins
     - Macro select
     - 1 per macro
     - 10 macros
     - 0.17 to 0.25
   * - Frame sync correlator and pipeline
     - Input symbol valid (a register)
     - 1 per stage
     - 3,176
     - 0.73
   * - Equalizer taps, FIR output and slicer
     - Input symbol valid (a register)
     - 1 per tap and stage
     - 2,185
     - 0.70
   * - Timing recovery Farrow filters, window output and Gardner detector
     - Window count of at least 6 (a decode of a register)
     - 1 per unit
     - 1,070
     - 0.73
   * - Crossing FIFO storage
     - Entry written (push and write pointer)
     - 1 per entry
     - 1,128
     - 0.02 and 0.06
   * - Carrier recovery records, estimator and writer
     - Record written, each estimator step, input valid
     - 1 per enable
     - 844
     - 0.00 to 0.73
   * - Output buffer queue and start FIFO, status snapshot
     - Entry written, snapshot request
     - 1 per enable
     - 243
     - 0.00 to 0.08

A group is worth a gate from 8 registers. The gate (``sdlclkp_4``) takes 0.028 pJ a cycle on
its clock pin, 2.8 uW at 100 MHz, and an enable flop behind a gate saves 1.8 uW at a duty
of 0.73 and 4.4 uW at a duty near 0. Registers whose enable is true in more than 90% of
cycles, registers without an enable, the APB and configuration registers on pclk, the
pass-through bus and the synchronizers and stop control stay on the free clock. The
savings are estimated at about 20 mW in the registers and 22 mW in the macros, whose figure
rests on the typical-only SRAM view, against the 28.1 mW that a 10% saving needs.

Each gate takes the place of the leaf buffer of its registers. The clock tree stage cuts each
group by location into clusters of at most 8 registers within 60 um of half-perimeter,
halving the group across its longer side until every part fits, and copies the gate once for
each cluster. Each copy shares the gate's clock, enable and test enable, is placed at the
centre of its cluster and drives it directly, and the tree is then built from the port
through the stop gate to the copies and the free registers, balanced across both. An SRAM's
gate drives its clock pin alone. At ss a ``sdlclkp_4`` with 20 to 50 fF on its output takes
0.44 to 0.54 ns, against 0.34 to 0.40 ns for the ``clkbuf_8`` that it replaces. dsp_clk had
3.951 ns of insertion in release 1.1 against the 4.5 ns limit, so the gates may cost up to
0.55 ns of insertion there. A single gate per group, hooked at the leaf level with the
builder's own root and leaf buffers behind it, added two levels and took dsp_clk to
4.558 ns (*Run gates_1_2: clock gates in the layout*). Insertion and skew are counted over
every register sink, gated or not, by the project's clock script.

A gate's clock arrives ahead of its registers' clock by the gate's own delay, about 0.4 to
0.5 ns at ss, and its latch needs the enable 0.42 to 0.47 ns before that earlier edge,
against 0.85 to 0.90 ns for the enable pin of a ``sedfxtp`` flop. An enable therefore has
about as much time as it had in release 1.1, at most 0.1 ns less. Most enables are register
outputs or short pointer decodes and had 2 ns or more of slack. The carrier recovery records
load on a push that passes the estimator's segment-length compares (1.50 ns of slack in
release 1.1), so their gate opens on the estimator's last step, a decode of its step
register, and the entries keep the push as their own enable. The output buffer macro
selects come from pointer compares and had 1.95 ns. No enable comes from the equalizer's
decision and error logic, whose path from the slicer decision to the LMS error was the worst
of release 1.1 (+0.657 ns at ss in sign-off), and that path ends on the error register,
which becomes a plain flop with a shorter setup. The gates' enable checks are timed in both
modes at both corners like any setup and hold check.

In scan shift ``scan_en`` is 1 and opens every new gate, while ``test_mode`` opens the stop
gates as before, so every scan flop sees each shift edge. The gate's enable logic is not
scanned. In scan capture ``scan_en`` is 0 and the gates follow their functional enables. In
the functional mode ``scan_en`` is a static input held at 0.

The gates have no reset. While a domain is held in reset, and during the 8 cycles of a
restart, each dsp_clk and dec_clk enable comes from a register that the domain reset clears
(a valid flag, a push or a request), so every gate of those domains stays closed, and the
registers behind it hold their values as the enable flops did. The sample FIFO's entry gates
in adc_clk are closed by the freeze of the write side, which holds the push low. No register
behind a gate needs an edge while the domain is in reset. Every register that a restart must
clear synchronously (the crossing FIFO pointers and the FIFO clear logic, the reset
synchronizers and the stop control) and every register behind a port that must refuse
transfers in reset (the FIFO full and empty flags, the link's valid and ready) stays on the
free clock, and the registers with an asynchronous reset are cleared by it whether their
gate is open or not. An SRAM macro gets an edge in every cycle in which it is selected, and
its read data after the falling edge of that cycle, so its outputs change only in the cycles
in which they changed in release 1.1.

2.2 dsp_clk grades
------------------

The block is signed off in two grades of dsp_clk from one layout. The 100 MHz grade is that
of the table above. The 110 MHz grade runs dsp_clk at 9.091 ns with a setup uncertainty of
0.273 ns (3% of the period) and keeps every other clock, port budget, mode, corner and
limit. At one symbol per dsp_clk cycle the 110 MHz grade serves 88 Msym/s on the sustained
workload, as the 100 MHz grade serves 80. The function, the cycle behaviour at the ports and
the latency of every loop are the same in both grades.

Every crossing is bounded by 80% of the faster period of its clock pair, rounded down to a
whole nanosecond, so that the bits of a Gray pointer and the words that a pointer or
handshake qualifies settle well inside one cycle of either clock. adc_clk and dec_clk share
no crossing. The bounds of both grades are given in the table below, in ns.

.. list-table::
   :header-rows: 1

   * - Clock pair (either direction)
     - 100 MHz grade
     - 110 MHz grade
   * - adc_clk and dsp_clk
     - 8.0
     - 7.0
   * - dsp_clk and pclk
     - 8.0
     - 7.0
   * - dsp_clk and dec_clk
     - 7.0
     - 7.0
   * - adc_clk and pclk
     - 8.0
     - 8.0
   * - dec_clk and pclk
     - 7.0
     - 7.0

The dsp_clk reset is released within one dsp_clk period in both grades, with no multicycle
path, and scan shift is the same in both. The functional constraints of the 100 MHz grade are
``constraints/func.sdc``. Those of the 110 MHz grade, ``constraints/func_110.sdc``, are
generated from them by ``scripts/grade_sdc.py`` (``make constraints``), which changes only the
dsp_clk period, its uncertainty and the bounds by the rule above. The flow closes the layout
at 9.091 ns, and both grades are judged on that layout.

3 Data path
===========

Data flows west to east. Every dsp_clk unit accepts one PL symbol (two T/2 samples) per
cycle, so the chain has no back-pressure between timing recovery and the output buffer. Timing
recovery holds the sample FIFO's read only when its sample window is full, which a step below
1.0 can cause (*Heze-DEMOD timing recovery (unit)*, section 3.1). At
80 Msym/s the chain is busy in 80% of the dsp_clk cycles. At 190 Msps the converter delivers
1.9 samples per dsp_clk cycle on average, so the sample path is two samples wide.

Every arithmetic state update in the chain (loop filters, NCOs, delay lines, tap updates and
symbol counters) happens only when a new symbol is accepted. Each unit's output sequence is
therefore a function of its input sequence and configuration alone, whatever the cycle
cadence, and the reference model is bit-exact without modelling cycles. Loop latencies are
counted in symbols, which equal cycles at one symbol per clock.

The table below lists the units in data-flow order, with the planned size at ``EQ_TAPS`` =
12.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Cells (plan)
   * - adc_capture
     - adc_clk
     - Input registers ahead of the sample FIFO
     - 2,500 with the FIFO
   * - cdc_fifo (samples)
     - adc_clk, dsp_clk
     - 16 x 40-bit flop FIFO, Gray pointers, freeze and clear on each side
     - in adc_capture
   * - timing_recovery
     - dsp_clk
     - Sample window, two cubic Farrow interpolators, Gardner detector, PI filter, NCO
     - 14,000
   * - frame_sync
     - dsp_clk
     - Differential correlator over the 89 terms of the known header, peak search, flywheel
       lock, coarse frequency by CORDIC
     - 12,000
   * - pl_descrambler
     - dsp_clk
     - Symbol kind, Gold-sequence rotation and frame index of every symbol
     - 1,000
   * - carrier_recovery
     - dsp_clk
     - Frequency loop, segment ring, reference phases, phase interpolation, derotation
     - 14,000
   * - equalizer
     - dsp_clk
     - ``EQ_TAPS`` T/2-spaced complex FIR, CMA then decision-directed LMS with known symbols,
       slicer QPSK to 32APSK, descrambling of the output
     - 45,000
   * - output_buffer
     - dsp_clk
     - Soft-symbol packing, 4-macro FIFO, frame-start address FIFO
     - 3,000
   * - cdc_fifo (symbols)
     - dsp_clk, dec_clk
     - 16 x 33-bit flop FIFO
     - in output_buffer
   * - decoder_link
     - dec_clk
     - Read side of the symbol FIFO, valid/ready link
     - 1,000
   * - bbf_passthrough
     - dec_clk
     - 136-bit bus, two flop stages without reset, ahead of the dec stop gate
     - 600
   * - apb_regs, config_shadow, status_snapshot
     - pclk, dsp_clk
     - Register file, configuration reload and status snapshot
     - 3,500
   * - clock_control
     - own
     - Stop gate, sequencer, reset synchronizer and stretch of each stopping domain
     - 600

The loop latencies are upper bounds of the architecture. The timing loop, from an
interpolant to the next NCO update that reaches the interpolator, is at most 12 symbols.
LMS error-to-tap is at most 10 symbols. The NCO computes both fractional intervals and the
sample advance for the next symbol in one cycle. MODCOD, frame type, scrambling code and
symbol rate are programmed over APB, so the header pattern is known and no PLS decoding is
needed. Pilots are always on.

3.1 Scrambled equalization
--------------------------

The PL scrambling is not removed ahead of the equalizer. With an echo, descrambling first
turns the echo coefficient into a pseudo-random rotation that LMS cannot follow. The stream
is therefore stored in the segment ring and equalized scrambled. Each symbol carries its
scrambling rotation ``rot`` (the Gold-sequence value R, the transmitter multiplied the symbol
by j^R) as a tag. The carrier loop descrambles pilots for its estimates only. The slicer works
on scrambled symbols, because every DVB-S2 constellation is unchanged by a 90-degree
rotation, and the equalizer output is multiplied by j^-R before the output buffer.

3.2 Absolute phase
------------------

CMA leaves the absolute phase of the taps free, and decision-directed LMS can settle one
symmetry step of the constellation off while the carrier loop is in coarse mode or after it
re-acquires. Pilot symbols and the SOF part of each header are known, so the equalizer uses
them as LMS decisions in both phases of adaptation, and it measures the phase of the output
on every such block. A rotator on the FIR output removes the measured phase, and its
conjugate also turns the decisions back for the error. This acts as a rotation of every tap
without a multiplier per tap. In CMA mode the rotator follows each block. In
decision-directed mode it changes only by half the smallest slip of the constellation or
more, so a slip is undone at the next known block for every CMA length. The details are in
*Heze-DEMOD equalizer (unit)*.

3.3 Pilot phase interpolation
-----------------------------

A segment is 16 slots and a pilot block, 16 x 90 + 36 = 1,476 symbols. The phase between two
pilot blocks is unambiguous only while the residual frequency is within ±Rs / (2 x 1,476) =
±Rs / 2,952, which is ±27.1 kHz at 80 Msym/s. The header estimate alone is far wider than
that at low Es/N0, so a frequency loop over header and pilot blocks runs first, and phase
interpolation across a segment is enabled only once the loop holds the residual inside that
range. A loop that still enters that mode outside the range, or that a carrier step puts
there, settles near a multiple of Rs / 1,476 from the carrier; the lags within pilot blocks,
unambiguous up to Rs / 36, show it, and their average ends that mode and restarts the loop.
A loop beyond Rs / 36, where the pilot lags alias too, is restarted from the average of the
frame synchronizer's header estimates. The acquisition time and the restarts are stated in
*Heze-DEMOD carrier recovery (unit)*.

4 Memories
==========

All ten memories are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.54 um, 0.2845 mm2),
clocked by dsp_clk through the wrapper ``sram_512x32``. Only port 0 is used, for reads and
writes, and port 1 is held deselected. The table below gives the two groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Words
     - Contents
   * - Segment ring
     - 6
     - 3,072
     - One PL symbol a word (two T/2 samples of 8-bit I and Q), in stream order, header and
       pilots included
   * - Output buffer
     - 4
     - 2,048
     - Two soft symbols a word (4,096 symbols), interleaved by word address across the macros

The ring double-buffers the 1,476-symbol segment. The reader releases a segment once the
phase of its trailing reference is known and reads it at one word per clock. In service the
reader stays more than 1,000 words behind the writer and never more than about 1,600, so the
two never meet in one macro. Where they could meet (after a short adc_clk stop, or at a low
symbol rate) the writer has priority on port 0 and the reader waits a cycle.

In the output buffer a read and a write meet in one macro only when the pointers' low bits are
equal, and the write then waits in a two-word holding register. Every DVB-S2 frame has an even
number of data symbols, so a frame starts on a word. At each frame start a half-filled word is
discarded and packing restarts, so a cut in the stream cannot shift later frames by a symbol.
A four-entry FIFO of frame-start addresses raises ``sym_first``. When the buffer is full the
rest of that frame is dropped and counted, and the next frame starts whole.

The macros' read data arrives after the falling edge, so it is registered next to each macro
with no logic in between. The macros have a typical Liberty view only, so every slow-corner
figure through them is an estimate, and they carry a 10% derate.

5 Crossings, resets and clock stop
==================================

Every crossing goes through one of the schemes in the table below.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - adc_clk to dsp_clk samples
     - Flop FIFO, 16 x 40 bits, Gray pointers through ``sync_2ff``
   * - dsp_clk to dec_clk soft symbols
     - Flop FIFO, 16 x 33 bits (32 data and first-of-frame), Gray pointers
   * - pclk to dsp_clk, configuration
     - Shadow registers loaded by a reload request and acknowledge, whose two ends clear
       together
   * - dsp_clk to pclk, status
     - Snapshot on a request and acknowledge
   * - Stop request, quiet, freeze acknowledge, stopped, foreign reset
     - Single-bit levels through ``sync_2ff``
   * - Reset pins
     - ``reset_sync`` per domain, asynchronous assertion, synchronous release

Each domain has its own reset, asserted asynchronously and released synchronously, with its
own buffer tree. The dsp_clk reset reaches about 14,000 flops and must release within one
10 ns cycle. This is met as recovery and removal at ss and ff with no multicycle path. The
``reset_sync`` of each stopping domain is clocked from the same gated tree as its sinks.

No crossing FIFO pointer or storage write is on an asynchronous reset, and the gate enables
and the registers that feed FIFO data and enables stop through the synchronized pin. Any one
of adc_clk, dsp_clk and dec_clk stops glitch-free on an APB request while the others run, and
on restart that domain's FIFOs start empty and the domain stays in reset for 8 of its own
cycles. The sequence, the minimum reset lengths and what a reset of one domain alone does are
specified in *Heze-DEMOD clocking, resets and clock stop*. The note that the chip's clock
controller follows is *Heze-DEMOD clock stop and restart note*.

6 Floorplan
===========

6.1 Outline
-----------

The outline is sized from the synthesized area at 56% utilization with taps and scan flops
counted. The plan's first figures are given below, and the outline is recomputed from the
first synthesis and frozen with the RTL (section 10).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - Ten SRAM macros, 10 x 683.1 x 416.54 um
     - 2.845
   * - Synthesized cells with scan flops
     - 1.15
   * - Tap cells
     - 0.065
   * - Sum
     - 4.06
   * - Core at 56%
     - 7.25

A core of about 3,180 x 2,290 um holds that area at an aspect of 1.38, within the limit of
1.5.

6.2 Placement of the macros
---------------------------

The plan of the die is shown below, north at the top.

.. code-block:: text

    north: pclk, APB, resets, stop_ack, test, dsp_clk              bbf_out (channel)
    +-----------------------------------------------------------------------------+
    |  strip ~100 um: apb_regs, dsp clock_control                                |
    |  [A0]  gap  [A1]  gap  [A2]                |chan|  [O0]                    |
    |                                            |    |  [O2]                    |
    |  adc_capture  timing_recovery  frame_sync  |    |  output_buffer           | east:
    |  adc clock_control  carrier_recovery       |    |  dec clock_control,      | dec_clk,
    |                         equalizer          |    |  decoder_link, sym FIFO  | sym_*
    |                                            |    |  [O3]                    |
    |  [B0]  gap  [B1]  gap  [B2]                |chan|  [O1]                    |
    +-----------------------------------------------------------------------------+
    west: adc_clk, adc_data (middle)                                  south: bbf_in (channel)

Ring macros 0 to 2 form the north row and 3 to 5 the south row, at least 60 um apart, with
carrier_recovery between them. The north row sits below a strip of about 100 um that holds
the APB logic and gives the north pins access. The south row is flush with the south core
edge, because rows under 14 um beside a macro get no taps. The output buffer is a column at
the east end, split by a gap of about 320 um that holds decoder_link, the symbol FIFO, the
dec_clk ``clock_control`` and the east pins. A channel of about 210 um between the rows and
the column carries ``bbf_in`` to ``bbf_out``. The first ``bbf_passthrough`` stage sits at the
south end of the channel and the second at the north end, so the middle segment is a 2.3 mm
flop-to-flop path with a full dec_clk period.

Macros are placed N, FN, S or FS only, never rotated. Port 0's pins lie on the macro's bottom
and left edges, so each macro's left or right pin edge faces a gap or the channel, never the
core edge. Each top edge sits 0.8 um above a multiple of 6.9 um, which routed cleanly on this
kit where 2.5 um and 3.6 um did not.

6.3 Clocks at the floorplan
---------------------------

Each stopping domain's ``clock_control`` sits at its clock's entry. The dsp_clk pin is fixed
on the north edge above the middle of the gap between ring macros 1 and 2, which lies over
the centroid of the dsp_clk loads, so the tree drops through the gap into the core. The pin
placer had put it above ring macro 2 for the release 1.4 netlist, and the tree round that
macro reached 5.462 ns of insertion at ss against the 4.5 ns limit. Below the stop gate the
flow builds the upper dsp_clk tree itself, trunks to 22 taps placed at the centroids of their
loads with delay cells that balance them, and the builder builds the tree below each tap
(*Run clock_upper: upper tree of dsp_clk*), because the insertion of the builder's whole tree
moved with the netlist and reached 4.930 ns at ss on the netlist of release 1.8. The dec_clk
tree is rooted
at the channel's mid-height, with an ungated branch to both ``bbf_passthrough`` stages and a
gated branch to the rest. A dec gate in the north strip would give 3.6 to 4.4 ns of insertion
at ss against the 3.5 ns limit.

6.4 SRAM address slew
---------------------

The SRAM address and mask pins carry a 0.04 ns slew limit in the macro's Liberty that no cell
meets (a ``buf_16`` gives 0.047 ns at ss). The flow reads a run-time copy of the view without
that limit, the SDC sets a max transition on those pins, and each pin is driven by a strong
inverter within about 90 um. Sign-off lists these pins with that reason.

6.5 Power grid and IR drop
--------------------------

Signals route on met1 to met4, and met5 carries power only. The grid is met1 rails, met4
straps that stop at each macro's halo, and met5 straps. Over each SRAM the grid is met5 only,
joined by via4 to the macro's met4 supply stripes, since the macro obstructs met1 to met4. The
supplies enter where the chip grid meets the met5 straps at the die edges.

The static drop limit is 3% of the 1.8 V supply on each rail, 54 mV, with 6 mW added for each
SRAM. This is the block's own share. The chip's grid above the block must keep its own drop
within what remains of the chip's budget, since the drops of the levels add.

The block pins are the last 10 um of each met5 strap at the west and east die edges, 40 a
rail, so the drop includes the straps' length. In the release run (*Run signoff_release*)
the worst drop is 21.9 mV (1.22%) on VDD and 21.7 mV (1.20%) on VSS, both at x 1,501 um,
halfway between the feeding edges, which leaves 32 mV of the block's share unused.

7 Scan
======

Every flop is a scan flop except the first stage of each synchronizer. There are 16 chains,
shared among the domains in proportion to their flops with at least one each: chain 0 is
adc_clk, chains 1 to 13 are dsp_clk, chain 14 is dec_clk and chain 15 is pclk. No chain crosses
a domain or ends on a synchronizer's first stage. In shift, ``scan_in`` and ``scan_out`` of each
chain are timed against the clock of that chain with a budget of 0.0 ns for hold and 16.0 ns
for setup, 40% of the test clock period, counted from the mean clock arrival at the registers. Chains are stitched by placement after the
first global placement and are at most 1,600 flops long. ``scan_en`` has its own buffer tree.
The scan ports stand in the RTL from the start, with ``scan_out`` tied low until the chains
are stitched.

8 Verification
==============

A bit-exact reference model in Python (``model/``) comes first. Its generator writes the
stimulus and the expected link words under ``tests/cases`` and is committed beside them. The
self-checking top-level testbench reads them, drives all four clocks at their periods, and
compares every link word and APB read. After an event (a reset or a stop) link words are
checked for order and integrity, since the model cannot know where the stream was cut.

One run of the testbench is a sustained workload that prints ``FIGURE msym_per_s``, the
PL-symbol rate at 190 Msps input and 80 Msym/s, which must be at least 79.8. It also gives the
activity for power. The runs and the findings that they cover are listed in *Heze-DEMOD
top-level testbench*.

The stop and restart acceptance test is the project's own RTL test under
``tests/stop_restart``, because its criteria are internal to the block. It drives
``adc_data`` with a counter so that every sample word is unique, makes 20 stop and restart
events per clock at random phase in under 50,000 cycles, probes every crossing FIFO's push
and pop and every domain's release, and checks that each popped word was pushed exactly once
and in order since the last clear, and that the first accept comes within 32 of the restarted
domain's cycles of release.

Each unit has a bit-for-bit unit test against its model under ``tests/unit``.

9 Budgets
=========

The table below lists the block's budgets.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Cells
     - 90,000 synthesized (estimate), sign-off ceiling 180,000, machine fit about 150,000
   * - Slow-corner placed timing
     - Within 5% of each period before routing, with scan, gates, 5% OCV and uncertainty
   * - Reset release
     - One cycle of the domain's clock
   * - Static IR drop
     - 3% of the supply on each rail, with 6 mW for each SRAM
   * - Routing
     - Signals met1 to met4, supplies on met5

The port budgets below count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget
   * - West
     - ``adc_data[39:0]``
     - adc_clk
     - input 5.8 ns (55%)
   * - East
     - ``sym_data[31:0]``, ``sym_first``, ``sym_valid``, ``sym_ready``
     - dec_clk
     - input and output 3.6 ns (40%)
   * - South
     - ``bbf_in[135:0]``
     - dec_clk
     - input 4.1 ns (45%)
   * - North
     - ``bbf_out[135:0]``
     - dec_clk
     - output 4.1 ns (45%)
   * - North
     - APB and ``stop_ack[2:0]``
     - pclk
     - input and output 8.0 ns (40%)

10 Sizing and freeze
====================

The first synthesis of the complete RTL gave 90,734 cells at ``EQ_TAPS`` = 12, the count
nearest 90,000 of any tap count (about 3,200 cells a tap), so ``EQ_TAPS`` stays at 12. The
record is *Run sizing: EQ_TAPS from the cell count*.

The RTL is frozen at commit b0d1d4e. During closure the RTL may still change where a
report, a review finding or a failing test calls for it, and the commit and its run record
give that reason. The ECO procedure of the requirements, with the change as a patch and a
sign-off configuration of its own, applies to a change asked for as an ECO after release.

Release 1.3 made one such change on the routed database of release 1.2.1: the clock stop
state is kept through ``presetn`` and is cleared only when every reset pin is low together
(*Heze-DEMOD interface specification*, section 7). The stop requests belong to the chip's
clock controller, which may reset the APB side while a source is off, and a ``presetn`` that
cleared them restarted a stopped domain once its clock ran. That layout had to keep the base
synthesis's cells, so the sign-off equivalence check could not pair the equalizer's LMS error
cones with a synthesis of the changed RTL. Release 1.4 carries the change in its RTL, which
equals the patched copy that release 1.3 synthesized, and builds the layout from the
synthesis of that RTL with the same flow, floorplan and scripts, so that the layout is judged
against its own synthesis.
The outline that the frozen RTL gives is derived in the table below, from the synthesis of
that RTL and the flow's floorplan script, which sizes the core from the synthesized area at
56% utilization with taps and scan flops counted.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Synthesized cells
     - 90,742
   * - Synthesized cell area, without the SRAMs
     - 0.944 mm2, 1.03 mm2 with scan flops
   * - SRAM macros
     - 2.845 mm2
   * - Die
     - 3,219.54 x 2,278.72 um (7.336 mm2, aspect 1.41)
   * - Core
     - 3,182.74 x 2,227.68 um (7.090 mm2, aspect 1.43)
   * - Utilization at the floorplan, with taps and scan flops
     - 55.6%
   * - Utilization after placement
     - 56.8%

The core is 0.4 points under 56% at the floorplan because the output-buffer column (four
macros, the 320 um gap, two 60 um spacings and the north strip) sets the core height. The
floorplan of section 6 was derived again by the script for this outline, and its targets
(macro rows and column, channel, keep-outs, pin sides, orientations, top edges on the
6.9 um grid) are checked on every placement by ``scripts/check_floorplan.tcl``.

The whole sign-off run of release 1.2 (*Run release_1_2: clock gating, power 237.1 mW*,
commit a8b3438) gives the routed figures in the table below, with those of release 1.1 in
parentheses.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Synthesized cells, as sign-off counts them
     - 87,755 (90,732), with 13,302 registers
   * - Placed cells with taps, fill excluded
     - 124,349 (136,865)
   * - Cell area after routing
     - 1.208 mm2 (1.294 mm2), at a utilization of 58.2% (59.4%) as sign-off counts it
   * - Setup and hold slack, every mode and corner
     - +0.736 ns and +0.077 ns (+0.657 ns and +0.084 ns)
   * - dsp_clk insertion and skew at ss
     - 4.308 ns and 0.286 ns (3.951 ns and 0.272 ns), against 4.5 ns and 0.6 ns
   * - Power at the typical corner, workload run
     - 237.1 mW (280.8 mW), 66.0 mW (87.8 mW) of it macro power
   * - Static drop, worst rail
     - 20.0 mV (21.9 mV), 1.11% (1.22%), against 54 mV
   * - Signal wire length
     - 4.41 m (4.65 m) on met1 to met4

Release 1.4, built from the synthesis of the changed RTL with the dsp_clk pin of section 6.3,
gives 87,750 synthesized cells, +0.297 ns of setup and +0.084 ns of hold slack, 4.349 ns of
dsp_clk insertion with 0.358 ns of skew, 231.8 mW on the workload, an 18.9 mV (1.05%) worst
drop and 4.27 m of signal wire (*Run release_1_4: stop state change in the RTL, full flow*,
section 3).

Release 1.5, the same RTL laid out at dsp_clk 9.091 ns and signed off in both grades of
section 2.2, gives 91,040 synthesized cells, +0.492 ns of setup slack in the 100 MHz grade
and +0.484 ns in the 110 MHz grade, +0.066 ns of hold, 4.072 ns of dsp_clk insertion with
0.261 ns of skew, 232.7 mW on the workload at 100 MHz and 247.2 mW on the workload at
110 MHz, a 21.2 mV (1.18%) worst drop at 110 MHz and 4.42 m of signal wire (*Release 1.5:
one layout at 100 and at 110 MHz*, section 5).

Release 1.6, with the repairs at the ports and the scan port budgets, gives 90,178
synthesized cells, +0.664 ns of setup slack in the 100 MHz grade and +0.534 ns in the 110 MHz
grade, +0.057 ns of hold, 4.017 ns of dsp_clk insertion with 0.355 ns of skew, 234.6 mW on the
workload at 100 MHz and 249.3 mW on the workload at 110 MHz, a 21.4 mV (1.19%) worst drop at
110 MHz and 4.44 m of signal wire (*Release 1.6: repairs at the ports, scan port timing*,
section 3).

Release 1.7, with the alias check of the carrier loop, gives 92,480 synthesized cells,
+0.727 ns of setup slack in the 100 MHz grade and +0.583 ns in the 110 MHz grade, +0.083 ns of
hold, 4.047 ns of dsp_clk insertion with 0.242 ns of skew, 236.4 mW on the workload at 100 MHz
and 251.2 mW on the workload at 110 MHz, a 21.2 mV (1.18%) worst drop at 110 MHz and 4.47 m
of signal wire (*Release 1.7: carrier loop alias check*, section 3).

Release 1.8, with the carrier loop's estimate and pilot lag averages and the designed upper
dsp_clk tree, gives 91,107 synthesized cells, +0.216 ns of setup slack in both grades (a port
path; the worst dsp_clk path has +1.17 ns at 100 MHz and +0.29 ns at 110 MHz), +0.089 ns of
hold, 4.066 ns of dsp_clk insertion with 0.536 ns of skew, 237.4 mW on the workload at
100 MHz and 252.5 mW on the workload at 110 MHz, a 21.5 mV (1.19%) worst drop at 110 MHz and
4.40 m of signal wire (*Release 1.8: carrier loop re-acquisition*, section 3).

Release 1.9, with the carrier loop's averages held to detected headers, gives 91,507
synthesized cells, +0.463 ns of setup slack in the 100 MHz grade (a port path; the worst
dsp_clk path has +1.12 ns) and +0.443 ns in the 110 MHz grade, +0.044 ns of hold, 4.071 ns of
dsp_clk insertion with 0.577 ns of skew, 245.2 mW on the workload at 100 MHz and 261.1 mW on
the workload at 110 MHz, a 22.5 mV (1.25%) worst drop at 110 MHz and 4.64 m of signal wire
(*Release 1.9: carrier loop through converter stops*, section 3).

Release 1.10, the RTL of release 1.9 laid out with antenna repair and checks on the true gate
areas and with the trunk repeaters placed with their branches counted, gives 91,507
synthesized cells, +0.515 ns of setup slack in the 100 MHz grade (a port path; the worst
dsp_clk path has +1.293 ns) and +0.411 ns in the 110 MHz grade, +0.039 ns of hold, 4.047 ns
of dsp_clk insertion with 0.439 ns of skew, 238.9 mW on the workload at 100 MHz and 254.3 mW
on the workload at 110 MHz, a 21.7 mV (1.20%) worst drop at 110 MHz and 4.60 m of signal wire
(*Release 1.10: antenna ratios on the true gate areas*, section 3).
