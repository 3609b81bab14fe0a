..
   ----------------------------------------------------------------------------
   signoff_final.rst  Whole sign-off run of the frozen RTL
   ----------------------------------------------------------------------------

===========================================
Run signoff_final: whole sign-off, frozen RTL
===========================================

1. Run
======

Commit b3b65fc (the frozen RTL, with the flow fixes of ``signoff_flowfix.rst`` and the timing
and frame synchronization fixes of ``lowsnr_timing.rst``) was built from a clean checkout
with ``make final`` and ``make handoff``, and the whole sign-off command was run on it in both
modes at every corner with ``--record`` (``signoff run signoff/heze_demod.toml -j 8 --record``,
38 min). The checkout had no locked limits beside it, so ``lock`` read N/A. The lock check
passes in the project's own checkout. The recorded figures are in ``runs/signoff.csv``.

The verdict was SIGNOFF FAIL with 25 checks passed and three failed: slack, mutants and drc.

2. Results
==========

The table below gives the checks that did not pass, with the report's lines.

=========  ======  ================================================================
Check      Result  Lines of the report
=========  ======  ================================================================
slack      fail    ``hold/func/ss_100C_1v60: -0.16124 ns ... u_dsp_control.
                   u_domain_reset.stage2$_DFF_PP0_/Q to u_dsp_control.u_pin_sync.
                   stage2$_DFF_P_/SCD; 1 of 35990 endpoints miss`` (the same
                   endpoint at tt and ff, -0.096 ns at ff, and in scan shift)
mutants    fail    ``all: 80 % (at least 85), 24 of 30 caught``; control passes
drc        fail    ``rule/npc.2: 14 of 'npc.2 : min. npc spacing ... 0.27um' at
                   (941.70, 1674.03)``
=========  ======  ================================================================

Every other check passed: design, size, bench (12 of 12 runs, 80.01 Msym/s), coverage,
gatesim (24 of 24), structure, crossings, equiv, rtl (2,886 of 40,704 compare points rest on
20,000 random cycles), placement, macros, grid, routing, antenna, power (277.9 mW), ir
(0.07% on each rail), lvs, corners, parasitics, clocks, electrical, sdc, constrained,
exceptions and goals. Setup slack was +0.303 ns.

3. Hold miss and clock insertion
================================

The hold miss sits on the scan input of the flop after the dsp reset synchronizer in its
chain. That input hung on the reset root net, which the reset-tree script holds dont_touch,
so hold repair could not pad it. The project's clock script on the same build also read
dsp_clk insertion 5.774 ns and skew 0.996 ns at ss against 4.5 and 0.6 ns. Both were fixed in
the flow (commit 8609013, ``dsp_clock_entry.rst``). On a clean build of commit c0f6b3b the
sign-off groups below were run again, as the table shows.

=============  =====================  =====================
Figure         signoff_final          after the tree fix
=============  =====================  =====================
Hold slack     -0.161 ns (1 endpoint)  slack group passes
Setup slack    +0.303 ns              slack group passes
dsp_clk ss     5.774 ns / 0.996 ns    3.931 ns / 0.240 ns
electrical     pass                   pass (19 of 19)
structure      pass                   pass
equiv          pass                   pass
=============  =====================  =====================

4. Still open
=============

Three of the 14 npc.2 markers were traced in the final DEF. Each sits where an ``and2_0``
abuts a neighbour (``buf_1``, ``and2_1``, ``o21ai_1``, ``nand2_1``), for example ``_088407_``
at (941.62, 1672.80), and none at a ``conb_1``, which is already padded before every
legalization. Padding ``and2_0`` the same way is the next fix; it was not made, because a
DRC run to show it could not finish in this session. The six mutant
survivors need better tests. Neither was run again after the tree fix, and drc, lvs, power,
ir and gatesim were not run on the rebuilt layout.

The figures that this run recorded were committed to ``runs/signoff.csv`` with this record
(commit b5e2fb6) and later replaced by those of run signoff_release. They give a cell area of
1.25561e+06 um2, which leaves out the taps and the SRAMs, and no macro area. The design area,
which is the area of the table of runs, cannot be formed from them, so that cell of this run
is empty.
