..
   ----------------------------------------------------------------------------
   check_rotated.rst  Floorplan check on a rotated macro
   ----------------------------------------------------------------------------

===================================
Run check_rotated: check on bad input
===================================

1. Run
======

The floorplan target check (``make check``) was run on a copy of the placed
database of place_full in which u_carrier_recovery.u_ring1.u_macro had been
turned to R90, to show that the check fails on a macro that breaks the
floorplan.

2. Result
=========

The check exited with 1 and named the macro. The rotated outline also covers
cells that lay beside the macro. The lines below are from its output.

.. code-block:: text

   FAIL  u_carrier_recovery.u_ring1.u_macro orientation R90, not N, FS, FN or S
   FAIL  697 cells inside a macro halo
   check_floorplan: 2 failures in build/flow/bad/rotated.odb

On the unchanged database the same check passes every item.

The check gives no slack, routing or area figure, and the rotated copy was
neither placed nor routed again. Its row holds none of these, and the figures
of the database stand in the row of run place_full.
