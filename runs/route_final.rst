..
   ----------------------------------------------------------------------------
   route_final.rst  Final routed layout of the complete design
   ----------------------------------------------------------------------------

======================================
Run route_final: complete routed block
======================================

1. Run
======

This is ``make handoff`` on the complete placement of place_full, with the
port buffers, SRAM tie cells, held SRAM drivers and reset trees of the
earlier runs, and with repair aiming at 0.15 ns of setup slack in place of
0.05 ns. It is the layout that the final database, the GDS and the hand-off
views come from. Flow figures are on the flow's own extraction with the
calibre-derived rules. Sign-off ran its slack, electrical and clocks groups
on the final database.

.. image:: ../doc/layout.png
   :width: 100%

2. Setup margin
===============

In run sram_drivers the global route estimated the worst setup path at
+0.074 ns and extraction found -0.092 ns. The wider margin covers that gap
of about 0.17 ns at every repair step, for 53,000 um2 (1.3%) more cell area.
The following table gives the figures of each stage at ss (setup and hold)
and ff (hold).

=============================  ==========  ==========  ==========
Stage                          Setup ss    Hold ss     Hold ff
=============================  ==========  ==========  ==========
Clock tree, after repair       +0.125 ns   +0.241 ns   +0.051 ns
Global route, after repair     +0.232 ns   +0.257 ns   +0.050 ns
Routed, extracted              +0.270 ns   +0.262 ns   +0.047 ns
After the ECO, extracted       +0.270 ns   +0.265 ns   +0.064 ns
=============================  ==========  ==========  ==========

The ECO repaired hold to the 0.05 ns margin on 283 rerouted nets and was
kept, because its worst slack rose from 0.047 to 0.064 ns with no router
violation.

3. Figures
==========

The following table gives the other figures of the layout.

=================================  ===========================================
Item                               Result
=================================  ===========================================
Cells, without fill and taps       135,757 (90,734 synthesized)
Design area, utilization           4,210,793 um2, 59.4% of the core
Global route                       no overflow; 141 edges over the adjusted
                                   capacity, none over the real one
Routing use                        met1 18.2%, met2 31.5%, met3 26.2%,
                                   met4 19.8%
Wire length, vias                  4,584,813 um, 950,690
Router violations, check_drc       0, 0
Antenna violations                 0 (232 diodes)
SRAM pin drivers                   all within 19 um of their pins
Recovery, worst                    +2.36 ns at ss
Removal, worst                     +0.27 ns at ss, +0.07 ns at ff
=================================  ===========================================

The following table gives the clock figures of ``make check_clocks`` in ns.

========  ======  =========  =====  ============
Clock     Corner  Insertion  Skew   Port spread
========  ======  =========  =====  ============
adc_clk   ss      2.015      0.079  0.009
adc_clk   ff      0.733      0.043  0.003
dsp_clk   ss      3.890      0.318  no port
dsp_clk   ff      1.419      0.136  no port
dec_clk   ss      1.971      0.076  0.029
dec_clk   ff      0.738      0.062  0.045
pclk      ss      1.369      0.025  0.012
pclk      ff      0.508      0.015  0.008
========  ======  =========  =====  ============

4. Sign-off
===========

Slack (45 items), electrical (19) and clocks (13) passed. The lines below are
from its output.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 256 s
   PASS  slack        45 of 45 items passed, 256 s
   PASS  clocks       13 of 13 items passed, 490 s
   figures: period_ns=10 setup_slack_ns=0.48166 hold_slack_ns=0.063959

The following table gives its figures by mode and corner.

==========================  ==========  ============
Figure                      func        scan_shift
==========================  ==========  ============
Setup slack, ss             0.482 ns    1.950 ns
Hold slack, ss              0.248 ns    not listed
Hold slack, ff              0.064 ns    0.127 ns
==========================  ==========  ============

Its clock figures are 3.685 ns of latency, 0.434 ns of skew, 0.069 ns of port
skew and 113 ps of clock slew.

5. Not checked
==============

The routing, antenna, power, ir, drc and lvs groups of sign-off were not run.
Every slow-corner figure through the SRAMs rests on their typical view and is
an estimate. Removal at ff (+0.07 ns, u_dsp_control.count[3]) is the
narrowest reset figure.
