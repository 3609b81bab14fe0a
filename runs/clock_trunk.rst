..
   ----------------------------------------------------------------------------
   clock_trunk.rst  dsp_clk upper tree and its trunk
   ----------------------------------------------------------------------------

=====================================
Run clock_trunk: dsp_clk upper tree
=====================================

1. Design
=========

dsp_clk enters at its pin on the north edge (x 1241 um on the final placement), passes the
stop gate of clock_control in the north strip and feeds 5,316 loads behind it: 1,941 copies
of the group clock gates and 3,375 registers and SRAM gates clocked directly. The loads lie
between the two rows of SRAMs and in the channels and pockets between them, with their
centroid at (1501, 1289) um and their bounding box from (218, 380) to (3192, 2232) um. The
SRAMs block every layer up to met4, so a clock wire from the strip reaches the core only
through the 120 um channels.

2. Cause
========

The upper dsp_clk tree of the builder was read on both placements from the clock tree
databases, with the arrival of every tree cell at ss on placement parasitics. The table
below gives, for each placement and gate copy setting, the arrival at the latest gate copy,
the mean wire from the stop gate to a gate copy along the tree, its ratio to the direct
distance, and the number of stages that drive more than 500 um on the 50 latest paths.

==============================  ==========  ===========  ======  ================
Placement, gate copies          Latest (ns) Wire (um)    Detour  Stages > 500 um
==============================  ==========  ===========  ======  ================
Earlier, 10 within 90 um        3.418       2,644        2.02    1.1
Final, 8 within 60 um (HEAD)    3.877       3,496        2.88    1.6
Earlier, 8 within 60 um         4.314       3,165        2.48    2.6
Final, 10 within 90 um          4.716       3,255        2.59    2.4
==============================  ==========  ===========  ======  ================

The builder places the branch buffers of its upper levels where its clustering of the
level below puts them, and not on the way from the root to the loads. On the final placement
with clusters of 10 the latest path runs through six levels of 0.529, 0.534, 0.584, 0.603,
0.601 and 0.531 ns, driving 1,102, 339, 991, 662, 642 and 339 um, while its branch points step
east and back (x 1305, 1486, 2158, 2686, 2243 and 2508 um). With clusters of 8 the first
branch buffer of the west half stands at (1860, 1160) um, 1,581 um from the root beside the
stop gate, and drives its children 1,227 um back west at (810, 1337) um, so the first two
levels cost 0.50 and 0.62 ns. A stage that drives 600 to 1,600 um costs 0.5 to 0.6 ns at ss,
one below 250 um about 0.3 ns. The builder pads every other branch to the latest, so the
branch with the longest detour sets the insertion of the whole clock. Which branch that is
follows from the clustering, which a renaming of registers or a change of the gate copies
moves, and the spread of section 5 of *Run gates_1_2* comes from there. The same cts.tcl
(copies of 8 within 60 um) gives 4.278 ns at the clock tree stage on the final placement
and 4.756 ns on the earlier one.

3. Trial: a trunk of the stage's own
====================================

The trial kept in ``runs/clock_trunk.patch`` (against commit 6ec51d0, which has the same
flow as release 1.2.1) has the clock tree stage build a trunk of its own for dsp_clk before
the builder runs. The
stop gate drives one clkbuf_16 beside it, and from there the trunk follows the shortest way
round the macros, found on a 10 um grid of the core with every SRAM box and halo closed, to
a root clkbuf_16 at the centre of the bounding box of the stop gate's loads. That point
keeps the longest way from the root to a load short. A repeater would be set every 1,600 um,
and the trunks of both placements (1,302 and 1,267 um) need none. All loads of the stop gate
are moved onto the root's net. The trunk is dont_touch while the builder runs, so the
builder builds the tree below the root in its one call over all clocks and still balances
the ungated dsp_clk registers against the whole branch. The root buffer that the builder puts
beside the trunk's root is removed where it is the root's only load. The other clocks are
built as before.

.. code-block:: text

   clock_trunk: dsp_clk trunk of 1302 um round the macros with 0 repeaters, root at (1704.6, 1282.5) drives 5316 loads
   [INFO CTS-0901]  Latency 3885.6 - 4126.2 ps, skew 240.6 ps, largest slew at a register 182.0 ps, wire 191460 um
   cts: root buffer clkbuf_0_dsp_clk_root_net behind the trunk removed

4. Results
==========

The following table compares the final database of the final placement before and after
the change, from the clock script, the flow's final timing and a sign-off run of the slack,
electrical and clocks groups. The figures before are those of the same database at HEAD and
of the release 1.2 sign-off run.

======================================  ===================  ===================
Figure                                  Before               With trunk
======================================  ===================  ===================
dsp_clk insertion / skew, ss            4.308 / 0.286 ns     4.266 / 0.424 ns
dsp_clk insertion / skew, ff            1.554 / 0.119 ns     1.514 / 0.126 ns
adc_clk insertion, ss / ff              2.314 / 0.817 ns     2.301 / 0.820 ns
dec_clk insertion, ss / ff              2.362 / 0.878 ns     2.348 / 0.873 ns
pclk insertion, ss / ff                 1.259 / 0.473 ns     1.284 / 0.482 ns
dsp_clk tree depth (builder)            10 to 17             11 to 17
dsp_clk clock buffers                   1,138                924
Clock slew at the registers, tt         95.2 ps              100.3 ps
Setup WNS, func, ss (flow / sign-off)   0.605 / 0.736 ns     0.450 / 0.572 ns
Hold WNS, func, ff (flow / sign-off)    0.086 / 0.077 ns     0.088 / 0.079 ns
Setup / hold WNS, scan_shift (flow)     1.628 / 0.105 ns     1.757 / 0.094 ns
======================================  ===================  ===================

.. code-block:: text

   dsp_clk  ss      11866     4.266   4.500   0.424   0.600         0  0.000   0.300  pass
   PASS  clocks       13 of 13 items passed, 536 s
   slew/func/tt_025C_1v80 100.27 ps (at most 150), ...; 0 of 13302 pins over
   figures: period_ns=10 setup_slack_ns=0.57158 hold_slack_ns=0.079023

5. Stability
============

The earlier placement (the flow's place.odb of 12-24 00:26) was taken through the clock tree
stage, routing, ECO and final with the same flow. The trunk ran 1,267 um to a root at
(1780, 1294) um, and the clock script gave 4.733 ns of dsp_clk insertion at ss (skew 0.414
ns) against 4.266 ns on the final placement, a move of 0.47 ns. At the clock tree stage the
trunk took the earlier placement from 4.756 to 4.581 ns and the final one from 4.278 to
4.230 ns. Timing was met on the earlier placement too (func setup 0.652 ns at ss, hold 0.090
ns at ff).

6. Misses and trials
====================

Two targets are missed. dsp_clk insertion on the final placement is 4.266 ns against the
4.2 ns that leave 0.3 ns to the limit, and the earlier placement fails the clock script at
4.733 ns, so the move between placements (0.47 ns) is over the 0.2 ns asked. The trunk
removes the detour from the stop gate to the core, but the levels below the root are still
the builder's, and their detours still set the insertion. The stability run used the earlier
placement, not a placement of another seed, which was not made.

Trees of the stage's own below the root were tried at the clock tree stage on the final
placement and dropped. A tree whose nodes stand at the centroids of groups of equal count
or equal estimated load, with fanouts of 2 and 4 and taps of 14 to 27 loads driven
directly, gave 4.75 to 4.90 ns with 0.8 to 1.0 ns of skew. The heavy nodes of the sparse and
walled-off groups cost 0.55 to 0.75 ns a stage. Grids of equal area gave 5.26 to 5.48 ns.
Taps of 4 to 64 groups whose trees the builder built gave 4.48 to 5.38 ns. Trees built on
the taps by -clk_nets are not balanced against each other, and listing the clock ports
and stop gate outputs there also leaves the ungated branches of adc_clk and dec_clk
unbalanced (adc_clk skew 1.98 ns).

Larger gate copies and the clock power that they would save were not tried, because the
tree did not reach the insertion target with the copies of 8 within 60 um.

7. Outcome
==========

The trunk was not taken into the flow, and release 1.2.1 keeps the tree of release 1.2. It
gains 0.042 ns of dsp_clk insertion and 214 clock buffers on the final placement, but costs
0.16 ns of setup slack at sign-off and 0.14 ns of skew, and it leaves the spread between
placements at 0.47 ns, which was the point of the change. The cause, the builder's own
placement of its upper branch buffers, stays open, and the clock script remains the check
that decides each layout. A tree that fixes it has to place the branch points of the upper
levels on the way from the root to their loads while it still balances the gated and
ungated branches, which the builder does only when it builds the whole tree.
