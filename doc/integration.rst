.. ----------------------------------------------------------------------------
.. integration.rst  Notes for the chip's integration of heze_demod
.. ----------------------------------------------------------------------------

==================================
Heze-DEMOD integration notes
==================================

1 Hand-off views
================

``make handoff`` builds every view of the block from a clean checkout into
``build/flow/handoff``. The views are listed in the table below.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``heze_demod.gds``
     - Layout, merged with the kit's cell and SRAM layouts, pins on datatypes 16 and 20
   * - ``heze_demod.lef``
     - Abstract of the block (outline, pins, obstructions on met1 to met4)
   * - ``heze_demod.v``
     - Routed netlist with scan stitched
   * - ``heze_demod_ss.lib``, ``heze_demod_ff.lib``
     - Timing models at ss 1.60 V 100 C and ff 1.95 V -40 C, written one corner a session
   * - ``heze_demod_ss.spef``, ``heze_demod_ff.spef``
     - Parasitics of the routed block at max and min RC
   * - ``heze_demod_func.sdc``, ``heze_demod_scan_shift.sdc``
     - Constraints of the two modes

The SRAM macros have a typical view only, so every slow-corner figure through them is an
estimate. The chip must merge the kit's SRAM layout and hold the block's SRAMs to the same
derate (10% on the macro arcs).

2 Clocks
========

Each clock enters on its own pin, and the block's trees start at those pins. The four clocks
are asynchronous to each other, and every crossing inside the block is bounded by
``set_max_delay`` in both modes. The chip's clock tree sees the insertion delays measured by
``make check_clocks`` (``scripts/check_clocks.tcl``), which are recorded in ``runs/``.

The port budgets count from the mean clock arrival at the block's port registers, not from
the clock pin. The timing models include that arrival, so the chip's timing of the block's
ports must use the models, or the SDC with the block's parasitics.

adc_clk, dsp_clk and dec_clk may stop only through the sequence in *Heze-DEMOD clock stop and
restart note*. pclk must run whenever a stop or restart is requested.

3 Resets
========

The four reset pins are asynchronous and active low. Each must be held for at least its
minimum length, given in *Heze-DEMOD clocking, resets and clock stop*, with every clock
running. A reset of one domain alone is allowed in traffic and loses only the words in
flight.

4 Scan
======

In scan shift ``test_mode`` and ``scan_en`` are 1, every clock pin carries the same 25 MHz
test clock, and the reset pins must be held high. The block has 16 chains, from
``scan_in[i]`` to ``scan_out[i]``. Their lengths and the domains they serve are written by
the flow to ``build/flow/scan_chains.txt``. ``make scan-sim`` shifts a pattern through every
chain of the routed netlist.

5 Power
=======

The block's supplies are ``vccd1`` and ``vssd1``. Signals use met1 to met4, and the block's
met5 straps are its supply pins. The chip's grid must join them from above. The static drop
inside the block is held to 3% of the supply at the workload's power with 6 mW for each SRAM.
That is the block's own share: the chip's grid must keep the drop from its pads to the met5
straps within what remains of the chip's budget, since the two add.
