..
   ----------------------------------------------------------------------------
   sizing.rst  Choice of EQ_TAPS from the first synthesis
   ----------------------------------------------------------------------------

=====================================
Run sizing: EQ_TAPS from the cell count
=====================================

1. Cause
========

The requirements plan about 90,000 synthesized cells and fix the equalizer tap count
``EQ_TAPS`` as the sizing parameter (12 planned, 4 to 16 accepted). It is set once, from the
first synthesis of the complete RTL, to the value that brings the count nearest 90,000.

2. Figures
==========

The first synthesis of the complete RTL (run ``place_full``, the project's synthesis script
with registers kept, slow corner) gave the count below. The cost of one tap comes from the
synthesis of the equalizer alone at 4, 12 and 16 taps, in which the unit grew from 21,040
to 46,037 to 59,174 cells, about 3,200 cells a tap.

.. list-table::
   :header-rows: 1

   * - EQ_TAPS
     - Synthesized cells
     - Distance from 90,000
   * - 11
     - about 87,500 (estimate, one tap less)
     - about 2,500
   * - 12
     - 90,734 (measured)
     - 734
   * - 13
     - about 93,900 (estimate, one tap more)
     - about 3,900

3. Decision
===========

``EQ_TAPS`` stays at 12, the planned value, because 90,734 cells is the nearest count to
90,000. The count is 50% of the locked ceiling of 180,000 and well inside the machine's fit
of about 150,000 at 130 nm.
