..
   ----------------------------------------------------------------------------
   trial_regions.rst  bbf stages and clock controls held in place
   ----------------------------------------------------------------------------

==================================
Run trial_regions: placed regions
==================================

1. Run
======

These runs placed the synthesized RTL with a placeholder in place of
carrier_recovery, which had the same ports and six macros. They decided how
the bbf stages and the clock controls are held where the floorplan wants
them. The RTL was synthesized again between the two runs, so their slack
figures do not compare, and the record compares positions only.

2. Failure
==========

Without constraints the placer put both bbf_passthrough stages half way up
the channel and each clock_control near the middle of the die. The first
attempt put them in floorplan regions, yet the flops still spread, because the
scan swap rebuilds each flop as a new instance and the new instance was in no
region.

3. Fix
======

The floorplan makes an inclusive region for each bbf stage at its end of the
channel (80 um deep) and for each clock_control at its clock's entry (a box of
120 um). The scan swap now adds each rebuilt flop to the region of the flop
that it replaces.

The following table gives the placed spans of the cells in um.

========================  ========================  ========================
Cells                     Before (x, y)             After (x, y)
========================  ========================  ========================
bbf south stage           2285-2548, 887-1249       2312-2504, 33-106
bbf north stage           not measured              2308-2508, 2181-2244
u_adc_control             1521-1578, 1382-1420      103-129, 1510-1569
u_dec_control             2285-2670, 1210-1268      2518-2625, 1134-1148
u_dsp_control             1566-2625, 1216-1420      2204-2248, 2160-2225
========================  ========================  ========================

4. Not checked
==============

The clock trees are not built yet, so insertion delay and skew from these
places are still to be measured.

Both runs ended at detailed placement, so neither has an overflow or a DRC
count. The cell count and the design area of the first run were not written
down.
