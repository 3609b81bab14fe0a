..
   ----------------------------------------------------------------------------
   release_1_10.rst  Release 1.10 antenna ratios on the true gate areas
   ----------------------------------------------------------------------------

===================================================
Release 1.10: antenna ratios on the true gate areas
===================================================

1. Change
=========

Release 1.10 lays out the RTL of release 1.9 again with antenna repair and checks that take
the true gate area of every net. The RTL, the constraints, the limits and the SRAM views are
unchanged.

Finding. On the GDS of release 1.9, a check that takes the drawn metal and gates, those
inside the cells and macros included, found two nets whose met4 side area over gate area
lies above the technology LEF's limit, while the sign-off command's antenna check passed:

.. code-block:: text

   load_slew68634/A (net scan_in[11]): 4001 on met4, against 2774
   load_slew24568/A (net scan_in[1]):  3743 on met4, against 2774

Cause. The kit's cell LEF gives the antenna diode's pin (``sky130_fd_sc_hd__diode_2/DIODE``)
an ``ANTENNAGATEAREA`` of 0.4347 um2, equal to its ``ANTENNADIFFAREA``, though the diode has no
gate. The layout tool's antenna check and repair, and the sign-off command's
``check_antennas`` on the database that the flow writes, add that figure to the gate area
that they divide the metal area by. ``scan_in[11]`` runs about 394 um of met4 from its pin to
a ``buf_2`` input (0.159 um2 of gate) 530 um away, and the repair on global routes had put one
diode beside that input. The check then read a met4 side-area ratio of 1,064.81 against the
limit of 2,773.88 that one diode's diffusion gives, where the rule on the true gate area gives
3,975.95. To meet the rule with diodes alone, that net would need about 3.4 um2 of diffusion,
eight diodes.

On a rebuild of 26d39e8 (the release 1.9 layout, its instance names those of the finding),
``check_antennas`` in OpenROAD with the copy of the cell LEF described below finds 10 nets
over the rule, all on met4 side area. The two ports read 0.6% and 1.9% under the GDS check's
figures.

.. list-table::
   :header-rows: 1
   :widths: 26 44 15 15

   * - Net
     - Pin
     - Ratio
     - Limit
   * - ``scan_in[11]``
     - ``load_slew68634/A`` (buf_2)
     - 3,975.95
     - 2,773.88
   * - ``scan_in[1]``
     - ``load_slew24568/A`` (buf_4)
     - 3,671.34
     - 2,773.88
   * - ``net4844``
     - ``sram_driver25252/A`` (buf_4)
     - 4,657.78
     - 4,582.24
   * - ``net6995``
     - ``_115575_/C`` (nand3_1)
     - 4,278.24
     - 4,199.48
   * - ``net67545``
     - ``load_slew83208/A`` (buf_2)
     - 3,197.69
     - 3,130.28
   * - ``net24450``
     - ``u_carrier_recovery.u_ring3.u_macro/csb1``
     - 10,880.27
     - 2,773.88
   * - ``sram_tie_net_6``, ``_12``
     - ``u_carrier_recovery.u_ring3.u_macro/addr1[1]``, ``/clk1``
     - 11,441.47, 11,393.47
     - 2,773.88
   * - ``sram_tie_net_24``, ``_31``
     - ``u_output_buffer.u_obuf1.u_macro/addr1[0]``, ``/clk1``
     - 11,351.07, 11,377.47
     - 2,773.88

The three internal nets lie 1.6 to 2.1% over the rule. The five SRAM nets are judged on the
SRAM view's 0.06 um2 of gate area on each input; the GDS check, which takes the macro's own
gates, did not list them. All five are tie nets of port-1 pins of ring macro 3 and
output-buffer macro 1, which lie along the core's bottom edge: four on the macros' bottom
edges, whose tie cells, placed beside the pin below the core, were legalized above the macro,
424 um away, and ``csb1`` on ring macro 3's west edge along the core's west edge, whose tie
cell from synthesis lies 406 um from it.

Mend, in the flow (commits e942aee and c4e07c3):

* ``flow/cell_views.tcl`` writes a run-time copy of the kit's cell LEF into
  ``build/flow/views`` with no gate area on the pins of an antenna cell (``CLASS CORE
  ANTENNACELL``), and 0.06 um2 of gate area on any input pin that has none (the kit's LEF
  has none such). It fails on a LEF without an antenna cell or whose antenna cells carry no
  gate area. ``CELL_LEF`` names the copy, so synthesis, every layout stage and the database
  that sign-off reads take it; the SRAM view already gives each input 0.06 um2.
* ``flow/antenna_margin.tcl`` repairs the detailed routes again at a margin of 10% below the
  rule (``ROUTED_ANTENNA_MARGIN``) and routes once more, in the routing and ECO stages. The
  detailed router's own cure stops at the rule itself, and the GDS check read up to 2% more
  than the LEF-based check on the same net. The margin on global routes stays 30%.
* ``flow/clock_trunk.tcl`` counts the branches from a trunk's tap centroid to its taps (the
  sum of their distances from it) in the trunk's last segment, places the repeaters at equal
  shares of trunk and branches (at most at the centroid) and takes the repeater count from
  that wire; ``CLOCK_REPEATER_SPAN`` goes from 1,200 to 1,400 um, so every trunk keeps one
  repeater (commit 02be01a). On the second layout below, the repeater of trunk 9 stood at
  half of the 2,284 um to the centroid of two taps 370 um apart and drove about 1,500 um of
  routed wire, which broke the slew limit at ss.

2. Layouts
==========

The RTL of 78fec67 was laid out three times on one machine with 15 cores and 47 GiB; each
``make handoff`` took about 15 minutes from synthesis, at the same thread counts. Synthesis
gives 91,517 cells with 13,492 registers by its own report, as for release 1.9.

First layout (build of e942aee, the cell LEF copy alone). The repair on global routes found
441 nets over the 30% margin and put 62 repeaters and 170 diodes; the detailed router cured
624 more with 602 bridges and 61 diodes; ``check_antennas`` found none. Counted with a copy of
the technology LEF whose ratio limits were scaled down (a probe, not part of the flow), 74
nets lay within 5% of the rule and 162 within 10%. The sign-off command's antenna check alone
(``--only antenna``, 110 MHz configuration) passed on it; its whole sign-off run was stopped
for the second layout.

Second layout (build of c4e07c3, the margin on detailed routes added). The margin repaired
162 nets (144 bridges, 21 diodes, 5 load gates) and the router ended with no violation. With
the scaled probe no net lay within 5% of the rule and one within 10% (a dsp_clk leaf net at
90.3% of its met3 limit). The sign-off run of the 100 MHz grade, stopped after 25 checks
(before drc, mutants, gatesim and goals), passed every check it reached but ``electrical``:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1 pins over; worst dsp_clk_tap_u_symbol_fifo_0/A 0.502 ns (at most 0.5)
   fail slew/scan_shift/ss_100C_1v60: 1 pins over; worst dsp_clk_tap_u_symbol_fifo_0/A 0.502 ns (at most 0.5)

The flow's final timing had shown 0.54 ns on the same pin. The net, ``dsp_clk_trunk_9_1``,
runs from the trunk's repeater to two taps, 1,334 um on met3 and 170 um on met4 through 92
vias of antenna bridges; the bridges are needed, since the repeater joins the net only on
met4.

Third layout, the release's (build of 02be01a, the trunk repeaters of section 1). Trunk 9's
repeater now stands 1,345 um from its root (1,142 um before), and no trunk has a longer segment
with its branches; trunk 5's stands at its taps' centroid, 573 um out. The repair on global
routes found 443 nets over its margin (65 repeaters, 169 diodes), the detailed router cured 586
with 565 bridges and 54 diodes, and the margin on detailed routes repaired 153 more (135
bridges, 23 diodes, 7 load gates). The router ended with no violation, the routed tree met the
skew limit, and the ECO's result was dropped:

.. code-block:: text

   clock_trunk: trunk  9, 2 taps, 2284.3 um to  2902.5  1160.9,  404.9 um of branches, segments of 1344.6 um
   antenna_margin: routed again after repair at a margin of 10%, 0 router violations
   [INFO ANT-0002] Found 0 net violations.
   clock_balance_routed: skew 0.439 ns (limit 0.600), 1493 branches, means 2.940 to 3.826 ns, aim 3.757, 0 delay cells, expected 2.940 to 3.826 ns
   eco: routed setup WNS 0.274 TNS 0.00 at ss, hold WNS 0.196 at ss, 0.045 at ff
   eco: eco    setup WNS -0.016 TNS -0.02 at ss, hold WNS 0.317 at ss, 0.062 at ff
   eco: no gain, routed database kept
   final: func ss setup WNS 0.477 TNS 0.00, hold WNS 0.196 TNS 0.00
   final: func_110 ss setup WNS 0.275 TNS 0.00, hold WNS 0.196 TNS 0.00
   final: func ff setup WNS 3.020 TNS 0.00, hold WNS 0.041 TNS 0.00
   dsp_clk  ss      12053     4.047   4.500   0.439   0.600         0  0.000   0.300  pass
   dsp_clk  ff      12053     1.447   4.500   0.164   0.600         0  0.000   0.300  pass

The flow's final timing shows no slew, capacitance or fanout miss in any mode and corner.
``check_antennas`` with the copy of the cell LEF finds no net over the rule. With the scaled
probe, one net lies within 5% of the rule and none other within 10%: ``net20756`` at
``rebuffer40142/A`` (buf_2), 3,011.22 on met4 against 3,134.6, 96.1% of the rule, which the
detailed route after the margin repair left there. The nets of the finding now read as
follows on met4, where bridges split the long runs:

.. code-block:: text

   scan_in[11]      load_slew69491/A                          met4 PSR  513.41 limit 2773.88
   scan_in[1]       load_slew24568/A                          met4 PSR  366.16 limit 2773.88
   sram_tie_net_12  u_carrier_recovery.u_ring3.u_macro/clk1   met4 PSR  341.87 limit 2773.88
   net24450         u_carrier_recovery.u_ring3.u_macro/csb1   met4 PSR  342.27 limit  400.00

The routed layout holds 168 antenna diodes. A rebuild of 02be01a in a second build folder
and in ``build/`` gave the same final DEF (MD5 47776207).

The later commits change documents, records and tool log excerpts only, so the flow's inputs
are those of 02be01a. The steps on it are given in the table below.

==================================================================  ==============  ==========================
Step                                                                Time            Result
==================================================================  ==============  ==========================
``make handoff`` from synthesis                                     about 15 min    built
``signoff run signoff/heze_demod.toml -j 8 --record``               56 min          SIGNOFF PASS, 29
``signoff run signoff/heze_demod_110.toml -j 8 --record``           about 53 min    SIGNOFF PASS, 29
Own scripts (``tests/ci.sh``, the steps of ``make signoff``)        15 min 43 s     11 of 11 pass
``make handoff-read``                                               about 5 min     pass
==================================================================  ==============  ==========================

.. code-block:: text

   SIGNOFF PASS heze_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS heze_demod_110: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  antenna      1 of 1 items passed, 537 s
   PASS  electrical   19 of 19 items passed, 776 s
   acceptance         PASS    27 s
   acceptance-fault   PASS   142 s
   xcheck             PASS     1 s
   bench-repairs      PASS   283 s
   bench-fault        PASS   137 s
   route-check        PASS     6 s
   clock-check        PASS     9 s
   floorplan-check    PASS     2 s
   scan-sim           PASS     3 s
   equivalence        PASS    62 s
   equivalence-fault  PASS   272 s
   ci: 11 passed, 0 failed
   read_netlists: 0 mismatches
   antenna: 473 of 473 pins agree within 0.0001 um2

The antenna and electrical lines are those of the 100 MHz grade's run. The own scripts ran
beside the sign-off run of the 100 MHz grade, one sign-off run at a time; ``make signoff``
was stopped after the 110 MHz grade's run, before it ran the own scripts a second time. The
own proof of the routed netlist ended both jobs with exit 0 (55 s and 5 s), and its planted
fault ended the layout job with exit 1. No release run (``--release``) was made for either
grade. The read-back compared the slack of all six modes and corners with the flow's final
report and passed, and the abstract's antenna figures agree with the netlist summed over the
cell LEF copy on all 473 pins.

3. Figures of both grades
=========================

The figures of both grades against release 1.9 are given in the table below. Clock figures
are those of the project's clock script on the same layout; scan port hold is that of the
flow's final timing.

==========================================  =====================  =====================
Figure                                      100 MHz grade (1.9)    110 MHz grade (1.9)
==========================================  =====================  =====================
Synthesized cells                           91,507 (91,507)        the same
Setup slack, ss                             +0.515 (+0.463) ns     +0.411 (+0.443) ns
Hold slack, ff                              +0.039 (+0.044) ns     +0.039 (+0.044) ns
Scan port hold, ff / ss                     +0.297 / +1.032 ns     the same
                                            (+0.191 / +0.676 ns)
dsp_clk insertion / skew, ss                4.047 / 0.439 ns       the same
                                            (4.071 / 0.577 ns)
adc_clk, dec_clk, pclk insertion, ss        2.184, 2.041, 1.325    the same
                                            (2.177, 2.027, 1.342)
Power on the workload, tt                   238.9 (245.2) mW       254.3 (261.1) mW
Clock power                                 40.6 (40.5) mW         44.2 (44.1) mW
Worst static drop                           20.0 mV, 1.11%         21.7 mV, 1.20%
                                            (20.7 mV, 1.15%)       (22.5 mV, 1.25%)
Signal wire                                 4.60 (4.64) m          the same
Cell area                                   1.226 (1.283) mm2      the same
Coverage, lines / branches                  99.6 / 99.5%           the same
                                            (99.6 / 99.5%)
Mutants, all / control                      29 of 30, 17 of 20     the same
                                            (29 of 30, 17 of 20)
==========================================  =====================  =====================

The setup slack of the 100 MHz grade is that of the port path from ``test_mode`` to
``sym_valid``; its worst dsp_clk path has +1.293 ns. The 110 MHz grade's worst path is a
dsp_clk path in timing recovery, from ``u_config_shadow.dsp_step[21]`` to the loop filter's
``integrator[8]`` (+0.411 ns; +0.275 ns in the flow's final timing). The routing stage's setup
repair resized 18,295 cells on this layout against 35,561 on release 1.9's, so the cell area
falls by 4.4% and the workload power by 6.3 mW at 100 MHz (6.8 mW at 110 MHz), nearly all in
combinational cells (77.1 against 82.8 mW at 100 MHz). Hold at ff falls from +0.044 to
+0.039 ns. The dsp_clk skew falls from 0.577 to 0.439 ns with the trunk repeaters of section
1. Coverage and the mutant draw are those of release 1.9 (``tb/README.rst``, sections 7 and
8). The abstract's pins are where release 1.9 put them (the floorplan is unchanged); the
abstract's antenna figures on inputs no longer count a diode's area as gate area.

4. Scan ports
=============

The final timing of scan shift gives the scan ports below, against the chain's clock, with the
span of the reference registers' clock arrival after the test clock edge at the pins.

.. code-block:: text

   final: scan_shift ss scan ports 32, setup WNS 18.572, hold WNS 1.032
   final: scan_shift ss scan port reference arrival 1.179 to 3.801 ns
   final: scan_shift ff scan ports 32, setup WNS 21.352, hold WNS 0.297
   final: scan_shift ff scan port reference arrival 0.440 to 1.360 ns

The tester's times of the integration notes, section 5, follow from these spans: ``scan_in``
changes 3.9 to 16.4 ns after a rising edge and ``scan_out`` is strobed 27.9 to 40.4 ns after it.

5. CI
=====

``.ci/run`` on a fresh clone of 0fdd8f7 with an empty HOME passed 17 steps with none failed in
35 min 43 s, the ten repair runs among them (``bench-repairs``, 288 s). Its final DEF equals
that of the signed-off build byte for byte (MD5 47776207). The clone was at the commit that
holds the renewed records and the generated tables; the flow's inputs there are those of
02be01a.

.. code-block:: text

   bench-repairs      PASS   288 s
   flow               PASS   928 s
   route-check        PASS    30 s
   early              PASS   317 s
   equivalence        PASS    55 s
   bench              PASS  2142 s
   ci: 17 passed, 0 failed

6. Open items and what was not checked
======================================

* The project runs no antenna check on the drawn GDS. The sign-off command's check and the
  flow's repair judge the LEF's gate and diffusion areas and the routed wires; on the two
  ports of the finding they read 0.6% and 1.9% under the GDS check, and the flow keeps 10%
  below the rule on detailed routes for that reason.
* The SRAM nets are judged on 0.06 um2 of gate area on each input pin, not on the macro's
  own gates.
* Tie cells of SRAM pins on a macro edge along the core's edge still lie far from the pin
  (406 to 424 um on every layout of this record); the antenna repair covers their nets.
* The ``scan_in`` ports keep the buffers that placement put behind them as their port
  buffers, which lie up to 644 um from the pin on the release layout (``scan_in[0]``; 532 um on
  ``scan_in[11]``).
