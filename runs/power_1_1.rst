..
   ----------------------------------------------------------------------------
   power_1_1.rst  Where release 1.1 spends its power
   ----------------------------------------------------------------------------

==============================================
Run power_1_1: power of release 1.1 by unit
==============================================

1. Source
=========

The figures below come from the sign-off power run of the release 1.1 build
(commit f00ebb0, run release_1_1): the workload run (``+test=workload
+seed=1``) on the final netlist, 262,855 ns long, at tt 1.80 V 25 C with
extracted parasitics. That run gave ``power_mw`` 280.83, of which 60.0 is the
fixed 6 mW per SRAM that the specification takes for IR drop and that the
sign-off run adds to the instances' own power.

``scripts/power_breakdown.py`` read the run's per-instance power
(``power/instances.tsv``), the activity of every pin that the run annotated
(``activity/activity.tcl``) and the hand-off netlist of the same build, and
printed the tables below. It labels each register by its instance name, each
clock cell by the clock that reaches it and the unit of most registers below
it, and every other cell by the unit and domain that most of its neighbours
hold. The label of a logic cell is therefore an estimate near unit
boundaries. The instances sum to 220.83 mW, which with the 60.0 mW of the
macros gives the run's 280.83 mW.

The sign-off run's own split is 80.89 mW sequential, 82.37 mW combinational,
29.77 mW in clock cells and 87.80 mW in the macros (27.80 mW of it switching
power of the macros' clock pins).

2. By unit
==========

The following table gives the power of each unit in mW, without the fixed
macro power.

======================  ======  =======  ========  =====  =====  =====
Unit                    Cells   Total    Register  Logic  Clock  Macro
======================  ======  =======  ========  =====  =====  =====
u_equalizer             71,726  73.35    22.51     42.07  8.78   0.00
u_carrier_recovery      17,967  39.45    10.35     7.94   4.48   16.68
u_frame_sync            15,796  39.25    23.54     8.66   7.05   0.00
u_timing_recovery       18,922  26.33    10.00     13.44  2.89   0.00
u_output_buffer         2,403   16.56    2.61      1.69   1.15   11.11
u_bbf_passthrough       2,300   9.64     1.85      6.75   1.04   0.00
u_sample_fifo           1,938   5.49     3.35      0.87   1.26   0.00
u_symbol_fifo           1,494   4.51     3.02      0.34   1.14   0.00
u_pl_descrambler        713     1.54     1.06      0.20   0.28   0.00
u_apb_regs              1,586   1.36     0.83      0.00   0.52   0.00
other units             1,889   3.33     1.77      0.40   1.17   0.00
======================  ======  =======  ========  =====  =====  =====

The cell counts leave out the 453,124 filler, tap, decap and antenna cells,
which draw almost no power. The other units are the configuration shadow, the
decoder link, the stop and reset control of each domain, the status snapshot
and the sample capture.

3. By clock domain
==================

The following table gives the power of each clock domain in mW.

=========  =======  ========  =====  =====  =====
Domain     Total    Register  Logic  Clock  Macro
=========  =======  ========  =====  =====  =====
dsp_clk    202.84   74.16     74.47  26.41  27.80
dec_clk    10.66    2.31      6.92   1.43   0.00
adc_clk    5.96     3.58      0.98   1.40   0.00
pclk       1.36     0.84      0.00   0.52   0.00
=========  =======  ========  =====  =====  =====

dsp_clk holds 92% of the power, so the plan is a dsp_clk plan.

4. Registers by enable
======================

Each register that synthesis mapped to an enable flop has its enable on the
flop's DE pin, and the run gives that pin's duty, the fraction of the workload
for which the enable was true. The classes are never (below 0.1%, so only
configuration or a reload loads the register), rarely (below 10%), half (10%
to 90%) and nearly always (90% and above). Registers without a DE pin have no
enable or one folded into logic ahead of D. The table below gives the count and
internal power in mW of each class.

==================  ==========  ===========  ============  =============  =============
Unit                Never       Rarely       Half          Nearly always  No enable pin
==================  ==========  ===========  ============  =============  =============
u_frame_sync        0           35 / 0.17    3,176 / 20.26 0              224 / 0.97
u_equalizer         0           0            2,185 / 13.33 0              1,366 / 7.06
u_timing_recovery   0           0            1,210 / 7.86  0              177 / 0.95
u_carrier_recovery  441 / 2.17  88 / 0.44    370 / 2.24    0              1,095 / 5.04
u_sample_fifo       0           600 / 2.94   40 / 0.20     0              40 / 0.17
u_symbol_fifo       0           528 / 2.83   0             0              40 / 0.18
u_output_buffer     44 / 0.22   132 / 0.73   112 / 0.64    0              219 / 0.96
u_status_snapshot   67 / 0.33   0            0             0              3 / 0.01
u_pl_descrambler    0           0            56 / 0.34     17 / 0.09      113 / 0.56
u_decoder_link      0           0            32 / 0.21     0              2 / 0.01
other units         0           0            0             9 / 0.04       881 / 3.51
All                 552 / 2.72  1,383 / 7.12 7,181 / 45.06 26 / 0.14      4,160 / 19.44
==================  ==========  ===========  ============  =============  =============

The half class is almost entirely the symbol pipeline, whose registers load
on the symbol valid. In service the pipeline carries 80 Msym/s, a symbol in
80% of dsp_clk cycles. Over the whole run its enables are true 70 to 73% of
the time, because traffic fills about 91% of the 262.9 us.

5. Rows that decide the plan
============================

An enable flop (sedfxtp_1) takes 0.050 pJ of internal energy on its clock pin
at each cycle whether or not it loads, and the run gave 4.36 uW at 100 MHz for
one that held still. A plain scan flop (sdfxtp_1) takes 0.040 pJ, 80% of that.
Behind a gate that is open for a fraction d of the cycles, a register
therefore goes from about 4.4 uW to 3.5 d uW: 1.8 uW saved at d = 0.73 and
4.4 uW at d = 0. The tree cells behind a gate stop with it, which this
estimate leaves out, and each gate takes about 2.8 uW of its own.

The SRAM macros' clock pins are the largest single item. The macro's view,
which is typical only, charges 13.8 pJ on each edge of clk0 whether or not the
macro is selected, 2.76 mW per macro at 100 MHz. The run gave the following
selects, and the savings below are estimates on that view.

===============================  ==========  ============  =================
Macros                           Selected    Clock power   Saved if gated
===============================  ==========  ============  =================
u_carrier_recovery.u_ring0 to 5  23 to 25%   6 x 2.76 mW   12.5 mW
u_output_buffer.u_obuf0 to 3     17%         4 x 2.76 mW   9.2 mW
===============================  ==========  ============  =================

The register groups that decide the plan are listed below, with the estimate
above. A group is the set of registers on one enable net of the netlist, so
a unit with several enables has several groups and several gates.

==========================================  ==========  =====  ========
Group                                       Registers   Duty   Saved
==========================================  ==========  =====  ========
u_frame_sync.u_correlator                   1,976       0.73   3.6 mW
u_frame_sync pipeline                       1,200       0.73   2.2 mW
u_equalizer taps (12)                       1,824       0.70   3.5 mW
u_equalizer FIR output and slicer           361         0.70   0.7 mW
u_timing_recovery Farrow filters (2)        768         0.73   1.4 mW
u_timing_recovery window output, Gardner    302         0.73   0.6 mW
u_sample_fifo storage (16 entries)          600         0.06   2.5 mW
u_symbol_fifo storage (16 entries)          528         0.02   2.3 mW
u_carrier_recovery records (4 enables)      264         0.00   1.2 mW
u_carrier_recovery estimator (10 enables)   246         0.01   1.1 mW
u_carrier_recovery writer                   334         0.73   0.6 mW
u_output_buffer queue, start FIFO           176         0.06   0.7 mW
u_status_snapshot                           67          0.00   0.3 mW
==========================================  ==========  =====  ========

The symbol pipeline's groups load on the input valid of their unit, a
register, except the timing recovery's, whose enable is the window count
decode (count of at least 6). The 140 other window slots load on seven other
enables, also on a pop while no interpolant is issued, and stay on the free
clock. The registers come to about 20.4 mW and the macros to about 21.7 mW
(an estimate on the typical view), about 42 mW in all before the gates' own
power, against the 28.1 mW that a 10% saving needs. Groups left out: the
4,160 registers without an enable pin (their enable, if any, is in logic and
the registers load most cycles), the APB and configuration registers on pclk
(0.8 mW in all), the bbf pass-through, whose two stages load every dec_clk
cycle, and the synchronizers and stop control.

6. Reproducing
==============

The tables were printed by the command below on the release 1.1 build.

.. code-block:: text

   scripts/power_breakdown.py build/flow/handoff/heze_demod.v \
       build/signoff/heze_demod/power/instances.tsv \
       build/signoff/heze_demod/activity/activity.tcl build/power/registers.csv
