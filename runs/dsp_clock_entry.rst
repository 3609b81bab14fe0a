..
   ----------------------------------------------------------------------------
   dsp_clock_entry.rst  dsp_clk entry tree and scan hold fix
   ----------------------------------------------------------------------------

==================================================
Run dsp_clock_entry: dsp_clk tree and a scan hop
==================================================

1. Run
======

This is a clean ``make final`` (8 threads) on the complete design after the
frame synchronization and timing loop changes, first as it stood and then with
the two flow changes below. It was judged by ``tests/check_route.py``,
``make check_clocks`` and ``make check``.

2. Failures
===========

The clock target check failed dsp_clk at ss. The ungated flops of
u_dsp_control (gate_en, the peer synchronizers) were clocked at 5.5 ns, and
the gated domain at 4.4 to 5.1 ns. The lines below are from the check and the
tree stage.

.. code-block:: text

   dsp_clk  ss      11866     5.774   4.500   0.996   0.600  ...  FAIL insertion, skew
   [INFO CTS-0102]  Path depth 11 - 19
   [INFO CTS-0901]  Latency 4369.7 - 5325.1 ps, skew 955.4 ps, ...

The ungated branch is a delay chain of fifteen clkbuf_4 that balances the 40
ungated sinks against the gated tree. Its cells stood just outside both sides
of the dsp_control box of the floorplan (x 1652.3 to 1772.3 um), since the
tree builder keeps its own cells out of any region, and the chain ran back and
forth across the 120 um box. The chain came out slower than the builder had
planned, and the gated tree was then padded after it. In earlier builds the
clock pin, and with it the box, lay elsewhere, and the chain stayed on one
side. The old cts.tcl on this placement gave the same tree, so the port buffer
changes were not the cause.

Hold failed at every corner on one endpoint, u_dsp_control.u_pin_sync.stage2
SCD, at -0.204 ns (ss) and -0.122 ns (ff) in the final log. Its scan hop reads
the domain reset synchronizer's output, a reset tree net that is held
dont_touch, so hold repair could not pad it.

3. Fix
======

The floorplan's regions are destroyed in cts.tcl before the clock trees are
built, so the tree cells of the entry can stand inside the box. The region
members are held FIRM while the trees are built, because without the boxes
the builder moved the adc_clk and dec_clk stop gates 74 um and 173 um out of
theirs. Restoring the regions after the tree was tried and rejected, since
legalization then pushed 25 clock cells back out of the dsp_control box and
the ungated flops came to 4.7 ns again.

Each scan data input (SCD) among the loads of a reset or scan_en tree gets a
buffer of its own on the tree's root net, next to its flop. The buffer and
its output net are left out of the dont_touch marking, so hold repair can pad
the hop. Four such inputs were found, one behind each reset synchronizer that
a chain passes.

4. Results
==========

The following table gives the figures of the clean build before and after the
fix.

=================================  ==================  ==================
Figure                             Before              After
=================================  ==================  ==================
dsp_clk tree depth                 11 to 19            9 to 15
dsp_clk tree latency, estimated    4.370 to 5.325 ns   3.411 to 3.716 ns
dsp_clk insertion, ss / ff         5.774 / 2.035 ns    3.931 / 1.428 ns
dsp_clk skew, ss / ff              0.996 / 0.311 ns    0.240 / 0.111 ns
Setup WNS, ss (final)              +0.157 ns           +0.338 ns
Hold WNS, ss / ff (final)          -0.204 / -0.122 ns  +0.343 / +0.062 ns
u_pin_sync.stage2 SCD hold, ss/ff  -0.204 / -0.122 ns  +1.06 / +0.31 ns
Design area                        4,170,852 um2       4,186,053 um2
=================================  ==================  ==================

The slack group of sign-off passed on the final database, where the hold
miss had been -0.161 ns at ss and -0.096 ns at ff. The lines below are from
its output.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 265 s
   figures: period_ns=10 setup_slack_ns=0.45565 hold_slack_ns=0.067842

The other clocks stay within their limits (adc_clk 1.853 ns, dec_clk 2.177
ns and pclk 1.220 ns of insertion at ss). The route check passes with no
router, antenna or unrouted fault, and every floorplan target is met.

5. Not checked
==============

Only the slack group of sign-off was run on this layout. Its other groups,
the clocks group among them, were not. Without the regions, resizing and
legalization after the tree left ten control cells up to one cell width or
one row past their box edges. The stop gates kept their places.
