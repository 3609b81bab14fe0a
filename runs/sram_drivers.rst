..
   ----------------------------------------------------------------------------
   sram_drivers.rst  SRAM pin drivers held in place
   ----------------------------------------------------------------------------

=========================================
Run sram_drivers: drivers beside the pins
=========================================

1. Run
======

The floorplan target check (``make check`` with ``CHECK_DB`` set to the
final database) was run on the layout of route_ports, which sign-off had
passed. It failed on the SRAM pin drivers. This run decided how the clock
tree stage keeps them and where it puts the SRAM tie cells.

2. Failure
==========

The lines below are from the check.

.. code-block:: text

   FAIL  8 SRAM address or mask pins driven from over 90 um

The drivers were the dont_touch buf_8 cells that placement puts beside
addr0 of ring macros 0, 3 and 5, now 95 to 195 um from their pins. They
stood within the check on the placed database and had moved in the first
legalization of the clock tree stage. The new tie cells of the port 1 address
pins had been put at the halo plus 2 um, the same rows as those drivers, and
the legalizer pushed the drivers out of the way.

3. Fix
======

The clock tree stage sets every driver of an addr0 or wmask0 pin FIRM before
it legalizes (90 drivers), and puts the tie cells at the halo plus 12 um
(``SRAM_TIE_OFFSET``), one row of cells beyond the drivers. The following
table gives the figures before and after, with the repair margins unchanged.

==================================  ==============  ==============
Item                                Before          After
==================================  ==============  ==============
Farthest SRAM pin driver            195 um          19 um
Setup WNS, routed and extracted     +0.273 ns       -0.092 ns
Setup WNS after the ECO             +0.273 ns       +0.048 ns
Hold WNS ff after the ECO           +0.077 ns       +0.060 ns
Sign-off setup, hold                0.372, 0.059    0.275, 0.070
Sign-off slack, electrical, clocks  pass            pass
==================================  ==============  ==============

The routed layout missed setup by 0.092 ns on the Farrow interpolator's
result registers (u_timing_recovery.u_farrow_on.result[0]), which global
route had estimated at +0.074 ns. The ECO mended it on 220 nets, which is the
case it was written for. The next run widened the repair margin so that the
routed layout meets setup without it (run route_final).

4. Not checked
==============

The utilization item of the floorplan check counts filler cells on a final
database and fails there (98.5%). On the ECO database of route_final, before
fill, it passes (59.4%).
