.. ----------------------------------------------------------------------------
.. interface.rst  Heze-DEMOD ports, registers and link behaviour
.. ----------------------------------------------------------------------------

===================================
Heze-DEMOD interface specification
===================================

1 Design
========

Heze-DEMOD takes two complex 10-bit samples per adc_clk cycle from the converter and delivers
soft symbols to the LDPC decoder over a 32-bit valid/ready link on dec_clk. It also carries
the decoder's 136-bit baseband-frame bus across the block on dec_clk. The host programs the
frame type, scrambling code, symbol rate and loop gains over a 32-bit APB slave on pclk, reads
status there, and requests the clock stops of adc_clk, dsp_clk and dec_clk there.

The four clocks are mutually asynchronous. Every port belongs to one clock, and the reset pins
are asynchronous. The reset and clock-stop behaviour of each domain is specified in
*Heze-DEMOD clocking, resets and clock stop*.

2 Ports
=======

The table below lists every port of ``heze_demod``. Data ports are sampled or launched on the
rising edge of their clock.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``adc_clk``
     - in
     - 1
     - clock
     - Converter clock, 95 MHz. It may stop after a granted adc stop.
   * - ``adc_data``
     - in
     - 40
     - adc_clk
     - Two complex samples ``{q1, i1, q0, i0}``, 10-bit two's complement each. Sample 0
       (bits 19:0) is the earlier. After a converter overload (samples at full scale) the
       output is free until a dsp reset.
   * - ``dsp_clk``
     - in
     - 1
     - clock
     - Processing clock, 100 MHz in the 100 MHz grade and 110 MHz in the 110 MHz grade.
   * - ``dec_clk``
     - in
     - 1
     - clock
     - Decoder clock, 110 MHz. It clocks the link and the pass-through bus.
   * - ``sym_data``
     - out
     - 32
     - dec_clk
     - Two soft symbols ``{sym1, sym0}`` (section 5.1).
   * - ``sym_first``
     - out
     - 1
     - dec_clk
     - ``sym0`` of this word is the first data symbol of a frame.
   * - ``sym_valid``
     - out
     - 1
     - dec_clk
     - A word is offered on ``sym_data`` and ``sym_first``.
   * - ``sym_ready``
     - in
     - 1
     - dec_clk
     - The decoder takes the word offered.
   * - ``bbf_in``
     - in
     - 136
     - dec_clk
     - Baseband-frame bus from the decoder, south edge.
   * - ``bbf_out``
     - out
     - 136
     - dec_clk
     - ``bbf_in`` delayed by two dec_clk cycles, north edge (section 6).
   * - ``pclk``
     - in
     - 1
     - clock
     - APB clock, 50 MHz. It never stops in service.
   * - ``paddr``
     - in
     - 12
     - pclk
     - Byte address. Bits 1:0 must be 0.
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB select, enable and direction.
   * - ``pwdata``
     - in
     - 32
     - pclk
     - Write data.
   * - ``prdata``
     - out
     - 32
     - pclk
     - Read data, valid in the access phase of a read and held until the next setup phase
       (section 3).
   * - ``pready``
     - out
     - 1
     - pclk
     - Tied to 1. No transfer has a wait state.
   * - ``pslverr``
     - out
     - 1
     - pclk
     - Transfer refused (section 3), in the access phase only.
   * - ``stop_ack``
     - out
     - 3
     - pclk
     - Stopped levels of adc (bit 0), dsp (bit 1) and dec (bit 2), equal to ``STOP_STATUS``
   * - ``adc_rst_n``, ``dsp_rst_n``, ``dec_rst_n``
     - in
     - 1 each
     - async
     - Domain resets, active low.
   * - ``presetn``
     - in
     - 1
     - async
     - APB and register reset, active low. It leaves the clock stop state (section 4.4).
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test
     - Scan shift mode and scan enable. Both are 0 in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - test
     - Scan chain ends.

3 APB transfers
===============

The slave follows APB with no wait states. ``pready`` is always 1, so every transfer takes
exactly a setup and an access cycle, also while any domain is stopped or held in reset. A
write takes effect at the end of its access phase. Read data is taken from the registers in
the setup phase and is driven from a flop in the access phase, so a read returns the state of
the cycle before its access phase. ``prdata`` then holds the read data until the setup phase
of the next transfer, the setup phase of a write sets it to 0, and ``presetn`` clears it.
``pslverr`` is 0 in every cycle outside an access phase.

A transfer is refused with ``pslverr`` = 1 in its access phase in the cases below. A refused
write changes nothing, except a ``STOP_REQ`` write that meets the fall of ``presetn`` (section
8.2), and a refused read returns 0.

- The address is not in the register map, or ``paddr[1:0]`` is not 0.
- The transfer writes a read-only register.
- The setup phase falls while the pclk domain is in reset, that is while ``presetn`` is low
  or during the two pclk cycles of its synchronized release, so the first setup phase served
  is the one that ends on the third pclk edge after ``presetn`` rises.

Reserved bits of a register read as 0 and ignore writes. Reads have no side effects.

4 Register map
==============

The registers are listed in the table below. Offsets are byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 14 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4845_5A44
     - [31:0] block identifier
   * - 0x004
     - ``FRAME_CFG``
     - RW
     - 0x0000_0004
     - [4:0] MODCOD (4, QPSK 1/2), [8] short frame (0). MODCOD 0 and 29 to 31, and short
       frames of MODCODs 11, 17, 23 and 28, have no PL frame and must not be programmed. The
       output is then free.
   * - 0x008
     - ``SCRAMBLE``
     - RW
     - 0x0000_0000
     - [17:0] PL Gold code index n
   * - 0x00C
     - ``SYMBOL_STEP``
     - RW
     - 0x0130_0000
     - [31:0] timing NCO step, input samples per T/2 interpolant, unsigned Q8.24
   * - 0x010
     - ``TIMING_GAIN``
     - RW
     - 0x0000_0C06
     - [3:0] proportional shift (6), [12:8] integral shift (12)
   * - 0x014
     - ``CARRIER_GAIN``
     - RW
     - 0x0000_0406
     - [3:0] frequency loop shift (6), [11:8] phase shift (4). The frequency loop shift
       sets the coarse acquisition, 2^(shift + 1) pilot blocks, the window of the estimate
       average, 2^max(floor(shift / 2), 1) headers, and in frequency lock the shift of the
       pilot lag average, shift + 2 (*Heze-DEMOD carrier recovery (unit)*, sections 6, 6.1
       and 6.2). Section 4.1 gives the least shift for each Es/N0
   * - 0x018
     - ``EQ_GAIN``
     - RW
     - 0x1000_090A
     - [3:0] CMA step shift (10), [11:8] LMS step shift (9), [31:16] CMA length in symbols
       (4096)
   * - 0x01C
     - ``SYNC_THRESHOLD``
     - RW
     - 0x0000_2000
     - [15:0] header correlator threshold. The reset value suits an input radius of 160 LSB.
       The power of a header and of the data between headers grows with the fourth power of
       the input radius, so the threshold is scaled with it.
   * - 0x020
     - ``CFG_RELOAD``
     - RW
     - see 4.2
     - Write [0] = 1 to copy the configuration into the dsp domain. Read [0] = reload
       pending.
   * - 0x030
     - ``STOP_REQ``
     - RW
     - 0x0000_0000 at power-up (4.4)
     - [0] adc, [1] dsp, [2] dec stop request
   * - 0x034
     - ``STOP_STATUS``
     - RO
     - Stopped levels (4.4)
     - [2:0] stopped, equal to ``stop_ack``
   * - 0x040
     - ``SNAPSHOT``
     - RW
     - 0x0000_0000
     - Write [0] = 1 to capture the dsp status. Read [0] = capture pending.
   * - 0x044
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] frame lock, [1] frequency lock, [2] equalizer in decision-directed mode. Bit 1
       is 1 in the carrier loop's fine mode. A loop that its pilot lags show a whole step of
       Rs / 1,476 or more beside the carrier, or its header estimates Rs / 32 or more,
       restarts, and bit 1 reads 0 until fine mode is reached again (*Heze-DEMOD carrier
       recovery (unit)*, section 6.1)
   * - 0x048
     - ``FRAME_COUNT``
     - RO
     - 0x0000_0000
     - [15:0] frames detected
   * - 0x04C
     - ``DROP_COUNT``
     - RO
     - 0x0000_0000
     - [15:0] frames dropped by the output buffer, saturating at 0xFFFF
   * - 0x050
     - ``FREQ_EST``
     - RO
     - 0x0000_0000
     - [15:0] frequency of the carrier loop, signed, Rs / 65,536 per LSB, positive for a
       carrier above nominal
   * - 0x054
     - ``TIMING_ERROR``
     - RO
     - 0x0000_0000
     - [15:0] timing loop integrator, signed (*Heze-DEMOD timing recovery (unit)*, section
       5.3). It carries the loop's jitter, so a rate estimate averages several captures.

4.1 Configuration registers
---------------------------

The registers from ``FRAME_CFG`` to ``SYNC_THRESHOLD`` read back what was last written at once.
They do not act on the dsp domain until a reload copies them there. The dsp domain works from
its own copy, which holds the reset values while the dsp domain is in reset.

The timing loop gains in ``TIMING_GAIN`` and the frequency loop shift in
``CARRIER_GAIN[3:0]`` depend on the Es/N0 of the MODCOD in use. Software should write the
values of the table below with ``FRAME_CFG``, ``TIMING_GAIN`` and ``CARRIER_GAIN`` together,
before the reload that starts a MODCOD. The reset gains are too wide below 7 dB, where the
timing loop slips symbols between headers. The frequency loop shift must suit the lowest
Es/N0 in use (*Heze-DEMOD carrier recovery (unit)*, section 6); the table gives the least
shift for the row's lowest Es/N0, and a larger one is allowed at the cost of a longer
acquisition, 2^(shift + 1) pilot blocks.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 14 22

   * - Es/N0 (dB)
     - MODCOD at their threshold
     - ``TIMING_GAIN``
     - kp, ki
     - ``CARRIER_GAIN[3:0]``, least
   * - below 1
     - 1 to 3
     - 0x0000_160B
     - 11, 22
     - 9
   * - 1 to 7
     - 4 to 13
     - 0x0000_0E07
     - 7, 14
     - 8
   * - 7 and more
     - 14 to 28
     - 0x0000_0C06
     - 6, 12
     - 5

The shifts come from the bound of carrier recovery section 6.2: coarse mode reaches the fine
range with three standard deviations to spare while a pilot block's lag spread,
1 / sqrt(18 Es/N0) rad, is at most about 133 x 2^((shift + 1) / 2) in units of 2^-16 of a
cycle. At -2.35 dB (MODCOD 1) that asks for a shift of 8.2 or more, at 1 dB (MODCOD 4) 7.1,
and at 7.9 dB (MODCOD 14, the lowest of its row) 4.8. At 7.0 dB the bound asks for 5.1, so
shift 5 holds 2.9 standard deviations there. The reset shift, 6, holds the bound from
4.3 dB up. A shift too small for the noise can leave the
loop in fine mode beside the carrier until the pilot lag average restarts it (carrier
recovery section 6.2). The model runs of carrier recovery section 6 lock with shift 8 at
1 dB (QPSK 1/2) and shift 5 at 9 dB (8PSK 3/4).

To start with gains narrower than the reset values, write the configuration while
``dsp_rst_n`` is low, so that the dsp domain loads it at its release (section 4.2).

4.2 Configuration reload
------------------------

Writing 1 to ``CFG_RELOAD[0]`` requests a reload. The reload takes a copy of every
configuration register on the pclk side and passes it to the dsp domain by a four-phase
request and acknowledge. The copy is held from the request until the acknowledge, so the dsp
domain loads one consistent set. ``CFG_RELOAD[0]`` reads 1 from the write until the
acknowledge has fallen again. With dsp_clk running, the dsp copy is loaded within 2 pclk and
4 dsp_clk cycles of the write, and the bit clears within 8 pclk cycles plus 8 dsp_clk cycles
of the write.

A reload is also requested without a write in three cases:

- at the release of ``presetn``, so that the dsp domain takes the reset values,
- when the dsp domain enters reset (by its pin or by a stop), so that the request is waiting
  when the domain leaves reset. A domain that was in reset for at least 100 ns (5 pclk cycles)
  loads the registers within 4 dsp_clk cycles of its release,
- when the dsp domain leaves reset, so that writes made while it was in reset follow.

The reset value of ``CFG_RELOAD[0]`` is therefore 1, and it clears once the first reload has
completed. A dsp reset edge reaches the pclk side through a two-flop synchronizer, so the bit
reflects it from 3 pclk cycles after the edge. Once a reload requested after the last write to
a configuration register has completed, the dsp copy equals the registers.

4.3 Status snapshot
-------------------

Writing 1 to ``SNAPSHOT[0]`` captures the dsp status (frame lock, frequency lock, equalizer
mode and the four counts) in one dsp_clk cycle, and passes it to pclk by a four-phase request
and acknowledge. ``SNAPSHOT[0]`` reads 1 until the acknowledge has fallen. The registers from
``STATUS`` to ``TIMING_ERROR`` change only when a capture completes, all together, and read
the last capture in between. They read 0 after ``presetn`` until the first capture. With
dsp_clk running a capture completes within 8 pclk cycles plus 8 dsp_clk cycles of the write.

4.4 Clock stop requests
-----------------------

Each bit of ``STOP_REQ`` requests the stop of one domain. The bit drives a request pin to that
domain's clock control, and ``STOP_STATUS`` (and ``stop_ack``) shows the domain's stopped
level through a two-flop synchronizer. The handshake is four-phase: the request rises, stopped
rises when the domain is stopped, the request falls to restart it, and stopped falls when the
domain runs again. The sequence and its timing are specified in *Heze-DEMOD clocking, resets
and clock stop*, section 5.1.

``STOP_REQ`` reads back what was written. The request pin follows the bit, with one
exception. After the pin has fallen it rises again only when the ``STOP_STATUS`` bit reads 0
and the pin has been low for at least 6 pclk cycles, so that a stopped level still on its way
is seen first. A bit set in the meantime waits, and the domain stops once the previous
restart has completed. The chip's clock controller may stop a domain's clock source once its
``stop_ack`` bit is 1, and must run it again before it clears the request.

The stop state is ``STOP_REQ``, the three request pins with their hold-off counts, and the
synchronizers of the stopped levels behind ``STOP_STATUS`` and ``stop_ack``. From release 1.3
it is reset only by a power-up reset, in which ``adc_rst_n``, ``dsp_rst_n``, ``dec_rst_n`` and
``presetn`` are all low at the same time. Any such overlap resets it. A power-up reset holds
the overlap for at least 40 ns before any pin is released, as *Heze-DEMOD integration notes*,
section 4, requires, and a shorter overlap is not allowed (section 8.2). ``presetn`` alone, or
together with one or two of the domain reset pins, leaves the stop state as it is (section 7).
After a power-up reset ``STOP_REQ`` reads 0 and no domain is stopped on request.

``STOP_STATUS`` has no reset value of its own. It reads 0 while all four pins are low, and after
the release each bit shows its domain's stopped level, so it reads 1 for a domain still held at
its pin or in its restart. A domain's stopped level has no reset, so while the domain's pin is
low and its clock has not yet given 7 edges since power-on the bit is unknown, and it reads 1
from 3 pclk cycles after the seventh edge. Software and the chip's clock controller ignore the
bit until then.

A request is cleared only by an APB write of its bit or by a power-up reset. A domain's own reset
pin leaves the request set, so a domain that is reset while stopped stays stopped and restarts
only when its bit is written to 0. With its clock running, the gate passes 2 to 3 edges with
the domain reset asserted during the pin reset, so that its FIFO sides are cleared, then closes. The request belongs to the chip's clock
controller, which may reset a domain while its clock source is off. A pin that cleared the
request would restart that domain as soon as its source ran again, without the controller asking
for it.

5 Soft-symbol link
==================

5.1 Word format
---------------

A word transfers on a rising edge of dec_clk on which ``sym_valid`` and ``sym_ready`` are both
1. While ``sym_valid`` is 1 and ``sym_ready`` is 0, ``sym_data`` and ``sym_first`` hold. The
fields of a word are given in the table below. Each soft symbol is descrambled and carries
8-bit two's complement I and Q, scaled so that a unit-power constellation point has a radius
of 64 LSB (QPSK points at (±45, ±45)).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``sym_data[7:0]``
     - I of ``sym0``, the earlier symbol
   * - ``sym_data[15:8]``
     - Q of ``sym0``
   * - ``sym_data[23:16]``
     - I of ``sym1``, the later symbol
   * - ``sym_data[31:24]``
     - Q of ``sym1``
   * - ``sym_first``
     - ``sym0`` is the first data symbol of a frame

Only data symbols of a frame are sent, in order. Header and pilot symbols are not sent.

5.2 Frames and the output buffer
--------------------------------

Soft symbols are paired into words in the dsp domain and held in an output buffer of 2,048
words (4,096 symbols) against decoder stalls. The buffer passes words on to the dec_clk
domain at up to one word per dsp_clk cycle. The behaviour seen at the link follows these
rules:

- Every frame starts on a word, and the word of its first data symbol has ``sym_first`` = 1.
  No other word has it.
- At each frame start a half-filled word of the previous frame is discarded, so a frame with
  an odd number of data symbols (a frame cut short by a loss of lock) loses its last symbol
  and the next frame is not shifted.
- After a dsp reset, symbols are discarded until the first frame start.
- When a word finds the buffer full, that word and the rest of its frame are dropped, and
  ``DROP_COUNT`` counts one frame. The words of the frame already held are still sent.
- A frame that starts while the buffer is full is dropped whole and counted. So is a frame
  that starts while four frame starts are already held. That needs frames shorter than about
  680 words, which no DVB-S2 or DVB-S2X frame is.
- The next frame that starts with room is sent whole, from its first word.
- A dec stop or reset ends the frame in flight as a leading part, and the link resumes at a
  frame start (section 5.3). ``DROP_COUNT`` does not count such a frame.

A frame is therefore sent whole, sent as a leading part ending where the buffer filled or
where a dec stop or reset cut it, or not at all. The decoder tells a cut frame by a
``sym_first`` that comes early.

5.3 Link across resets and stops
--------------------------------

The link output register is on the ungated dec_clk and outside the dec stop reset. A word
offered when a stop begins stays offered until the decoder takes it, and no new word is
offered until the domain runs again. ``dec_rst_n`` low withdraws ``sym_valid`` at once, and
the word offered is lost.

A completed dec stop or a dec reset clears the symbol FIFO, and its words are lost. The output
buffer then discards the rest of the frame in flight and pushes again from the next frame
start that it holds or receives. The link therefore ends that frame as a leading part and
resumes with ``sym_first`` at a frame start. If the first word of the next frame was among the
words lost, that frame is dropped whole. The frame in flight is cut even when the FIFO was
empty, unless the next word in the output buffer starts a frame. A stop request cleared before
the FIFO is cleared loses nothing.

A reset or stop of dsp_clk loses the words held in the output buffer and in the crossing, and
after it the link resumes at a frame start. No event duplicates a word. The words in flight at
each event are specified in *Heze-DEMOD clocking, resets and clock stop*, section 6.

6 Pass-through bus
==================

``bbf_out`` equals ``bbf_in`` as it was two dec_clk rising edges earlier, whenever dec_clk
runs. The two stages are clocked ahead of the dec stop gate and have no reset, so the latency
stays exactly two cycles through a dec stop, a dec restart and a ``dec_rst_n`` pulse. After
power-up, and after dec_clk has been stopped at its source, ``bbf_out`` is unknown until two
dec_clk edges have passed.

7 presetn alone
===============

``presetn`` resets the pclk domain except for the clock stop state. Every other register returns
to its reset value, and the status registers read 0. A reload of the reset values into the dsp
domain follows on its own (section 4.2). The adc and dec domains hold no configuration. The data
path keeps running through ``presetn``, and only its configuration changes when the reload
completes, about 8 pclk cycles after the release. Transfers made during the reset are refused
(section 3), so ``STOP_REQ`` cannot be written then. The minimum length of ``presetn`` and of
the domain resets is specified in *Heze-DEMOD clocking, resets and clock stop*, section 7.

From release 1.3 the stop state of every domain is kept through ``presetn``. ``STOP_REQ`` and
each request pin keep their values, a domain stopped on request stays stopped with its gate
closed, a stop in progress completes, and a running domain keeps running. ``stop_ack`` shows the
stopped levels during ``presetn`` and after it without a gap. A read of ``STOP_STATUS`` during
``presetn`` is refused and returns 0 (section 3), and the first transfer served after the release
reads ``STOP_STATUS`` or reads or writes ``STOP_REQ`` as before the reset. The
chip's clock controller need not run a stopped clock before it releases ``presetn``. A reload
requested by ``presetn`` while dsp is stopped completes after the dsp restart (section 8.1).

Release 1.2.1 and earlier clear ``STOP_REQ`` and the request pins at ``presetn``, and
``stop_ack`` and ``STOP_STATUS`` read 0 during ``presetn`` and for 2 pclk cycles after its
synchronized release. A domain stopped on request then restarts once its clock runs, so with
those releases the chip's clock controller must run the clock of every stopped domain before it
releases ``presetn``, and must write ``STOP_REQ`` again for a domain that has to stay stopped.

8 Where requests meet
=====================

The outcome wherever two requests meet on one register, handshake or resource is given in the
tables below. Where the order is free, the outcome does not depend on it.

8.1 Registers and handshakes
----------------------------

The cases of the register file, the configuration reload and the status snapshot are given
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write to a configuration register while a reload is pending
     - The register takes the value at once and reads it back. The reload in progress carries
       the copy taken at its start, so the new value reaches the dsp domain with the next
       reload. No transfer stalls.
   * - Write to a configuration register in the pclk cycle in which a reload starts
     - The reload carries the value from before the write. The new value reaches the dsp
       domain with the next reload, which a configuration write does not request by itself.
   * - ``CFG_RELOAD`` written while a reload is pending
     - One more reload is queued and starts when the one in progress completes. Further
       writes before it starts are merged into it. The bit reads 1 until the last completes.
   * - ``CFG_RELOAD`` written, or a dsp reset edge seen, in the cycle in which a queued reload
       starts
     - Merged into the reload that starts, which copies the registers as they are after
       every earlier write.
   * - Reload requested while the dsp domain is stopped or in reset
     - The bit reads 1 while the domain is stopped or in reset, and the dsp copy holds the
       reset values. The reload completes after the domain's release, and the release queues
       one more with the registers as they are then.
   * - dsp reset (pin or stop) during a reload
     - The handshake waits and completes after the release. The release queues one more
       reload.
   * - ``SNAPSHOT`` written while a capture is pending
     - One more capture is queued and taken after the one in progress, so the registers end
       with status from after the second write. A write in the cycle in which a queued
       capture starts is merged into it.
   * - Snapshot requested while the dsp domain is stopped or in reset
     - The previous capture stays readable and ``SNAPSHOT[0]`` reads 1. The capture is taken
       after the domain's release.
   * - dsp reset (pin or stop) during a capture
     - A capture already taken is kept, since the captured status has no reset. Otherwise
       the capture is taken after the release.
   * - Read of a status register in the cycle in which a capture completes
     - The read returns the previous capture. All status registers change on one edge, so
       reads of several of them return one capture when ``SNAPSHOT[0]`` reads 0 before them
       and no ``SNAPSHOT`` write comes between them.
   * - Read of ``CFG_RELOAD``, ``SNAPSHOT`` or ``STOP_STATUS`` as the hardware changes it
     - The read returns the value of the cycle before its access phase (section 3).
   * - ``presetn`` during a reload
     - The reload is abandoned. After the release a reload of the reset values starts once the
       dsp side has dropped its acknowledge.
   * - ``presetn`` during a snapshot
     - The capture is abandoned and the status registers read 0.
   * - APB transfer while a domain is stopped or in reset
     - Served with no wait state. Configuration writes are held for the next reload, and
       status reads return the last capture.
   * - APB transfer while the pclk domain is in reset
     - Refused with ``pslverr`` and ignored (section 3).

8.2 Clock stops and resets
--------------------------

The cases of the stop requests and of the resets that meet them are given in the table
below. *Heze-DEMOD clock stop and restart note* gives the same cases in the order that the
chip's clock controller meets them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Stop requests for two or three domains in one write
     - Each request pin rises in the same pclk cycle, unless a restart of that domain has just
       ended (section 4.4), and each domain follows its own sequence. A peer that is stopped
       counts as acknowledged, so every domain stops. The order in which the ``stop_ack``
       bits rise is free.
   * - Stop requests for two domains in writes a few cycles apart
     - As in one write. Each domain freezes its sides toward the other, and the order in
       which they stop is free.
   * - ``STOP_REQ`` bit written 1 while it is already 1
     - Nothing changes. The stop in progress continues, or the domain stays stopped.
   * - Stop request of a domain written 1 while its ``stop_ack`` is still 1
     - ``STOP_REQ`` reads 1 at once. The pin stays low until the ``stop_ack`` bit has fallen
       and the pin has been low for 6 pclk cycles, then rises (section 4.4).
   * - Stop request cleared before the domain has stopped
     - The domain returns to running with its crossings unchanged, and ``stop_ack`` stays 0
       or falls after a restart, as *Heze-DEMOD clocking, resets and clock stop*, section
       5.2, gives.
   * - dsp stop requested while a reload or a capture is pending
     - The stop does not wait for the handshake. The reload or capture completes after the
       dsp restart, as for a dsp reset above.
   * - A domain's reset pin while that domain stops or is stopped
     - The domain stops, or stays stopped with its gate closed, and leaves only through the
       restart with its 8-cycle reset, once its pin is high and its request is clear.
   * - A peer's reset pin while a domain stops
     - The peer held at its pin counts as acknowledged, so the domain stops.
   * - ``presetn`` alone while a stop is in progress or a domain is stopped
     - ``STOP_REQ`` and the request pin keep their values. The stop completes, or the domain
       stays stopped with its gate closed, and its ``stop_ack`` bit stays 1 through the reset
       (section 7).
   * - ``presetn`` alone while a restart is in progress or a stop waits for its hold-off
     - The restart completes and the ``stop_ack`` bit falls at its end. A request written
       before the reset rises once the hold-off has run out, as without the reset.
   * - ``STOP_REQ`` written as ``presetn`` falls, with edge 1 the first pclk edge after the
       fall
     - A write whose access phase ends at edge 1 takes effect, although ``pslverr`` reads 1.
       One that ends at edge 2 may take effect, and ``STOP_REQ`` then holds either the old or
       the written value. A write that ends at edge 3 or later is refused with no effect. The
       request pins follow ``STOP_REQ`` as usual, so software reads ``STOP_REQ`` after every
       ``presetn``.
   * - ``presetn`` together with one or two domain reset pins
     - The stop state is kept. Each domain whose pin is low runs its pin reset, in which the
       gate passes 2 to 3 edges with the domain reset asserted if its clock runs, then stays
       stopped if its request is set or restarts if it is clear.
   * - Every reset pin low together for at least 40 ns, as at power-up
     - ``STOP_REQ`` and the request pins return to 0, and ``stop_ack`` reads 0 while every
       pin is low. After the release no domain is stopped on request, and each runs once its
       own pin is released. Until then its ``STOP_STATUS`` bit is 1, as for any pin reset,
       once its clock has given 7 edges (section 4.4).
   * - Every reset pin low together for less than 40 ns
     - Not allowed. The stop state is reset at once, or where the overlap is a runt only
       partly reset, so a stopped domain may restart and ``STOP_REQ`` may read any value.
   * - A power-on in which a pin is released before all four have been low together
     - Not allowed. The stop state is never reset, so ``STOP_REQ``, the request pins and
       ``STOP_STATUS`` power up unknown and a domain may stop with no request written.

8.3 Memories and data path
--------------------------

The cases of the SRAMs, the crossing FIFOs and the link are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Segment ring writer and reader in one SRAM in one cycle
     - The writer has port 0, and the reader waits that cycle. No word is lost, and nothing is
       seen at the ports. In service the reader stays 1,000 to 1,600 words behind the writer,
       so the two meet only after a short adc_clk stop or at a low symbol rate.
   * - A read and a write in one output-buffer macro in one cycle
     - The read goes ahead and the write waits one cycle in a two-word holding register.
       Nothing is seen at the link, and no word is lost.
   * - Push and pop of a crossing FIFO close together
     - The order is free. Each side sees the other's pointer through its synchronizer, so a
       word is popped only after its push is complete.
   * - Decoder stall against a full output buffer
     - The frame being written is cut where the buffer filled and counted in
       ``DROP_COUNT``. Its leading part is sent when the decoder resumes, followed by the
       next frame that found room, whole (section 5.2).
   * - ``sym_ready`` high while a dec stop closes the gate
     - The link register runs on the ungated dec_clk, so the word offered is taken on the
       first edge with ``sym_ready`` high, during the stop or after it. It is never sent
       twice, and no new word is offered until dec runs again (section 5.3).
