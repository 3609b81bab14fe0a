.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and the tests that cover them
.. ----------------------------------------------------------------------------

=============================
Heze-DEMOD design review
=============================

1 Scope
=======

The plan was checked against the requirements before design work started, by working
concrete cases through it, and only faults that a case could show were kept. A second reading
of the plan and the requirements added six cases (S1 to S6), found by reading and not by
running anything. Every finding that held is listed below with its fix and the test or run
that covers it.

The tests are named as follows. A top-level testbench run is given by its ``+test`` name
(``stops``, for example), a unit test by its unit under ``tests/unit``, and the stop and
restart acceptance test (``tests/stop_restart``) by that name. A run record is given by its
title. Where no test covers a finding, or covers it only outside CI, the table says so.

2 Findings of the first review
==============================

The table below gives each finding of the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - QPSK normal frame at 80 Msym/s with an 8-slot last segment. A two-bank segment
       buffer has no free bank, and about 370 symbols are lost in each frame.
     - high
     - Six macros form one 3,072-word ring in stream order. The reader releases a segment
       once its trailing reference is known and stays 1,000 to 1,600 words behind the writer.
     - ``frames_short``, ``frames_psk`` (normal QPSK at 80 Msym/s), ``frames_apsk``,
       ``fullrate``, ``workload``, ``carrier_recovery`` unit test
   * - R2
     - ``sym_first`` had no bit in the 32-bit output-buffer word, and a counter-based flag
       slips for good after one overflow.
     - medium
     - Frames start on a word. A four-entry FIFO of frame-start addresses raises ``sym_first``.
       On overflow the rest of the frame is dropped and counted.
     - ``stall``, ``output_buffer`` unit test (nine short frames in a stall fill the
       frame-start FIFO)
   * - R3
     - The header-only frequency estimate is far outside the pilot interpolation range
       (±27.1 kHz at 80 Msym/s), and pilots were never descrambled.
     - high
     - Frequency loop over header and pilot blocks, and pilots descrambled for the phase
       estimate. Interpolation is enabled only inside the unambiguous range.
     - ``offsets``, ``carrier_recovery`` unit test. The acquisition figures of
       ``tests/cases/cr_acquisition.py`` are plots of the model and pass or fail nothing.
   * - R4
     - A reset pin falling at random against a peer clock clears a FIFO pointer
       asynchronously, and the peer reads a duplicated word.
     - high
     - No FIFO pointer or storage write is on an asynchronous reset. Foreign pins enter
       through ``sync_2ff``, and each side freezes and clears at its own clock edge.
     - ``resets``, ``min_resets``, acceptance test, ``cdc_fifo`` unit test
   * - R5
     - A stop request cleared before the gate closes left the FIFO sides mismatched and
       sent 9 duplicated words.
     - high
     - Peers freeze without clearing and clear only after ``stopped``. A cleared request
       unfreezes with pointers unchanged. ``stop_ack`` is four-phase.
     - ``stop_cancel``, ``clock_control`` unit test (request cleared at each step)
   * - R6
     - A stop waited forever on a peer held in reset or on a stalled decoder.
     - high
     - Peers freeze instead of draining, and a stopped or reset peer counts as acknowledged.
     - ``stops``, ``clock_control`` unit test (peer in reset, ``sym_ready`` low)
   * - R7
     - The acceptance criteria are internal to the block, and 40 events with a full
       re-acquisition each exceed 50,000 cycles.
     - medium
     - The acceptance test is a separate RTL test with a counter on ``adc_data`` and probes
       at every FIFO push, pop and domain release.
     - Acceptance test, which fails on its kept fault ``tests/faults/fifo_clear.patch`` in CI
   * - R8
     - A reset pin pulsed while stopped reopened the gate and skipped the 8-cycle stretch.
     - medium
     - ``clock_control`` is reset only by its own pin, and its reset state is stopped, so
       every reset exit passes through the restart path.
     - ``stops``, ``clock_control`` unit test (pin pulsed with the source off)
   * - R9
     - ``presetn`` alone left the dsp domain on an old MODCOD, or reloaded defaults in
       mid-frame.
     - medium
     - Configuration reload is a request and acknowledge whose two ends clear together.
       ``presetn`` reloads the defaults into the dsp domain, the only one that holds
       configuration.
     - ``presetn``, ``apb_regs`` unit test
   * - R10
     - A dec stop or ``dec_rst_n`` cut the pass-through bus.
     - medium
     - ``bbf_passthrough`` is clocked ahead of the stop gate and has no reset.
     - ``stops``, ``resets`` (``bbf_out`` is checked on every dec_clk edge of every run)
   * - R11
     - No cell meets the SRAM's 0.04 ns address and mask slew limit.
     - high
     - The flow reads a copy of the view without that limit, the SDC sets a max transition
       on those pins, and each pin is driven by a strong inverter nearby.
     - Floorplan check (``make check``, in CI), *Run sram_drivers: drivers beside the pins*
   * - R12
     - A dec_clk gate far from its entry pushed insertion past 3.5 ns.
     - high
     - Every ``clock_control`` sits at its clock's entry, and the dec tree is rooted at the
       channel's mid-height.
     - *Run dsp_clock_entry: dsp_clk tree and a scan hop*, clock check (``make check_clocks``,
       in CI), seen failing in *Run check_clocks_bad: check on bad input*
   * - R13
     - The first die gave 59.5% utilization with taps and scan, not 56%.
     - medium
     - The core is sized from the synthesized area with taps and scan counted.
     - Floorplan check (``make check``, in CI), *Run place_full: complete placement*
   * - R14
     - Floorplan figures disagreed with the SRAM LEF, and a met4 macro grid would short.
     - medium
     - Coordinates come from the LEF by script, and the macro grid is met5 only.
     - Floorplan check, seen failing in *Run check_rotated: check on bad input*, *Run
       pdn_macro_grid: SRAM grid*
   * - R15
     - The locked cell ceiling allows a level that no longer fits the machine.
     - medium
     - No change to the ceiling. ``EQ_TAPS`` keeps the synthesized count near 90,000.
     - synthesized cell count in ``runs/``

3 Findings of the second reading
================================

The second reading gave the cases below. Each was taken into the specification before the
affected unit was written.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With an echo, descrambling ahead of the equalizer turns the echo coefficient into a
       pseudo-random rotation, so LMS cannot cancel it.
     - high
     - Samples are stored and equalized scrambled. The scrambling rotation travels as a tag,
       pilots are descrambled only for the phase estimate, and data is descrambled at the
       equalizer output.
     - Every compared run (each case carries an echo), ``equalizer`` unit test (echo of 0.3 in
       every case)
   * - S2
     - After a cut with an odd number of lost symbols, the packer pairs an old symbol with
       the first symbol of the next frame, and every later frame is shifted.
     - medium
     - At each frame start a half-filled word is discarded and packing restarts.
     - ``output_buffer`` unit test (odd-length frame cut short), in the top-level bench only
       through the model and the framing check
   * - S3
     - After a short adc_clk stop, or at a low symbol rate, the ring's reader and writer
       meet in one macro with only port 0.
     - high
     - The writer has priority on port 0 and the reader is held in any cycle in which both
       address the same macro.
     - ``carrier_recovery`` unit test, directed case ``+case=short_8psk +rate=6 +hold_at=9000
       +min_holds=1`` (reader held 183 cycles), which ``tests/run_units.sh`` runs in CI after
       the default case. It fails when the reader is never held.
   * - S4
     - CMA leaves the absolute phase free, and DD-LMS can settle one constellation point
       away.
     - high
     - Header and pilot symbols are known and used as LMS decisions, and the phase measured
       on them fixes the taps at the CMA to DD switch.
     - ``equalizer`` unit test (channel phase from -2.5 to 1.75 rad). The convergence figures
       of ``tests/cases/eq_convergence.py`` are plots of the model and pass or fail nothing.
   * - S5
     - A dec stop withdraws or repeats a word waiting on the decoder link.
     - high
     - The link's output register is on the ungated dec_clk and outside the stop reset, and
       a pending word is held until accepted.
     - ``stops``, ``decoder_link`` unit test
   * - S6
     - A reset pin falling just before a push edge can corrupt a FIFO word before the peer
       freezes, and a closed gate stops the later clear.
     - high
     - Gate enables and the registers feeding FIFO data and enables are outside the
       asynchronous reset and stop through the synchronized pin. The gate closes only after
       the FIFO side has cleared.
     - ``min_resets``, acceptance test, four-state reset check (``tests/xcheck``),
       ``clock_control`` unit test

4 Findings of the clock gating review
=====================================

The clock gating plan of release 1.2 (specification, section 2.1) was checked against the
requirements, the release 1.1 RTL, its register list with enables and its timing reports,
by working cases through it, before the gates were written. Nothing was run for the review.
Each finding below was taken into the plan, and the table gives the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - One gate for a group whose registers load on several enables. In the output queue
       every entry would load on each write, so after a decoder stall with two words queued
       the oldest word is overwritten and the link loses or repeats words. In the carrier
       estimator the first angle would reload at every step, and the derotation is wrong.
     - high
     - A gate's enable is exactly the release 1.1 enable of every register behind it, so a
       unit gets one gate for each enable net.
     - ``stall``, ``output_buffer`` and ``carrier_recovery`` unit tests. The equivalence of
       the synthesized netlist with that of release 1.1, gates taken as enables, covers it
       only as far as it decides (*Run release_1_2*, section 3)
   * - G2
     - The timing recovery group was counted with 100 window slots that load on other
       enables, also on a pop while no interpolant is issued. Under the interpolant gate
       their writes after each dsp release would be lost.
     - low
     - Groups are built from the enable nets of the netlist, and the window slots stay on
       the free clock. The plan's count and saving were corrected.
     - ``timing_recovery`` unit test, ``resets``, acceptance test
   * - G3
     - Two enables are not register outputs or short decodes: the carrier records' enable,
       from the estimator's segment-length compare (1.50 ns of slack to the enable pin in
       release 1.1), and the output buffer macro selects, from pointer compares (1.95 ns).
       The gate's earlier clock and shorter setup leave about 1.0 and 1.2 ns.
     - low
     - The records' gate opens on the estimator's last step, a decode of its step register,
       and the entries keep the push as their own enable. The macro selects are named in the
       plan's enable budget. The sample FIFO gates are closed by the freeze of the write
       side, not by a reset, and the plan says so.
     - Gate enable checks in the final timing of both modes at ss and ff, and sign-off
       timing
   * - G4
     - The plan's power text took 5.0 uW for an idle enable flop where the run measured
       4.36 uW, explained the 0.73 duty by the sample rate instead of the run's traffic, and
       gave the macros' saving without saying that it rests on the typical-only SRAM view.
     - low
     - The estimate was redone on the run's figure (about 42 mW), and the macro figure is
       marked as an estimate. The target is judged by the sign-off power run.
     - Sign-off power run of release 1.2
   * - G5
     - ``scan_en`` was unused by the RTL in release 1.1. Once it reaches the gates' test
       enables in three stopping domains, the crossing check takes it as an asynchronous
       input, since the functional constraints bound it without case analysis.
     - low
     - ``scan_en`` is listed with ``test_mode`` as a static input in the sign-off
       configuration.
     - Sign-off crossings check

5 Findings of the release 1.3 stop state review
===============================================

The release 1.3 change, in which ``presetn`` alone keeps the clock stop state, was given to an
independent review after its documents, RTL patch and tests were written. The review read the
documents and the patched RTL and simulated the ``apb_regs`` block with its three
``clock_control`` and both pclk reset synchronizers. Each finding and its fix are given in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - dec stopped, then all four pins low together for 8 ns. The stop state is reset and dec
       restarts, although the documents said that requests are kept below a 40 ns overlap.
     - medium
     - Any overlap resets the stop state. An overlap under 40 ns is not allowed and may leave
       it partly reset, and 40 ns is the power-up minimum. The integration notes now state
       the note's rule, and the interface adds the short overlap to its cases.
     - Not tested, because RTL simulation does not model a runt at the clear pins
   * - E2
     - Power-on with presetn low and the domain pins high, which fall together only after
       presetn has risen. The stop state is never reset, ``STOP_REQ`` reads unknown and
       every domain stays stopped with no request written.
     - medium
     - The integration notes' reset table requires all four pins low together for 40 ns at
       power-on before any is released, and the other documents say so.
     - Four-state reset check, power-on without the overlap, which passes only if the stop
       state reads unknown and fails on the release 1.2.1 RTL
   * - E3
     - adc_clk absent at power-up with adc_rst_n held low. ``stopped`` has no reset, so
       ``stop_ack[0]`` and ``STOP_STATUS`` bit 0 read unknown, as in release 1.2.1.
     - medium
     - Documents only. The bit is specified as unknown until D's clock has given 7 edges with
       D's pin low, and the controller ignores it until then. Reporting ``in_reset`` as well
       would take more than one gate, because ``in_reset`` of adc and dec has no load and is
       not in the netlist.
     - Not tested
   * - E4
     - A ``STOP_REQ`` write whose access phase meets the fall of ``presetn`` reaches
       ``stop_register`` through ``alive`` without regard to pclk. A metastable bit can
       drop the request pin while ``STOP_REQ`` settles to 1.
     - medium
     - The write enable takes ``stop_writable``, a new flop that copies ``pclk_rst_n`` one
       pclk edge late, in place of ``alive``. A write ending at the first pclk edge after the
       fall takes effect, one ending at the second may, and later writes are refused.
     - Acceptance test (a write ending at each edge from one before to three after the
       fall, both ways, in each domain), seeded fault ``stop_write_on_alive``
   * - E5
     - dec stopped, presetn with dec_rst_n. The gate passes 3 edges in the pin reset, where
       the documents said it stays closed.
     - low
     - The documents give the 2 to 3 edges with the domain reset asserted, then the closed
       gate.
     - Acceptance test, ``clock_control`` unit test
   * - E6
     - ``STOP_STATUS`` was given a reset value and was said to show the levels through
       ``presetn`` without a gap, but it reads 0 while all pins are low, 1 for a domain
       still held after power-up, and 0 when read during ``presetn``.
     - low
     - ``STOP_STATUS`` is given as the stopped levels with no reset value, and only
       ``stop_ack`` is without a gap.
     - Acceptance test, ``apb_regs`` unit test
   * - E7
     - The first accept after a release was still given as at most 7 cycles, and the scan
       shift section did not name ``u_stop_reset``.
     - low
     - Figures updated to those of the current tests, and ``u_stop_reset`` added.
     - Acceptance test, seeds 1 to 3
   * - E8
     - Two covered-by entries could not check what they covered: the ``apb_regs`` unit test
       for the gate, and ``stops`` for ``presetn`` in every step.
     - low
     - Both entries corrected.
     - Not applicable

The review also worked the following cases, and each held: ``presetn`` alone in every phase of
a stop and of a restart of each domain, with a stopped domain's source off, with one or two
domain pins in either order, a domain pin alone, the power-up reset with clocks running or with
pclk absent, transfers during ``presetn`` and in the first cycles after it, ``presetn`` while
dsp is stopped, the two pclk resets released one edge apart, the timing of the reset paths,
and the OR of the pins, which cannot fall while any pin stays high.
