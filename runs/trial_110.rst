..
   ----------------------------------------------------------------------------
   trial_110.rst  dsp_clk at 110 MHz on the routed 1.4 database
   ----------------------------------------------------------------------------

===================================
Run trial_110: dsp_clk at 110 MHz
===================================

1. Design
=========

The routed database of release 1.4, working build of commit 582bdff (DEF MD5
``b26030820de4bca1cc4e77b94fe2499e``), was timed unchanged with dsp_clk at 9.091 ns (110 MHz)
in place of 10.000 ns. In this build the dsp_clk pin is fixed above the gap between ring
macros 1 and 2 (*Heze-DEMOD block specification*, section 6.3). The clock check of the build
gives 4.349 ns of dsp_clk insertion and 0.358 ns of skew at ss, and the flow's final timing
gives func ss setup +0.320 ns and ff hold +0.088 ns. This record first timed the build before
the pin fix (DEF MD5 ``d6faa6dc``), with a worst dsp_clk slack of -0.365 ns, and those figures
were superseded by the fix. Nothing in the design, its constraints or the flow was changed for
the trial, which measures how far release 1.4 is from a dsp_clk of 110 MHz.

``make trial-110`` (``flow/trial.mk`` and ``flow/trial_clock.tcl`` as of commit 582bdff) ran
with ``TRIAL_FLOW_DIR`` set to the flow folder of that build. Each mode and corner is one
session of the open timer that the flow's final timing uses, with the same libraries, the
hand-off SPEF of the corner and the hand-off SDC of the mode, on 4 threads. The overrides are
applied after the hand-off SDC. Five sessions (func and scan_shift at ss and ff, and func at ss
with the period unchanged) took 3 min 28 s. The reports are in ``build/trial_110/``, one folder
a session, and ``inputs.md5`` holds the checksums of the DEF, the database, the SPEF and the SDC
files that were read.

2. Constraints in effect
========================

In func the dsp_clk period is 9.091 ns and its setup uncertainty 0.273 ns (3% of the period),
and the hold uncertainty stays 0.050 ns. Every crossing to or from dsp_clk is bounded by the
rule of the functional constraints, 80% of the faster period of the pair rounded down to a
whole nanosecond, which gives 7.0 ns for all six. The bounds between dsp_clk and adc_clk or
pclk move from 8.0 to 7.0 ns, and those between dsp_clk and dec_clk stay at 7.0 ns. scan_shift
keeps its 40 ns test clock and its uncertainty, but its crossing bounds follow the functional
periods, so they become 7.0 ns as well. Every other clock and constraint is as handed off.

The timer wrote its constraints back after the overrides, and ``func_ss/trial_overrides.rpt``
gives the lines below, with the adc_clk to dsp_clk crossing that meets the new bound.

.. code-block:: text

   create_clock -name dsp_clk -period 9.0910 [get_ports {dsp_clk}]
   set_clock_uncertainty -setup 0.2730 dsp_clk
   set_clock_uncertainty -hold 0.0500 dsp_clk
   set_max_delay -ignore_clock_latency -from [get_clocks {adc_clk}] -to [get_clocks {dsp_clk}] 7.0000
   set_max_delay -ignore_clock_latency -from [get_clocks {dsp_clk}] -to [get_clocks {adc_clk}] 7.0000
   set_max_delay -ignore_clock_latency -from [get_clocks {dsp_clk}] -to [get_clocks {dec_clk}] 7.0000
   set_max_delay -ignore_clock_latency -from [get_clocks {dsp_clk}] -to [get_clocks {pclk}] 7.0000
   set_max_delay -ignore_clock_latency -from [get_clocks {dec_clk}] -to [get_clocks {dsp_clk}] 7.0000
   set_max_delay -ignore_clock_latency -from [get_clocks {pclk}] -to [get_clocks {dsp_clk}] 7.0000
   dsp_clk                   9.09        0.00      4.55
   Startpoint: u_sample_fifo.storage[527]$_DFF_P_
   Endpoint: u_timing_recovery.u_window.slot[3][7]$_DFFE_PP_
      7.000    7.000   max_delay
     -0.923    6.077   library setup time
               1.356   slack (MET)

3. Worst slack per clock
========================

The table below gives the worst setup and hold slack of each path group in func, in ns, from
``trial_slack.rpt`` of ``func_ss`` and ``func_ff``. Recovery and removal are split by the
clock of the reset pin.

===========================  =========================================  ========  =========  ========
Path group                   Setup, ss                                  Hold, ss  Setup, ff  Hold, ff
===========================  =========================================  ========  =========  ========
adc_clk                      +2.914                                     +0.483    +3.954     +0.088
dsp_clk                      **-0.523**, 1,284 endpoints, TNS -271.104  +0.521    +3.108     +0.120
dec_clk                      +0.320                                     +0.475    +3.413     +0.106
pclk                         +2.347                                     +0.473    +3.027     +0.090
path delay                   +1.356                                     none      +5.464     none
recovery / removal, adc_clk  +9.119                                     +0.497    +9.816     +0.121
recovery / removal, dsp_clk  +1.340                                     +0.475    +6.186     +0.119
recovery / removal, dec_clk  +7.538                                     +0.585    +8.350     +0.197
recovery / removal, pclk     +16.169                                    +0.306    +18.306    +0.096
===========================  =========================================  ========  =========  ========

Only dsp_clk setup at ss fails. Hold does not depend on the period of a clock that times
against itself, and the crossings have no hold check, so the ss hold and removal figures equal
those of the session at 10.000 ns, and the worst hold at ff is the flow's own +0.088 ns. The
dec_clk figure is the flow's worst func ss setup, at the ``sym_valid`` output, since its period
is not changed by the trial. The worst of the path delay group at both corners is the adc_clk
to dsp_clk crossing. The six dsp_clk crossings are given in the table below, at ss and ff under
7.0 ns and at ss under the hand-off bounds (session ``check_10.000``) for comparison.

==================  =======================  ==========  ==========
Crossing            Hand-off bound, ss (ns)  7.0 ns, ss  7.0 ns, ff
==================  =======================  ==========  ==========
adc_clk to dsp_clk  +2.356 (8.0)             +1.356      +5.464
dsp_clk to adc_clk  +4.760 (8.0)             +3.760      +5.969
dsp_clk to dec_clk  +3.498 (7.0)             +3.498      +5.862
dsp_clk to pclk     +5.689 (8.0)             +4.689      +6.319
dec_clk to dsp_clk  +3.347 (7.0)             +3.347      +5.817
pclk to dsp_clk     +5.367 (8.0)             +4.367      +6.213
==================  =======================  ==========  ==========

scan_shift passes at both corners, as the table below gives. Its crossings equal those of func
at the same corner, because the bounds ignore clock latency and the data paths are the same.
The worst of its path delay group at ff is the ``dec_rst_n`` input under its port bound. The
domain resets are held off in shift, so it has no recovery or removal check.

==========  =========  ========  =========  ========
Path group  Setup, ss  Hold, ss  Setup, ff  Hold, ff
==========  =========  ========  =========  ========
adc_clk     +3.498     +0.596    +3.720     +0.125
dsp_clk     +6.450     +0.521    +4.762     +0.120
dec_clk     +3.861     +0.668    +3.877     +0.165
pclk        +1.352     +0.744    +5.991     +0.189
path delay  +1.356     none      +4.458     none
==========  =========  ========  =========  ========

The SRAM clock pins meet their minimum period of 1.956 ns with 7.135 ns to spare
(``func_ss/trial_pulse.rpt``). The timer reports no pulse width check.

3.1 Cross-check at 10.000 ns
----------------------------

The same script with the period left at 10.000 ns (``check_10.000``) gives a worst dsp_clk
setup of +0.359 ns at ss in func. The flow's final timing of the same database gives +0.36 ns
for dsp_clk in ``reports/final_func_ss_setup_ends.rpt``, so the trial's sessions read the
database as the flow does. The ``setup WNS 0.320`` of ``logs/final_timing.log`` is the dec_clk
output above, not dsp_clk. ``make trial-110`` fails unless the two dsp_clk figures agree within
0.0055 ns, the rounding of the two reports.

.. code-block:: text

   trial: func ss dsp_clk 10.000, dsp_clk setup 0.359 failing 0 TNS 0.000, hold 0.521 failing 0
   trial-110-check: PASS, dsp_clk setup at 10.000 ns 0.359, flow report 0.36

The check was seen to fail on a wrong input. Run as ``make trial-110-check`` on a copy of the
session's slack report, with ``TRIAL_CHECK_REPORT`` set to the fast-corner report of the same
database (worst dsp_clk endpoint +3.54 ns), it printed the line below and exited with an error.

.. code-block:: text

   trial-110-check: FAIL, dsp_clk setup at 10.000 ns 0.359, flow report 3.54

The table below compares the two func ss sessions. The worst dsp_clk setup and the reset
recovery both move by the 0.909 ns of period less the 0.027 ns of uncertainty that it gives
back, 0.882 ns, and the crossing moves by the 1.0 ns of its bound.

================================  =========  ========
Figure, func ss                   10.000 ns  9.091 ns
================================  =========  ========
dsp_clk setup (ns)                +0.359     -0.523
Failing dsp_clk endpoints         0          1,284
dsp_clk TNS (ns)                  0.000      -271.104
dsp_clk reset recovery (ns)       +2.222     +1.340
adc_clk to dsp_clk crossing (ns)  +2.356     +1.356
================================  =========  ========

4. Worst dsp_clk setup paths
============================

The 20 worst dsp_clk endpoints at ss in func are given below by unit, from
``func_ss/trial_dsp_paths.rpt``. Start and end point lie in the same unit on every path, so
register names are relative to that unit and given without their cell suffix. Cells counts the
cells after the launching register, buffers included. Cell delay holds the clock-to-output of
the launching register, and the load of each wire shows in the delay of its driver, so the wire
delay is small. Launch and capture are the late and early clock arrivals at the two registers,
with the 5% derates, and Setup is the library setup time of the capturing register. All
figures are in ns.

The table below gives the 8 paths of ``u_equalizer``.

==  =================================  ==================================  ======  =====  =====  =====  ======  =======  =====
#   Start point                        End point                           Slack   Cells  Cell   Wire   Launch  Capture  Setup
==  =================================  ==================================  ======  =====  =====  =====  ======  =======  =====
3   ``error_real[1]``                  ``g_tap[2].u_tap.gradient_iq[16]``  -0.487  23     8.674  0.029  4.319   3.913    0.448
5   ``g_tap[3].u_tap.gradient_ii[0]``  ``g_tap[3].u_tap.tap_real[23]``     -0.478  32     8.473  0.010  4.276   3.828    0.655
11  ``g_tap[10].u_tap.tap_real[18]``   ``g_tap[10].u_tap.product_iq[18]``  -0.466  23     8.802  0.013  4.305   3.828    0.294
13  ``line[6][1]``                     ``g_tap[6].u_tap.product_ii[18]``   -0.464  24     8.617  0.010  4.198   3.825    0.448
14  ``error_imag[1]``                  ``g_tap[3].u_tap.gradient_qi[16]``  -0.464  22     8.560  0.030  4.283   3.814    0.453
15  ``line[1][1]``                     ``g_tap[1].u_tap.product_qi[19]``   -0.463  24     8.752  0.022  4.224   3.841    0.290
16  ``g_tap[5].u_tap.gradient_iq[1]``  ``g_tap[5].u_tap.tap_imag[23]``     -0.462  37     8.252  0.013  4.264   3.752    0.669
18  ``line[0][9]``                     ``g_tap[0].u_tap.product_qq[18]``   -0.457  24     8.720  0.012  4.174   3.771    0.446
==  =================================  ==================================  ======  =====  =====  =====  ======  =======  =====

The table below gives the 6 paths of ``u_timing_recovery``.

==  =============================  =============================  ======  =====  =====  =====  ======  =======  =====
#   Start point                    End point                      Slack   Cells  Cell   Wire   Launch  Capture  Setup
==  =============================  =============================  ======  =====  =====  =====  ======  =======  =====
2   ``u_farrow_mid.mu_delay[2]``   ``u_farrow_mid.term1[0][17]``  -0.500  24     8.722  0.016  4.276   3.887    0.442
6   ``u_farrow_mid.total[1][2]``   ``u_farrow_mid.result[1][8]``  -0.475  26     8.646  0.007  4.301   3.827    0.456
7   ``u_window.mid_window[30]``    ``u_farrow_mid.c3[1][12]``     -0.472  22     8.764  0.006  4.197   3.871    0.445
17  ``u_farrow_mid.mu_square[2]``  ``u_farrow_mid.term2[1][19]``  -0.457  25     8.727  0.011  4.304   3.881    0.441
19  ``u_farrow_on.mu_square[2]``   ``u_farrow_on.term2[1][18]``   -0.452  22     8.683  0.011  4.173   3.778    0.464
20  ``u_farrow_mid.total[1][2]``   ``u_farrow_mid.result[1][5]``  -0.451  26     8.656  0.008  4.301   3.858    0.452
==  =============================  =============================  ======  =====  =====  =====  ======  =======  =====

The table below gives the 4 paths of ``u_frame_sync`` and the 2 paths of
``u_carrier_recovery``.

==  ===========================  =======================================  ======  =====  =====  =====  ======  =======  =====
#   Start point                  End point                                Slack   Cells  Cell   Wire   Launch  Capture  Setup
==  ===========================  =======================================  ======  =====  =====  =====  ======  =======  =====
1   ``u_cordic.step[2]``         ``u_cordic.y[18]``                       -0.523  28     8.381  0.010  4.168   3.844    0.916
4   ``u_correlator.negate[62]``  ``u_correlator.group_im[10][9]``         -0.486  17     8.721  0.014  4.172   3.831    0.465
9   ``u_correlator.negate[7]``   ``u_correlator.group_im[1][9]``          -0.468  16     8.813  0.017  4.158   3.873    0.444
10  ``u_correlator.negate[40]``  ``u_correlator.group_im[6][9]``          -0.467  18     8.852  0.016  4.163   3.884    0.445
8   ``u_reader.sine[2]``         ``u_reader.u_mid_rotator.real_sin[16]``  -0.470  23     8.642  0.009  4.204   3.821    0.470
12  ``u_write.mid_cos[1]``       ``u_write.u_mid_rotator.imag_cos[17]``   -0.464  21     8.720  0.009  4.307   3.869    0.445
==  ===========================  =======================================  ======  =====  =====  =====  ======  =======  =====

The worst path ends as below (``func_ss/trial_dsp_paths_full.rpt``). Its launch and capture
branches part after ``clkbuf_5_10_0__000642_``, and the rest of the tree, about 1.1 ns on each
side, is derated against the path. The shift amount ``step`` reaches the two shifters through
three inverters and buffers, 1.1 ns after its clock-to-output, and the capturing register is a
scan flop with a data enable, whose setup is twice that of the plain scan flops of the other
paths.

.. code-block:: text

     3    0.073    0.366    3.047 ^ clkbuf_5_10_0__000642_/X (sky130_fd_sc_hd__clkbuf_16)
     4    0.021    0.380    4.167 ^ clkbuf_leaf_167__000642_/X (sky130_fd_sc_hd__clkbuf_4)
     2    0.008    0.767    4.935 v u_frame_sync.u_cordic.step[2]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
    10    0.045    0.480    5.690 ^ rebuffer29257/X (sky130_fd_sc_hd__clkbuf_4)
    12    0.039    0.349    6.040 v rebuffer2101/Y (sky130_fd_sc_hd__clkinv_2)
                   0.000   12.559 v u_frame_sync.u_cordic.y[18]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
     3    0.073    0.332   11.848 ^ clkbuf_5_10_0__000642_/X (sky130_fd_sc_hd__clkbuf_16)
                   0.000   12.935 ^ u_frame_sync.u_cordic.y[18]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
                  -0.273   12.662   clock uncertainty
                   0.290   12.952   clock reconvergence pessimism
                  -0.916   12.036   library setup time
                           -0.523   slack (VIOLATED)

The 1,284 failing endpoints lie in four units, as the table below gives
(``func_ss/trial_dsp_failing.rpt``).

======================  =======  ==========  ============================================================================
Unit                    Failing  Worst (ns)  Registers with most endpoints
======================  =======  ==========  ============================================================================
``u_equalizer``         758      -0.487      ``g_tap.u_tap.tap_imag`` 110, ``tap_real`` 97, ``product_iq`` 64
``u_timing_recovery``   316      -0.500      ``u_window.slot`` 118, ``u_farrow_mid.result`` 19, ``u_farrow_on.result`` 18
``u_frame_sync``        121      -0.523      ``u_correlator.group_re`` 41, ``group_im`` 39, ``block_im`` 10
``u_carrier_recovery``  89       -0.470      products and outputs of the four rotators 79, ``u_estimator`` 10
======================  =======  ==========  ============================================================================

5. dsp_clk reset release
========================

The dsp_clk domain reset is released by ``u_dsp_control.u_domain_reset`` and reaches 2,225
reset pins through its buffer tree. The pin reset synchronizer and the hold register of the
clock controller drive 12 more. The remaining registers of the domain have no asynchronous
reset. The table below gives the recovery slack at 9.091 ns by source (``trial_reset.rpt`` of
``func_ss`` and ``func_ff``).

=======================================  ==========  =================  =================
Source                                   Reset pins  Recovery, ss (ns)  Recovery, ff (ns)
=======================================  ==========  =================  =================
``u_dsp_control.u_domain_reset.stage2``  2,225       +1.340             +6.186
``u_dsp_control.hold_rst_n``             2           +6.252             +7.970
``u_dsp_control.u_pin_reset.stage2``     10          +7.680             +8.409
=======================================  ==========  =================  =================

The release therefore completes within one 9.091 ns cycle with 1.340 ns to spare, against
2.222 ns at 10.000 ns. The latest reset pin is ``u_config_shadow.dsp_tr_kp[2]``, 26 cells
behind the synchronizer, as the lines below give.

.. code-block:: text

      0.000    4.169 ^ u_dsp_control.u_domain_reset.stage2$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
      0.662    4.831 ^ u_dsp_control.u_domain_reset.stage2$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
      0.001   11.726 ^ u_config_shadow.dsp_tr_kp[2]$_DFFE_PP1P_/SET_B (sky130_fd_sc_hd__sdfstp_2)
      0.000   12.876 ^ u_config_shadow.dsp_tr_kp[2]$_DFFE_PP1P_/CLK (sky130_fd_sc_hd__sdfstp_2)
      0.297   13.065   library recovery time
               1.340   slack (MET)

Removal does not depend on the period and stays at +0.475 ns (ss) and +0.119 ns (ff).

6. Fixes by group
=================

No path loses more than 0.03 ns on wires, so placement alone fixes none of them. The clock tree
costs each of the 20 paths from -0.03 to 0.35 ns after the common-path credit, 0.14 ns on the
mean (the ``Clock`` column of the report), so none of them would pass even at no cost from the
tree. The tree also has only 0.151 ns left under the 4.5 ns insertion limit, so capture
branches can hardly be made later. The flow's repair ran against 10.000 ns and stopped with
dsp_clk at +0.359 ns, so nothing has been sized for 9.091 ns. Sizing by that repair at a
9.091 ns target is therefore the first means. Of the 67 full adders on the 20 paths, 49 are
``fa_1``, whose carry takes 0.93 ns on the mean against 0.77 ns for ``fa_2``. The second means
is a copy of each launching register that drives many multipliers, loaded with the same value
in the same cycle and placed with its own loads. On paths 1, 2, 3 and 11 the inverters and
buffers behind such a register take 0.9 to 1.4 ns. Logic is restructured only where
these leave a path short.

Every restructuring proposed below keeps the cycle behaviour at the ports, so it moves logic
within a stage or between the stages of one loop and adds no register stage. The bounds of
*Heze-DEMOD block specification*, section 3, stay: the timing loop at most 12 symbols, LMS
error to tap at most 10, and the NCO's intervals and advance in one cycle. The timing loop uses
11 of its 12 symbols (*Heze-DEMOD timing recovery (unit)*, section 6), but one more stage would
change ``out_data`` by a symbol and is not a fix of this kind. The LMS loop uses all of its 10
symbols, from the FIR products to the tap update (*Heze-DEMOD equalizer (unit)*, section 4).
In the frame synchronizer the CORDIC angle must be stable 15 cycles after its start, and a
header end reaches its decision 9 symbols later and ``out_hdr_end`` 15 symbols after that
(*Heze-DEMOD frame synchronizer (unit)*, section 6), so neither the CORDIC nor the correlator
may take a cycle more. The groups and their fixes
are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 8 16 34

   * - Unit, group
     - Paths
     - Failing
     - Worst (ns)
     - Loop
     - Fix
   * - ``u_frame_sync``, CORDIC iteration
     - 1
     - 11
     - -0.523
     - None, but the angle must be stable 15 cycles after the start
     - Logic within the cycle. ``x`` and ``y`` are loaded on every cycle, since only ``turn``
       is read after the last iteration, so their enable flops (0.916 ns of setup at every
       size) become plain scan flops (about 0.45 ns). A one-hot shift select register that
       moves one place each iteration beside ``step`` spares the shifters its decoding and
       fanout. Then sizing
   * - ``u_frame_sync``, correlator group sums
     - 4, 9, 10
     - 80
     - -0.486
     - None, but the header position reaches the ports
     - Sizing of the seven full adders in series (5.7 to 5.9 ns). Then logic within the stage:
       the six signed terms reduced in a carry-save tree with one fast 11-bit adder
   * - ``u_timing_recovery``, Farrow interpolators
     - 2, 6, 7, 17, 19, 20
     - 163
     - -0.500
     - Timing loop, 11 of 12
     - Sizing (paths 7, 17 and 19 hold two to five full adders), and copies of ``mu_delay``
       and ``mu_square`` for I and Q. Then logic between
       stages 5 and 6: the multiplication by 2731 as a constant carry-save tree, with its first
       levels moved into stage 5, which holds one addition only, and the last adder, rounding
       and saturation left in stage 6
   * - ``u_equalizer``, gradient products (stage 9)
     - 3, 14
     - 200
     - -0.487
     - LMS, at its bound of 10
     - Copies of ``error_real`` and ``error_imag`` in stage 8, one pair for every three taps,
       since the buffering of ``error_real`` alone takes 1.4 ns on path 3. Then sizing
   * - ``u_equalizer``, tap update (stage 10)
     - 5, 16
     - 207
     - -0.478
     - LMS, at its bound of 10
     - Sizing. Then logic between stages 9 and 10: each gradient sum formed in stage 9 as one
       multiply-add in a single carry-save tree, if the error copies leave room there, so that
       stage 10 holds the step shift and the accumulation only
   * - ``u_equalizer``, FIR products (stage 1)
     - 11, 13, 15, 18
     - 233
     - -0.466
     - LMS, at its bound of 10
     - Sizing, first of the launching registers (``tap_real[18]`` is an ``sdfrtp_1`` driving
       nine loads). Then copies of the coefficient bits 23 to 12 for the second multiplier of
       each tap
   * - ``u_carrier_recovery``, rotator products
     - 8, 12
     - 79
     - -0.470
     - None, but the write side's four stages and the reader's cycles are specified
     - Sizing, and copies of the sine and cosine registers for each of the two rotators that
       share them

The other failing endpoints are not among the 20 and were only counted: the equalizer's stages
2 to 8 (118, at most -0.447 ns), the timing recovery window and NCO (118, -0.341 ns), its loop
filter and Gardner detector (35, -0.345 ns), the carrier recovery estimator (10, -0.415 ns) and
the rest of the frame synchronizer (30, -0.427 ns). The NCO must keep its one cycle, so sizing
is the only fix open to the window.

7. Not checked
==============

No fix was tried, so none of the proposals has been timed, and whether sizing and register
copies alone close dsp_clk at 9.091 ns is not known. The gains quoted above are read off the
delays of the report. The flow was not run at the new period. The room in equalizer stage 9
and the bit-exactness of the moved multiply-add and constant multiplication were not checked
against the model. The scan_shift crossing bounds were set to 7.0 ns on the reading that shift
keeps the functional bounds. Slew, capacitance and fanout limits do not depend on the period
and were not reported again. Every figure through the SRAMs rests on their typical-only views.
