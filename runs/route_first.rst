..
   ----------------------------------------------------------------------------
   route_first.rst  First routed layout under sign-off
   ----------------------------------------------------------------------------

===================================
Run route_first: first routed check
===================================

1. Run
======

The routed layout of the run after route_estimates was given to sign-off's
slack, electrical and clocks checks. It decided the port buffers and the SRAM
tie cells that the clock tree stage now adds.

2. Result
=========

Slack and clocks passed (setup 0.339 ns, hold 0.036 ns over both modes and
all three corners). Electrical failed on two items, given below as reported.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 42 pins over; worst
        u_output_buffer.u_obuf3.u_macro/addr1[2] 1.179 ns (at most 0.04)
   fail port_buffers: 39 ports meet logic with no buffer or pad between:
        dsp_rst_n, paddr[0], paddr[10], paddr[11], paddr[1] and 34 more

3. Causes
=========

Port 1 of each SRAM is unused, and synthesis tied its address pins to
constants. Several pins of a macro, and pins of neighbouring macros, shared
one tie net, which repair had buffered with an inverter (rebuffer6, inv_6,
twelve loads). The long net gave 1.18 ns of slew at ss. The pins that had a
tie cell of their own beside them stayed under 0.04 ns.

The APB inputs, the reset pins and some prdata outputs met logic gates
directly. Many other ports only passed because hold repair had put a delay
cell right behind them.

4. Fix
======

The clock tree stage now gives every constant SRAM input on a shared net its
own conb_1 just outside the halo, and removes the buffers and ties left
without loads (42 pins). It puts a buf_4 on every port whose net meets logic
(243 ports). A later run found that setup repair took some of these buffers
out again, so they are dont_touch (run route_ports).

5. Not checked
==============

The other sign-off groups (routing, antenna, drc, lvs, power and ir) were not
run.

The row of this run in the table of runs holds the flow's extracted figures
(setup +0.190 ns at ss, hold +0.043 ns at ff, from the After column of run
route_estimates), not the sign-off figures of section 2. The utilization and
design area of the layout were not written down.
