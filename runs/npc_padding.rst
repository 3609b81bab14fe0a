..
   ----------------------------------------------------------------------------
   npc_padding.rst  npc.2 markers traced to cell layouts and padded
   ----------------------------------------------------------------------------

=============================================
Run npc_padding: npc.2 at cell abutments
=============================================

1. Run
======

The DRC group of sign-off (``signoff run ... --only drc -j 4``, 2,138 s) was
run on the layout of commit 9c405f4, a clean ``make final`` at 8 threads,
frozen under build/frozen/pad1. The run before it is the whole sign-off of
commit b3b65fc (runs/signoff_final.rst).

2. Failures
===========

The earlier run gave 14 markers of npc.2, the kit's 0.27 um spacing rule for
the nitride poly cut layer (95/20). Every marker is an edge pair 0.16 um
apart across a cell boundary, for example:

.. code-block:: text

   npc.2 edge-pair: (941.78,1673.893;941.78,1674.175)|(941.62,1674.175;941.62,1674.11)
   npc.2 edge-pair: (1225.14,1412.538;1225.14,1413.055)|(1224.98,1413.055;1224.98,1412.755)

3. Cause
========

In nearly every cell of the library the NPC band runs across the whole
width, so the bands of abutting cells merge into one shape. Where the band of
one cell stands at another height than its neighbour's and the cell's own
band steps within 0.27 um of the shared edge, the merged outline has a notch
narrower than the rule. A query of the kit's cell layouts for vertical NPC
edges within 0.27 um of a cell's left or right edge finds exactly two cells:

.. code-block:: text

   sky130_fd_sc_hd__and2_0 left         step 0.16 um from the left edge
   sky130_fd_sc_hd__conb_1 left right   steps 0.255 um from both edges

The 0.16 um step of and2_0 is the spacing in every marker. conb_1 was padded
already, which is why none of the markers lay at a tie cell.

4. Fix
======

``flow/npc_cells.py`` runs the query on the kit's GDS at build time and
writes the list under build/flow/views. ``flow/padding.tcl`` reads it and pads
each listed cell by one site on both sides, since a mirrored cell has its step
on the other side. Placement, the clock tree stage, routing and the ECO stage
source it ahead of every legalization, so a new placement or another cell
with such a step is covered without a hand-typed list. The script stops the
build when the query finds no cell, which is what a wrong layer number gives.

5. Results
==========

The table below gives the DRC figures before and after the fix.

=======================  ==================  ==================
Figure                   b3b65fc (full4)     9c405f4 (pad1)
=======================  ==================  ==================
npc.2 markers            14                  0
All KLayout markers      14                  0
Padded masters           1 (conb_1)          2 (and2_0, conb_1)
and2_0 instances         219                 219
=======================  ==================  ==================

The row for npc.2 was removed from signoff/pending. The padding moved cells,
and the layout of this run then failed sign-off's slew and capacitance
checks on one tie net and one SRAM output; runs/tie_nets.rst gives that.
Density was not checked by the deck, as the report notes.

Only the drc group of sign-off was run, so the row of this run has no slack,
and the design area of the layout was not kept. Its DRC count is the number
of markers of the sign-off deck, not a router count.
