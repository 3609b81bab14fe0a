..
   ----------------------------------------------------------------------------
   pdn_macro_grid.rst  Power grid cut off over the SRAMs
   ----------------------------------------------------------------------------

==============================
Run pdn_macro_grid: SRAM grid
==============================

1. Run
======

The first power grid of the flow gave each SRAM a grid of its own, with met5
straps over the macro joined by via4 to the macro's met4 supply stripes, and a
core grid of met1 rails, met4 straps and met5 straps. The run used the
synthesized netlist of the RTL as it then stood, with a placeholder of the
same ports and six macros in place of carrier_recovery, which had not yet
been written.

2. Failure
==========

The grid check failed on both supplies. The lines below are from the log.

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_carrier_recovery.u_ring0.u_macro/vccd1 at location (359.950um, 1945.330um).
   [WARNING PSM-9098] Cut off from the main part of net VDD: 10 part(s) with 0 cell and 10 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The SRAM grid's met5 straps spanned only the macro's supply stripes (x 4.76 to
678.34 um of the macro), while the core grid's met5 straps stopped at each
macro's halo. The two met5 sets never met, so every SRAM was an island of its
own.

3. Fix
======

The core met5 straps now run on over the macros, since the macro obstructs
met1 to met4 only, and the SRAM grid holds nothing but the via4 connection
onto the macro's met4 stripes. The met4 straps of the core grid still stop at
each halo.

The following table compares the two grids.

============================  ================  ================
Item                          Before            After
============================  ================  ================
SRAM grid                     met5 straps, via4 via4 only
Core met5 over the SRAMs      cut at the halo   continuous
check_power_grid VDD          fails, 10 parts   connected
check_power_grid VSS          fails, 10 parts   connected
============================  ================  ================

4. Not checked
==============

Static IR drop is not judged before routing. The met5 pitch over the SRAMs is
now that of the core grid (55.2 um), which gives about eight straps of each
supply over each macro.

The run stopped at the grid check, before placement, and has no slack,
overflow or DRC count. Its utilization and design area were not written down.
