..
   ----------------------------------------------------------------------------
   handoff_views.rst  Hand-off views read back once
   ----------------------------------------------------------------------------

================================================
Run handoff_views: hand-off views read back
================================================

1. Run
======

This is ``make handoff-read`` (8 threads for the flow, 4 for each timing
session) on a clean build of the frozen RTL. The target builds the hand-off
set and reads every view once with the open tools, each in a session of its
own: the LEF, GDS and netlist ports with KLayout's Python module
(``scripts/read_lef_gds.py``), each mode's SDC with the netlist, SPEF and the
kit's Liberty in OpenSTA (``scripts/read_handoff.tcl``), and both timing
models in OpenSTA and plain Python (``scripts/read_handoff_model.tcl`` and
``.py``). ``scripts/read_handoff.sh`` runs the steps, and the logs stand in
``build/flow/handoff_read/``. The figures below are those of the layout as it
stood at this run, and the target is rerun on the final database.

The target ended with exit 1 on the mismatches of sections 4 and 5. The lines
below are its summary.

.. code-block:: text

   pass  hand-off SDC has no source line and no outside path
   FAIL  GDS top cell has 1 shapes on 15/0, a layer outside the kit's metals
   FAIL  met2: obstruction covers 396 pin shapes (26.89 um2)
   FAIL  met3: obstruction covers 77 pin shapes (18.48 um2)
   FAIL  met5: obstruction covers the supply pins (100% of the area obstructed)
   read_handoff_model: 0 mismatches
   FAIL setup +0.000 ns, hold +0.024 ns  func ss read back against the flow's final report
   FAIL setup +0.043 ns, hold -0.004 ns  func ff read back against the flow's final report

2. Constraints
==============

The functional constraints source the installed procedures that pick the
reference register of each port budget. Before this run the hand-off SDC of
each mode was written by the layout tool right after reading the constraints
in the final stage, and three faults came with it. Its reference registers
were picked before extraction, when that session saw no wire. Its 250
``set_driving_cell`` lines named the slow library, so a session that loaded
only the fast library stopped at the first of them (``Error 115: library
'sky130_fd_sc_hd__ss_100C_1v60' not found``). The model constraints
(``model.sdc``) stood in the hand-off folder with their ``source`` line.

The export step now reads both modes' constraints in OpenROAD on the
extracted SPEF of both corners and writes them with ``write_sdc``, so each
budget keeps the register nearest the mean arrival at both corners and the
file holds only plain commands. The timing models read the functional SDC
without its driving cells from ``build/flow/final/model.sdc``, still one
corner a session. The check below found nothing in either SDC.

.. code-block:: text

   $ grep -n 'source\|/opt/\|/work/\|/var/\|/home/\|/root/\|/tmp/' \
         build/flow/handoff/heze_demod_func.sdc build/flow/handoff/heze_demod_scan_shift.sdc
   $ echo $?
   1

The following table gives the reference registers of the port budgets.

========  ===================================================  ===================================================
Clock     Picked before extraction (previous SDC)              Picked on both corners' SPEF (hand-off SDC)
========  ===================================================  ===================================================
adc_clk   ``u_sample_fifo.storage[0][11]``                     ``u_sample_fifo.storage[4][2]``
dec_clk   ``u_bbf_passthrough.south_stage[0]``                 ``u_decoder_link.sym_data[15]``
pclk      ``u_apb_regs.cfg_eq_cma_len[6]``                     ``u_apb_regs.prdata[17]``
========  ===================================================  ===================================================

3. Ports and layers
===================

The LEF, the netlist and the GDS agree on every port. The LEF has 473 signal
pins and the supply pins VDD and VSS, the netlist 473 port bits in 10 buses
and 18 single ports, with the same names, directions and bus widths. Each
signal pin is one rectangle on the outline, and each lies under a GDS label of
the same name on the same layer, with its pin shape (datatype 16) equal to the
LEF rectangle. The outlines agree at 3219.54 x 2278.72 um. The sides follow
the die plan of the specification, as the table below shows.

=====  ======  ====  ==================================================================
Side   Layer   Pins  Ports
=====  ======  ====  ==================================================================
West   met3      41  ``adc_clk``, ``adc_data[39:0]``
East   met3      36  ``dec_clk``, ``sym_data[31:0]``, ``sym_first``, ``sym_valid``,
                     ``sym_ready``
South  met2     136  ``bbf_in[135:0]``
North  met2     260  ``bbf_out[135:0]``, APB, ``pclk``, ``dsp_clk``, the four resets,
                     ``stop_ack[2:0]``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
                     ``scan_out[15:0]``
=====  ======  ====  ==================================================================

VDD and VSS have 120 rectangles each, all on met5, and their union equals the
GDS's met5 pin shapes (412,101 um2 each way, no difference).

4. Obstructions and layers
==========================

The following table gives the LEF's obstructions over the block's area.

======  ==========  =================  ===============================
Layer   Obstructed  Open, not a pin    Obstruction over pins
======  ==========  =================  ===============================
li1     100%        0                  none
met1    100%        0                  none
met2    100%        0                  396 signal pins, 26.89 um2
met3    100%        0                  77 signal pins, 18.48 um2
met4    100%        0                  none
met5    100%        0                  VDD and VSS, 412,101 um2
======  ==========  =================  ===============================

met1 to met4 are obstructed over the whole area, but the pins are not cut out
of it, and met5 is obstructed as well, over the supply straps. The cause is
``write_abstract_lef -bloat_occupied_layers`` in the final stage, which writes
one rectangle of the outline on every layer that holds a shape, met5 among
them. A router that honours an obstruction over a pin of the same layer can
reach neither the edge pins nor the straps, and the chip's grid cannot run
met5 over the block. The abstract needs the pins cut out on met2 and met3 and
met5 left open apart from the straps.

The GDS's top cell holds one box on layer 15/0, a layer outside the kit's
map. It is the soft placement blockage of the bbf channel (x 2307.82 to
2518.04 um, y 112.64 to 2180.32 um), which KLayout's DEF reader turns into a
shape when the GDS is streamed. Turning placement blockages off in that
reader drops it.

5. Timing read back
===================

Each mode's hand-off SDC was read with the netlist, the SPEF of the corner
and the kit's Liberty (the SRAM by its own typical view) in a fresh OpenSTA
session for each corner. Every net with a load was annotated. The 986 drivers
without parasitics drive nothing: unused adder outputs, the SRAMs' second read
port and unused tie and antenna cell outputs. The following table gives the
worst slacks in ns against the final stage's report.

==========  ======  ==============  ==============  ==============  ==============
Mode        Corner  Setup, read     Setup, final    Hold, read      Hold, final
==========  ======  ==============  ==============  ==============  ==============
func        ss      +0.338          +0.338          +0.367          +0.343
func        ff      +3.094          +3.051          +0.058          +0.062
scan_shift  ss      +1.772          not reported    +0.622          not reported
scan_shift  ff      +3.705          not reported    +0.141          not reported
==========  ======  ==============  ==============  ==============  ==============

Setup at ss agrees to the ps. Hold at ss reads 24 ps better, on the bbf_in
paths into ``u_bbf_passthrough.south_stage``, and hold at ff 4 ps worse on the
same paths. Both come from the dec_clk reference register. The one picked on
the extracted parasitics (``u_decoder_link.sym_data[15]``) is clocked 24 ps
later at ss (1.951 against 1.927 ns, early) and 4 ps earlier at ff than the
one picked before extraction. The previous SDC, written again from the same
database and read the same way, gave +0.338 and +0.343 ns at ss,
exactly the final report.

Setup at ff reads 43 ps better. Its worst path is ``penable`` to ``pslverr``
through the APB logic. The final stage times both corners in one session with
the driving cells bound to the slow library, so at ff that input was driven by
the slow ``buf_4``. The previous SDC without the library name gave +3.094 ns
at ff, as the hand-off SDC does. The final report's ff figures of input paths
are therefore pessimistic, and its port-path figures at both corners rest on
reference registers picked without wires.

The flow reports no scan_shift figure, so those rows have nothing to compare.

6. Timing models
================

Both models were read back by OpenSTA and by a plain Liberty reader. Each has
483 pins (473 bits and 10 buses) and the arcs of the following table, the
same at both corners.

==========================  =====  ================================================
Arc                         Count  Ports
==========================  =====  ================================================
Setup, rising clock           256  every input but the clocks, 224 data bits and
                                   32 groups at the resets, ``test_mode``,
                                   ``scan_en`` and ``scan_in``
Hold, rising clock            224  the 224 data input bits
Clock to output               444  222 outputs, an early and a late group each
Combinational                   6  ``psel`` and ``penable`` to ``pslverr``,
                                   ``test_mode`` to ``sym_valid``
Clock period, pulse width       8  the four clocks
Clock tree path                 8  the four clocks, early and late
==========================  =====  ================================================

Every data port has its arcs against the clock of its port delay in the
hand-off SDC: setup and hold at the 224 input bits, clock-to-output at the
222 output bits. ``pready`` is tied to 1 (``same_signal : "1"``) and has no
arc, as expected. Each output's fast clock-to-output is below its slow one, so
the models were not mixed between corners. The following table gives the
ranges over each group's tables in ns.

==========  ==================  ==================  ===================  ===================
Ports       Setup ss            Hold ss             Clock to output ss   Clock to output ff
==========  ==================  ==================  ===================  ===================
adc_data    -1.008 to -0.203    0.655 to 1.316      -                    -
bbf_in      -1.432 to -0.417    0.912 to 1.760      -                    -
sym_ready   0.932 to 1.512      0.968 to 1.492      -                    -
APB inputs  -0.363 to 6.139     -1.693 to 0.642     -                    -
bbf_out     -                   -                   2.787 to 6.751       1.004 to 2.173
sym_data    -                   -                   2.857 to 6.997       1.024 to 2.231
prdata      -                   -                   1.800 to 5.926       0.630 to 1.848
stop_ack    -                   -                   1.946 to 5.859       0.670 to 1.810
==========  ==================  ==================  ===================  ===================

7. Check of the read-back
=========================

``make handoff-read-faults`` copies the views with six planted faults and runs
the same read-back on them. It failed each as the table below shows.

======================================================  =====================================================================
Fault                                                   Message
======================================================  =====================================================================
``sym_valid`` dropped from the LEF                      ``port sym_valid of the netlist has no LEF pin``
``adc_clk`` pin moved from met3 to met4 in the LEF      ``adc_clk: LEF met4 (0,1433630;800,1433930) not under its GDS label``
The procedures sourced in the functional SDC             ``hand-off SDC sources a file or names a path``
Every clock 0.1 ns faster                               ``FAIL setup -0.100 ns ... func ss``
Setup arc of ``adc_data[0]`` dropped from the ss model  ``ss: adc_data[0] lacks setup_rising against adc_clk``
ff model replaced by the ss one                         ``222 outputs have an ff clock-to-output up to the ss one``
======================================================  =====================================================================

8. Open items
=============

The following mismatches are open. The layout and its writers were left as
they are.

* The LEF obstructions cover the signal pins on met2 and met3 and all of met5
  with the supply pins (section 4).
* The GDS carried the bbf channel's placement blockage on layer 15/0
  (section 4). Closed: the GDS merge now leaves placement blockages out
  (section 9).
* The final stage's figures differ from the hand-off views by up to 24 ps in
  hold and 43 ps in setup (section 5).
* The LEF names the supplies VDD and VSS, while the integration notes gave
  ``vccd1`` and ``vssd1``. Closed: the notes now give VDD and VSS.
* ``make final`` rewrites the LEF, netlist, SPEF and SDC in the hand-off folder
  but not the GDS or the models, which only ``make handoff`` renews. A
  hand-off folder left that way failed the LEF against GDS check on 452 of
  473 pins.

The models cover the functional mode only, and every slow-corner figure
through the SRAMs rests on their typical view. The read-back is not run in CI.

9. Release build
================

The read-back was run again on the build of the whole sign-off run
(runs/signoff_release.rst), a clean checkout of commit 2b91157, after the
supply pins were cut to the strap ends and placement blockages were left out
of the GDS. The figures above are of the earlier layout. The summary lines of
that run are below.

.. code-block:: text

   pass  hand-off SDC has no source line and no outside path
   FAIL  met2: obstruction covers 396 pin shapes (26.89 um2)
   FAIL  met3: obstruction covers 77 pin shapes (18.48 um2)
   FAIL  met5: obstruction covers the supply pins (100% of the area obstructed)
   read_lef_gds: 3 mismatches
   read_handoff_model: 0 mismatches
   read_handoff: func ss setup WNS 0.453 TNS 0.00, hold WNS 0.427 TNS 0.00
   read_handoff: func ff setup WNS 3.095 TNS 0.00, hold WNS 0.091 TNS 0.00
   read_handoff: scan_shift ss setup WNS 1.997 TNS 0.00, hold WNS 0.602 TNS 0.00
   read_handoff: scan_shift ff setup WNS 3.506 TNS 0.00, hold WNS 0.131 TNS 0.00
   FAIL setup +0.000 ns, hold -0.012 ns  func ss read back against the flow's final report
   FAIL setup +0.046 ns, hold +0.000 ns  func ff read back against the flow's final report

The sides and pin counts are those of section 3. VDD and VSS now have 80
rectangles each on met5, 10 um at each end of the 40 straps of each net, and
the LEF's and the GDS's supply pin areas agree (2,560 um2 each, no
difference). The GDS has no shape outside the kit's layers. The obstructions
and the differences from the final report remain as in sections 4 and 5, and
stand in signoff/pending under ``handoff-read``. An abstract with exact
obstructions instead of the outline was written once as a trial and came to
108 MB, which is why the bloated form was kept. The sign-off timing of the same
layout, with its own extraction, gave +0.657 ns setup and +0.084 ns hold.

In the table of runs, handoff_views holds the read-back of section 5 and
handoff_views_release that of this section, each with the functional setup
at ss and hold at ff as read from the hand-off views, not the final stage's
report. The read-back gives no utilization, overflow, DRC count or area.

10. Routable abstract
=====================

The read-back was extended for the routable abstract written by
``flow/abstract.tcl`` and for the power netlist ``heze_demod_pwr.v``, which
ties every cell's supply pins to VDD and VSS for LVS at the chip level. It was
run on a sample hand-off of the release layout that holds the routable
abstract and both netlists, and on the release 1.0 views with the bloated
abstract and no power netlist. The GDS, SPEF, SDC and models of the
two folders are the same files.

``scripts/read_lef_gds.py`` now takes the minimum width and spacing of li1 and
met1 to met4 from the technology LEF and stops with a failure if it cannot
read them. The new ``scripts/read_netlists.py`` reads both netlists in full,
and ``scripts/read_handoff.sh`` runs it after the abstract's step. The
following table gives the checks that replace the obstruction totals of
section 4.

==================  =============================================================
Views               Check
==================  =============================================================
li1, met1 to met4   No obstruction within the layer's spacing of a signal pin, and
                    every pin at least the minimum width and on the outline
li1, met1 to met4   Nothing open but the pins widened by the spacing
GDS, pin layers     Every drawing or pin shape that overlaps an opening, through
                    the whole hierarchy, merges with the pin
met5                No obstruction over a supply pin, and obstructions and supply
                    pins together equal the GDS's met5 drawing
Antenna figures     Gate and diffusion area of each signal pin equal to the sum
                    over the cell pins on its net in the kit's cell LEF, within
                    1e-4 um2, a gate area on every input and a diffusion area on
                    every output
Netlist ports       Names, directions and bus widths of both netlists against
                    the LEF, VDD and VSS as inout in the power netlist only
Supply ties         Every POWER pin of the kit's cell and SRAM LEFs on VDD and
                    every GROUND pin on VSS, and the same instances, cells and
                    signal connections in both netlists
==================  =============================================================

The first read of the sample flagged the openings of ``sym_data[5]``,
``sym_data[8]`` and ``sym_first``, where a via's met3 pad did not merge with
the pin's wire. The GDS carries each shape's net name as a property, and
shapes with different properties stay apart when merged. The properties are
now removed before the merge, and the three openings hold only their pins'
metal.

The summary lines of both runs are below.

.. code-block:: text

   handoff_sample
   read_lef_gds: 0 mismatches
   antenna: 473 of 473 pins agree within 0.0001 um2
   power netlist: 589858 instances, 0 supply pins off their supply
   read_netlists: 0 mismatches

   handoff_1_0
   FAIL  met2: obstruction within the 0.14 um spacing of 396 pins (103.95 um2), adc_rst_n bbf_in[0] bbf_in[100] bbf_in[101]
   FAIL  met3: obstruction within the 0.3 um spacing of 77 pins (76.23 um2), adc_clk adc_data[0] adc_data[10] adc_data[11]
   FAIL  met5: obstruction over the supply pins (2560.0 um2)
   FAIL  met5: 6924329.1 um2 obstructed or pin where the GDS has no met5
   read_lef_gds: 4 mismatches
   FAIL  heze_demod_pwr.v missing
   antenna: 473 of 473 pins agree within 0.0001 um2
   read_netlists: 1 mismatches

The following table compares the two abstracts.

======  ==========================  ==========================
Layer   Routable abstract (154 kB)  Bloated abstract (233 kB)
======  ==========================  ==========================
li1     1 rect, 100%                1 rect, 100%
met1    1 rect, 100%                1 rect, 100%
met2    399 rects, 104.0 um2 open   1 rect, 396 pins covered
met3    80 rects, 76.2 um2 open     1 rect, 77 pins covered
met4    1 rect, 100%                1 rect, 100%
met5    80 rects, 5.58%             1 rect, 100%
======  ==========================  ==========================

The open area of the routable abstract on met2 and met3 is exactly the pins
widened by the spacing, and its met5 obstructions with the supply pins equal
the GDS's met5 drawing (412,101 um2). The following table gives example pins
with the cells summed on their nets.

===============  ====================  ==========  ===============
Pin              Cells on the net      Gate, um2   Diffusion, um2
===============  ====================  ==========  ===============
``adc_clk``      clkbuf_16 (A)         0.8520      -
``bbf_in[113]``  buf_4 (A), diode_2    0.6822      0.4347
``sym_valid``    inv_6 (Y)             -           1.3365
``prdata[0]``    inv_1 (Y)             -           0.4290
``stop_ack[0]``  inv_1 (Y)             -           0.4290
===============  ====================  ==========  ===============

The 1.0 abstract gives its antenna figures per layer. Each counts the gate
area reached up to that layer, so the reader keeps the largest, and those
figures agree with the netlist as well.

``make handoff-read-faults`` was run on a copy of the sample hand-off with the
1.0 abstract as the bloated one. The sample has no flow log, so the release
1.0 ``final.log.txt`` was given to let the timing comparison run. Every fault
was caught, and the faults added are those of the table below.

==============================================  ==================================================================
Fault                                           Message
==============================================  ==================================================================
Obstruction over ``bbf_in[0]`` on met2          ``met2: obstruction within the 0.14 um spacing of 1 pins``
Opening of ``bbf_in[10]`` widened into block    ``met2: 0.367 um2 open away from every pin``
First met5 strap left unobstructed              ``met5: 5119.3 um2 of GDS met5 in 1 pieces neither obstructed nor pin``
met3 box in the opening of ``adc_data[0]``      ``met3: 1 openings hold GDS metal not connected to their pin``
Gate area of ``adc_data[1]`` raised by 0.1 um2  ``adc_data[1]: LEF gate 0.3475 ..., netlist gate 0.2475``
VDD dropped from the power netlist's ports      ``LEF pin VDD is no port of heze_demod_pwr.v``
VPWR of one flip-flop left open                 ``1 supply pins not tied to their supply in the power netlist``
Bloated 1.0 abstract in place of the routable   ``met2: obstruction within the 0.14 um spacing of 396 pins``
==============================================  ==================================================================

On the clean sample the abstract and netlist steps pass. Its timing against
the 1.0 log differs as in section 9 (ss hold -0.012 ns, ff setup +0.046 ns).

The following items were not checked.

* These runs were made on view folders put together by hand. ``make
  handoff-read`` on a build of the flow with ``flow/abstract.tcl`` is recorded
  in *Run release_1_1*.
* No port net of the sample reaches an SRAM, so that failure was seen only on
  a small test netlist, as were a declaration that does not parse and
  differing instances between the netlists.
* The power netlist was not run through LVS, and the routable abstract was
  not routed to at the chip level.
