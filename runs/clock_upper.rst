..
   ----------------------------------------------------------------------------
   clock_upper.rst  Designed upper tree of dsp_clk
   ----------------------------------------------------------------------------

==========================================
Run clock_upper: upper tree of dsp_clk
==========================================

1. Design
=========

dsp_clk enters at its pin on the north edge, above the gap between ring macros 1 and 2, and
passes the stop gate of clock_control (``u_dsp_control.u_gate.u_cell``) in the north strip.
The stop gate drives about 5,300 loads: copies of the group clock gates, SRAM gates and
registers, which lie between the two rows of SRAMs, in the gaps of the north row and in the
gap of the output-buffer column. The clock tree stage now builds the upper part of this tree
itself, in two scripts that ``flow/cts.tcl`` sources around the call of the tree builder.

``flow/clock_trunk.tcl`` finds the clock port from the constraints, the stop gate as the one
clock gate on the port's net and the loads on the stop gate's output. Each unit (the first
level of the instance names) with 60 loads or more is halved across its longer side into
parts of at most 400 loads, and the centroid of a part seeds a tap. A load goes to the nearest
seed of its own unit, or to the nearest seed of any unit where its own lies over 400 um away.
Each tap is a clkbuf_16 at the centroid of its loads. Neighbouring taps, three at most, share
a trunk root, and the eight roots (clkbuf_16) stand in a column beside the stop gate. The
trunk nets carry a rule of double width and spacing. Roots, taps and trunk nets are
dont_touch while the builder builds the trees below the taps. No coordinate, instance number
or name of a unit is written in the scripts.

``flow/clock_balance.tcl`` runs after the builder. Where the builder put a root buffer as a
tap's only load, the buffer is removed. The builder balances the tree below each tap but not
the taps against each other, nor the ungated dsp_clk registers of clock_control against the
gated tree. Every tap, and every buffer of the ungated branch, is taken as a branch, and a
branch whose sinks are reached 0.2 ns or more before those of the latest branch, on the mean
at ss, gets a clkbuf_2 in front of it, for up to five rounds. The settings are in
``flow/backend.mk`` (``CLOCK_*``).

2. Cause
========

The tree builder built the whole dsp_clk tree from the stop gate, and placed its upper branch
buffers where its clustering of the level below put them (*Run clock_trunk*). Its tree came
out seven to eight buffer stages deep from the port to a register, at 0.4 to 0.55 ns a stage
at ss, and its insertion moved with the netlist. The release 1.4 layout gave 4.349 ns, the
medium-effort build of the 110 MHz grade 4.660 ns, over the 4.5 ns limit, and the
high-effort build of the same flow 4.084 ns.

With the trunk the latest path from the port to a register has five or six buffers and two
gates (the builder's buffer at the port, root, tap, one or two stages of the builder, the stop
gate and a gate copy), against seven or eight buffers and two gates before. The stop gate
drives eight roots beside it, so that it sees little wire, and each trunk carries a fixed
share of the core to its taps.

3. Results
==========

The kept version was run through the clock tree stage, routing, ECO and final timing on two
placements of the high-effort netlist, which the flow now synthesizes: the working build of
the 9.091 ns flow (``PLACE_SEED`` 1, place DEF MD5 5feec47d) and ``PLACE_SEED=2``. The figures
before are those of the same placements with the stock tree: the working build, and a run of
the stock ``flow/cts.tcl`` on the seed 2 placement followed by the same later stages.
Insertion and skew come from ``scripts/check_clocks.tcl`` on the extracted parasitics, timing from
``logs/final_timing.log``, stages and buffer counts from ``scripts/clock_levels.tcl``
(ss, extracted), and the CRPR credit from ``report_checks -path_delay max -path_group dsp_clk
-group_path_count 20 -endpoint_path_count 1 -format full_clock`` at ss with
``constraints/func_110.sdc``.

The following table gives the figures of both placements.

=======================================  ==============  ==============  ==============  ==============
Figure                                   Seed 1 before   Seed 1 after    Seed 2 before   Seed 2 after
=======================================  ==============  ==============  ==============  ==============
dsp_clk insertion / skew, ss (ns)        4.084 / 0.354   3.572 / 0.498   3.956 / 0.259   3.681 / 0.461
dsp_clk insertion / skew, ff (ns)        1.451 / 0.118   1.266 / 0.194   1.432 / 0.119   1.303 / 0.167
adc_clk insertion / skew, ss (ns)        2.373 / 0.120   2.189 / 0.109   2.292 / 0.118   2.273 / 0.121
dec_clk insertion / skew, ss (ns)        2.298 / 0.074   2.381 / 0.048   2.277 / 0.083   2.627 / 0.087
pclk insertion / skew, ss (ns)           1.231 / 0.028   1.293 / 0.038   1.274 / 0.029   1.263 / 0.026
Latest path: buffers + gates             8 + 2           6 + 2           7 + 2           5 + 2
Earliest path: buffers + gates           8 + 1           5 + 2           8 + 1           8 + 1
dsp_clk clock buffers                    961             1,239           966             1,200
Setup WNS func_110, ss (ns)              0.427           0.524           0.362           0.362
Setup WNS func, ss (ns)                  1.309           1.406           0.524           0.520
Hold WNS func and func_110, ff (ns)      0.047           0.082           0.084           0.084
Setup / hold WNS scan_shift, ss / ff     1.310 / 0.118   2.214 / 0.096   1.585 / 0.114   1.666 / 0.122
CRPR credit, 20 worst, mean (ns)         0.258           0.186           0.239           0.161
CRPR credit, 20 worst, range (ns)        0.154-0.335     0.085-0.291     0.119-0.329     0.091-0.280
Slack of those 20 paths (ns)             0.427-0.551     0.523-0.668     0.362-0.388     0.362-0.414
=======================================  ==============  ==============  ==============  ==============

.. code-block:: text

   clock_trunk: dsp_clk stop gate u_dsp_control.u_gate.u_cell drives 8 roots and 22 taps
   clock_balance: round 1, 23 branches, means 2.427 to 3.150 ns, aim 3.150, 4 delay cells
   dsp_clk  ss      11866     3.572   4.500   0.498   0.600         0  0.000   0.300  pass
   dsp_clk  ss      11866     3.681   4.500   0.461   0.600         0  0.000   0.300  pass
   final: func_110 ss setup WNS 0.524 TNS 0.00, hold WNS 0.339 TNS 0.00
   final: func_110 ff setup WNS 2.956 TNS 0.00, hold WNS 0.082 TNS 0.00

Insertion falls by 0.51 and 0.28 ns and stays 0.8 ns or more inside the limit,
and the two placements lie 0.11 ns apart. Skew rises by 0.14 and 0.20 ns, to 0.50 ns against
the limit of 0.6 ns. The skew left is that inside the taps, where the builder mixes one and
two stages, and the error of the placement estimate on the long trunks. The CRPR credit falls
by 0.07 to 0.08 ns on the mean, because a path between two roots shares only the stop gate
(0.085 ns of credit). The 20 worst dsp_clk paths still gain 0.10 ns of slack on the first
placement and lose none on the second, since the shorter tree costs less derate on both
sides of a path. Hold at ff is unchanged or better in the functional modes. Hold of
scan_shift at ff is 0.022 ns lower on the first placement and 0.008 ns higher on the second.
The tree has 234 and 278 more clock buffers, among them 8 roots, 22 taps and 7 and 13 delay
cells, and their power was not measured. The builder's root buffer behind a tap was removed
22 times on the second placement and never on the first.

The kept version was also run on the medium-effort working build of the same flow
(place DEF MD5 5c9a2b2f), on which the stock tree failed the insertion limit. The export of
that stock build stopped on the 110 MHz constraints, before the flow exported them in a
session of their own, so it has no final timing, and the routed figures of the ECO stage
(``logs/eco.log``) are compared. The following table gives the figures of that build.

=======================================  ==============  ==============
Figure                                   Before          After
=======================================  ==============  ==============
dsp_clk insertion / skew, ss (ns)        4.660 / 0.406   3.771 / 0.541
dsp_clk insertion / skew, ff (ns)        1.653 / 0.147   1.327 / 0.195
Latest path: buffers + gates             8 + 2           5 + 2
Earliest path: buffers + gates           17 + 0          6 + 1
dsp_clk clock buffers                    898             1,299
Setup WNS at ss, ECO stage (ns)          0.386           0.356
Hold WNS at ff, ECO stage (ns)           0.092           0.094
CRPR credit, 20 worst, mean (ns)         0.256           0.137
CRPR credit, 20 worst, range (ns)        0.174-0.387     0.090-0.296
Slack of those 20 paths (ns)             0.383-0.417     0.355-0.424
=======================================  ==============  ==============

.. code-block:: text

   dsp_clk  ss      11866     4.660   4.500   0.406   0.600         0  0.000   0.300  FAIL insertion
   dsp_clk  ss      11866     3.771   4.500   0.541   0.600         0  0.000   0.300  pass
   final: func_110 ss setup WNS 0.356 TNS 0.00, hold WNS 0.372 TNS 0.00
   final: func_110 ff setup WNS 3.045 TNS 0.00, hold WNS 0.090 TNS 0.00

On this build setup is 0.03 ns lower than with the stock tree. The CRPR credit of its worst
paths fell by 0.12 ns on the mean, more than the derate that the shorter tree saves, because
many of them run between taps of different roots.

4. Trials
=========

The following table gives the versions that were run through final timing on both placements
and dropped, with the clock script's dsp_clk figures at ss.

==========================================================  ================  ================
Version                                                     Seed 1            Seed 2
==========================================================  ================  ================
Taps balanced, ungated branch left to the builder           3.576 / 0.558     3.681 / 0.461
Roots shared by the taps of one unit, aim at the median     3.689 / 0.587     3.748 / 0.679
As above, arrivals from a global route                      3.750 / 0.618     3.843 / 0.577
As above, aim at the latest branch                          4.087 / 0.707     4.200 / 0.736
Kept: neighbouring taps, ungated branch balanced            3.572 / 0.498     3.681 / 0.461
==========================================================  ================  ================

Roots by unit were meant to give paths between the taps of a unit a common root and more
CRPR credit, but they gave the stop gate 11 roots and left taps up to 0.39 ns apart once
routed. Balancing the taps closely on the estimate did not hold after routing. Behind a long
trunk the stage from a root over its trunk through a delay cell took 0.77 ns once routed, and
the many delay cells of the closer aims moved the taps apart instead of together. Balancing each load of a tap in place of the tap (192 delay cells) and a tighter
skew limit for the builder were tried at the clock tree stage only and changed little. The
first trials at the clock tree stage on the medium-effort placement also showed that a single
root driving all taps reaches them at 2.1 ns, and that the builder adds a root buffer behind a tap on some
placements only, which the removal above handles.

5. The release placement
========================

Release 1.5 also puts a buffer beside every switching data and select pin of each SRAM
(``flow/place.tcl``), which moved the placement. On that placement (place DEF of commit
17a8288 with the ``h_cts`` scripts merged, fc4528d) the kept version failed the skew limit,
and two variants with fewer taps a root failed it too. Each was run from the clock tree stage
through final timing; the figures are from ``scripts/check_clocks.tcl`` and the flow's final
timing. The following table gives them beside the builder's own tree on the same placement.

==================================  ===============  ================  =====================
Tree, release placement             dsp_clk ss (ns)  func_110 setup    Result
==================================  ===============  ================  =====================
Taps by unit, 3 a root (kept)       3.912 / 0.878    +0.173 ns         FAIL skew
Taps by unit, 2 a root              3.922 / 0.685    +0.414 ns         FAIL skew
Taps by unit, 1 a root              4.295 / 0.777    +0.303 ns         FAIL skew
Builder's whole tree                4.072 / 0.261    +0.351 ns         pass
==================================  ===============  ================  =====================

On the first row the tap means lay between 3.25 and 3.52 ns at ss once routed, except for
two taps at 3.85 and 3.82 ns (``u_equalizer_2`` and ``u_pl_descrambler_0``). Both had
received delay cells on the placement estimate. The root of ``u_equalizer_2`` drove 0.516 pF
of trunk to three taps, with a slew of 0.78 ns at its far end, so its delay cell took
0.68 ns against about 0.17 ns on the estimate. The worst dsp_clk paths then ran from a late
tap to an early one with 0.77 to 0.85 ns of clock skew against them and 0.087 ns of CRPR
credit, and func_110 setup fell to +0.173 ns.

.. code-block:: text

   clock_balance: round 1, 23 branches, means 2.441 to 3.204 ns, aim 3.204, 6 delay cells
   dsp_clk  ss      11866     3.912   4.500   0.878   0.600         0  0.000   0.300  FAIL skew
   dsp_clk  ss      11866     4.072   4.500   0.261   0.600         0  0.000   0.300  pass

The designed tree balances its taps on placement estimates, which miss the routed trunks by
up to 0.6 ns, and its roots drive long trunks with no repeater. Release 1.5 therefore leaves
it off (``CLOCK_UPPER`` empty in ``flow/backend.mk``) and keeps the builder's whole tree. A
tree that holds on every placement needs repeaters on the trunks and a balance measured on
routed clock nets.

6. Not checked
==============

No sign-off run was made on a layout with the designed tree, so the clock slew limit at tt
(150 ps), the router and antenna checks of sign-off and the power were not checked on it. The skew margin of 0.06 to
0.14 ns is smaller than that of the stock tree. Setup is 0.03 ns lower on the medium-effort
build, and a grouping of roots that keeps the paths of the worst units under one root, which
would win back CRPR credit, was not found within the skew limit. The slack of the path from ``test_mode`` to ``sym_valid`` moved between 0.28 and 2.0 ns
over the trials with the placement of its repair buffers, and is not a clock figure.
