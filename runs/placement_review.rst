..
   ----------------------------------------------------------------------------
   placement_review.rst  Units of the placed design against the floorplan
   ----------------------------------------------------------------------------

=================================================
Run placement_review: where each unit is placed
=================================================

1. Run
======

The placed database of commit 9c405f4 and later (build/flow/place.def of a
clean ``make place``, 8 threads) was read by ``scripts/unit_picture.py``.
Registers keep their unit's instance name after synthesis and logic cells do
not, so each unnamed cell takes the unit that most of its neighbours hold,
over nets of up to 24 pins, until no label changes. Two cells were left
without a unit. The picture is ``placement_units.png`` beside this record.

.. image:: placement_units.png
   :width: 100%

2. Units against the floorplan
==============================

The table below gives each unit's cells and the middle 80% of their x and y
positions, in um, with the die 3,219.54 um wide and 2,278.72 um high.

==================  ======  ============  ============  =========================================
Unit                Cells   x, 10 to 90%  y, 10 to 90%  Floorplan (specification section 6.2)
==================  ======  ============  ============  =========================================
adc_capture         1,851   134 to 332    1333 to 1540  West edge beside the adc pins: as planned
timing_recovery     16,398  410 to 907    1189 to 1689  East of adc_capture, north half: as planned
frame_sync          12,824  1012 to 2130  1365 to 1703  Under the north ring row: as planned
pl_descrambler      623     1443 to 1583  1325 to 1654  Beside frame_sync: as planned
carrier_recovery    15,391  865 to 1405   974 to 1545   Between the ring rows: as planned
equalizer           55,580  1092 to 2041  544 to 1175   South half, towards the channel: as planned
output_buffer       3,434   2529 to 3132  1085 to 1240  Gap of the output column: as planned
bbf_passthrough     1,144   2313 to 2504  65 to 2241    Channel ends: as planned
APB and control     2,594   1491 to 1714  1295 to 2203  North strip, spread south by config fanout
==================  ======  ============  ============  =========================================

Each unit sits where the floorplan puts it along the data flow, from the west
pins through the rings to the output column. The configuration registers of
the APB group spread south, because each drives loads in every unit.

3. Empty space
==============

The placement leaves the south-west part between the ring rows (x below about
860 um, y 450 to 1190 um) and the strip under ring macros 0 and 1 largely
empty. The cause is the area, not a barrier. The cells take 1.18 mm2, which
at the placer's target density of 0.62 fills about 1.9 mm2 of the 4.2 mm2
left between the macros, so more than half of that space stays empty wherever
no net pulls cells into it. The south-west holds no pin, and the only nets
that end there are those of ring macros 3 and 4.

The signal nets of each macro are given below as half-perimeter lengths.

.. code-block:: text

   macro                                     nets   mean_um    max_um
   u_carrier_recovery.u_ring0.u_macro         118       187      1437
   u_carrier_recovery.u_ring1.u_macro         122       197      1437
   u_carrier_recovery.u_ring2.u_macro         122       149      1257
   u_carrier_recovery.u_ring3.u_macro         115       224      1490
   u_carrier_recovery.u_ring4.u_macro         120       202      1490
   u_carrier_recovery.u_ring5.u_macro         120       155      1211
   u_output_buffer.u_obuf0.u_macro            118        78       744
   u_output_buffer.u_obuf1.u_macro            116       111       793
   u_output_buffer.u_obuf2.u_macro            118       140      1186
   u_output_buffer.u_obuf3.u_macro            118       183      1186

carrier_recovery's cells have their mean at x 1,120 um, y 1,296 um, close to
the middle of its six ring macros (x 1,160 um, y 1,094 um between the row
centres), so its nets to the rows are as short as the rows allow. The longest
ring nets are the writer's data bus (din0), which runs to all six macros and
is buffered along the rows. Its length is set by the macro positions, and no
placement of the logic shortens it. Moving the equalizer or timing_recovery
into the empty south-west would move them away from carrier_recovery and the
output column, so the crossing and ring paths would grow. This follows from
the positions above and was not tried in a run. No unit was moved.

4. Not checked
==============

The labels of unnamed cells come from the nets, not from synthesis, so a cell
that serves two units is shown in the colour of the one with more
neighbours. The picture is of the placed database; the routed layout is
shown in doc/layout.png.

The script reads cell positions alone, and the slack of the placement was
not kept, so the row has no timing figure. The placed database was not
routed and has no overflow or DRC count. The 1.18 mm2 of section 3 is the
area of the standard cells alone, not the design area of the table of runs.
