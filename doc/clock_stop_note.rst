.. ----------------------------------------------------------------------------
.. clock_stop_note.rst  Stop and restart steps for the chip clock controller
.. ----------------------------------------------------------------------------

======================================
Heze-DEMOD clock stop and restart note
======================================

1 Design
========

Heze-DEMOD can stop adc_clk, dsp_clk or dec_clk while the other clocks run. The chip's clock
controller asks for the stop of a domain D over APB and waits for D's ``stop_ack`` bit. The
block then has closed its own glitch-free gate, so D sees no edge after the acknowledge, and
the controller may stop D's clock at its source. pclk runs throughout. The register and pins
that the controller uses are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Register or pin
     - Use
   * - ``STOP_REQ`` (0x030)
     - Bit 0 adc, bit 1 dsp, bit 2 dec. 1 requests the stop, 0 the restart.
   * - ``STOP_STATUS`` (0x034), ``stop_ack[2:0]``
     - The same three bits, 1 while the domain is stopped or held at its reset pin, and 0
       while all four reset pins are low (section 3)
   * - ``presetn``
     - APB and register reset, active low. From release 1.3 it leaves ``STOP_REQ``, the
       request pins and ``stop_ack`` as they are.

2 Stop and restart
==================

The controller stops and restarts D with the steps in the table below. The cycle counts are
those of the RTL with every clock at its nominal period. The last column names the tests
that check each step: the stop and restart acceptance test, the top-level testbench runs
(``+test=NAME``) and the unit tests under ``tests/unit``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Step
     - Controller
     - Block and ``stop_ack`` bit D
     - Covered by
   * - 1
     - Reads ``STOP_REQ`` and writes it back with bit D set, so the other bits keep their
       values.
     - Bit D reads 0. The request pin to D rises within 7 pclk cycles of the write (at once
       unless a restart of D has just ended), D freezes its FIFO sides and its peers freeze
       theirs toward D.
     - ``stops`` (read and write back), ``apb_regs`` unit test, acceptance test
   * - 2
     - Waits for bit D to read 1, keeping D's source running.
     - Bit D rises at most 16 of D's cycles after the pin, plus 2 to 3 pclk cycles, so at
       most 0.4 us after the write. D's sides are cleared, its gate is closed and its reset is
       asserted.
     - ``clock_control`` unit test (16 cycles), ``stops`` (24 pclk cycles), acceptance test
   * - 3
     - May stop D's source, low after a whole high phase.
     - Bit D stays 1. For dec, a word offered on the link stays offered and ``bbf_out``
       holds.
     - Acceptance test and ``clock_control`` unit test (source off in half the stops),
       ``stops``
   * - 4
     - Runs D's source again, with whole pulses from the first edge.
     - Bit D stays 1. D's gate stays closed.
     - Acceptance test, ``clock_control`` unit test
   * - 5
     - Reads ``STOP_REQ`` and writes it back with bit D cleared.
     - Bit D stays 1 while D runs its restart. D's gate opens, its sides are cleared again
       and its reset is held for 8 of its cycles with the clock running.
     - ``clock_control`` unit test (reset over exactly 9 gated edges), acceptance test
   * - 6
     - Waits for bit D to read 0.
     - Bit D falls within 0.4 us of the write. D's FIFOs are empty and D takes data within
       32 of its cycles (at most 10 in the tests).
     - Acceptance test (every word once and in order, first accept within 32 cycles)

A stop of D may be written again at once after step 5. The block holds the request pin low
until bit D reads 0 and the pin has been low for 6 pclk cycles, then stops D through the whole
sequence. A request cleared before bit D rises returns D to running, with no word lost if
the clear came before D's sides were cleared, and bit D either stays 0 or rises and falls.
Stops of two or three domains may be requested in one write, and each domain stops and
restarts on its own. A reload or a snapshot requested while dsp is stopped completes after
its restart.

3 Rules
=======

The controller must keep to the rules in the table below, whose breach the block cannot
detect.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Never
     - Because
     - Covered by
   * - Stop D's source before bit D reads 1
     - D's sides are cleared and its gate closed only at the end of the sequence, so an
       early stop leaves words in flight that can be read twice.
     - Not tested, since every test waits for bit D
   * - Clear ``STOP_REQ`` bit D while D's source is off
     - The restart and its 0.4 us bound count D's own cycles, so bit D stays 1 until the
       source runs.
     - Not tested, since the tests always restart the source first
   * - Give D a runt pulse when stopping or starting its source
     - D's clock control, and for dec the link register and the pass-through stages, run on
       the ungated clock.
     - Not testable in RTL simulation
   * - Stop pclk while a request or a ``stop_ack`` bit is to change
     - Every handshake passes through pclk synchronizers.
     - Not tested
   * - Take bit D = 1 as a granted stop while ``STOP_REQ`` bit D is 0
     - Bit D is also 1 from 7 of D's cycles after ``adc_rst_n``, ``dsp_rst_n`` or
       ``dec_rst_n`` falls until D's release.
     - Not tested at ``STOP_STATUS``
   * - Use bit D after power-on before D's clock has given 7 edges with D's pin low
     - D's stopped level has no reset, so bit D is unknown until 3 pclk cycles after that
       seventh edge. The controller ignores it until then.
     - Not tested
   * - Hold all four reset pins low together unless a power-up reset is meant
     - Any overlap of the four pins resets the stop state, so ``STOP_REQ`` reads 0 afterwards
       and every domain restarts once its source runs. An overlap shorter than 2 pclk cycles
       (40 ns) may leave the stop state partly reset.
     - Acceptance test (power-up). The short overlap is not tested.
   * - Release a reset pin at power-on before all four have been low together for 40 ns
     - The stop state is never reset, so ``STOP_REQ`` and the request pins power up unknown
       and a domain may stop with no request written.
     - Four-state reset check (power-on without the overlap, which must show the unknown
       state)
   * - Rely on a ``STOP_REQ`` write whose access phase ends at the first or second pclk edge
       after ``presetn`` falls
     - The write may take effect although ``pslverr`` reads 1 (*Heze-DEMOD interface
       specification*, section 8.2). Read ``STOP_REQ`` after every ``presetn``.
     - Acceptance test (a write ending at each edge from one before to three after the fall)

From release 1.3 ``presetn`` alone needs no step of the controller. ``STOP_REQ`` and the request
pins keep their values, a stop in progress completes, a stopped domain stays stopped with its
gate closed, and ``stop_ack`` shows the stopped levels through ``presetn`` and after it. While all
four reset pins are low, ``stop_ack`` reads 0, although every domain is held at its pin. The
controller may therefore release ``presetn`` with the source of a stopped domain off. APB
transfers are refused while ``presetn`` is low, so a step that writes ``STOP_REQ`` waits for
its release.

Release 1.2.1 and earlier clear ``STOP_REQ`` at ``presetn``, and ``stop_ack`` reads 0 while
``presetn`` is low and for 2 pclk cycles after its synchronized release. With those releases the
controller must run the source of every stopped domain before it releases ``presetn``, and write
``STOP_REQ`` again for a domain that has to stay stopped.

4 Resets that meet a stop
=========================

The outcome of each reset that meets a stop of D is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Outcome
     - Covered by
   * - D's pin pulsed while D is stopped with its source off
     - D stays stopped with its gate closed. When its source runs again, D restarts only once
       its request is cleared, through the 8-cycle reset.
     - ``stops``, ``clock_control`` unit test
   * - D's pin low when its source runs again
     - D runs its pin reset, in which the gate passes edges with the domain reset asserted so
       that the FIFO sides are cleared, and stays stopped until the pin is high and the
       request clear. It is released 15 to 16 of its cycles after the later of the two.
     - Not tested as such, since the unit test releases the pin before the source returns
   * - A peer's pin low while D stops
     - D stops, because a peer held at its pin counts as acknowledged.
     - ``clock_control`` unit test (peer in reset, reset while stopping), ``stops``
   * - ``presetn`` alone in any step from 1 to 6
     - Nothing changes for D. Its request and its ``stop_ack`` bit keep their levels, and the
       step in progress completes (section 3).
     - Acceptance test (``presetn`` in each phase of a stop and a restart of each domain),
       ``apb_regs`` unit test, and ``stops`` for step 3 of a dec stop
   * - ``presetn`` with D's pin low
     - D runs its pin reset. With its clock running, the gate passes 2 to 3 edges with the
       domain reset asserted, so that its sides are cleared, then closes. With its request
       set, D then stays stopped.
     - Acceptance test, ``clock_control`` unit test (request held through a pin reset). The
       ``apb_regs`` unit test checks only the request and ``stop_ack``.
   * - Every reset pin low together
     - ``STOP_REQ`` returns to 0 and D restarts once its clock runs and its pin is high.
     - Acceptance test (power-up), four-state reset check

The minimum reset lengths are given in *Heze-DEMOD integration notes*, section 4, and the
full sequence in *Heze-DEMOD clocking, resets and clock stop*, section 5.
