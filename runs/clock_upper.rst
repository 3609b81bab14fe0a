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

6. Repeated trunks and routed balance
=====================================

The upper tree now holds on both placements that were run. Three changes were made to the
scripts of section 1.

* Neighbouring taps share a trunk only within 700 um of half-perimeter
  (``CLOCK_ROOT_SPAN``), three at most, which gave 11 trunks on the release placement and
  13 on the second. Each trunk still starts at a root in the column beside the stop gate.
  It runs first away from the die edge that the stop gate sits on and then across, to the
  centroid of its taps, and clkbuf_16 repeaters split it into equal segments. Every trunk
  carries the same number of repeaters, so that all taps are the same number of stages from
  the stop gate. The number follows from the longest trunk and ``CLOCK_REPEATER_SPAN``
  (1,200 um), and came to one on both placements.
* The balance of the clock tree stage is unchanged. It still runs on placement estimates,
  with a step of 0.2 ns, and only brings the taps roughly together.
* The ECO stage balances the tree again on the extracted parasitics of the routed database
  (``flow/clock_balance_routed.tcl``). The branches are the loads two levels below each tap
  (the loads of the tap's net, and those of each buffer on it) and the buffers of the
  ungated branch. The aim is the branch mean below which 99% of the sinks lie
  (``CLOCK_ROUTED_SHARE``), so that a few late branches do not lift the whole tree. From the
  tap down, each input gets the clkbuf_2 delay cells that bring its latest branch nearest to
  the aim, at 0.25 ns a cell (``CLOCK_DELAY_TIME``) and not more than a third of a cell
  past it. The cells are added in the ECO session before repair, so they are legalized and
  routed with the repair cells. The ECO result is kept whenever it is free of router
  violations and has delay cells, even where its worst slack is not better.

The ECO balance works below the taps because the builder mixes one and two buffer stages
under a tap. On the first version (v1 below), with the taps alone balanced at the ECO stage,
the tap means lay within 0.23 ns of each other, but parts of a tap one stage short arrived
0.35 ns before the rest of the tap (``u_equalizer_7``: 3.80 ns against 4.15 ns on the mean
at ss). The delay cells of v2 took 0.15 to 0.33 ns at ss, 0.26 ns on the mean, so that with
0.18 ns a cell its latest sinks came 0.14 ns later than the balance expected.

6.1 Results
-----------

Each version was run from the clock tree stage through final timing with
``CLOCK_UPPER=dsp_clk``. The release placement is the place DEF of release 1.5 (MD5
ebe1ccc2), the second placement a new placement of the same netlist with ``PLACE_SEED=2``
(MD5 aead3153). Insertion and skew come from ``scripts/check_clocks.tcl`` on the hand-off
parasitics, setup and hold from ``logs/final_timing.log`` (func_110, setup at ss, hold at
ff), and the buffer count from ``scripts/clock_levels.tcl``. The versions are:

* v1: 15 trunks within 500 um, two repeaters a trunk, taps alone balanced at the ECO stage
  at 0.2 ns a cell, aim at the latest tap;
* v2: 11 trunks within 700 um, two repeaters a trunk, each load of a tap's net balanced at
  the ECO stage at 0.18 ns a cell, aim at the latest branch;
* v3 (kept): as v2 with one repeater a trunk and the ECO balance described above.

The following table gives the figures on the release placement, beside the builder's whole
tree of release 1.5 on the same placement.

=====================================  ==============  ==============  ==============  ==============
Figure, release placement              Builder         v1              v2              v3
=====================================  ==============  ==============  ==============  ==============
dsp_clk insertion / skew, ss (ns)      4.072 / 0.261   4.609 / 0.620   4.417 / 0.586   4.096 / 0.429
dsp_clk insertion / skew, ff (ns)      1.484 / 0.108   1.620 / 0.206   1.570 / 0.208   1.446 / 0.147
Setup WNS func_110, ss (ns)            0.351           0.294           0.327           0.317
Hold WNS func_110, ff (ns)             0.070           0.096           0.096           0.096
Delay cells, clock tree / ECO stage    none            11 / 21         20 / 62         17 / 288
Clock check                            pass            FAIL            pass            pass
=====================================  ==============  ==============  ==============  ==============

The following table gives the figures on the second placement, where the builder's whole
tree was run from the clock tree stage with the same scripts and ``CLOCK_UPPER`` empty.

=====================================  ==============  ==============  ==============
Figure, PLACE_SEED=2                   Builder         v2              v3
=====================================  ==============  ==============  ==============
dsp_clk insertion / skew, ss (ns)      4.192 / 0.325   4.425 / 0.359   4.103 / 0.404
dsp_clk insertion / skew, ff (ns)      1.504 / 0.111   1.582 / 0.141   1.470 / 0.146
Setup WNS func_110, ss (ns)            0.358           0.321           0.348
Hold WNS func_110, ff (ns)             0.083           0.085           0.084
Delay cells, clock tree / ECO stage    none            8 / 74          10 / 148
Clock check                            pass            pass            pass
=====================================  ==============  ==============  ==============

The lines below are those of v3, on the release placement and then on the second.

.. code-block:: text

   clock_trunk: dsp_clk stop gate u_dsp_control.u_gate.u_cell drives 11 roots, 1 repeaters a trunk and 22 taps
   clock_balance: round 1, 23 branches, means 2.581 to 3.596 ns, aim 3.596, 12 delay cells
   clock_balance_routed: 1394 branches, means 3.195 to 3.800 ns, aim 3.780, 288 delay cells, expected 3.606 to 3.855 ns
   dsp_clk  ss      11866     4.096   4.500   0.429   0.600         0  0.000   0.300  pass
   final: func_110 ss setup WNS 0.317 TNS 0.00, hold WNS 0.368 TNS 0.00
   final: func_110 ff setup WNS 2.991 TNS 0.00, hold WNS 0.096 TNS 0.00

   clock_balance_routed: 1346 branches, means 3.364 to 3.874 ns, aim 3.846, 148 delay cells, expected 3.671 to 3.920 ns
   dsp_clk  ss      11866     4.103   4.500   0.404   0.600         0  0.000   0.300  pass
   final: func_110 ss setup WNS 0.348 TNS 0.00, hold WNS 0.415 TNS 0.00
   final: func_110 ff setup WNS 3.009 TNS 0.00, hold WNS 0.084 TNS 0.00

With v3 the insertion is 4.10 ns on both placements, inside the 4.5 ns limit but above the
aim of 4.0 ns, and the skew is 0.43 and 0.40 ns against the limit of 0.6 ns. On the release
placement the stages above the taps took 0.32 ns from the port to the stop gate at ss,
0.62 ns through the stop gate with 11 roots on its output, 0.44 to 0.60 ns through a root
and 0.34 to 0.62 ns through a repeater with its segment. The tap and the tree below it took
1.2 to 1.7 ns. On v1 the stop gate drove 15 roots and took 0.74 ns. On the estimate of the
clock tree stage, one repeater a trunk in place of two brought the latest tap 0.21 ns
earlier (3.586 against 3.792 ns), although the taps fed straight from a repeater then see
a slew of 0.37 to 0.50 ns at ss.

Against the builder's tree on the release placement, v3 has 0.024 ns more insertion, 0.168
ns more skew and 0.034 ns less func_110 setup slack, and 1,544 dsp_clk clock buffers and
delay cells against 806. Hold at ff is 0.026 ns better. On the second placement v3 has 0.089
ns less insertion, 0.079 ns more skew, 0.010 ns less setup slack and 0.001 ns more hold
slack, with 1,348 clock buffers and delay cells against 849. The designed tree thus meets
the limits on both placements but gains nothing in timing, so the default stays with the
builder (``CLOCK_UPPER`` empty), and ``CLOCK_UPPER=dsp_clk`` selects the designed tree.

7. Not checked
==============

The clocks check of sign-off (``--only clocks``, 110 MHz configuration) passed on the v3
layout of the release placement, 13 of 13 items, with a clock-pin slew of 120.5 ps at tt
against the limit of 150 ps. It was not run on the second placement. The other checks of
sign-off, among them routing, antenna, electrical and power, were not run on a layout with
the designed tree. The ECO stage of every run in section 6 reported no router violations.
The skew margin of v3 (0.17 and 0.20 ns) is smaller than that of the builder's tree (0.34
and 0.28 ns), and only two placements were run, both of the high-effort netlist. The
medium-effort build of section 3 and the CRPR credit were not run again. The ECO balance
assumes 0.25 ns a delay cell and is not measured again after the cells are routed, so its
error grows with the number of cells in a chain. Each run from the clock tree stage rerouted
870 to 1,290 nets at the ECO stage, against 383 with the builder's tree on the release
placement.

The earlier versions of sections 3 to 5 were not checked at sign-off either. Their setup was
0.03 ns lower than with the stock tree on the medium-effort build, and a grouping of roots
that keeps the paths of the worst units under one root, which would win back CRPR credit,
was not found within the skew limit. The slack of the path from ``test_mode`` to
``sym_valid`` moved between 0.28 and 2.0 ns over the trials with the placement of its repair
buffers, and is not a clock figure.
