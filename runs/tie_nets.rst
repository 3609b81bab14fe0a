..
   ----------------------------------------------------------------------------
   tie_nets.rst  Tie nets, SRAM output load and setup margin after padding
   ----------------------------------------------------------------------------

=====================================================
Run tie_nets: slew, capacitance and setup margin
=====================================================

1. Runs
=======

Three clean ``make final`` runs at 8 threads were each frozen under
build/frozen and judged by ``signoff run ... --only slack,electrical -j 6``.
pad1 is the layout of commit 9c405f4 (cells padded for npc.2, supply pins at
the strap ends), pad2 adds the tie and capacitance changes below, and pad3
adds the setup margin. The reference is the slack group of the layout after
the clock tree fix of commit 8609013 (setup +0.456 ns, hold +0.068 ns).

2. Failures
===========

The padding moved cells, and pad1 failed the electrical group and lost setup
and hold margin:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 13 pins over; worst u_frame_sync.square_re[1]$_DFFE_PP_/D 0.6153 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_output_buffer.u_obuf3.u_macro/dout0[25] 28.47 fF (at most 27.56)
   figures: period_ns=10 setup_slack_ns=0.30949 hold_slack_ns=0.054365

3. Causes
=========

All 13 slew pins are on one tie net. A conb_1 in the channel drove eight
register inputs of frame_sync, 700 um away. The flow's timing sees no
transition on a constant, so repair had buffered the net with a pair of
inverters (rebuffer1, rebuffer3) and the final report showed 0.16 ns at the
loads. Sign-off times the net as any other and found 0.615 ns.

The SRAM output dout0[25] drives a capture register 150 um away and an
antenna diode. The flow saw the pin at its limit with no slack, and the
extraction of sign-off gave 0.9 fF more, the diode counted as load.

The worst setup path of pad1 and pad2 runs from the configuration register
u_config_shadow.dsp_step[29] in the north strip to the timing loop filter,
about 1 mm away, through three buf_2 slew buffers and a full-adder chain. The
flow's repair stopped at its margin of 0.15 ns, which left sign-off at
+0.309 and +0.348 ns.

4. Fixes
========

Placement gives every constant pin a tie cell of its own beside it
(repair_tie_fanout on conb_1's HI and LO), before the first repair, so no
tie net is long enough to be buffered. The repairs after routing and in the
ECO stage keep 10% of capacitance margin (CAP_MARGIN) as well as the 10% of
slew margin. The setup repair margin went from 0.15 ns to 0.35 ns
(SETUP_MARGIN) at the clock tree, routing and ECO stages. No constraint,
uncertainty or derate was changed.

5. Results
==========

The table below gives the figures of the three layouts.

===============================  ============  ============  ============
Figure                           pad1          pad2          pad3
===============================  ============  ============  ============
Slew pins over (func, ss)        13            0             0
Capacitance pins over (ss)       1             0             0
Setup WNS, sign-off              +0.309 ns     +0.348 ns     +0.657 ns
Hold WNS, sign-off               +0.054 ns     +0.082 ns     +0.084 ns
Setup WNS, ss, flow final        +0.178 ns     +0.279 ns     +0.453 ns
Hold WNS, ff, flow final         +0.066 ns     +0.089 ns     +0.091 ns
Tie cells added by placement     none          104           104
Design area                      not kept      not kept      4,209,295 um2 (59%)
===============================  ============  ============  ============

The clock script (``make check_clocks``) passes on pad3: dsp_clk insertion
3.951 ns at ss (limit 4.5) with 0.272 ns of skew, and every other clock under
2.3 ns.

The row of this run in the table of runs holds pad3, with the setup and hold
of sign-off (+0.657 ns, +0.084 ns) rather than those of the flow. The drc
group was not run and the router's violation count was not written down, so
the row has no DRC count.
