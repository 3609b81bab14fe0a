.. ----------------------------------------------------------------------------
.. clock_stop_note.rst  Stop and restart steps for the chip clock controller
.. ----------------------------------------------------------------------------

=============================================
Heze-DEMOD clock stop and restart note
=============================================

1 Design
========

Heze-DEMOD can stop adc_clk, dsp_clk or dec_clk while the other clocks run. The chip's clock
controller asks for a stop over APB, waits for the acknowledge, and may then stop the clock at
its source. The block closes its own glitch-free gate first, so the domain sees no edge after
the acknowledge. pclk must run whenever a request or an acknowledge is to change. The full
sequence is specified in *Heze-DEMOD clocking, resets and clock stop*, section 5.

The register and pins used are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Register or pin
     - Use
   * - ``STOP_REQ`` (0x030)
     - Bits [0] adc, [1] dsp, [2] dec. 1 requests the stop, 0 the restart.
   * - ``STOP_STATUS`` (0x034), ``stop_ack[2:0]``
     - The same bits: 1 while the domain is stopped, or held at its reset pin.
   * - ``adc_rst_n``, ``dsp_rst_n``, ``dec_rst_n``
     - Domain reset pins, active low.
   * - ``presetn``
     - APB and register reset, active low.

2 Stop
======

The steps of a stop of domain D are as follows.

1. Read ``STOP_REQ`` and write it back with D's bit set, so that the other bits keep their
   values.
2. Wait for ``stop_ack`` bit D (or ``STOP_STATUS``) to read 1. With every clock running it
   rises within 0.4 us of the write: up to 7 pclk cycles before the request leaves the
   register, 16 cycles of D for the sequence, and 3 pclk cycles back.
3. D's clock source may now stop. It must stop without a runt pulse, because D's clock
   control still runs on the ungated clock, and for dec so do the decoder link and the
   pass-through bus.

While dec is stopped at its source, ``bbf_out`` does not change, and a word offered on the
decoder link stays offered. Stopping dec does not depend on the decoder taking it.

3 Restart
=========

The steps of a restart of D are as follows.

1. Run D's clock source again, with full-width pulses from the first edge.
2. Write ``STOP_REQ`` with D's bit cleared.
3. Wait for ``stop_ack`` bit D to read 0, within 0.4 us. D has then been held in reset for 8
   of its cycles, its crossing FIFOs are empty, and it takes data again.

A new stop of D may be written at once. The block holds it until ``stop_ack`` bit D reads 0
and then stops D through the whole sequence. A request cleared before the acknowledge
returns D to running and loses no data.

4 Resets and presetn while stopped
==================================

The outcome of each reset that meets a stopped domain is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - D's pin pulsed with its source off
     - Allowed. D stays stopped with its gate closed. After the source runs again D restarts
       only when its request is cleared, through the 8-cycle reset.
   * - D's pin low when its source runs again
     - D runs its pin reset, in which the gate passes three edges with the domain reset
       asserted so that the FIFO sides are cleared, and stays stopped until the pin is high
       and the request is clear. It is released at most 16 of its cycles after the later of
       the two.
   * - A peer's pin low while D stops
     - D stops. A domain held at its pin counts as acknowledged.
   * - ``presetn``
     - ``STOP_REQ`` returns to 0, so every stopped domain restarts as soon as its clock runs.
       Run the clock of every stopped domain before releasing ``presetn``, and write
       ``STOP_REQ`` again for a domain that must stay stopped.

Each reset pin must be held low for at least the length in the table below, with the
domain's clock running. This also holds at power-on, where the pins may then be released in
any order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Minimum low time
   * - ``adc_rst_n``
     - 10 adc_clk cycles, 105.3 ns
   * - ``dsp_rst_n``
     - 10 dsp_clk cycles, 100.0 ns
   * - ``dec_rst_n``
     - 10 dec_clk cycles, 90.9 ns
   * - ``presetn``
     - 2 pclk cycles, 40.0 ns
