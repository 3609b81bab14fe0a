..
   ----------------------------------------------------------------------------
   ir_feed.rst  Static drop with the supply fed at the strap ends
   ----------------------------------------------------------------------------

==========================================
Run ir_feed: supply fed at the die edges
==========================================

1. Run
======

The power and ir groups of sign-off (``signoff run ... --only power,ir -j 4``)
were run on the layout of commit 9c405f4, a clean ``make final`` at 8
threads, frozen under build/frozen/pad1. Power comes from the bench's workload
run on the final netlist at the typical corner, with 6 mW added for each SRAM.

2. Failure
==========

The whole sign-off of commit b3b65fc gave 0.07% of drop (1.29 mV). Its note
shows why the figure was low:

.. code-block:: text

   static, with ideal supplies: VDD over its 120 pin shapes on met5; VSS over its 120 pin shapes on met5

Each met5 strap was a block pin over its whole length, so every strap was
held at the supply along the full width of the die. The floorplan has the
chip grid meeting the straps at the west and east die edges only, so the
current must run along the straps, and the figure left that out.

3. Fix
======

``flow/pdn.tcl`` now replaces each strap's pin by two pins that cover the
last 10 um (SUPPLY_PIN_LENGTH) at either end of the strap, on the die edge.
The LEF abstract has the same pins, so the chip connects where the drop was
computed. The grid itself was left as it is: 1.6 um straps on a 55.2 um pitch
on met4 and met5.

4. Results
==========

The drop of each rail and the point where it is worst are given below.

=======  ==================  ======================  =====================================
Rail     b3b65fc (full4)     9c405f4 (pad1)          Worst point, pad1
=======  ==================  ======================  =====================================
VDD      0.072%, 1.29 mV     1.200%, 21.6 mV         clkbuf_7_10__f__000641_ (1501.44, 916.64)
VSS      0.071%, 1.27 mV     1.187%, 21.4 mV         clkbuf_7_11__f__000641_ (1513.86, 1028.16)
=======  ==================  ======================  =====================================

Both worst points lie halfway between the two feeding edges (the die is
3,219.54 um wide), in the equalizer's part of the core. The worst drop in each
400 um band of x, from the pins' voltages in ir/VDD.voltage.csv, rises from
11 mV at the edges to 21.6 mV in the middle, and VSS follows within 0.5 mV.

.. code-block:: text

   x (um)     0-400  400-800  800-1200  1200-1600  1600-2000  2000-2400  2400-2800  2800-3200
   VDD (mV)   11.2   17.3     20.7      21.6       21.5       19.0       13.9       8.8
   VSS (mV)   10.7   16.9     20.2      21.4       21.2       19.1       13.9       8.6

The limit is 3% (54 mV) on each rail for the block's own share, so the grid
needs no change. The drop assumes ideal supplies at the strap ends, so the
chip grid's own drop up to the block edge comes on top of it. Current density
in the straps and vias was not checked; the sign-off command does not judge
it and the specification states no limit for it.

Only the power and ir groups of sign-off were run on this layout, so the row
of this run holds no slack, overflow, DRC count or area. The record keeps the
drop figures alone.
