..
   ----------------------------------------------------------------------------
   equivalence_place.rst  Equivalence of the placed netlist with the RTL
   ----------------------------------------------------------------------------

===================================================
Run equivalence_place: placed and synthesized nets
===================================================

1. Run
======

The equivalence check compared the RTL with two netlists of the flow: the one
written from the placed database, which holds the scan flops, the stitched
chains, the repair buffers and the SRAM drivers, and the synthesized one. The
RTL was that of the placed database. Both runs held ``scan_en`` and
``test_mode`` at 0, listed all four clocks, and compared the ten SRAMs at
their pins. The scan outputs, which the RTL ties low, were taken off the
reference and off a copy of each netlist. Each run had four threads and a
wall budget of 3,600 s.

2. Result
=========

Both netlists were proved equal to the RTL. The following table gives the
figures.

======================================  ===========  =========  ===========
Netlist                                 Verdict      Wall time  Peak memory
======================================  ===========  =========  ===========
Placed (``make equivalence``)               equivalent   156 s      1.5 GB
Synthesized (``make equivalence-synth``)    equivalent   131 s      1.5 GB
Placed, two outputs swapped             different    93 s       0.9 GB
======================================  ===========  =========  ===========

A repeat of ``make equivalence`` on the same netlist took 122 s.

The last row is a copy of the placed netlist in which the drivers of
``sym_data[0]`` and ``sym_data[1]`` were swapped by hand. The check reported
the difference at ``sym_data[0]`` and failed, as it must.

3. Not checked
==============

The proof holds in the functional mode alone. Shift is covered by the scan
shift simulation, and capture is not checked. With several clocks the check
looks for no glitch on a clock or reset and judges no crossing, which are left
to the crossing check of sign-off. An unknown of the RTL (the default arm of a
case statement) may take any value in the netlist. Power-up state is free.
The netlists after the clock tree and routing have not been checked yet.

The check gives no slack, routing or area figure, so the row of this run
holds only the cell count.
