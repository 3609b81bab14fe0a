..
   ----------------------------------------------------------------------------
   signoff_flowfix.rst  Flow faults of the first sign-off run, mended
   ----------------------------------------------------------------------------

==================================================
Run signoff_flowfix: port buffers, GDS and slew
==================================================

1. Run
======

The block was built with ``make final`` from commit 405b4b0 with the flow
changes below, in a worktree of its own, and sign-off ran the groups that
failed in run signoff_first for reasons of the flow
(``signoff run signoff/heze_demod.toml --only structure,equiv,electrical,lvs,gatesim -j 8``,
20 min). The final netlist was also proved against the RTL by the equivalence
checker (``make equivalence NETLIST_STAGE=final``, 254 s, equivalent with
``scan_en`` and ``test_mode`` at 0), and ``tests/check_route.py`` passed all
its items.

2. Port buffers on prdata
=========================

The clock tree stage puts a buffer between each port and its logic. For an
output it moved the port onto a new net behind the buffer and left the logic
on the old net, which still carried the port's name. Where that net also had
internal loads (read-back of ``prdata`` bits, ``stop_ack``), the netlist writer
joined the two nets of that name with an assign, so the buffer drove its own
input::

    sky130_fd_sc_hd__buf_4 port_buffer_prdata_12_ (.A(prdata[12]), .X(port_net_prdata_12_));
    assign prdata[12] = port_net_prdata_12_;

The port now keeps the net of its own name, and the drivers and loads move to
the inner net ahead of the buffer. A second port on the same net is moved to
the inner net and gets its own buffer when the loop reaches it. The stage now
adds 237 port buffers.

3. Missing cells in the GDS
===========================

The GDS script deleted every top cell of the cell library's GDS except the
design with ``delete_cell_rec``. One of them, ``sky130_fd_sc_hd__macro_sparecell``,
instantiates ``inv_2``, ``conb_1``, ``nand2_2`` and ``nor2_2``, so these four
cells and all 7,295 instances of them left the GDS with it. The script now
prunes those top cells, which keeps every child that the design still uses.

4. Slew after hold repair
=========================

Hold repair keeps no slew margin, and ``hold97967`` drove
``u_bbf_passthrough.south_stage[125]`` at 0.519 ns at ss. The global route and
ECO stages now run ``repair_design`` with the 10% slew margin once more after
hold repair. The constraints are unchanged.

5. Floorplan check
==================

On the final database the check counted filler and decap cells into
utilization, stopped on a routed wire (``getShapes`` is not a method of
``dbWire`` here) and lost scan chain 9 at a ``clkdlybuf4s50_1`` hold buffer.
It now leaves out cells of class CORE SPACER, reads wires through the wire
decoder and follows that buffer type. Every item passes on the placed
database (utilization 56.8%) and on the final one (59.1%).

6. Results
==========

The following table compares the two runs.

=============================  =================================  ==============================
Item                           signoff_first                      signoff_flowfix
=============================  =================================  ==============================
structure                      fail, 11 loops, 11 fighting nets   pass, 7 of 7
equiv                          fail, 11 outputs, 12 registers     pass, 6 of 6
electrical                     fail, 2 pins at 0.519 ns (ss)      pass, 19 of 19
lvs                            fail, 7,295 cells differ           pass, 10 of 10
gatesim, synthesized netlist   10 of 12                           10 of 12
gatesim, final netlist         0 of 12 (ID read 0x48451a4a)       10 of 12
Flow setup WNS, ss             +0.270 ns                          +0.332 ns
Flow hold WNS, ss and ff       +0.265 ns, +0.064 ns               +0.320 ns, +0.064 ns
=============================  =================================  ==============================

7. Open items
=============

The runs ``frames_short`` and ``offsets`` fail alike on the synthesized and
the final netlist (a frame of 3,600 words where 4,050 were expected, and
``offset_qpsk_low`` with one of two frames whole). They failed in the RTL
bench of run signoff_first too, so they come from the design and not from
the layout. The other groups of sign-off (slack, clocks, drc, power and ir
among them) were not run on this layout.

The row of a sign-off run takes its figures from the sign-off report, and
this run's report holds no slack and no DRC count because those groups were
not run. The row therefore leaves setup, hold and the DRC count empty, and
the flow's slack stands only in the table of section 6. The global route's
figures of this build were not written down.
