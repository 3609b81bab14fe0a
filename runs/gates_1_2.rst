..
   ----------------------------------------------------------------------------
   gates_1_2.rst  Group clock gates in the layout of release 1.2
   ----------------------------------------------------------------------------

==============================================
Run gates_1_2: clock gates in the layout
==============================================

1. First layout
===============

The first layout of the gated RTL (89 group gates and the three stop gates) placed each gate
at the centre of its registers and left the tree to the builder. Timing was met, but the
clock script failed dsp_clk insertion at ss.

.. code-block:: text

   final: func ss setup WNS 0.575 TNS 0.00, hold WNS 0.409 TNS 0.00
   final: func ff setup WNS 3.111 TNS 0.00, hold WNS 0.095 TNS 0.00
   dsp_clk  ss      11866     4.558   4.500   0.199   0.600  ...  FAIL insertion

The latest sinks were the 18 slope registers of the carrier estimator. Their path ran
through the stop gate and ten tree levels to 3.66 ns, then through their gate (0.33 ns), a
root buffer and a leaf buffer that the builder put behind the gate (0.54 ns). Every gate was
hooked where a leaf buffer would be and brought two levels of its own, and the builder
padded the free branches to match, so the whole tree came out about 0.6 ns later than in
release 1.1 (3.951 ns).

2. Trials at the clock tree stage
=================================

Each trial below ran the clock tree stage alone on the same placement and was judged by the
builder's own latency range for dsp_clk and by the latest late arrival at ss on placement
parasitics. That measure gave 3.96 ns on the release 1.1 stage, whose final figure was
3.951 ns, so it stands for the final one.

=========================================================  ===============  ===============
Trial                                                      Builder (ns)     Latest (ns)
=========================================================  ===============  ===============
One gate per group, stock settings (first layout)          4.15 to 4.31     4.53
Builder's own gate copies                                  4.70 to 5.17     not measured
Sink clusters up to 120 um across                          4.67 to 4.89     not measured
Sink clusters of 40 registers                              4.58 to 4.89     not measured
Sink clusters of 32 registers                              4.78 to 5.16     not measured
Trees behind the gates built first, then the trees above   4.02 to 4.40     about 5.6
Trees only behind groups of more than 40 registers         unbalanced       setup -1.99 ns
Gates of 40 registers or fewer driving them directly       4.57 to 4.85     5.12
Groups under 24 registers left ungated                     5.05 to 5.38     5.64
Gate copies for clusters of 20 cut in vertical strips      3.80 to 4.11     4.33
Gate copies for clusters of 20 within 150 um               3.69 to 3.93     4.13
Gate copies for clusters of 12 within 100 um               3.30 to 3.65     3.82
Gate copies for clusters of 10 within 90 um (kept)         3.41 to 3.72     3.89
Gate copies for clusters of 8 within 80 um                 3.58 to 3.96     4.13
=========================================================  ===============  ===============

The builder gave no setting that hooked a gate higher in the tree by the depth of the
buffers behind it, and its padding followed the latest gated branch. The fix that held was
to give the builder no branch behind a gate: each gate is copied once for each cluster of
at most 20 of its registers, and each copy is placed at its cluster and drives it as a leaf
buffer would. Clusters cut in vertical strips were up to 890 um tall, and the final layout
of that trial had 807 clock pins over the 0.5 ns slew limit. Halving each group across its
longer side until a part has at most 20 registers within 150 um of half-perimeter gave 902
copies and no miss of the flow's 0.5 ns limit. The sign-off run of that layout (section 4)
then failed the clock slew check, whose limit at the typical corner is 150 ps: 2,335 clock
pins were over, the worst at 226 ps. A copy of the gate drives less than the tree's leaf
buffers do. The largest slew at a clock pin at ss on placement parasitics, which was 0.271 ns
for release 1.1, was 0.394 ns with clusters of 20, 0.263 ns with 12, 0.229 ns with 10 and
0.207 ns with 8. Clusters of 10 within 90 um (1,636 copies) were kept, as the smallest
clusters whose slew stays below that of release 1.1 by a margin.

3. Layout with the copies
=========================

The table below compares release 1.1 with the kept layout (clusters of 10 within 90 um),
from the flow's final timing (per mode and corner, extracted parasitics), the clock script
and a sign-off run of the clocks, slack, electrical and power checks on the same build.

=====================================  ==============  ================
Figure                                 Release 1.1     With copies
=====================================  ==============  ================
Setup WNS, func, ss (flow / sign-off)  0.453 / 0.657   0.381 / 0.573 ns
Hold WNS, func, ff (flow / sign-off)   0.091 / 0.084   0.070 / 0.070 ns
Setup WNS, scan_shift, ss (flow)       1.997 ns        1.632 ns
Hold WNS, scan_shift, ff (flow)        0.131 ns        0.108 ns
Gate enables, setup at ss / hold       (3 gates)       1.769 / 0.332 ns
dsp_clk insertion / skew at ss         3.951 / 0.272   3.919 / 0.301 ns
adc_clk insertion at ss                1.906 ns        2.378 ns
dec_clk / pclk insertion at ss         2.226 / 1.310   2.100 / 1.282 ns
Clock slew at the registers, tt        below 150 ps    120.6 ps
Clock gates                            3               1,639
Power, workload                        280.83 mW       225.14 mW
=====================================  ==============  ================

The gates cost 0.08 ns of setup slack in sign-off and 0.014 ns of hold, and dsp_clk
insertion came out 0.03 ns below that of release 1.1, because each copy stands where a leaf
buffer stood. adc_clk gained 0.47 ns behind the sample FIFO's entry gates and stays 1.1 ns
inside its limit. The copies of clusters of 20 gave 222.79 mW, so the 734 further copies cost
2.35 mW of their own.

4. First whole sign-off run
===========================

A whole sign-off run of the layout with clusters of 20, on the RTL before the change below,
passed 27 checks and failed two.

.. code-block:: text

   FAIL  clocks  slew/func/tt_025C_1v80: 225.98 ps (at most 150), ...; 2335 of 13302 pins over
   ERROR rtl     read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The clock slew led to the clusters of 10 above. The rtl check reads the RTL with its own
script, which collects each array into a memory. The storage of the two crossing FIFOs, of
the output queue and start FIFO and of the carrier records, whose entries were now written
on the clocks of their own gates, became memories with a write port on each of 16 or 4
clocks, which the memory mapping leaves as cells. Those five arrays are now packed arrays,
which are vectors and never become memories. Their registers are named
``storage[N]`` instead of ``storage[E][B]``. The function is the same, and the unit tests of
the FIFOs, the output buffer and carrier recovery, and the bench's workload, stops and stall
runs passed on the change.

5. Placement of the final RTL
=============================

The change of section 4 renamed the storage registers, which moved the placement, and the
tree builder then chose a different upper tree. With the same settings (clusters of 10
within 90 um) dsp_clk came out at 5.101 ns in the clock script, with six levels of about
0.55 ns each down to the leaves where the earlier placement had ten of about 0.3 ns. On
that placement the trials below ran at the clock tree stage alone, measured as in section 2.

=========================================================  ===============  ===============
Trial on the final placement                               Builder (ns)     Latest (ns)
=========================================================  ===============  ===============
Gate copies of 10 within 90 um, tree clusters of 24 / 60   4.32 to 4.78     5.14
Tree buffers at most 250 um apart                          7.15 to 7.64     8.04
Tree buffers at most 400 um apart                          5.73 to 6.16     6.47
Tree skew limit 0.5 ns                                     4.32 to 4.78     5.14
Tree skew limit 0.25 ns                                    4.20 to 4.63     5.02
Gate copies of 12 within 100 um                            4.06 to 4.60     4.78
Gate copies of 8 within 80 um                              3.91 to 4.26     4.45
Gate copies of 10 within 120 um                            4.49 to 4.96     5.21
Tree clusters of 16 within 60 um                           3.90 to 4.32     4.51
Tree clusters of 24 within 100 um                          4.61 to 5.00     5.28
Tree clusters of 32 within 80 um                           4.24 to 4.56     4.95
Gate copies of 8 within 80 um, tree clusters of 16         4.13 to 4.48     4.69
Gate copies of 6 within 60 um                              4.04 to 4.48     4.71
Gate copies of 8 within 60 um (kept)                       3.81 to 4.06     4.28
=========================================================  ===============  ===============

The builder's result moves by up to 1 ns with small changes of its inputs, and no setting
alone explains the spread. Copies of at most 8 registers within 60 um, the diameter of the
builder's own leaf clusters, gave the lowest latency on the final placement and were kept.
The margin that they leave is given by the release run, and a later change of the netlist
can move it again, so the clock script is the check that decides.
