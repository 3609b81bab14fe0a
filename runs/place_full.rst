..
   ----------------------------------------------------------------------------
   place_full.rst  First placement of the complete RTL
   ----------------------------------------------------------------------------

==================================
Run place_full: complete placement
==================================

1. Run
======

This is the first run of ``make place`` on the complete RTL at EQ_TAPS = 12,
from synthesis through the floorplan, scan swap, power grid, global
placement, scan stitching, repair and detailed placement. It decided the
outline and the scan chain split. Timing is at ss_100C_1v60 with 5% OCV, the
SDC uncertainties and ideal clocks, on wires estimated from placement.

.. image:: place_full.png
   :width: 100%

2. Figures
==========

The following table gives the figures of each stage.

============================  ===========================================
Item                          Result
============================  ===========================================
Synthesized cells             90,734 (13,299 registers)
Cell area                     943,963 um2, 83,002 um2 more with scan flops
Die                           3,219.54 x 2,278.72 um (aspect 1.41)
Core                          3,182.74 x 2,227.68 um
Utilization, floorplan        54.4% with taps, 55.6% with scan flops
Utilization, placed           56.8% (410 buffers and 130 SRAM drivers)
Scan chains                   adc 1 x 718, dsp 13 x 910, dec 1 x 343, pclk 1 x 352
Setup WNS / TNS               -0.27 ns / -2.36 ns (11 endpoints)
Hold WNS                      -0.11 ns (removal, before the clock tree)
Floorplan target check        all items pass
Early sign-off                PARTIAL, every check run passes
============================  ===========================================

The area for 56% (7.04 mm2) would give a core 2,211 um high, below what the
output-buffer column needs (four macros, the 320 um gap, two 60 um pair gaps
and the north strip), so the column sets the height and the floorplan starts
at 55.6%.

The area of the table of runs (runs/runs.csv) is the design area as placement
reports it, which counts every standard cell, taps included, and the SRAM
macros, and the utilization is that area as a share of the core. The cell area above comes
from synthesis and leaves the macros out, so it is not the figure of the
table.

3. Worst paths
==============

All eleven failing endpoints are dsp_clk registers of the equalizer, the
carrier estimator, the frame correlator and the Farrow interpolator. The
lines below are from the placed report.

.. code-block:: text

   u_equalizer.error_real[2]$_DFFE_PP_/D              8.73    9.00   -0.27 (VIOLATED)
   u_equalizer.error_real[3]$_DFFE_PP_/D              8.74    8.98   -0.24 (VIOLATED)
   u_equalizer.group_real[2][17]$_DFFE_PP_/D          8.72    8.94   -0.23 (VIOLATED)
   u_carrier_recovery.u_estimator.b_phase[15]$_DFFE_PP_/D  8.76  8.96  -0.20 (VIOLATED)
   u_frame_sync.u_correlator.block_re[2][11]$_DFFE_PP_/D   8.75  8.95  -0.19 (VIOLATED)
   u_timing_recovery.u_farrow_mid.c1[0][13]$_DFFE_PP_/D    8.76  8.94  -0.19 (VIOLATED)

The worst path runs from u_equalizer.tags[10][8] through 34 cells, among them
a full adder of 1.07 ns, to error_real[2]. Its capture flop is a scan flop
with a data enable (sedfxtp_1), whose setup time is 0.97 ns, so the path keeps
8.73 ns of the period for logic. The miss is 2.7% of the period, inside the
architecture's 5% at placement, and setup repair follows the clock tree.

The 130 SRAM drivers included 40 that buffered pins tied to a constant
(RSZ-9918). A later run leaves those pins alone and places 90 drivers, with
the same slack figures.

A global route of the placed database on met1 to met4, made by hand outside
the flow and before any clock tree, ended without overflow, at 14.7% of the
tracks (met2 18.8%, met3 19.3%). Its tightest spot was the channel's east edge
beside the lower left corner of u_obuf2, at 116% of what detailed routing can
fill, with 0.4% of the die above 100%.

The overflow of 0 in the table is that of this hand-made global route, since
the flow itself ended at detailed placement. Nothing was routed in detail, so
the run has no DRC count.

4. Not checked
==============

No clock tree is built, so hold, removal and the port budgets, which count
from the mean clock arrival, are not yet meaningful. The global route above
is no part of the flow and routed the unbuffered clock nets as signals. The SRAM timing rests on the typical view and
is an estimate.
