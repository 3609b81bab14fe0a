.. ----------------------------------------------------------------------------
.. clocking.rst  Clocks, resets, clock stop and crossings
.. ----------------------------------------------------------------------------

==============================================
Heze-DEMOD clocking, resets and clock stop
==============================================

1 Design
========

Heze-DEMOD has four mutually asynchronous clocks. adc_clk, dsp_clk and dec_clk can each be
stopped on an APB request while the others run, and each has its own reset pin. pclk never
stops. Each stopping domain has one ``clock_control``, which runs on the domain's ungated
clock and holds the stop gate, the stop and restart sequencer and the domain reset. Samples
cross from adc_clk to dsp_clk, and soft symbols from dsp_clk to dec_clk, through two
``cdc_fifo`` instances. Every other crossing is a single-bit level through ``sync_2ff``.

The infrastructure contains the units listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Module
     - Instances
     - Function
   * - ``clock_control``
     - ``u_adc_control``, ``u_dsp_control``, ``u_dec_control``
     - Stop gate, stop and restart sequencer, pin and domain resets, FIFO-side freeze and clear
   * - ``cdc_fifo``
     - ``u_sample_fifo`` (40 bits), ``u_symbol_fifo`` (33 bits)
     - 16-entry flop FIFO with Gray pointers, freeze and clear on each side
   * - ``adc_capture``
     - ``u_adc_capture``
     - Input registers of ``adc_data`` ahead of the sample FIFO
   * - ``decoder_link``
     - ``u_decoder_link``
     - Symbol FIFO read side to the ``sym_*`` link
   * - ``bbf_passthrough``
     - ``u_bbf_passthrough``
     - Two flop stages of the 136-bit bus on the ungated dec_clk
   * - ``reset_sync``
     - ``u_pclk_reset``, ``u_stop_reset``, and two in each ``clock_control``
     - Asynchronous assertion, release after two edges

2 Clocks
========

The clocks and the nets that carry them at the top are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 26 38

   * - Clock
     - Frequency
     - Period (ns)
     - Gated net at the top
     - Ungated loads
   * - adc_clk
     - 95 MHz
     - 10.526
     - ``adc_gclk``
     - ``u_adc_control``
   * - dsp_clk
     - 100 MHz
     - 10.000
     - ``dsp_gclk``
     - ``u_dsp_control``
   * - dec_clk
     - 110 MHz
     - 9.091
     - ``dec_gclk``
     - ``u_dec_control``, ``u_decoder_link``, ``u_bbf_passthrough``
   * - pclk
     - 50 MHz
     - 20.000
     - none
     - ``u_pclk_reset``, ``u_stop_reset``, ``u_apb_regs``

The stop gate is the latch-based ``clock_gate`` cell, so its output never glitches. Its
enable is a register of ``clock_control`` on the ungated clock, and its test enable is
``test_mode``.

3 Units
=======

3.1 clock_control
-----------------

The ports of ``clock_control`` are listed in the table below. ``PEERS`` is 1 for adc and
dec and 2 for dsp, whose peer 0 is adc (sample FIFO read side) and peer 1 is dec (symbol FIFO
write side). All outputs except ``gclk``, ``rst_n_out`` and ``pin_rst_n`` are registers or
OR terms of registers on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Ungated domain clock
   * - ``rst_pin_n``
     - in
     - 1
     - The domain's reset pin
   * - ``test_mode``
     - in
     - 1
     - Opens the gate and holds both resets off
   * - ``stop_req``
     - in
     - 1
     - Stop request level from ``apb_regs`` (pclk)
   * - ``gclk``
     - out
     - 1
     - Gated clock of the domain
   * - ``rst_n_out``
     - out
     - 1
     - Domain reset, released from ``gclk``
   * - ``pin_rst_n``
     - out
     - 1
     - Pin reset on ``clk``, asserted asynchronously
   * - ``pin_released``
     - out
     - 1
     - Pin level through ``sync_2ff`` (1 when released)
   * - ``side_freeze``, ``side_clear``
     - out
     - ``PEERS``
     - Freeze and clear of the domain's FIFO side toward each peer
   * - ``quiet``, ``stopped``
     - out
     - 1 each
     - Levels to the peers; ``stopped`` also goes to ``apb_regs``
   * - ``in_reset``
     - out
     - 1
     - The domain is held in reset (used for dsp by ``apb_regs``)
   * - ``ack``
     - out
     - ``PEERS``
     - Freeze acknowledge to each peer
   * - ``peer_quiet``, ``peer_stopped``, ``peer_ack``, ``peer_rst_n``
     - in
     - ``PEERS`` each
     - The same levels from each peer, and the peer's reset pin

The sequencer has six states, listed in the table below, with the values that its
registers take in each.

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 10 10 12 36

   * - State
     - Gate
     - quiet
     - Clear
     - stopped
     - Reset held
     - Leaves when
   * - ``RUN``
     - open
     - 0
     - 0
     - 0
     - no
     - the request is seen
   * - ``QUIET``
     - open
     - 1
     - 0
     - 0
     - no
     - the request falls (to ``RUN``), or 9 cycles have passed and every peer acknowledges
   * - ``CLEAR``
     - open
     - 1
     - 1
     - 0
     - no
     - after one cycle
   * - ``STOPPED``
     - closed
     - 1
     - 1
     - 1
     - yes
     - the request is seen low
   * - ``RESTART``
     - open
     - 1
     - cycles 4 to 7
     - 1
     - cycles 0 to 6
     - after 9 cycles
   * - ``PIN_RESET``
     - held
     - held
     - held
     - held
     - yes
     - the pin reset is released (to ``STOPPED``)

The gate, quiet, clear and stopped registers have no reset. While the synchronized pin is
low they are driven by the pin sequence of section 6, and otherwise by the state. The state
register is reset by the pin through ``u_pin_reset`` to ``PIN_RESET``, in which every one of
those registers keeps its value, so an asynchronous state change never reaches a register
that has no reset. The reset-hold register is cleared by the pin itself and the in-reset
register is set by ``pin_rst_n``, because they reach only the domain reset synchronizer and
pclk. The reset-hold register's input is 0 from the fall of the pin until the restart, so the
release of its clear never meets a change of data.

3.2 cdc_fifo
------------

``cdc_fifo`` holds 16 words of ``WIDTH`` bits in flops. Each side has a 5-bit binary and a
Gray pointer, and the Gray pointer crosses through five ``sync_2ff`` with no reset. Neither
the pointers nor the storage are on any reset. A side that is frozen takes no push or pop and
holds its pointers. A side that is cleared sets its pointers to zero at its next edge. A word
is written when ``push_valid`` and ``push_ready`` are 1 at a write edge, and read when
``pop_valid`` and ``pop_ready`` are 1 at a read edge, with ``rdata`` the word at the read
pointer. ``push_ready`` is low when the FIFO is full or the write side is frozen, and
``pop_valid`` is low when it is empty or the read side is frozen.

3.3 adc_capture, decoder_link and bbf_passthrough
-------------------------------------------------

``adc_capture`` registers ``adc_data`` on ``adc_gclk`` every cycle and offers it to the
sample FIFO when the adc side is not frozen. It has no reset. The converter cannot wait, so a
sample that meets a full or frozen FIFO is dropped; the dsp side reads faster than the adc
side writes.

``decoder_link`` pops the symbol FIFO into an output register on the ungated dec_clk. A word
is loaded when the FIFO offers one and the register is empty or its word is being taken.
The register is outside the stop reset, so a word offered when a dec or dsp stop begins stays
offered until the decoder takes it, and the frozen FIFO offers no new word after quiet. The
dec pin reset takes ``sym_valid`` low at once, and the synchronized pin empties the register.

``bbf_passthrough`` has two flop stages on the ungated dec_clk and no reset, so ``bbf_out``
follows ``bbf_in`` by exactly two dec_clk cycles whenever dec_clk runs, through a dec stop,
a dec restart and a ``dec_rst_n`` pulse.

4 Reset tree
============

Every domain reset is asserted asynchronously and released synchronously. The resets of
each domain are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 46

   * - Domain
     - Pin
     - Synchronizer (clock)
     - Loads
   * - adc
     - ``adc_rst_n``
     - ``u_adc_control.u_pin_reset`` (adc_clk)
     - Sequencer state, stop request synchronizer
   * - adc
     - ``adc_rst_n``
     - ``u_adc_control.u_domain_reset`` (``adc_gclk``)
     - None in this design; its release marks the adc release
   * - dsp
     - ``dsp_rst_n``
     - ``u_dsp_control.u_pin_reset`` (dsp_clk)
     - Sequencer state, stop request synchronizer
   * - dsp
     - ``dsp_rst_n``
     - ``u_dsp_control.u_domain_reset`` (``dsp_gclk``)
     - Every dsp unit, ``config_shadow`` and ``status_snapshot`` (about 14,000 flops)
   * - dec
     - ``dec_rst_n``
     - ``u_dec_control.u_pin_reset`` (dec_clk)
     - Sequencer state, stop request synchronizer, ``sym_valid``
   * - dec
     - ``dec_rst_n``
     - ``u_dec_control.u_domain_reset`` (``dec_gclk``)
     - None in this design; its release marks the dec release
   * - pclk
     - ``presetn``
     - ``u_pclk_reset`` (pclk)
     - ``apb_regs`` except the stop state
   * - pclk
     - All four pins together
     - ``u_stop_reset`` (pclk)
     - Stop state of ``apb_regs`` (section 4.1)

The domain reset synchronizer takes the sequencer's reset-hold register, which the pin clears
at once and a stop takes low, so that both assert the domain reset. A pin pulse too short for
the pin synchronizer therefore still holds the domain in reset until the restart stretch
ends. It is clocked from the gated tree, as its loads
are, so that removal at the fast corner does not depend on the root-to-sink insertion. The
FIFO sides, the gate enable, the ``adc_capture`` registers and the link output register are
outside the domain reset and stop through the synchronized pin instead.

4.1 Stop state reset
--------------------

From release 1.3 the stop state of ``apb_regs`` has a reset of its own, ``stop_rst_n``, from
``u_stop_reset``. The input of that synchronizer is the OR of ``adc_rst_n``, ``dsp_rst_n``,
``dec_rst_n`` and ``presetn``, so it is asserted only while all four pins are low, as at
power-up, and released on pclk two edges after the first pin rises. The stop state consists of
the registers in the table below. Every other register of ``apb_regs`` stays on
``pclk_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Register
     - Flops
     - Function
   * - ``stop_register``
     - 3
     - ``STOP_REQ``
   * - ``stop_req``
     - 3
     - Request pins to the three ``clock_control``
   * - ``stop_holdoff``
     - 9
     - Hold-off count of each request pin, reset value 6
   * - ``g_sync_stopped[0..2].u_sync_stopped``
     - 6
     - Synchronizers of the stopped levels, ``STOP_STATUS`` and ``stop_ack``
   * - ``stop_writable``
     - 1
     - Write enable of ``STOP_REQ``, a copy of ``pclk_rst_n`` one pclk edge later. It has no
       reset and is not counted among the 21 flops below.

The OR is one positive-unate function in which each pin enters once, so its output cannot fall
while any pin stays high, whatever the other pins do. It falls only when all four are low, and
because ``u_stop_reset`` clears at once, any overlap of the four pins resets the stop state,
however short. An overlap shorter than the 2 pclk cycles of section 7 is not allowed, since a
runt at the 21 clear pins may reset only some of them. The reset is released from the second flop of
``u_stop_reset`` on pclk, so the recovery and removal of the 21 flops are timed on pclk as
those on ``pclk_rst_n`` are, and the paths from the pins through the OR to the synchronizer are
bounded like every other reset pin path. Scan shift holds ``stop_rst_n`` high, as it holds
``pclk_rst_n``.

The write enable of ``STOP_REQ`` does not use ``alive``, which ``presetn`` clears at once and
which would change the data input of ``stop_register`` without regard to pclk. It uses
``stop_writable`` instead, a flop on pclk whose input is ``pclk_rst_n``. That flop sees the
fall of ``pclk_rst_n`` on a pclk edge, and ``stop_register`` behind it is the second stage, so
the request pins and hold-off counts only ever see a settled ``STOP_REQ``. On the release
``stop_writable`` rises at the same edge as ``alive``, because both follow ``pclk_rst_n`` by one
edge, so the first write served after ``presetn`` lands as before. It has no reset, because
after a power-up reset in which ``presetn`` rises first, ``stop_rst_n`` may be released one
edge after ``pclk_rst_n``, and a flop on it would then miss the first write. Its value is known
from the first pclk edge of the power-up reset, while ``stop_rst_n`` still holds the stop state.

A ``STOP_REQ`` write that meets the fall of ``presetn`` therefore has the outcome given in the
table below, with edge 1 the first pclk edge after the fall. No other input of the stop state
comes from a register on ``pclk_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Last edge of the access phase
     - Outcome
   * - Before edge 1
     - Served as usual.
   * - Edge 1
     - ``pslverr`` reads 1, because ``alive`` has fallen, but the write takes effect.
   * - Edge 2
     - ``pslverr`` reads 1. The write takes effect only if ``presetn`` fell within the setup
       time of edge 1, so ``STOP_REQ`` holds the old or the written value.
   * - Edge 3 and later
     - Refused, with no effect, until the first transfer served after the release.

Because the request pins and the hold-off counts are kept, ``presetn`` alone changes nothing in
any ``clock_control``. While ``presetn`` is low no write reaches ``STOP_REQ``, but the request
logic keeps running on pclk, so a request pin that was due to rise after its hold-off rises as
it would have without the reset.

In release 1.2.1 and earlier the stop state is on ``pclk_rst_n`` with the rest of
``apb_regs``, so ``presetn`` clears every request and holds ``stop_ack`` at 0.

5 Stop and restart
==================

5.1 Sequence
------------

A domain D is stopped when its ``STOP_REQ`` bit is written to 1, and restarted when the bit
is written to 0, as the interface specification describes. The sequence is given in the
table below. Cycle numbers count D's own rising edges from the last edge before the request
pin changes, and the second figure is the latest case of the synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - D edge
     - Event
   * - 0
     - The request pin rises on a pclk edge.
   * - 3 to 4
     - D sees the request and enters ``QUIET``.
   * - 4 to 5
     - ``quiet`` rises and D's own FIFO sides freeze. The word in hand is the one at that
       edge, since a push or pop completes within one cycle.
   * - peer
     - Each peer sees ``quiet`` within 3 of its cycles, freezes its side toward D at once
       and raises ``ack`` one cycle later. D sees the acknowledge 2 to 3 of its cycles after
       that.
   * - 13 to 14
     - D enters ``CLEAR`` if every peer acknowledges. A peer that is stopped, or in reset
       (whose ``stopped`` is then 1), counts as acknowledged.
   * - 15 to 16
     - D's FIFO sides are cleared on this gated edge, which is the last one. The gate
       closes, the domain reset is asserted and ``stopped`` rises.
   * - peer
     - Each peer sees ``stopped`` within 3 of its cycles, clears its side toward D and stays
       frozen.
   * - pclk
     - ``stop_ack`` rises 2 to 3 pclk cycles after ``stopped``. The source of D may now stop.

D trusts an acknowledge only from the ninth cycle after ``quiet`` rises. That is the longest
time for a peer to see ``quiet`` and for its answer to come back (3 of D's cycles and 4 of the
slowest peer's, 7.6 of D's cycles at most), so an acknowledge or a ``stopped`` level still in
flight from before the request is never taken for a new one. With every clock running the
request to ``stopped`` time is 16 of D's cycles in the tests below.

``stop_ack`` of a stop requested with every clock running therefore rises no sooner than
floor(14 D / 20 ns) + 3 pclk cycles after the edge that completes the ``STOP_REQ`` write,
with D the own period. The request pin rises one pclk cycle after that edge, ``stopped``
rises on D's 15th edge after the pin, and two pclk flops follow. This gives 10 cycles for adc
and dsp and 9 for dec, and every peer's clock must give three edges (the two synchronizer
flops and the acknowledge register) between the write and ``stop_ack``.

To restart, the clock controller runs the source of D again and clears the request. The
restart is given in the table below, with cycles counted as before from the fall of the
request pin.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - D edge
     - Event
   * - 3 to 4
     - D sees the request low and enters ``RESTART``.
   * - 5 to 6
     - First gated edge. The domain reset stays asserted.
   * - 9 to 12
     - D's FIFO sides are cleared once more, one edge later in the latest case. Every peer
       is frozen then, because ``stopped`` has been high for at least 6 of D's cycles.
   * - 13 to 14
     - Release. ``rst_n_out`` rises after this edge, which is the ninth gated edge with the
       reset asserted, so the domain is held in reset for 8 of its cycles with the clock
       running. ``quiet`` and ``stopped`` fall and D's sides unfreeze at the same edge.
   * - peer
     - Each peer sees ``stopped`` low within 3 of its cycles and unfreezes.
   * - pclk
     - ``stop_ack`` falls 2 to 3 pclk cycles after ``stopped``.

Every FIFO of D is empty at the release. A FIFO of D accepts its first word at most 10 of D's
cycles after the release in the tests below, against a limit of 32, when the peers and (for
dec) the adc domain run and D is not asked to stop again. For dec, the symbol FIFO takes its
first word when the output buffer reaches the next frame start (*Heze-DEMOD interface
specification*, section 5.3).

5.2 Requests that meet
----------------------

The outcome of a request that meets another event is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Request cleared in ``QUIET`` (before step 4)
     - D returns to ``RUN``. ``quiet`` falls, D and its peers unfreeze with their pointers
       unchanged, and no word is lost.
   * - Request cleared in ``CLEAR``
     - D completes the stop and restarts at once through ``RESTART``.
   * - Request set again in ``RESTART``
     - D completes the restart, then stops again through the whole sequence.
   * - Request set again 40 ns after it was cleared
     - As the two cases above, depending on the state that the clear met. ``apb_regs``
       holds a new rise of the pin until ``STOP_STATUS`` reads 0.
   * - A peer is stopped, with its source off or not
     - The peer's ``stopped`` acknowledges, so D stops. D keeps its side toward the peer
       frozen until the peer is released.
   * - A peer is held at its reset pin
     - The peer's ``stopped`` is 1 from 7 of its cycles after its pin falls, and acknowledges.
   * - Two or three domains stop at once
     - Each acknowledges the other's ``quiet`` and each stops. Each restarts on its own, and
       a side stays frozen until both of its domains are released.
   * - ``sym_ready`` held low
     - The stop does not depend on the decoder. A word offered on the link stays offered
       through the stop.
   * - D's pin pulsed while D is stopped with its source off
     - Nothing moves without a clock. When the source runs again, D is in ``STOPPED``
       with its gate closed and passes through ``RESTART`` when the request is low.
   * - ``presetn`` alone in any phase of a stop or a restart of D
     - From release 1.3 D does not see it. The request pin keeps its level, so the stop or
       restart runs on as without the reset (section 4.1).

6 Reset of one domain alone
===========================

A reset of D by its pin, with every clock running, follows the table below. Cycles count D's
edges from the last edge before the pin falls.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - D edge
     - Event
   * - 0
     - The pin falls. The domain reset and ``pin_rst_n`` are asserted at once, and for dec
       ``sym_valid`` falls.
   * - peer
     - Each peer sees the pin through ``sync_2ff`` and freezes its side toward D within 3 of
       its cycles.
   * - 3 to 4
     - ``quiet`` rises and D's own sides freeze. ``adc_capture`` stops offering samples.
   * - 6 to 7
     - D's sides are cleared on this gated edge, the last one. The gate closes (it is opened
       for the clear if it was closed) and ``stopped`` rises.
   * - peer
     - Each peer sees ``stopped``, clears its side toward D and stays frozen.
   * - pin rise + 15 to 16
     - After the pin rises, D passes ``STOPPED`` and ``RESTART`` as in section 5.1 and is
       released. The peers unfreeze when they see ``stopped`` low.

Words in flight are lost and never duplicated or corrupted. The words lost at each reset are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Words lost
   * - ``adc_rst_n``
     - The samples in the sample FIFO, and those at the adc port from 3 to 4 adc cycles after
       the pin falls until the release. dsp keeps running on what it holds.
   * - ``dsp_rst_n``
     - The samples in the sample FIFO, every symbol in the dsp units and the output buffer,
       and the words in the symbol FIFO. A word already offered on the link stays offered.
       The adc side drops samples until the dsp release.
   * - ``dec_rst_n``
     - The words in the symbol FIFO and the word offered on the link. Once the FIFO's write
       side is cleared, the output buffer discards the rest of the frame in flight, holds its
       other words, and drops frames if it fills, until the dec release. The link then
       resumes at a frame start (*Heze-DEMOD interface specification*, section 5.3). A dec
       stop loses the same words except the word offered, which stays offered.
   * - ``presetn``
     - No data. From release 1.3 the stop requests are kept, so a stopped domain stays stopped
       (section 4.1).

While a domain is held at its pin, its ``stopped`` level reads 1 in ``STOP_STATUS`` and
``stop_ack``, from 7 of its cycles after the pin falls until its release. ``stopped`` has no
reset, so a domain whose clock has not yet given 7 edges with its pin low since power-on has
an unknown level, and its bit is unknown until 3 pclk cycles after the seventh edge. While all
four pins are low, ``stop_ack`` reads 0 for every domain, because ``u_stop_reset`` clears the
stopped synchronizers. No port accepts a
transfer while the logic behind it is in reset. ``sym_valid`` falls with ``dec_rst_n``. The
sample FIFO takes no sample from the third or fourth adc edge after ``adc_rst_n`` falls, and
the samples written before that are cleared at the sixth or seventh edge. A word that the link
register loads in those first dec cycles is never offered and is cleared too.

7 Reset lengths
===============

A reset pin must stay low until every peer has seen D's ``stopped`` rise, so that each peer
stays frozen without a gap from the pin's fall to D's release. ``stopped`` rises at most 7 of
D's cycles after the pin falls. A peer sees it at most 3 of its cycles later, and sees the
pin rise no sooner than 2 of its cycles after the rise. The pin length L must therefore meet
L + 2 P >= 7 D + 3 P, that is L >= 7 D + P, with D the own period and P the slowest peer's.
The specified minimum is 10 of the domain's own cycles, which covers this with every clock at
its nominal period. The minimum lengths are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 26 20 38

   * - Pin
     - 7 D + P (ns)
     - Minimum
     - Release after the rise
   * - ``adc_rst_n``
     - 73.7 + 10.0 = 83.7
     - 10 adc_clk cycles, 105.3 ns
     - 15 to 16 adc_clk cycles
   * - ``dsp_rst_n``
     - 70.0 + 10.5 = 80.5
     - 10 dsp_clk cycles, 100.0 ns
     - 15 to 16 dsp_clk cycles
   * - ``dec_rst_n``
     - 63.6 + 10.0 = 73.6
     - 10 dec_clk cycles, 90.9 ns
     - 15 to 16 dec_clk cycles
   * - ``presetn``
     - none
     - 2 pclk cycles, 40.0 ns
     - 2 pclk cycles
   * - All four pins together
     - none
     - 2 pclk cycles of overlap, 40.0 ns
     - Stop state 2 pclk cycles after the first pin rises

From release 1.3 the stop state is reset only when all four pins overlap, and any overlap
resets it (section 4.1). A power-up reset holds the overlap for at least 2 pclk cycles with pclk
running, the minimum of ``presetn``. A shorter overlap is not allowed, because a runt at the
clear pins may leave the stop state partly reset, and outside power-up the four pins must never
be low together. At power-on the overlap must come before any pin is released. Without it the
stop state is never reset, so ``STOP_REQ`` and the request pins power up unknown and a domain
may stop with no request written. The other lengths do not change. ``presetn`` alone no longer
clears a request, so no stopped clock has to run around it.

The dsp domain stays in reset for at least 22 dsp_clk cycles after its pin falls (220 ns),
which ``apb_regs`` sees through its synchronizer and answers with a reload. ``presetn``
clears no handshake that it must wait for, because the reload request waits for the dsp
acknowledge to fall before it rises again.

A pulse shorter than the minimum, even one that the pin synchronizer misses, still resets the
domain through ``PIN_RESET``, ``STOPPED`` and ``RESTART``. The peers then freeze on D's
``stopped`` and D clears its sides during ``RESTART``, so no word is duplicated or corrupted.
In that case ``stopped`` rises before D's sides are cleared, and a peer that missed the pin
may have moved words that are then lost. Such pulses are tested, but only the minimum lengths
are specified.

8 Crossings
===========

Every crossing of the design is listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - From, to
     - Scheme
   * - Samples
     - adc, dsp
     - ``u_sample_fifo``, Gray pointers through ``sync_2ff``
   * - Soft symbols
     - dsp, dec
     - ``u_symbol_fifo``, Gray pointers through ``sync_2ff``
   * - ``stop_req[2:0]``
     - pclk, each domain
     - ``sync_2ff`` in ``clock_control``, reset value 1 so that a domain coming out of a
       pin reset stays stopped until it sees the real level
   * - ``quiet``, ``stopped``, ``ack``
     - each domain, its peers
     - ``sync_2ff`` in the peer's ``clock_control``
   * - Reset pins
     - pin, own domain and peers
     - ``reset_sync`` in the own domain, ``sync_2ff`` in each peer
   * - ``stopped`` and dsp ``in_reset``
     - each domain, pclk
     - ``sync_2ff`` in ``apb_regs``, those of ``stopped`` on ``stop_rst_n`` from release 1.3
   * - Configuration and status
     - pclk and dsp
     - Reload and snapshot handshakes of ``apb_regs``, described in the interface
       specification

9 Probe names
=============

The stop and restart acceptance test probes the names in the table below, under the
instance of ``heze_demod``. They are kept stable. A push or pop counts at the rising edge of
the gated clock of its side.

.. list-table::
   :header-rows: 1
   :widths: 42 16 42

   * - Name
     - Clock
     - Meaning
   * - ``u_sample_fifo.push``, ``u_sample_fifo.wdata``
     - ``adc_gclk``
     - Sample word written
   * - ``u_sample_fifo.pop``, ``u_sample_fifo.rdata``
     - ``dsp_gclk``
     - Sample word read
   * - ``u_sample_fifo.wclear``, ``u_sample_fifo.rclear``
     - ``adc_gclk``, ``dsp_gclk``
     - Side cleared at this edge
   * - ``u_symbol_fifo.push``, ``u_symbol_fifo.wdata``
     - ``dsp_gclk``
     - Symbol word written
   * - ``u_symbol_fifo.pop``, ``u_symbol_fifo.rdata``
     - ``dec_gclk``
     - Symbol word read
   * - ``u_symbol_fifo.wclear``, ``u_symbol_fifo.rclear``
     - ``dsp_gclk``, ``dec_gclk``
     - Side cleared at this edge
   * - ``u_adc_control.rst_n_out``, ``u_dsp_control.rst_n_out``, ``u_dec_control.rst_n_out``
     - gated clock
     - Domain reset, low from the pin's fall at once, released on the rising edge
   * - ``u_adc_control.stopped``, ``u_dsp_control.stopped``, ``u_dec_control.stopped``
     - own clock
     - Domain stopped
   * - ``adc_gclk``, ``dsp_gclk``, ``dec_gclk``
     - none
     - Gated clocks
   * - ``u_apb_regs.stop_req``
     - pclk
     - Request pins of adc (bit 0), dsp (bit 1) and dec (bit 2)

10 Scan shift
=============

With ``test_mode`` at 1 every gate is open, both reset synchronizers of each
``clock_control``, ``u_pclk_reset`` and ``u_stop_reset`` hold their outputs high, and the SRAM wrappers
deselect their macros. The sequencers and FIFOs then shift like any other flops.

11 Verification
===============

Each unit test prints ``BENCH PASS`` or ``BENCH FAIL`` and runs in the simulator and in
Verilator (``--binary --timing``, started with ``+verilator+rand+reset+2``). The tests are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - Checks
   * - ``tests/unit/cdc_fifo_tb.sv``
     - Random clock ratios and traffic, 40 rounds of freeze alone or freeze and clear in
       either order, every word read in order exactly once since the last clear, fill of
       exactly 16, no push or pop while frozen
   * - ``tests/unit/clock_control_tb.sv``
     - Three domains with both FIFOs, a counter on the samples and the decoder link. Power-on
       with pins released in random order, 18 stops per domain (half with the source off,
       some with the pin pulsed while off), the request cleared after 1 to 12 pclk cycles,
       set, clear and set 40 ns apart, the request raised again after an acknowledge, a
       stop with each peer held in reset, with a peer stopped with its source off and with
       ``sym_ready`` low, two and three domains at once, each reset alone and all together
       at minimum length, pin pulses from 2 ns to just under the minimum, a reset during a
       stop, and scan shift. From release 1.3 also a request held through the domain's own
       pin reset, and every pin low while the requests fall
   * - ``tests/unit/decoder_link_tb.sv``
     - dec stops with ``sym_ready`` low, the held word taken during or after the stop, dsp
       stops with ``sym_ready`` low, dec and dsp pin resets. No word repeated, withdrawn,
       changed or skipped without a clear, and none loaded after quiet or in reset
   * - ``tests/stop_restart/stop_restart_tb.sv``
     - The acceptance test at the top level: 20 stop and restart events per clock at random
       phases, then directed events. One dsp, 6 dec and 24 adc pin pulses of 0.5 to 4 ns,
       stops of dsp while adc and dec are stopped and of adc and dec while dsp is stopped, and
       each pin pulsed at its minimum length in a stop. Both FIFOs against a scoreboard at
       the probes of section 9, every stop acknowledge against its earliest pclk edge
       (section 5.1), the domain reset 10 ps after every pin fall, and a first accept within
       32 cycles of every release. From release 1.3 also the ``presetn`` events of section 11.2
   * - ``tests/unit/apb_regs_tb.sv``
     - From release 1.3, the ``presetn`` events of section 11.2 against stand-ins of the three
       ``clock_control``
   * - ``tb/heze_demod_tb.sv``, run ``stops``
     - At the ports only. Besides the stops of the bench's own description, a dsp stop alone
       and one while adc and dec are stopped against the earliest acknowledge, and an adc stop
       with dsp_clk slowed to 5 MHz, whose acknowledge must follow three dsp_clk edges. From
       release 1.3 ``presetn`` in a dec stop leaves dec stopped until its bit is written 0

In ``clock_control_tb`` every pushed and popped word of both FIFOs is checked against a
scoreboard that is emptied at each clear, every release is checked for empty FIFOs and a
first accept within 32 cycles, and every stop for cleared pointers, a closed gate and the
stretch of exactly 9 gated edges. Results over eight seeds are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Result
   * - ``cdc_fifo_tb``
     - PASS, 1,460 to 2,030 words per run
   * - ``clock_control_tb``
     - PASS, 4,240 to 4,370 link words and 23 adc, 26 dsp and 24 dec stops per run
   * - ``decoder_link_tb``
     - PASS, about 1,070 link words, 10 words held across a stop per run
   * - Request to ``stopped``
     - 16 cycles for each domain
   * - Release to first accept
     - 3 adc, 7 dsp, 5 dec cycles at most

Each check was seen to fail on a seeded fault: a side that ignores its peer's hold, a peer
that does not clear on ``stopped``, a gate left open in ``STOPPED``, a short stretch, an
acknowledge that ignores ``stopped``, no clear during ``RESTART``, an unqualified
``sym_valid``, a link that overwrites its word, and a FIFO without freeze or with a binary
pointer.

11.1 Faults of the sequencer
----------------------------

Faults of the waits and resets of ``clock_control``, and the two mutants of the same logic
that survived the last sign-off, are kept as patches in ``tests/faults/``, with the four faults
of the stop state that is kept through ``presetn``. Each is caught by the test given in the table below, and each test passes without it. The acceptance
test figures are for seed 1, and ``tests/ci.sh`` applies every patch in its
``acceptance-fault`` and ``bench-fault`` steps.

.. list-table::
   :header-rows: 1
   :widths: 24 30 16 30

   * - Patch
     - Change
     - Caught by
     - Failure
   * - ``ack_at_once``
     - Every domain leaves ``QUIET`` on the first acknowledge, without the 9-cycle wait
     - Acceptance test
     - 69 errors, one for every stop: dec acknowledged 7 or 8 pclk cycles after the write,
       earliest 9
   * - ``mutant06_dsp_ack_wait``
     - Sign-off mutant 6, the same for dsp alone (line 144 stuck at 1 in
       ``u_dsp_control``)
     - Bench, ``stops``
     - dsp acknowledged after 8 pclk cycles, and after 5 with adc and dec stopped,
       earliest 10
   * - ``mutant27_adc_ack_sync``
     - Sign-off mutant 27, adc takes the dsp acknowledge as always 1
       (``u_adc_control.g_peer[0].u_ack_sync.stage1`` stuck at 1)
     - Bench, ``stops``
     - adc acknowledged after one dsp_clk edge with dsp_clk at 5 MHz
   * - ``clear_at_pin``
     - D's sides are cleared while its pin reset is asserted, from the pin's fall
     - Acceptance test, unit test
     - 104 errors from the first short pulse on: words in flight and stale words popped by dec
       and dsp
   * - ``clear_at_synchronized_pin``
     - D's sides are cleared from the first cycle in which its synchronized pin is low
     - Acceptance test, unit test
     - 2 to 8 errors over seeds 1 to 8 at the short adc pulses: words in flight popped by dsp
       after the adc side was cleared
   * - ``hold_without_pin``
     - The reset-hold register has no clear from the pin
     - Acceptance test
     - 31 errors, one for every short pulse: the domain reset not asserted 10 ps after the
       fall (34 with the ``presetn`` events of release 1.3)
   * - ``presetn_clears_stop``
     - From release 1.3, the whole stop state on ``pclk_rst_n`` again, as in release 1.2.1
     - Acceptance test
     - 347 errors: ``STOP_REQ`` read 0 in the first transfer after ``presetn``, and the
       domain restarted
   * - ``stop_ack_on_presetn``
     - From release 1.3, the stopped synchronizers alone on ``pclk_rst_n``
     - Acceptance test
     - 282 errors: ``stop_ack`` 0 during ``presetn`` while the domain is stopped
   * - ``pins_on_presetn``
     - From release 1.3, the request pins and hold-off counts alone on ``pclk_rst_n``
     - Acceptance test
     - 70 errors: a request pin fell with its ``STOP_REQ`` bit still 1, and the domain
       restarted across ``presetn``
   * - ``stop_write_on_alive``
     - From release 1.3, the ``STOP_REQ`` write enable on ``alive`` again, in place of
       ``stop_writable``
     - Acceptance test
     - 6 errors, one for each write whose access phase ends at the first pclk edge after
       the fall of ``presetn``: the write did not take effect

Five of these patches change nothing in the data at the ports, so the tests catch them
through timing or the probes of section 9. The reasons are given below, because they also
bound what any port test can see.

The acknowledge wait and the acknowledge itself guard against two levels that reach a peer
through separate synchronizers in the wrong order. In zero-delay simulation that cannot
happen. D clears its sides at least two of its edges after ``quiet`` rises, and the peer
takes both ``quiet`` and D's pointers through two flops on its own clock, so it sees
``quiet`` no later than the moved pointer and is frozen when the pointer arrives. A peer that
is stopped or held at its pin is frozen already. The data therefore never depends on the
wait or the acknowledge, and ``ack_at_once``, mutant 6 and mutant 27 show at the ports only in
the time of ``stop_ack``. Both tests check that time against the earliest pclk edge of section
5.1, which the design meets exactly. Trusting the acknowledge at once makes each stop 3 to 5
of D's cycles shorter with every clock running, and 9 cycles shorter when the peers are
stopped. Mutant 27 changes nothing while dsp_clk runs at 100 MHz, because the dsp
acknowledge reaches adc within 5 adc cycles of ``quiet``, before the wait ends. It shows only
when three dsp_clk periods exceed about six adc_clk periods, so the bench slows dsp_clk to
5 MHz for one adc stop. That frequency is not a specified operating point. It stands for a
peer whose answer is late, which the sequencer must wait for at any frequency.

Clearing D's sides from the pin's fall (``clear_at_pin``) moves D's pointers one edge before
``quiet`` rises when the pulse is too short for the peer's pin synchronizer. The peer then sees
a moved pointer while it runs and pops stale words, which for a dsp pulse reach
``sym_data``. Clearing from the synchronized pin (``clear_at_synchronized_pin``) moves the
pointers at least one edge after ``quiet`` rises, so the peer is frozen before it sees them. The words
that the peer pops between the clear and its freeze are the words in flight, which it pops in
the design as well, and the ports see the same data. The acceptance test catches this form
because its scoreboard allows no pop of a word written before the last clear of the write
side, which is the rule that a side is cleared only when its far side is frozen.

Without the pin's clear of the reset hold (``hold_without_pin``) the domain reset follows the
pin at the next edge of D's clock instead of at once, because the pin clears the sequencer to
``PIN_RESET``, which takes the hold low on that edge. Only the dsp domain reset has loads. The
dsp units then see one more edge out of reset, which can move one more symbol into the symbol
FIFO or take one more sample. Those words are in flight at a reset, so the link still carries
a whole prefix of the model's stream, and no port check can tell the fault from a pin that
fell one cycle later. The acceptance test therefore checks ``rst_n_out`` at the probe, 10 ps
after every pin fall.

11.2 presetn and the stop state
-------------------------------

From release 1.3 the acceptance test and the ``apb_regs`` unit test pulse ``presetn`` alone
in each phase of a stop and of a restart of each domain: as the request pin rises, in
``QUIET`` and ``CLEAR``, while stopped (in the acceptance test also with the source off), in
``RESTART``, and with a new request waiting for its hold-off. The acceptance test also pulses
it with dsp stopped and with every domain running in traffic. Both tests pulse ``presetn``
together with each domain's pin, stopped and running, and end with a power-up reset, in which
every pin falls and rises in random order while every domain is stopped on request. The first
transfer after every ``presetn`` has its setup phase on the third pclk edge after ``presetn``
rises, the first that takes one.

The acceptance test also writes one domain's ``STOP_REQ`` bit, to 1 while the domain runs and
to 0 while it is stopped, with ``presetn`` falling at a random point of each of the five pclk
cycles from the one that ends three edges before the write's last edge to the one just after it. It checks
``pslverr``, the value of ``STOP_REQ`` against the table of section 4.1, the first read after
the release and the domain's ``stop_ack``. A fall within a flop's setup time is not simulated,
so the second edge gives the old value in every run.

In every pclk cycle outside a power-up reset both tests check that no request pin falls while
its ``STOP_REQ`` bit is 1, and that ``stop_ack`` equals each domain's stopped level once that
level has held for six pclk edges in the acceptance test and four in the unit test. After each
``presetn`` they check ``STOP_REQ``, that a stopped domain stayed stopped and a running one
running, and after the power-up reset that the pins and APB outputs are known, ``STOP_REQ``
reads 0 and every domain runs. The results are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - Result
   * - Acceptance test, seeds 1 to 3
     - PASS, 84 ``presetn`` pulses and about 54,300 stop state checks per seed, first accept
       at most 10 adc, 3 dsp and 8 dec cycles after a release
   * - ``apb_regs`` unit test, both simulators
     - PASS, 15,000 to 17,000 stop state checks
   * - The same two tests on the release 1.2.1 RTL
     - FAIL, at the first ``presetn`` in a stop
   * - Four-state reset check, power-on without the four-pin overlap
     - PASS, ``STOP_REQ`` reads 0x0000000X and the request pins xxx as specified. On the
       release 1.2.1 RTL it fails, since every value is known there.

12 Synthesis
============

The units were synthesized alone for the ss corner at 1.60 V and 100 C with a 9.0 ns clock.
The results are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Unit
     - Cells
     - Flops
     - Slack (ns)
   * - ``clock_control`` (1 peer)
     - 88
     - 33
     - 3.61
   * - ``clock_control`` (2 peers)
     - 100
     - 42
     - 3.62
   * - ``cdc_fifo`` (40 bits)
     - 1,992
     - 680
     - 2.28
   * - ``cdc_fifo`` (33 bits)
     - 1,687
     - 568
     - 2.77

An equivalence check proved the netlists of ``clock_control`` (1 peer) and ``cdc_fifo`` (40
bits) equal to the RTL, with registers matched freely. The FIFO check has two clocks, so
glitches and crossings are not part of it. A four-state simulation of the top shows every
``clock_control`` register, both FIFOs' pointers, ``sym_valid`` and ``stop_ack`` known once
the pins have been low for 110 ns with the clocks running, and every domain released within
300 ns of the pins' release.
