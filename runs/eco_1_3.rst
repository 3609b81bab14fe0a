..
   ----------------------------------------------------------------------------
   eco_1_3.rst  Release 1.3 stop state change on the routed database
   ----------------------------------------------------------------------------

==============================================================
Run eco_1_3: stop state change made on the routed database
==============================================================

1. Change
=========

Release 1.3 moves the clock stop state of ``u_apb_regs`` from ``pclk_rst_n`` to
``stop_rst_n``, which the new ``u_stop_reset`` takes from the OR of the four reset pins,
and gives the ``STOP_REQ`` write enable the new flop ``stop_writable``. The change is
described in *Heze-DEMOD release 1.3 stop state change*, section 1. It was made as an ECO
on the database that the release 1.2 final stage read (``build/flow/eco.odb``), from the
cones that differ between the base and the patched synthesized netlists. The comparison
found 21 changed registers, 3 new ones and 14 gates to copy.

2. Cause and fix
================

The first layout of the reviewed patch resized 5 start cells and moved 2. Repair after
routing had acted on the whole block. It resized buffers on nets that the change did not
touch, and the legalizer locked only the start cells that kept their size, so the 2 that
grew were moved.

The layout script now holds the start while it repairs. During each repair every start
cell and every net outside the change is marked dont_touch, and the marks are taken off
afterwards. Repair can then only buffer the touched nets and size the new cells. The
legalizer locks every start cell, whatever its size. The touched net of the old
``pclk_rst_n`` tree is freed for the call, because it is dont_touch in the start.

The first sign-off of that layout failed one electrical item, ``port_buffers: 1 ports
meet logic with no buffer or pad between: pwdata[0]``. In the start that port is read
only by an inverter, so the new write data gate had been joined to the port itself. Such
a port now gets a buffer of its own beside its first load.

Seven start gates are removed. They drove only the old data inputs of ``stop_register``
and are swept once the write enable comes from ``stop_writable``. They are listed under
the frozen exceptions of ``signoff/heze_demod_eco.toml`` with that reason.

3. Result
=========

The size of the change, as the sign-off command counted it, is given in the table below
against the goals that were set before the run.

=================  ==========  =====  ==========================================
Figure             ECO         Goal   Verdict
=================  ==========  =====  ==========================================
power_mw           237.1       252.7  met, base 237.1
cells_added        34          30     missed
cells_removed      7           10     met
cells_resized      0           none
cells_moved        0           0      met
nets_rerouted      106         120    met
=================  ==========  =====  ==========================================

The layout script counts 35 added cells: 18 of the change (3 registers, 14 copied gates
and a tie cell), the port buffer of ``pwdata[0]``, 15 repair buffers and one antenna
diode. The goal allowed 4 repair buffers. After routing, repair found 11 slew and 1
capacitance violations and 3 reset nets that crosstalk could flip, all on touched nets,
and added 14 buffers. The larger part serves the 21 clear pins of ``stop_rst_n``, the
``test_mode`` input of the clear gate and the new loads on the APB data and decode nets.
The goal is reported as missed and was not raised.

The slack before and after is given in the table below. The worst figures are those of
the sign-off command (release 1.2 sign-off for the base), and the figures by mode and
corner are those of the final timing stage of each flow.

=============================  ========  ========  ==================================
Slack (ns)                     Base      ECO       Note
=============================  ========  ========  ==================================
Sign-off, worst setup          0.736     0.736     unchanged
Sign-off, worst hold           0.077     0.034     func, ff, ``u_stop_reset.stage2``
                                                   to a stopped synchronizer's clear
func ss, setup / hold          0.605     0.605
                               0.346     0.165
func ff, setup / hold          3.096     2.991
                               0.086     0.038
scan_shift ss, setup / hold    1.628     1.587
                               0.485     0.485
scan_shift ff, setup / hold    3.549     3.518
                               0.105     0.105
=============================  ========  ========  ==================================

The worst hold path is the removal check of a new ``stop_rst_n`` load at the fast corner.
It meets sign-off but lies under the flow's hold margin of 0.05 ns. Before routing the
script saw 0.055 ns, so it ran no hold repair.

4. Scan and proof
=================

``make eco-scan`` shifted every chain of the routed ECO netlist. The two new scan flops,
``stop_writable`` and ``u_stop_reset.stage2``, joined pclk chain 15, which grew from 354
to 356 flops. ``u_stop_reset.stage1`` is the first stage of a synchronizer and stays out
of the chains, as every such stage does.

.. code-block:: text

   SCAN chain 15 pclk     length  356: pass, 1580 bits
   SCAN 16 passed, 0 failed

The routed netlist was proved against the patched RTL through an edited netlist. ``make
eco-synth-edits`` applies the layout's cone edits to the base's synthesized netlist, so
that it differs from the routed netlist only by the change and not by the run-to-run
variation of synthesis. The cone comparison finds no end point in which the edited netlist
and the patched synthesis differ. ``make eco-equivalence`` then ran the two jobs of the
project's proof (*Heze-DEMOD flow tools*, section 6) with 2 threads.

===========================================  ==========  =========  ==================
Job                                          Result      Wall time  Exit
===========================================  ==========  =========  ==================
Patched RTL against the edited netlist,      equivalent  595 s      0
base and patched synthesis stages as hints
Edited netlist against the routed netlist,   equivalent  4 s        0
registers paired
Fault: ``stop_register[0]`` on the data      difference  391 s and  1 (required)
net of ``stop_register[1]`` in the routed    found in    21 s
netlist (``make eco-equivalence-fault``)     job two
===========================================  ==========  =========  ==================

The verdict lines are kept with the flow tools' log excerpts. In the fault run the first
job passed again, and the second named the data pin of ``stop_register[0]`` as the one
point that differs. The first job had taken 358 s on an earlier layout with the same
edits, when less else ran on the machine.

5. Sign-off
===========

The sign-off command ran on ``signoff/heze_demod_eco.toml`` by groups, one run at a time
with 4 jobs, beside the release run of the base design. The verdicts are given in the
table below.

===========================  ============  ========  =====================================
Groups                       Verdict       Time      Note
===========================  ============  ========  =====================================
lock, design, bench,         PASS          5 min     the first run failed electrical on
frozen, slack, electrical                            ``pwdata[0]`` (section 2)
equiv                        ERROR         31 min    20 registers undecided
power                        PASS          7 min     237.1 mW against 252.7 mW
===========================  ============  ========  =====================================

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 180 s
           note: placement: frozen.except allows 7 changes
   PASS  electrical   19 of 19 items passed, 296 s
   PASS  slack        39 of 39 items passed, 297 s
   figures: bench_msym_per_s=80.01 period_ns=10 setup_slack_ns=0.73638 hold_slack_ns=0.034108

The equiv check compares the routed netlist with the resynthesized patched netlist
(``files.synth``). It decided every register but the 20 bits of the equalizer's LMS error
registers, which the change does not reach. The same 20 bits stayed undecided in the
release 1.2 proofs recorded in *Equivalence of the gated netlists*, section 1, and the
check counts an undecided point as a failure.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1871 s
           error registers: 20 of 13316 registers' next states are undecided:
           u_equalizer.error_imag[0], u_equalizer.error_imag[1], ... and 15 more

6. Not checked
==============

The equiv check did not decide the 20 LMS error bits, so the routed netlist is proved
against the resynthesized netlist everywhere else and against the patched RTL only
through the edited netlist (section 4). No whole sign-off run was made, so the goals
check and the groups not listed above
(gatesim, crossings, drc, lvs, ir, rtl and the rest) did not judge the ECO layout. The
crossing check in particular has not seen ``stop_writable``. The hand-off views were
rebuilt (``make eco-handoff``) but not read back.
