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
described in *Heze-DEMOD release 1.3 stop state change*, section 1. It is made as an ECO
on the database that the release 1.2.1 final stage reads (``build/flow/eco.odb``), from the
cones that differ between the base and the patched synthesized netlists. The comparison
finds 21 changed registers and 3 new ones.

2. Layout of the change
=======================

The first layout resized 5 start cells and moved 2, because repair after routing acted on
the whole block. The layout script now holds the start while it repairs. During each repair
every start cell and every net outside the change is marked dont_touch, and the legalizer
locks every start cell, whatever its size. The first sign-off of that layout failed one
electrical item, ``port_buffers: 1 ports meet logic with no buffer or pad between:
pwdata[0]``, because the new write data gate had been joined to a port that the start reads
only through an inverter. Such a port now gets a buffer of its own beside its first load.

Seven start gates are removed. They drove only the old data inputs of ``stop_register`` and
are swept once its write enable comes from ``stop_writable``. They are listed under the
frozen exceptions of ``signoff/heze_demod_eco.toml`` with that reason.

3. Equivalence with the resynthesized netlist
=============================================

The sign-off check equiv compares the routed netlist with ``files.synth``, the patched RTL
synthesized again. Three layouts were judged by it, and the verdicts are given in the table
below.

==  ==========================================  ========================================  =======
    Patched synthesis and cone copy             equiv verdict                             Time
==  ==========================================  ========================================  =======
A   as the base's, by the same script           ERROR, 20 of 13,316 registers undecided   1,871 s
                                                (the LMS error bits of the equalizer)
B   following the base run's operator choices   FAIL, ``u_apb_regs.stop_register[2]``     3,967 s
                                                differs, and the same 20 bits undecided
C   as B, every reused net confirmed on all     ERROR, the same 20 bits undecided         2,243 s
    patterns of its leaves
==  ==========================================  ========================================  =======

In A the resynthesis built the unchanged equalizer anew. The cone of ``error_real[9]`` has
1,233 cells in the base netlist and 1,012 in the patched one, and the check cannot pair the
two forms of its products. The synthesis script now writes the operator choices of each run
and, for the patched copy alone, follows those of the base run (*Heze-DEMOD flow tools*,
section 4). The base netlist is the same byte for byte (MD5 3819856632c5), so the database
of release 1.2.1 is rebuilt as before. In B, 428 of 446 operators followed the base run, but
the cone of ``error_real[9]`` still has 1,104 cells against the base's 1,233, and the check
left the same 20 bits undecided. The summary line of B named only the register that
differs, and ``points.txt`` in the check's folder lists the 20 undecided bits beside it. The
first reading of B took it as deciding them, and the commits up to 7fa5b37 say so wrongly.

The layout's logic in these cones is the base's, which the change does not reach, and the
project's two-job proof through the edited netlist decides them (section 6). The check stays
open in ``signoff/pending`` with that proof standing in.

B also showed a fault of the cone copy. The new data input of ``stop_register[2]`` reused
the old net ``_031314_``, the NAND of the register and the old write enable, which holds
``alive``. Both agreed on the 16,384 random patterns of the comparison, because the address
decode of ``STOP_REQ`` is met on only a few of them. The check gave the register a next state
different from the synthesized netlist, the rtl check gave the same register, and the
project's proof failed at ``prdata[2]``. ``cone_changes.py`` now compares each net that it
would reuse with the patched net on every pattern of their joint leaves, up to 20 leaves.
On the input of B it refutes ``_031314_`` and copies the gate, and confirms the 7 other
reused nets. A net with more than 20 leaves would still be reused on random patterns alone,
and the report counts such nets (none in C).

.. code-block:: text

   old nets matched by random patterns: 7 reused and confirmed on every pattern,
   0 reused on random patterns alone (over 20 leaves), 1 refuted and copied
   cells of the changed cones: base 62, patched 82, copied 16

4. Result of layout C
=====================

The size of the change as the layout script counts it, for layout C, is given in the table
below against the goals that were set before the first run. The sign-off command's counts
are in section 7.

=================  ==========  =====  ==========================================
Figure             Layout C    Goal   Verdict
=================  ==========  =====  ==========================================
cells_added        33          30     missed
cells_removed      7           10     met
cells_resized      0           none
cells_moved        0           0      met
=================  ==========  =====  ==========================================

Of the 33 cells, 20 belong to the change (3 registers, 16 copied gates and a tie cell), and
13 are repair buffers, one before routing and 12 after it. Repair after routing found 9 slew
violations and 3 reset nets that crosstalk could flip. Two
buffers split the 21 clear pins of ``stop_rst_n``, and the others join new gates to old nets
far from them (the reset pins into the OR, ``test_mode`` into the clear gate, and the APB
data and decode nets). The goal allowed 4 repair buffers and was not raised.

The slack of the final timing stage, by mode and corner, before and after the change is
given in the table below.

=============================  ========  ========
Slack (ns)                     Base      Layout C
=============================  ========  ========
func ss, setup / hold          0.605     0.605
                               0.346     0.176
func ff, setup / hold          3.096     2.997
                               0.086     0.041
scan_shift ss, setup / hold    1.628     1.601
                               0.485     0.485
scan_shift ff, setup / hold    3.549     3.515
                               0.105     0.105
=============================  ========  ========

The worst hold slack is the removal check of a new ``stop_rst_n`` load at the fast corner.
It meets sign-off but lies under the flow's hold margin of 0.05 ns, so the script ran no hold
repair (it saw 0.055 ns before routing).

5. Layout D: new cells at the trees of the old signals
======================================================

Cause
-----

The buffers of layout C were read from its routed database, net by net. Each new cell had
been placed at the middle of its loads, so the new gates that read old signals sat beside
the registers that they feed, and the old signals came to them over long wires:

- The decode of ``STOP_REQ`` stood beside ``stop_register`` (y = 1,924 um), 330 to 342 um
  from the port buffers of ``paddr``, ``penable``, ``psel`` and ``pwrite``, and 168 to
  185 um from the other decode nets that it reads.
- The clear gate of ``u_stop_reset`` took ``test_mode`` from a net 490 um away, where the
  buffer tree of ``test_mode`` has a net 162 um away, and ``stop_writable`` took
  ``pclk_rst_n`` 135 um away, where its tree has a net 9 um away.
- The OR of the four reset pins stood beside the stop reset flops, 332 to 599 um from three
  of the pins.

Repair may not resize a start cell, and the design limit of 0.5 ns of slew (0.45 ns with the
flow's margin of 10%) at the slow corner made it put a buffer on each such old net.

Fix
---

The layout script now places and joins the new cells as follows
(``eco/eco_layout.tcl``, commit 838cc42).

- Every net behind the start's buffers carries the same value as the net before them. A new
  input that reads an old signal takes the net of that signal's buffer tree whose nearest
  old pin lies closest; a port is taken the same way, from the nets behind its buffer.
- A new cell that reads old signals stands on an old pin of one of their trees: the pin
  with the least wire to the other trees, each weighted above all its new neighbours
  together, and then to those neighbours. A new cell that reads none moves to the middle of
  its neighbours, pass by pass, so that a chain drifts as a whole towards its taps. The
  long wires then hang on new drivers.
- A new cell whose output net spans more than 40 um at these places takes size 2 of its
  kind, and more than 100 um size 4, before repair (``ECO_SIZE_2``, ``ECO_SIZE_4`` in
  ``eco/eco.mk``).

Result
------

In the working build, with the files of commit 838cc42 and 8 threads, the layout script
moved 6 inputs to nearer nets of their trees and sized 4 new cells (the OR that drives
``stop_rst_n``, the decode's AND, NAND and NOR). Repair after routing found 5 slew
violations and added 5 buffers: one splits the 21 clear pins of ``stop_rst_n`` (0.77 ns
before), two stand at the old driver of a reset pin net that reaches the OR over 370 um, one
follows the OR, and one drives the 335 um wire from the decode to the ``STOP_REQ``
registers. No hold repair ran. The script counted the figures in the table below.

=================  ==========  ==========  =====  ========
Figure             Layout C    Layout D    Goal   Verdict
=================  ==========  ==========  =====  ========
cells_added        33          25          30     met
cells_removed      7           7           10     met
cells_resized      0           0           none
cells_moved        0           0           0      met
=================  ==========  ==========  =====  ========

The slack of the final timing stage of layout D, with the base's for comparison, is given
in the table below.

=============================  ========  ========
Slack (ns)                     Base      Layout D
=============================  ========  ========
func ss, setup / hold          0.605     0.605
                               0.346     0.254
func ff, setup / hold          3.096     3.089
                               0.086     0.072
scan_shift ss, setup / hold    1.628     1.524
                               0.485     0.485
scan_shift ff, setup / hold    3.549     3.519
                               0.105     0.105
=============================  ========  ========

``signoff run signoff/heze_demod_eco.toml --only
frozen,goals,placement,routing,antenna,slack,electrical,clocks,rtl`` on that build passed
frozen, placement, routing, antenna, slack, electrical, clocks and rtl. goals passed
cells_added (25 of at most 30), cells_removed (7), cells_moved (0) and nets_rerouted (84 of
at most 120), and could not judge power_mw and bench_msym_per_s, whose checks were left out
of that run. The worst slacks were 0.736 ns of setup and 0.067 ns of hold. The route check
and the flush of all 16 scan chains passed on the same build.

6. Scan and proof
=================

The two new scan flops, ``stop_writable`` and ``u_stop_reset.stage2``, join pclk chain 15,
which grows from 354 to 356 flops. ``u_stop_reset.stage1`` is the first stage of a
synchronizer and stays out of the chains, as every such stage does.

The routed netlist is proved against the patched RTL through an edited netlist. ``make
eco-synth-edits`` applies the same cone edits to the base's synthesized netlist and finds no
end point where the result and the patched synthesis differ. ``make eco-equivalence`` then
runs the two jobs of the project's proof (*Heze-DEMOD flow tools*, section 6). On layout C,
built in the working build from the files of commit 7822b77, the results are given in the
table below.

===========================================  ==========  =========  ======
Job                                          Result      Wall time  Exit
===========================================  ==========  =========  ======
Patched RTL against the edited netlist       equivalent  228 s      0
Edited netlist against the routed netlist,   equivalent  6 s        0
registers paired
===========================================  ==========  =========  ======

On layout B the first job ended with exit 1 at ``prdata[2]``, the read of the faulty
``stop_register[2]``.

7. Sign-off
===========

Layout C was judged in the clean-clone run of *Release 1.3: stop state kept through
presetn*. The sign-off command gave 28 checks passed, equiv undecided on the same 20 bits
after 2,243 s, and cells_added 33 against 30. It counted 7 cells removed, none moved or
resized and 102 nets rerouted, with power at 237.09 mW and the worst hold slack at
0.036 ns.

Layout D was judged in the second clean-clone run of that record, from commit 39e4bb3. The
sign-off command gave SIGNOFF OPEN with 29 checks passed and equiv, the listed item, undecided
on the same 20 bits after 2,162 s. It counted 25 cells added, 7 removed, none moved or
resized and 84 nets rerouted, with power at 237.09 mW, the worst setup slack at 0.736 ns and
the worst hold slack at 0.067 ns, and every goal passed. The release run failed equiv alone,
with 30 checks passed and the record at 16 of 16. The layout equals the one of the working
build (DEF MD5 1d1af553).

8. The equiv check after release 1.3
====================================

After the release run, two runs of the sign-off command on the working build of commit
7bd21fd, whose layout is the clean clone's (DEF MD5 1d1af553), asked whether more time or
a synthesis closer to the base decides the 20 bits. Each ran ``--only equiv`` with an
``--out`` of its own, one at a time on an otherwise idle machine.

=====================================================  ===============================  =======
Run                                                    equiv verdict                    Time
=====================================================  ===============================  =======
Patience 12 in place of 3: a copy of                   OPEN, the same 20 bits           2,834 s
``signoff/heze_demod_eco.toml`` under ``build/``       undecided; the prover's log
with only that line changed                            ends after about 46 minutes
``files.synth`` the variant ``full_change_rekeyed``    OPEN, the same 20 bits           1,863 s
of ``make like-probe`` (netlist MD5 5e20a9a15d6a),     undecided
given as ``-D netlist=...``
=====================================================  ===============================  =======

.. code-block:: text

   sed 's/^patience = 3/patience = 12/' signoff/heze_demod_eco.toml > build/eq_probe.toml
   signoff run build/eq_probe.toml --only equiv --out build/signoff/eq_p12
   make like-probe
   signoff run signoff/heze_demod_eco.toml -D netlist=build/probe/like/full_change_rekeyed \
       --only equiv --out build/signoff/eq_rekeyed

The second run read a copy of that netlist with the same MD5 from another folder. At patience
3 the prover is stopped after about 31 minutes; at 12 it ended by itself after about 46, and
the 20 bits stayed undecided, so time is not what it lacks.

``make like-probe`` (*Heze-DEMOD flow tools*, section 4) shows why the patched synthesis
cannot give the layout's cones back. The base RTL, synthesized after its own operator choices,
gives the base netlist byte for byte. Every change tried draws the cells of the LMS error
cones anew: the change itself, each of its parts, and one flop on the write enable of the
scrambler seed register, which shares no logic with the equalizer. A second run that builds
all 446 operators as the base run did (``full_change_rekeyed``) still draws them anew, with
1,278 gates in the cone of ``error_real[9]`` against the base's 1,390 by the probe's count.
Registers far from the change, in the frame synchronizer's CORDIC and the Farrow filter, get
other cones as well; the check decides those, but not the LMS error bits.

The layout must keep the base synthesis's cells there: the database of release 1.2.1 is
frozen, and the change may add at most 30 cells, against some 1,300 gates in each of these
cones. No resynthesis of a changed RTL that was tried builds them so, and the check's prover
does not decide them against any of them, with four times the patience too. The item is
therefore listed in ``signoff/pending`` as one that the command cannot serve, with the
project's two-job proof through the edited netlist standing in (section 6). The probes are
not checks and are in neither CI nor ``make signoff``.

9. Not checked
==============

The cone copy confirms reused nets exhaustively only up to 20 leaves. The end points that it
finds unchanged are still judged on random patterns, so a change met only on rare patterns
would be left out of the edits. The proofs and the sign-off check find such a fault, as they
found that of layout B, but the edits alone do not.
