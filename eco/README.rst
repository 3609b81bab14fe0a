.. ----------------------------------------------------------------------------
.. README.rst  Release 1.3 stop state change and its checks
.. ----------------------------------------------------------------------------

=============================================
Heze-DEMOD release 1.3 stop state change
=============================================

These files run in a checkout of commit 39e4bb3, whose Makefile includes ``eco/eco.mk`` and
whose ``signoff/`` holds ``heze_demod_eco.toml`` (kept here beside them). Later layouts are
built by the full flow from the RTL, so later commits keep the files only as the record of
release 1.3, outside the build and CI.

1 Change
========

Release 1.3 keeps the clock stop state through ``presetn``. The stop state is ``STOP_REQ``,
the three request pins with their hold-off counts, and the synchronizers of the stopped
levels behind ``STOP_STATUS`` and ``stop_ack``. It moves from ``pclk_rst_n`` to a reset of
its own, ``stop_rst_n``, which a new ``reset_sync`` (``u_stop_reset``) on pclk takes from the
OR of the four reset pins. It is therefore asserted only while every pin is low, as at
power-up, and released two pclk edges after the first pin rises. Every other register of the
pclk domain stays on ``pclk_rst_n``, so transfers during ``presetn`` are still refused and
the configuration, reload, snapshot and status logic reset as before. The behaviour is
specified in *Heze-DEMOD interface specification*, sections 4.4, 7 and 8.2, and in
*Heze-DEMOD clocking, resets and clock stop*, sections 4.1 and 7.

A request is cleared only by an APB write of its bit or by the power-up reset. A domain's
own reset pin leaves its request set, because the request belongs to the chip's clock
controller, which may reset a domain while its source is off. ``clock_control`` already
keeps a requested stop through a pin reset (its request synchronizer resets to 1), so it is
not changed. No minimum reset length changes. The power-up reset needs the four pins low
together for at least 2 pclk cycles (40 ns), the minimum of ``presetn``, before any pin is
released. Any overlap resets the stop state, and a shorter one is not allowed.

The write enable of ``STOP_REQ`` takes a new flop, ``stop_writable``, in place of ``alive``.
``alive`` is cleared at once by ``presetn``, and ``stop_writable`` copies ``pclk_rst_n`` one pclk
edge late, so the stop state sees the fall of ``presetn`` only on a pclk edge. A write whose
access phase ends at the first pclk edge after the fall takes effect with ``pslverr`` at 1, one
that ends at the second may take effect, and later ones are refused. On the release the flop
rises at the same edge as ``alive``. It has no reset, so that a ``stop_rst_n`` released one edge
after ``pclk_rst_n`` cannot delay it.

The OR is positive-unate with each pin entering once, so it cannot fall while any pin stays
high. The release of ``stop_rst_n`` comes from the second flop of ``u_stop_reset`` on pclk,
so the recovery and removal of its 21 loads are timed on pclk like those of ``pclk_rst_n``.
The pin paths into the OR fall under the constraints that already bound every reset pin.

2 Registers and size
====================

The registers that change are listed in the table below. Except for ``stop_register``, whose
write enable changes, none changes its data input, the function of its cell or its reset value,
and each only moves its clear or set pin to the new net. In all, 21 registers change and 3 flops
are new.

.. list-table::
   :header-rows: 1
   :widths: 44 8 48

   * - Register
     - Flops
     - Change
   * - ``u_apb_regs.stop_register[2:0]``
     - 3
     - Clear from ``stop_rst_n``, write enable on ``stop_writable`` in place of ``alive``
   * - ``u_apb_regs.stop_req[2:0]``
     - 3
     - Clear from ``stop_rst_n``
   * - ``u_apb_regs.stop_holdoff[0..2][2:0]``
     - 9
     - Clear (bit 0) or set (bits 1 and 2) from ``stop_rst_n``
   * - ``u_apb_regs.g_sync_stopped[0..2].u_sync_stopped.stage1``, ``stage2``
     - 6
     - Clear from ``stop_rst_n``
   * - ``u_stop_reset.stage1``, ``stage2``
     - 2
     - New, on pclk, cleared by the OR of the pins unless ``test_mode`` is 1
   * - ``u_apb_regs.stop_writable``
     - 1
     - New, on pclk, no reset, data input ``pclk_rst_n``

Synthesis of the patched copy (``make eco-synth``) against that of the worktree (``make
synth``), with the same script, gives the figures in the table below. The patched run follows
the operator choices that the base run wrote (*Heze-DEMOD flow tools*, section 4).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2.1 RTL
     - Release 1.3 RTL
   * - Registers
     - 13,302
     - 13,305
   * - Flops on ``pclk_rst_n`` in ``u_apb_regs``
     - 359
     - 338
   * - Flops on ``stop_rst_n``
     - none
     - 21
   * - Clear cone of ``u_stop_reset``
     - none
     - one 4-input NOR and one 2-input NAND (5 inputs, with ``test_mode``)
   * - Cells
     - 87,765
     - 89,210 (87,760 without the base run's choices)

The cell totals differ far more than the change. Without the base run's choices the patched
run built the data path anew, and the sign-off equivalence check could not pair the
equalizer's products of the two netlists (*Run eco_1_3*, section 3). With them 428 of 446
operators are built as in the base run, but the LMS error cones still differ from the base's
and the check still leaves them undecided. On the routed database the change is the two new
flops, the two gates of the clear cone, the gate that holds ``stop_rst_n`` off in scan
shift and a reset buffer if the 21 loads need one, with the 21 clear and set pins moved. The
enable of ``stop_register`` adds ``stop_writable`` and one AND gate in place of the ``alive``
term of its decode.

3 Files
=======

The change is kept as three patches and a make include, listed in the table below. The
worktree's ``rtl/``, ``tests/`` and ``tb/`` are not changed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``rtl.patch``
     - ``heze_demod.sv`` (the OR, ``u_stop_reset``, the new port connection) and
       ``apb_regs.sv`` (``stop_rst_n`` port, stop state on it)
   * - ``tests.patch``
     - ``presetn`` events in the acceptance test (with ``STOP_REQ`` writes that meet the
       fall of ``presetn``), the ``apb_regs`` unit test (and its ``clock_control`` stand-in
       with a request synchronizer that resets to 1) and the ``clock_control`` unit test, and
       in the four-state reset check a ``presetn`` in a dec stop, the request pins and a
       power-on without the four-pin overlap (``+without_overlap``)
   * - ``bench.patch``
     - The top-level testbench's ``presetn`` in a dec stop expects dec to stay stopped
   * - ``faults/*.patch``
     - Four seeded faults of the change, on top of the patched RTL
   * - ``eco.mk``
     - Targets ``eco-src``, ``eco-units``, ``eco-acceptance``, ``eco-acceptance-fault``,
       ``eco-xcheck``, ``eco-bench``, ``eco-synth``, ``eco-base`` and the aggregate
       ``eco-tests``, and for the routed database ``eco-changes``, ``eco-changes-fault``,
       ``eco-layout``, ``eco-final``, ``eco-flow`` (both, after the base's final stage),
       ``eco-route-check``, ``eco-handoff``, ``eco-handoff-read``, ``eco-scan``,
       ``eco-synth-edits``, ``eco-equivalence`` and ``eco-equivalence-fault``. ``make
       signoff-eco``, which ``make signoff`` runs after the base, builds the change, runs the
       sign-off command on ``signoff/heze_demod_eco.toml`` and then the change's own scripts
   * - ``cone_changes.py``
     - Changed register cones between two synthesized netlists, written as edits
   * - ``eco_layout.tcl``
     - The edits made on the routed database, with placement, repair and routing of the
       change alone
   * - ``apply_edits.py``
     - The same edits made on the base's synthesized netlist, for the proof
   * - ``base_rtl_run.txt``
     - Summary of the new tests on the release 1.2.1 RTL, written by ``make eco-base``

Each target copies ``rtl/``, ``tests/``, ``tb/``, ``tools/`` and ``design.json`` to
``build/eco/src`` (``build/eco/base`` for ``eco-base``, ``build/eco/synth/src`` for
``eco-synth``) and applies its patches there with no fuzz, so a patch that no longer applies
stops the target.

4 Runs
======

The runs on the patched copy are given in the table below. ``make eco-tests`` ran all but
the last in 7 min 26 s, and ``make eco-base`` was run on its own, both after the review's
fixes.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Target
     - Result
     - Lines from the logs
   * - ``eco-units``
     - PASS
     - ``unit apb_regs (verilator): PASS``, ``unit clock_control (verilator): PASS``, the same
       in the four-state simulator, ``FIGURE stop_state_checks 15333`` (17001 four-state)
   * - ``eco-acceptance``, seeds 1 to 3
     - PASS
     - ``presetn: 84 pulses, 54327 stop state checks`` (54357 and 54267 for seeds 2 and 3),
       ``worst accept latency after release: adc 10, dsp 2, dec 8 cycles`` (seed 2),
       ``STOP_RESTART PASS``
   * - ``eco-acceptance-fault``
     - PASS
     - Every fault caught: ``fifo_clear`` (1458 errors), ``ack_at_once`` (69),
       ``clear_at_pin`` (106), ``clear_at_synchronized_pin`` (5), ``hold_without_pin`` (34),
       and the new ``presetn_clears_stop`` (347), ``stop_ack_on_presetn`` (282),
       ``pins_on_presetn`` (70) and ``stop_write_on_alive`` (6, ``STOP_REQ write 0 edges
       from presetn's fall: 000, expected 001``)
   * - ``eco-xcheck``
     - PASS
     - ``xcheck: 1617 link words taken``, ``XCHECK PASS``, and in the second run ``xcheck
       without overlap: STOP_REQ 0x0000000X, request pins xxx, stop_ack 111, pslverr 0``,
       ``XCHECK WITHOUT OVERLAP PASS``
   * - ``eco-bench`` (runs ``stops`` and ``presetn``)
     - PASS
     - ``presetn PASS``, ``stops PASS``
   * - ``eco-synth``
     - PASS
     - ``87760 cells, 13305 of them registers``
   * - ``eco-base``
     - FAIL as required
     - See ``base_rtl_run.txt``. The ``apb_regs`` unit test, the acceptance test, both
       four-state runs and the bench run ``stops`` fail on the release 1.2.1 RTL, the first
       at ``stop_req[1] fell with STOP_REQ[1] still 1``, the power-on without the overlap at
       ``STOP_REQ 0x00000000, request pins 000``

The new faults show as follows. With the whole stop state on ``pclk_rst_n`` the first read
after ``presetn`` returns 0 and a stopping domain never acknowledges. With only the stopped
synchronizers on it ``stop_ack`` reads 0 through ``presetn`` while the domain stays stopped.
With only the request pins on it the pin falls while ``STOP_REQ`` still reads 1, and the
domain restarts and stops again. With the ``STOP_REQ`` write enable on ``alive`` again, a
write whose access phase ends at the first pclk edge after the fall of ``presetn`` is lost.

5 Changes after review
======================

An independent review found eight faults, none of them high. The fixes are given in the table
below, and *Heze-DEMOD design review*, section 5, records them with their tests.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Fix
   * - E1
     - Documents. Any overlap of the four pins resets the stop state, one under 40 ns is not
       allowed and may leave it partly reset, and the integration notes state the note's rule.
   * - E2
     - Documents and the four-state reset check. All four pins low together for 40 ns at
       power-on before any is released, and a run without that overlap that must read the
       stop state unknown.
   * - E3
     - Documents. A domain's ``STOP_STATUS`` bit is unknown until its clock has given 7 edges
       with its pin low. Not fixed in RTL, because ``in_reset`` of adc and dec has no load and
       is not in the netlist, so the fix would be more than one gate.
   * - E4
     - RTL, ``stop_writable`` (section 1), the outcome of a write that meets the fall of
       ``presetn``, a test of a write ending at each edge around the fall, and the fault
       ``stop_write_on_alive``.
   * - E5 to E8
     - Documents: the gate during a pin reset with ``presetn``, ``STOP_STATUS`` after power-up
       and during ``presetn``, the accept figures and scan shift, and two covered-by entries.

6 Change on the routed database
===============================

The change is made on the database that the release 1.2 final stage read
(``build/flow/eco.odb``), in ``build/eco``. ``make eco-layout`` finds the changed cones,
copies them in, places each new cell at the middle of its loads and routes only the nets
whose pins changed. ``make eco-final`` then runs the base's final, export and timing scripts
on the result. The sign-off configuration is ``signoff/heze_demod_eco.toml``.

No start cell may move or change size. Every start cell is locked in each placement and
held as dont_touch in each repair, together with every net that the change did not touch,
so repair can only add buffers on the touched nets and size the new cells. A port that the
start reads only through an inverter gets a new buffer beside it, because every port must
meet a buffer first. Seven start gates that drove only the old data inputs of
``stop_register`` are removed, and the frozen check lists them as exceptions.

The new scan flops ``stop_writable`` and ``u_stop_reset.stage2`` are stitched into pclk
chain 15, each ahead of the nearest pclk scan flop, and ``u_stop_reset.stage1`` stays out
of the chains as a synchronizer's first stage.

The cone comparison reuses a net of the old cone where the patched cone computes the same,
so the copy stops where the logic is unchanged. A net that random patterns match is reused
only once every pattern of the joint leaves confirms it, up to 20 leaves, and is copied where
a pattern refutes it. Above 20 leaves the match rests on random patterns, and the report counts
such nets.

The routed netlist is proved against the patched RTL in two jobs. ``make eco-synth-edits``
applies the layout's edits to the base's synthesized netlist and checks that the result
agrees with the patched synthesis at every end point. The first job proves the patched
RTL against that netlist, guided by the stages of both synthesis runs, and the second
proves it against the routed netlist with registers paired. The sign-off command compares
the routed netlist with the patched synthesis directly (check equiv). ``make
eco-equivalence-fault`` moves the
data pin of ``stop_register[0]`` onto the data net of ``stop_register[1]`` in the routed
netlist and passes only when the proof ends with exit 1.

The layouts and their checks are recorded in *Run eco_1_3*, and the release run in *Release
1.3: stop state kept through presetn*. The size of the change as the layout script counts it is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - ECO
     - Goal
   * - Cells added
     - 33
     - 30 at most, missed
   * - Cells removed
     - 7
     - 10 at most
   * - Cells moved or resized
     - 0
     - 0
   * - Nets rerouted
     - 102 (sign-off count)
     - 120 at most

7 Open items
============

The items below were not done or not checked.

- The layout adds 33 cells against a goal of 30, because repair added 13 buffers on the
  touched nets where 4 were allowed. The goal was set before the first layout and was not
  raised.
- The worst hold slack of the layout, 0.041 ns at the fast corner on the removal check of a
  ``stop_rst_n`` load, meets sign-off but lies under the flow's hold margin of 0.05 ns.
- The sign-off check equiv leaves the 20 bits of the equalizer's LMS error registers
  undecided against the patched synthesis, with and without the base run's operator
  choices, and stays in ``signoff/pending``. The project's proof through the edited netlist
  passes both jobs and stands in.
- The cone comparison judges unchanged end points, and reused nets of more than 20 leaves,
  on random patterns alone. A change met only on rare patterns, such as one address, would
  be left out of the edits, and only the proofs and the sign-off checks would find it, as
  they found the wrong ``stop_register[2]`` of layout B (*Run eco_1_3*, section 3).
- A write that ends at the second pclk edge after the fall of ``presetn`` gives the old value
  in every run, because no simulation here places the fall within a flop's setup time. The
  new value at that edge is specified, not seen. The writes around the fall are in the
  acceptance test only, not in the ``apb_regs`` unit test.
- A pin overlap shorter than 2 pclk cycles is not allowed and not tested, because RTL
  simulation does not model a runt at the clear pins. The absence of a glitch on
  ``stop_rst_n`` rests on the structure of the OR alone.
- The unknown ``STOP_STATUS`` bit of a domain whose clock has not run since power-on is
  specified but not tested.
- The acceptance test runs in Verilator only, as before. The four-state runs cover the
  power-up reset, one ``presetn`` in a dec stop and the power-on without the overlap.
- The ``clock_control`` unit test additions pass on the release 1.2.1 RTL as well, because
  ``clock_control`` does not change. They check the behaviour that the change relies on.
- On the base RTL the ``apb_regs`` unit test is built without its ``stop_rst_n``
  connection, which that RTL lacks.
- Of the bench runs only ``stops`` and ``presetn`` were run on the patched RTL, and the bench
  faults were not run.
