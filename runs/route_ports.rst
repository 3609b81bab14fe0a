..
   ----------------------------------------------------------------------------
   route_ports.rst  Routed layout with port buffers and reset trees
   ----------------------------------------------------------------------------

=============================================
Run route_ports: port buffers and reset trees
=============================================

1. Run
======

This is ``make final handoff`` on the complete placement of place_full, with
the port buffers, SRAM tie cells and reset trees of the earlier runs. Flow
figures are on the flow's own extraction with the calibre-derived rules.
Sign-off ran its slack, electrical and clocks groups on the final database,
and all three passed. The floorplan target check, run on the final database
afterwards, then showed that the clock tree stage had moved SRAM pin drivers
(run sram_drivers), so this layout was not kept.

2. Flow figures
===============

The following table gives the figures of each stage at ss (setup and hold)
and ff (hold).

=============================  ==========  ==========  ==========
Stage                          Setup ss    Hold ss     Hold ff
=============================  ==========  ==========  ==========
Clock tree, after repair       -0.347 ns   +0.237 ns   +0.051 ns
Global route, after repair     +0.257 ns   +0.257 ns   +0.050 ns
Routed, extracted              +0.273 ns   +0.265 ns   +0.046 ns
After the ECO, extracted       +0.273 ns   +0.388 ns   +0.077 ns
=============================  ==========  ==========  ==========

The miss at the clock tree was one path, sym_valid through its new port
buffer (-0.35 ns), which repair at global route closed. The ECO repaired hold
to the 0.05 ns margin on 238 rerouted nets and was kept, because its worst
slack rose from 0.046 to 0.077 ns with no router violation.

The following table gives the other figures of the layout.

=================================  ===========================================
Item                               Result
=================================  ===========================================
Cells, without fill and taps       127,330 (90,734 synthesized)
Design area, utilization           4,175,332 um2, 58.9% of the core
Global route                       no overflow; 147 edges over the adjusted
                                   capacity, none over the real one
Routing use                        met1 17.6%, met2 31.3%, met3 26.1%,
                                   met4 19.2%
Wire length, vias                  4,501,628 um, 908,445
Router violations, check_drc       0, 0
Antenna violations                 0 (186 diodes from repair, 35 more in
                                   the router's cure)
Recovery, worst                    +2.98 ns at ss
Removal, worst                     +0.44 ns at ss, +0.12 ns at ff
=================================  ===========================================

The following table gives the clock figures of ``make check_clocks`` in ns.

========  ======  =========  =====  ============
Clock     Corner  Insertion  Skew   Port spread
========  ======  =========  =====  ============
adc_clk   ss      2.018      0.081  0.016
adc_clk   ff      0.735      0.042  0.006
dsp_clk   ss      4.020      0.348  no port
dsp_clk   ff      1.462      0.143  no port
dec_clk   ss      2.029      0.082  0.044
dec_clk   ff      0.763      0.064  0.045
pclk      ss      1.332      0.019  0.010
pclk      ff      0.500      0.014  0.007
========  ======  =========  =====  ============

3. Sign-off
===========

Slack (45 items), electrical (19) and clocks (13) passed. The lines below are
from its output.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 285 s
   PASS  slack        45 of 45 items passed, 286 s
   PASS  clocks       13 of 13 items passed, 568 s
   figures: period_ns=10 setup_slack_ns=0.37156 hold_slack_ns=0.058983

Its figures by mode are setup 0.372 ns (func, ss) and 1.493 ns (scan_shift,
ss), hold 0.059 ns (func, ff) and 0.121 ns (scan_shift, ff), clock skew
0.462 ns and port skew 0.061 ns.

Two layouts between route_first and this one failed electrical. In the first,
12 APB ports had lost their new buffers to setup repair, and three pins
behind a scan_en tree node saw 0.52 ns of slew, because repair had sized that
node down to clkbuf_1 before the tree was held. Port buffers and tree cells
are now dont_touch as soon as they are wired, and repair keeps 10% of each
slew limit in hand. In the second, scan_out[11] reached no cell: chain 11
ends on the dsp pin synchronizer, and its scan_out buffer had been stripped
with the reset tree behind that synchronizer. The tree builder now keeps any
repeater that drives a port, and the clock tree stage stops on a port that
reaches no cell.

4. Not checked
==============

The routing, antenna, power, ir, drc and lvs groups of sign-off were not run.
Every slow-corner figure through the SRAMs rests on their typical view and is
an estimate.
