..
   ----------------------------------------------------------------------------
   trial_110.rst  dsp_clk at 110 MHz on the routed 1.4 database
   ----------------------------------------------------------------------------

===================================
Run trial_110: dsp_clk at 110 MHz
===================================

1. Design
=========

The routed database of release 1.4, working build (DEF MD5
``d6faa6dc2eb6a22cba521e4f066a38b0``), was timed unchanged with dsp_clk at 9.091 ns
(110 MHz) in place of 10.000 ns. Nothing in the design, its constraints or the flow was
changed. The trial answers the release 1.4 item "Trial at 110 MHz".

``make trial-110`` (``flow/trial.mk``, ``flow/trial_clock.tcl``, commit 48d3a65) ran with
``TRIAL_FLOW_DIR`` set to the flow folder of that build. Each mode and corner is one session
of the open timer that the flow's final timing uses, with the same libraries, the hand-off
SPEF of the corner and the hand-off SDC of the mode, on 4 threads. The overrides are applied
after the hand-off SDC. Five sessions (func and scan_shift at ss and ff, and func at ss with
the period unchanged) took 3 min 46 s. The reports are in ``build/trial_110/``, one folder a
session.

2. Constraints in effect
========================

In func the dsp_clk period is 9.091 ns and its setup uncertainty 0.273 ns (3% of the
period), and the hold uncertainty stays 0.050 ns. Every crossing to or from dsp_clk is
bounded by the rule of the functional constraints, 80% of the faster period of the pair
rounded down to a whole nanosecond, which gives 7.0 ns for all six. The bounds
between dsp_clk and adc_clk or pclk move from 8.0 to 7.0 ns, and those between dsp_clk and
dec_clk stay at 7.0 ns. scan_shift keeps its 40 ns test clock and its uncertainty, but its
crossing bounds follow the functional periods, so they become 7.0 ns as well. Every other
clock and constraint is as handed off.

The timer wrote its constraints back after the overrides (``trial_constraints.sdc``), and
the report ``func_ss/trial_overrides.rpt`` gives the lines below, with the crossing path
from adc_clk to dsp_clk that meets the new bound.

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
   Startpoint: u_sample_fifo.storage[552]$_DFF_P_
   Endpoint: u_timing_recovery.u_window.slot[3][12]$_DFFE_PP_
      7.000    7.000   max_delay
               1.712   slack (MET)

The dsp_clk setup paths of section 4 are captured at 9.091 ns with 0.273 ns of
uncertainty.

3. Worst slack per clock
========================

The table below gives the worst setup and hold slack of each path group in func, in ns. The
setup column counts the failing endpoints and their total negative slack where there are
any.

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup, ss
     - Hold, ss
     - Setup, ff
     - Hold, ff
   * - adc_clk
     - +2.844
     - +0.491
     - +3.927
     - +0.098
   * - dsp_clk
     - **-0.365**, 508 endpoints, TNS -47.899
     - +0.524
     - +3.084
     - +0.113
   * - dec_clk
     - +1.171
     - +0.507
     - +3.764
     - +0.113
   * - pclk
     - +2.479
     - +0.459
     - +3.075
     - +0.089
   * - path delay (crossings and port bounds)
     - +1.434
     - none
     - +5.565
     - none
   * - recovery / removal, adc_clk
     - +9.366
     - +0.262
     - +9.925
     - +0.074
   * - recovery / removal, dsp_clk
     - +1.954
     - +0.772
     - +6.407
     - +0.262
   * - recovery / removal, dec_clk
     - +7.867
     - +0.346
     - +8.491
     - +0.110
   * - recovery / removal, pclk
     - +17.128
     - +0.394
     - +18.599
     - +0.120

Only dsp_clk setup at ss fails. Hold does not depend on the period of a clock that times
against itself, and the crossings have no hold check, so every hold and removal figure equals
that of the release timing at 10.000 ns. The worst of the path delay group is a scan output
under its 9.0 ns bound (``u_timing_recovery.u_loop_filter.integrator[8]`` to
``scan_out[6]``). The six dsp_clk crossings are given in the table below, at ss and ff under
7.0 ns and at ss under the hand-off bounds for comparison.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Hand-off bound, ss (ns)
     - 7.0 ns, ss
     - 7.0 ns, ff
   * - adc_clk to dsp_clk
     - +2.712 (8.0)
     - +1.712
     - +5.565
   * - dsp_clk to adc_clk
     - +3.839 (8.0)
     - +2.839
     - +5.643
   * - dsp_clk to dec_clk
     - +3.196 (7.0)
     - +3.196
     - +5.746
   * - dsp_clk to pclk
     - +5.854 (8.0)
     - +4.854
     - +6.384
   * - dec_clk to dsp_clk
     - +3.838 (7.0)
     - +3.838
     - +5.964
   * - pclk to dsp_clk
     - +4.930 (8.0)
     - +3.930
     - +6.131

scan_shift passes at both corners, as the table below gives. Its crossings equal those of
func at the same corner, because the bounds ignore clock latency and the data paths are the
same. The domain resets are held off in shift, so it has no recovery or removal check.

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup, ss
     - Hold, ss
     - Setup, ff
     - Hold, ff
   * - adc_clk
     - +3.569
     - +0.620
     - +3.751
     - +0.146
   * - dsp_clk
     - +7.393
     - +0.524
     - +5.099
     - +0.113
   * - dec_clk
     - +3.645
     - +0.717
     - +3.818
     - +0.169
   * - pclk
     - +1.323
     - +0.734
     - +5.867
     - +0.179
   * - path delay
     - +1.434
     - none
     - +4.319
     - none

The SRAM clock pins meet their minimum period of 1.956 ns with 7.135 ns to spare
(``func_ss/trial_pulse.rpt``). The timer reports no pulse width check.

3.1 Cross-check at 10.000 ns
----------------------------

The same script with the period left at 10.000 ns (``check_10.000``) gives a worst dsp_clk
setup of +0.517 ns at ss in func. The flow's final timing of the same database gives +0.52 ns
for dsp_clk in ``reports/final_func_ss_setup_ends.rpt`` and ``setup WNS 0.517`` for the
whole of func at ss in ``logs/final_timing.log``, so the trial's sessions read the database
as the flow does. ``make trial-110`` fails unless the two agree within 0.0055 ns, the
rounding of the two reports.

.. code-block:: text

   trial: func ss dsp_clk 10.000, dsp_clk setup 0.517 failing 0 TNS 0.000, hold 0.524 failing 0
   trial-110-check: PASS, dsp_clk setup at 10.000 ns 0.517, flow report 0.52

The check was seen to fail on a wrong input. Run as ``make trial-110-check`` with
``TRIAL_CHECK_REPORT`` set to the fast-corner report of the same database, whose worst
dsp_clk endpoint is an SRAM read at +3.51 ns, it printed the line below and exited with an
error.

.. code-block:: text

   trial-110-check: FAIL, dsp_clk setup at 10.000 ns 0.517, flow report 3.51

4. Worst dsp_clk setup paths
============================

The 20 worst dsp_clk endpoints at ss in func are given below by unit, from
``func_ss/trial_dsp_paths.rpt``. Start and end point lie in the same unit on every path, so
each path is listed under that unit, with register names relative to it and without their
cell suffix. Cells counts the cells after the launching register, buffers included. Cell
delay holds the clock-to-output of the launching register, and the load of each wire shows in
the delay of its driver, so the wire delay is small. Launch and capture are the late and
early clock arrivals at the two registers, with the 5% derates.

The table below gives the 12 paths of ``u_equalizer``.

.. list-table::
   :header-rows: 1

   * - #
     - Start point
     - End point
     - Slack (ns)
     - Cells
     - Cell (ns)
     - Wire (ns)
     - Launch (ns)
     - Capture (ns)
   * - 1
     - ``y_slice_real[1]``
     - ``error_real[6]``
     - -0.365
     - 26
     - 8.458
     - 0.013
     - 5.327
     - 4.767
   * - 2
     - ``y_fir_real[1]``
     - ``u_phase.sum_imag[19]``
     - -0.337
     - 29
     - 8.146
     - 0.026
     - 5.263
     - 4.756
   * - 4
     - ``rotate_real[2]``
     - ``z_real[1]``
     - -0.328
     - 35
     - 8.485
     - 0.015
     - 5.239
     - 4.748
   * - 5
     - ``tags[10][8]``
     - ``error_real[1]``
     - -0.318
     - 38
     - 8.510
     - 0.017
     - 5.169
     - 4.752
   * - 6
     - ``u_phase.a_fold[7]``
     - ``u_phase.sector[2]``
     - -0.307
     - 28
     - 8.001
     - 0.016
     - 5.340
     - 4.670
   * - 8
     - ``y_slice_real[1]``
     - ``error_real[7]``
     - -0.278
     - 25
     - 8.376
     - 0.014
     - 5.327
     - 4.771
   * - 9
     - ``tags[10][8]``
     - ``error_imag[6]``
     - -0.277
     - 30
     - 8.642
     - 0.013
     - 5.169
     - 4.767
   * - 10
     - ``u_phase.a_fold[7]``
     - ``u_phase.sector[1]``
     - -0.274
     - 28
     - 8.046
     - 0.015
     - 5.340
     - 4.753
   * - 12
     - ``y_fir_real[7]``
     - ``z_real[6]``
     - -0.272
     - 35
     - 8.384
     - 0.030
     - 5.332
     - 4.734
   * - 14
     - ``y_slice_real[1]``
     - ``error_real[5]``
     - -0.269
     - 25
     - 8.300
     - 0.014
     - 5.327
     - 4.752
   * - 16
     - ``y_slice_real[1]``
     - ``error_real[3]``
     - -0.263
     - 25
     - 8.359
     - 0.014
     - 5.327
     - 4.767
   * - 18
     - ``y_fir_real[1]``
     - ``u_phase.sum_real[19]``
     - -0.259
     - 27
     - 8.068
     - 0.026
     - 5.263
     - 4.756

The table below gives the 7 paths of ``u_timing_recovery``.

.. list-table::
   :header-rows: 1

   * - #
     - Start point
     - End point
     - Slack (ns)
     - Cells
     - Cell (ns)
     - Wire (ns)
     - Launch (ns)
     - Capture (ns)
   * - 3
     - ``u_loop_filter.step[0]``
     - ``u_window.slot[2][18]``
     - -0.336
     - 32
     - 7.907
     - 0.042
     - 5.331
     - 4.779
   * - 7
     - ``u_gardner.mid_delay_q[1]``
     - ``u_gardner.product_q[13]``
     - -0.284
     - 20
     - 8.446
     - 0.011
     - 5.329
     - 4.817
   * - 11
     - ``u_loop_filter.step[0]``
     - ``u_window.slot[2][19]``
     - -0.273
     - 31
     - 7.819
     - 0.043
     - 5.331
     - 4.779
   * - 13
     - ``u_loop_filter.step[0]``
     - ``u_window.slot[2][11]``
     - -0.272
     - 32
     - 7.903
     - 0.045
     - 5.331
     - 4.842
   * - 15
     - ``u_farrow_mid.total[1][2]``
     - ``u_farrow_mid.result[1][4]``
     - -0.266
     - 26
     - 8.319
     - 0.007
     - 5.291
     - 4.756
   * - 17
     - ``u_farrow_mid.mu_cube[2]``
     - ``u_farrow_mid.term3[0][15]``
     - -0.262
     - 25
     - 8.335
     - 0.012
     - 5.285
     - 4.781
   * - 19
     - ``u_farrow_mid.mu_cube[2]``
     - ``u_farrow_mid.term3[0][14]``
     - -0.259
     - 26
     - 8.353
     - 0.012
     - 5.285
     - 4.796

The one path of ``u_frame_sync`` is number 20, from ``u_correlator.product_ri[3]`` to
``u_correlator.line_re[89][3]``, at -0.254 ns with 20 cells, 8.301 ns of cells, 0.007 ns of
wire, and clock arrivals of 5.320 and 4.734 ns.

The worst path ends as below (``func_ss/trial_dsp_paths_full.rpt``). Its launch and capture
branches part after ``clkbuf_5_5_0__000642_``, and the rest of the tree, about 2 ns on each
side, is derated against the path.

.. code-block:: text

        2    0.093    0.413    3.331 ^ clkbuf_5_5_0__000642_/X (sky130_fd_sc_hd__clkbuf_16)
        5    0.013    0.429    5.326 ^ u_equalizer.u_valid_gate.u_cell_copy77/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        5    0.057    0.929    6.256 ^ u_equalizer.y_slice_real[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
                      0.000   13.798 v u_equalizer.error_real[6]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)
        2    0.093    0.374   12.104 ^ clkbuf_5_5_0__000642_/X (sky130_fd_sc_hd__clkbuf_16)
                      0.000   13.858 ^ u_equalizer.error_real[6]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
                     -0.273   13.585   clock uncertainty
                      0.317   13.902   clock reconvergence pessimism
                     -0.469   13.433   library setup time
                              -0.365   slack (VIOLATED)

The 508 failing endpoints lie in four units, as the table below gives
(``func_ss/trial_dsp_failing.rpt``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst (ns)
     - Registers with most endpoints
   * - ``u_equalizer``
     - 235
     - -0.365
     - ``g_tap.u_tap.tap_imag`` 51, ``tap_real`` 39, ``product_qq`` 23
   * - ``u_timing_recovery``
     - 191
     - -0.336
     - ``u_window.slot`` 92, ``u_farrow_mid.result`` 14, ``u_farrow_on.result`` 14
   * - ``u_carrier_recovery``
     - 43
     - -0.200
     - rotator outputs of ``u_reader`` and ``u_write``, ``u_estimator``
   * - ``u_frame_sync``
     - 39
     - -0.254
     - ``u_correlator.group_im`` 13, ``group_re`` 9

5. dsp_clk reset release
========================

The dsp_clk domain reset is released by ``u_dsp_control.u_domain_reset`` and reaches 2,225
reset pins through its buffer tree. The pin reset synchronizer and the hold register of the
clock controller drive 12 more. The remaining registers of the domain have no asynchronous
reset. The
table below gives the recovery slack at 9.091 ns by source (``func_ss/trial_reset.rpt`` and
``func_ff/trial_reset.rpt``).

.. list-table::
   :header-rows: 1

   * - Source
     - Reset pins
     - Recovery, ss (ns)
     - Recovery, ff (ns)
   * - ``u_dsp_control.u_domain_reset.stage2``
     - 2,225
     - +1.954
     - +6.407
   * - ``u_dsp_control.hold_rst_n``
     - 2
     - +5.480
     - +7.688
   * - ``u_dsp_control.u_pin_reset.stage2``
     - 10
     - +7.371
     - +8.306

The release therefore completes within one 9.091 ns cycle with 1.954 ns to spare, against
2.836 ns at 10.000 ns. The latest reset pin is ``u_equalizer.g_tap[2].u_tap.tap_imag[16]``,
23 cells behind the synchronizer, as the lines below give.

.. code-block:: text

      0.000    5.342 ^ u_dsp_control.u_domain_reset.stage2$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
      0.713    6.055 ^ u_dsp_control.u_domain_reset.stage2$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
      0.003   12.102 ^ u_equalizer.g_tap[2].u_tap.tap_imag[16]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
      0.000   13.749 ^ u_equalizer.g_tap[2].u_tap.tap_imag[16]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_2)
      0.353   14.056   library recovery time
               1.954   slack (MET)

Removal does not depend on the period and stays at +0.772 ns (ss) and +0.262 ns (ff).

6. Fixes by group
=================

The clock tree is common to every group. The launch arrivals of the 20 paths lie between
5.17 and 5.34 ns and the capture arrivals between 4.67 and 4.84 ns. After the common-path
credit the tree costs each path from -0.03 to 0.44 ns (0.27 ns on the mean), almost all of it
the 5% derates on the branches that launch and capture do not share. This is as much as the
violations, so a tree that parts later for registers that talk to each other, or that
inserts less, would recover most of the slack. The cells are mostly carry chains of
``fa_1`` and ``fa_2`` at 0.7 to 1.1 ns each, so sizing by the flow's repair at a 9.091 ns
target is the second means. Logic only needs to change where the tree and sizing leave a
path short. No path lost time on wires (0.05 ns at most), so placement alone does not fix
any group.

Every restructuring proposed below keeps the cycle behaviour at the ports, so it moves logic
within a stage or between the stages of one loop and adds no register. The bounds of
*Heze-DEMOD block specification*, section 3, stay. The timing loop uses 11 of its 12 symbols
(*Heze-DEMOD timing recovery (unit)*, section 6), but one more stage would change the output
sequence and is not a fix of this kind. The LMS loop uses all of its 10 symbols, from the FIR
products to the tap update (*Heze-DEMOD equalizer (unit)*, section 4), and the NCO must
compute the fractional intervals and the advance in one cycle. The groups and their fixes are
given in the table below.

.. list-table::
   :header-rows: 1

   * - Unit, group
     - Paths
     - Worst (ns)
     - Loop
     - Fix
   * - ``u_equalizer``, LMS error (stage 8)
     - 1, 5, 8, 9, 14, 16
     - -0.365
     - LMS, at its bound of 10
     - Clock tree, sizing. Then logic within stage 8: the product of the CMA error and the
       back rotation of the target in parallel, with the known-symbol target selected after
       the multiplication, and the clamp decided from the top bits beside the sum
   * - ``u_equalizer``, phase measurement (``u_phase``)
     - 2, 6, 10, 18
     - -0.337
     - Not in the LMS loop. The leaky sum is a recurrence of one cycle
     - Clock tree, sizing. Then logic: the leaky sum as one carry-save level and one adder,
       with its negations as carry-ins, and the eight sector comparisons decoded as a
       thermometer code instead of a priority chain
   * - ``u_equalizer``, output rotator (stage 4)
     - 4, 12
     - -0.328
     - LMS, at its bound of 10
     - Clock tree, sizing. Then logic within stage 4: the four partial products of the
       complex multiplication summed in one tree, with the clamp from the top bits
   * - ``u_timing_recovery``, NCO and window
     - 3, 11, 13
     - -0.336
     - Timing loop and the NCO in one cycle
     - Clock tree, sizing. Then logic within the cycle: the window shifts and counts for
       advances of 2, 3 and 4 formed in parallel and selected at the end by the top bits of
       μ + 2s, which a carry-select adder gives early. No register may be added
   * - ``u_timing_recovery``, Gardner product
     - 7
     - -0.284
     - Timing loop, 11 of 12
     - Clock tree, sizing. Then logic between stages: the product kept in carry-save form
       and finished in the error sum of the next stage, if that stage has the room
   * - ``u_timing_recovery``, Farrow interpolator
     - 15, 17, 19
     - -0.266
     - Timing loop, 11 of 12
     - Clock tree, sizing. Then logic between stages 4 to 6: the divide by 384 as a
       multiplication by a constant with the same rounding, and part of it moved into
       stage 5, which holds one addition only
   * - ``u_frame_sync``, correlator
     - 20
     - -0.254
     - None
     - Clock tree, sizing. Then logic: the conjugate product's sum into the term
       quantization within its stage. The header position reaches the ports, so no stage
       may be added here either

The 43 failing endpoints of ``u_carrier_recovery`` (at most -0.200 ns) are not among the 20
and were not analysed.

7. Not checked
==============

No fix was tried, so none of the proposals has been timed, and whether the clock tree and
sizing alone close dsp_clk at 9.091 ns is not known. The flow was not run at the new period.
The clock arrivals of section 6 suggest that the dsp_clk tree of this build inserts more
than the 4.5 ns that the specification allows at ss, but the project's clock script was not
run on it. The scan_shift crossing bounds were set to 7.0 ns on the reading that shift keeps
the functional bounds. Slew, capacitance and fanout limits do not depend on the period and
were not reported again. The room in the Gardner error stage and the bit-exactness of the
proposed divide were not checked against the model. Every figure through the SRAMs rests on
their typical-only views. The script was developed on the release 1.2.1 database, and those
runs are not part of this record.
