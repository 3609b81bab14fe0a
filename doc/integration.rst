.. ----------------------------------------------------------------------------
.. integration.rst  Notes for the chip's integration of heze_demod
.. ----------------------------------------------------------------------------

==================================
Heze-DEMOD integration notes
==================================

1 Hand-off views
================

``heze_demod`` is one flat hard block with four asynchronous clocks, four reset pins, one
supply pair and 16 scan chains. ``make handoff`` builds every view of the block from a clean
checkout into ``build/flow/handoff``. The views are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``heze_demod.gds``
     - Layout, merged with the kit's cell and SRAM layouts, pins on datatypes 16 and 20
   * - ``heze_demod.lef``
     - Abstract of the block (outline, pins with antenna figures, obstructions)
   * - ``heze_demod.v``
     - Routed netlist with scan stitched, without supply connections
   * - ``heze_demod_pwr.v``
     - The same netlist with the supply connections of every cell and the ports ``VDD`` and
       ``VSS``
   * - ``heze_demod_ss.lib``, ``heze_demod_ff.lib``
     - Timing models at ss 1.60 V 100 C and ff 1.95 V -40 C
   * - ``heze_demod_ss.spef``, ``heze_demod_ff.spef``
     - Parasitics of the routed block at max and min RC
   * - ``heze_demod_func.sdc``
     - Constraints of the functional mode, 100 MHz grade (dsp_clk 10.000 ns)
   * - ``heze_demod_func_110.sdc``
     - Constraints of the functional mode, 110 MHz grade (dsp_clk 9.091 ns)
   * - ``heze_demod_scan_shift.sdc``
     - Constraints of the scan shift mode, the same in both grades

Each step of the chip's flow takes the views given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chip step
     - Views
   * - Floorplan, routing and the chip's grid
     - ``heze_demod.lef`` with the kit's technology LEF
   * - Antenna check of the chip's wires
     - The antenna figures of ``heze_demod.lef``
   * - Timing with the block as a cell
     - ``heze_demod_ss.lib`` and ``heze_demod_ff.lib``
   * - Flat timing across the block
     - ``heze_demod.v``, the SPEF of the corner and the SDC of the mode, with the kit's Liberty
   * - Gate-level simulation and equivalence
     - ``heze_demod.v`` with the kit's cell models
   * - LVS
     - ``heze_demod_pwr.v`` and ``heze_demod.gds``
   * - DRC and the GDS merge
     - ``heze_demod.gds`` with the kit's SRAM layout

The abstract is written from the routed database by query. On li1 and met1 to met4 the block
is obstructed, except that each signal pin is left open on its own layer, widened by the
layer's minimum spacing on every side inside the outline (0.14 um on met2, 0.30 um on met3).
The opening around a met2 pin is therefore 0.42 um wide and 0.625 um deep, and around a met3
pin 1.1 um deep and 0.9 um wide, so that a wire of minimum width reaches the pin from outside
the outline. The routed block keeps every other net at least that far from the pin, so the
opening hides no metal of another net. On met5 the abstract holds the supply pins at the strap
ends (section 6) and an obstruction along the rest of each strap, and the space between the
straps is open. Each signal pin carries the gate area (``ANTENNAGATEAREA``) and the diffusion
area (``ANTENNADIFFAREA``) that its net reaches inside the block, summed over every cell pin
on the net from the cell LEF that the flow reads: the kit's, with no gate area on the antenna
diode's pin, which has no gate (the kit's LEF gives it one equal to its diffusion area). An
input's gate area is that of its port buffer, and its diffusion area is that of an antenna
diode where the flow placed one. An output's diffusion
area is that of its driver. The abstract gives no partial metal areas. The block's own wire from
each pin inward passed the block's antenna check, but a chip check that reads the abstract
does not add it to the chip's wire on the same net. ``make
handoff-read`` checks the abstract against the GDS and the netlists (*Run release_1_1*).

The figures in sections 2, 3, 5 and 6 come from a build. They are written into
``doc/generated`` by a script (section 8) and are replaced from the release run.

2 Pins
======

Signal pins sit on all four edges. The table below gives each pin group by edge with its
layer and its position along the edge, measured from the die's lower-left corner (x on the
north and south edges, y on the east and west edges). Every pin, with its own position, is
listed in annex A.

.. include:: generated/pins.rst

The APB, reset, test and scan pins share the north edge with ``bbf_out``. ``bbf_in`` enters
on the south edge at the same x as ``bbf_out``, so the decoder's bus crosses the block in its
channel.

3 Clocks
========

Each clock enters on its own pin, and the block's trees start at those pins. The four clocks
are asynchronous to each other, and every crossing inside the block is bounded by
``set_max_delay`` in both modes. The insertion delay and skew of each clock at both corners,
as the project's clock script (``make check_clocks``) measures them on the routed block with
extracted parasitics, are given in the table below. Insertion is the latest arrival at a
register or SRAM clock pin, and skew is the spread of the sinks' mean arrivals.

.. include:: generated/clocks.rst

The block is one layout signed off in two dsp_clk grades (*Heze-DEMOD block specification*,
section 2.2). A chip that runs dsp_clk at 100 MHz times the block with
``heze_demod_func.sdc``, and a chip that runs it at 110 MHz with ``heze_demod_func_110.sdc``.
The two differ only in the dsp_clk period, its setup uncertainty and the bounds of the
crossings to and from dsp_clk. Both grades use ``heze_demod_scan_shift.sdc``, the same GDS,
LEF, netlists and SPEF, and the same timing models. The models are written with the 100 MHz
grade's constraints, and their arcs hold the delays of the port paths, which do not depend on
the dsp_clk period.

The port budgets count from the mean clock arrival at the block's port registers, not from
the clock pin. The timing models include that arrival, so the chip must time the block's
ports with the models, or with the SDC and the block's parasitics.

adc_clk, dsp_clk and dec_clk may stop only through the sequence of *Heze-DEMOD clock stop and
restart note*. pclk must run whenever a stop or a restart is requested.

4 Resets
========

The four reset pins are asynchronous and active low. Each must stay low for at least the time
in the table below with its clock running, also at power-on, where the pins may be released
in any order.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Pin
     - Resets
     - Minimum low time
     - Released after the rise
   * - ``adc_rst_n``
     - adc_clk domain
     - 10 adc_clk cycles, 105.3 ns
     - 15 to 16 adc_clk cycles
   * - ``dsp_rst_n``
     - dsp_clk domain
     - 10 dsp_clk cycles, 100.0 ns
     - 15 to 16 dsp_clk cycles
   * - ``dec_rst_n``
     - dec_clk domain
     - 10 dec_clk cycles, 90.9 ns
     - 15 to 16 dec_clk cycles
   * - ``presetn``
     - APB registers (pclk)
     - 2 pclk cycles, 40.0 ns
     - 2 pclk cycles
   * - All four together
     - Clock stop state, at power-on only
     - 40.0 ns with all four low, before any pin is released
     - 2 pclk cycles after the first pin rises

A reset of one domain alone is allowed in traffic and loses only the words in flight. After a
dec or dsp reset the link resumes at a frame start, so the frame in flight ends as a leading
part (*Heze-DEMOD interface specification*, section 5.3). The derivation of the lengths and
the words lost are given in *Heze-DEMOD clocking, resets and clock stop*, sections 6 and 7.

From release 1.3 the clock stop state is reset only while all four pins are low together. At
power-on every pin must be low, with pclk running, for the overlap in the table above before
the first one is released, or the stop requests power up unknown. Outside power-on the four
pins must never be low together unless a power-up reset is meant, since any overlap clears the
stop requests and one shorter than 40 ns may clear them only in part. ``presetn`` alone, or with
one or two domain pins, keeps them, so a domain stopped on request stays stopped through it.

5 Scan
======

The scan shift mode is set by the pin levels in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Level in scan shift
   * - ``test_mode``
     - 1. Opens every stop gate, holds every domain reset off and holds the SRAM selects
       inactive.
   * - ``scan_en``
     - 1. Every scan flop takes its scan input, and every group clock gate is open.
   * - ``adc_clk``, ``dsp_clk``, ``dec_clk``, ``pclk``
     - One 25 MHz test clock (40 ns) on all four
   * - ``adc_rst_n``, ``dsp_rst_n``, ``dec_rst_n``, ``presetn``
     - 1
   * - Other inputs
     - Any level

Both test pins are 0 in functional mode. Every flop is on a chain except the first stage of
each synchronizer, and no chain crosses a domain. The chains are given in the table below,
with the clock domain and the number of flops of each.

.. include:: generated/scan_chains.rst

``make scan-sim`` shifts a pattern through every chain of the routed netlist.

Each chain's ``scan_in`` and ``scan_out`` are timed against the clock of that chain, counted
from the clock's mean arrival at the chain's registers, with 0.0 ns for hold and 16.0 ns for
setup. On the routed block that arrival lies 0.440 to 1.360 ns after the rising test clock
edge at the clock pins at ff and 1.179 to 3.801 ns at ss (*Release 1.10: antenna ratios on the
true gate areas*, section 4). A tester must therefore change ``scan_in`` between 3.9 ns and
16.4 ns after a rising edge, and strobe ``scan_out`` between 27.9 ns and 40.4 ns after the
rising edge that shifted the bit out. A ``scan_in`` that changes on the rising edge itself can be taken one cycle early.

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the SRAMs' ``vccd1``
and ``vssd1``. Signals route on met1 to met4, and met5 carries only the block's horizontal
supply straps, 1.6 um wide, with those of each net at a 55.2 um pitch. The supply pins are the ends of those straps
at the die's east and west edges, and the table below counts them by edge.

.. include:: generated/supply_pins.rst

The chip's grid must meet the met5 straps at their ends on both edges, because the supplies
enter nowhere else. The abstract obstructs each strap between its two pins, and the chip may
route met5 in the space between the straps. The block's share of the
IR budget is 3% of the 1.8 V supply on each rail, 54 mV, at the workload's power with 6 mW for
each SRAM. The drop measured by sign-off with the supplies fed at the strap ends is given in
the table below.

.. include:: generated/ir_drop.rst

The chip's grid must keep the drop from its pads to the strap ends within what remains of the
chip's budget, since the drops of the two levels add.

7 SRAM views and derate
=======================

The ten SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``) have a typical Liberty view only, so
every figure on a path through them at either corner, in the block's models and
in section 3, is an estimate. The block's constraints derate the SRAM arcs by 10% (0.90 early,
1.10 late), twice the 5% on every other cell and net. The chip must keep that derate on the
macros when it times the block flat, and must merge the kit's SRAM layout into the GDS.

8 Generated figures
===================

The tables of sections 2, 3, 5 and 6 and of annex A are written by ``scripts/doc_tables.py``
from the hand-off LEF, the clock script's report (``build/flow/logs/check_clocks.log``), the
scan chain list (``build/flow/scan_chains.txt``) and the report of a sign-off run that holds
the ir check. Each table names the run and the files it was made from, with a checksum of
each. After the release run they are written again with the command below and committed.

.. code-block:: text

    scripts/doc_tables.py --run RUN --ir-report NAME

The script reads every input before it writes anything, and stops without writing on a missing
file, an unreadable line, a pin on no edge or a clock report older than the LEF. Run on the
truncated clock report kept in ``scripts/doc_tables_faults/truncated_clocks``, it stops with
exit status 1 and the message below.

.. code-block:: text

    doc_tables: scripts/doc_tables_faults/truncated_clocks/flow/logs/check_clocks.log: unparsed
    line 'adc_clk  ss        730     1.917   3.500   0.073   0.'

The tables now in ``doc/generated`` come from the build of release 1.4 (*Run release_1_4*),
a clean checkout of commit 582bdff, and the IR table from its whole sign-off run.

Annex A Pin list
================

Every signal pin of the LEF is given in the table below, ordered by edge and position.

.. include:: generated/pin_list.rst
