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
Gate copies for clusters of 20 within 150 um (kept)        3.69 to 3.93     4.13
=========================================================  ===============  ===============

The builder gave no setting that hooked a gate higher in the tree by the depth of the
buffers behind it, and its padding followed the latest gated branch. The fix that held was
to give the builder no branch behind a gate: each gate is copied once for each cluster of
at most 20 of its registers, and each copy is placed at its cluster and drives it as a leaf
buffer would. Clusters cut in vertical strips were up to 890 um tall, and the final layout
of that trial had 807 clock pins over the 0.5 ns slew limit. Halving each group across its
longer side until a part has at most 20 registers within 150 um of half-perimeter gave 902
copies (up to 20 registers each, 151 of them for lone registers or SRAM pins) and no slew
miss.

3. Final layout with the copies
===============================

The table below compares release 1.1 with the final stage of the kept layout, from the
flow's final timing (per mode and corner, extracted parasitics) and the clock script.

=====================================  ============  ============
Figure                                 Release 1.1   With copies
=====================================  ============  ============
Setup WNS, func, ss (flow)             0.453 ns      0.401 ns
Hold WNS, func, ff                     0.091 ns      0.065 ns
Setup WNS, scan_shift, ss              1.997 ns      1.486 ns
Hold WNS, scan_shift, ff               0.131 ns      0.114 ns
Gate enables, setup at ss / hold       (3 gates)     2.099 / 0.397 ns
dsp_clk insertion / skew at ss         3.951 / 0.272  4.222 / 0.323 ns
adc_clk insertion at ss                1.906 ns      2.315 ns
dec_clk / pclk insertion at ss         2.226 / 1.310  2.191 / 1.338 ns
Clock gates                            3             905
=====================================  ============  ============

The gates cost 0.27 ns of dsp_clk insertion and 0.05 ns of setup slack at the flow's final
stage, and leave 0.28 ns of insertion margin. The sign-off figures of the same layout are in
the release record.
