..
   ----------------------------------------------------------------------------
   route_estimates.rst  Repair estimates against extracted wires
   ----------------------------------------------------------------------------

=============================================
Run route_estimates: estimates and extraction
=============================================

1. Run
======

This was the first pass of the new stages on the complete placement: clock
trees and repair, global route with repair and antennas, detailed route, fill
and extraction of each corner with the kit's calibre-derived rules (max RC at
ss, min RC at ff). It decided which wire values the repair steps work from.

2. Failure
==========

Every stage before extraction reported setup met, and the extracted layout
missed it. The lines below are from the stage logs.

.. code-block:: text

   cts: ss setup WNS 0.226 TNS 0.00, hold WNS 0.180 TNS 0.00
   route: global, ss setup WNS 0.340 TNS 0.00, hold WNS 0.218 TNS 0.00
   final: ss setup WNS -0.644 TNS -27.26, hold WNS 0.245 TNS 0.00
   final: ff setup WNS 3.120 TNS 0.00, hold WNS -0.005 TNS -0.01

The 20 failing endpoints were the tap registers of the equalizer
(g_tap[0] and g_tap[9] tap_imag), its FIR output z_imag and the timing loop
filter step. The repair at the clock tree and global route had been steered
by set_wire_rc on met2 to met4, whose values come from the technology LEF
and give about a third less capacitance than the calibre rules.

3. Fix
======

Every later stage reads the slow calibre rules with
set_extraction_rules_file, in the corner setup that they share, and no
longer calls set_wire_rc, which would replace them. Estimates at placement
and global route then foretell the extraction. The following table gives the
figures of the two runs at ss, as the final stage extracts them.

==============================  ==============  ==============
Item                            Before          After
==============================  ==============  ==============
Setup WNS after clock tree      +0.226 ns       -0.015 ns
Setup WNS at global route       +0.340 ns       +0.220 ns
Setup WNS extracted             -0.644 ns       +0.190 ns
Setup TNS extracted             -27.26 ns       0
Hold WNS extracted, ff          -0.005 ns       +0.043 ns
Router violations               0               0
==============================  ==============  ==============

4. Not checked
==============

The fast corner's repair still estimates with the slow rules, which is
pessimistic for setup and slightly optimistic for hold. The extracted ff
figure above is the judge. Sign-off was not run on this layout.

The row of this run in the table of runs holds the Before column, and the
After column is the layout of run route_first. The DRC count of the table is
the router's violation count for a run of the flow and the number of DRC
markers for a run of sign-off. The utilization and design area of these
layouts were not written down.
