..
   ----------------------------------------------------------------------------
   reset_trees.rst  Buffer trees of the domain resets
   ----------------------------------------------------------------------------

=================================
Run reset_trees: dsp reset timing
=================================

1. Run
======

The clock tree stage with the new port buffers failed recovery on the dsp
domain reset. The run decided how the reset and scan_en trees are built and
kept.

2. Failure
==========

The worst recovery path ran from the dsp reset synchronizer to the timing
recovery registers through about thirty buffers. The lines below are from the
path report at ss.

.. code-block:: text

   4.06 ^ u_dsp_control.u_domain_reset.stage2$_DFF_PN0_/CLK
   4.72 ^ u_dsp_control.u_domain_reset.stage2$_DFF_PN0_/Q
   5.06 v _102547_/Y (sky130_fd_sc_hd__nor2_1)
   ...  31 buffers (load_slew*, rebuffer*, two tree nodes out of order)
  15.15 ^ u_timing_recovery.out_valid$_DFF_PP0_/RESET_B
        -1.33   slack (VIOLATED)

The reset nets had reached the clock tree stage as chains that repair had
built at placement, one load group after another. Setup repair then worked on
them again, because the same nets also feed data paths (the output buffer's
queue counters), and moved loads between tree nodes, so that a leaf buffer
came to drive a node of a higher level.

3. Fix
======

The tree of each reset synchronizer, and that of scan_en, is now built anew
from the locations of its loads. The buffers and inverters behind the net are
stripped, the loads are cut into groups of at most 16 (strips, then runs along
each strip), each group gets a buf_4 at its centre, and the buffers are
grouped by six under buf_8 cells up to the root. Loads that took the other
polarity get their own tree behind one inverter. The gate that holds the
reset off in scan shift is moved next to its synchronizer. The tree cells,
the buffers that repair adds to their nets, and the nets are dont_touch from
then on.

The following table gives the trees that the stage reports.

===================================  ======  =====  ======
Tree                                 Loads   Cells  Levels
===================================  ======  =====  ======
dsp domain reset (behind the gate)    2,231    177       5
pclk reset (behind the gate)            357     31       3
scan_en                              13,244  1,016       5
===================================  ======  =====  ======

The adc and dec pin resets and the dsp pin reset reach two loads or fewer and
need no tree. The following table gives the slack at ss before and after.

============================  ==============  ==============
Item                          Before          After
============================  ==============  ==============
Recovery WNS after repair     -1.20 ns        met (no violator)
Setup WNS after repair        -1.204 ns       +0.069 ns
Setup TNS after repair        -107.27 ns      0
Hold WNS, ff                  +0.052 ns       +0.051 ns
============================  ==============  ==============

4. Not checked
==============

The trees are not balanced for skew, which recovery and removal do not need.
Removal at ff is met with the tree's own delay and was not margined further.

The row of this run holds the figures before the fix. The run ended at the
clock tree stage, so it has no overflow or DRC count, and its utilization and
design area were not written down.
