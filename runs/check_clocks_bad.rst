..
   ----------------------------------------------------------------------------
   check_clocks_bad.rst  Clock target check on a tightened limit
   ----------------------------------------------------------------------------

=========================================
Run check_clocks_bad: check on bad input
=========================================

1. Run
======

The clock target check (``make check_clocks``) was run on the final layout of
route_ports with the skew limit tightened to 0.01 ns on the command line
(``CLOCK_SKEW_MAX=0.01``), to show that it fails on a miss. The layout and the
other limits were as in route_ports.

2. Result
=========

Every row failed on skew, the make target stopped with an error, and the
other figures were those of the passing run. The lines below are from its
output.

.. code-block:: text

   dsp_clk  ss      11865     4.020   4.500   0.348   0.010         0  0.000   0.300  FAIL skew
   pclk     ff        359     0.500   3.500   0.014   0.010       153  0.007   0.300  FAIL skew

   check_clocks: FAIL, 8 rows miss a limit
   make: *** [flow/backend.mk:129: check_clocks] Error 1

3. Not checked
==============

The insertion and port-spread limits were not tightened in this run.

The run read the layout of route_ports and gave only the clock figures above.
Its row holds no slack, overflow, DRC count or area, which stand in the row
of run route_ports.
