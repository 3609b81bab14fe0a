..
   ----------------------------------------------------------------------------
   bench_110.rst  Bench of the 110 MHz speed grade
   ----------------------------------------------------------------------------

==================================================
Run bench_110: bench of the 110 MHz speed grade
==================================================

1. Design
=========

The next speed grade runs dsp_clk at 110 MHz (9.091 ns), with adc_clk at 95 MHz, dec_clk at
110 MHz and pclk at 50 MHz as before. The converter's 190 Msps still give two samples a
symbol up to 95 Msym/s, so at 110 MHz the block serves 88 Msym/s, as it serves 80 Msym/s at
100 MHz. The bench gains one run at that rate, and every other run was repeated with dsp_clk
at 9.091 ns. The RTL is that of commit 9f78564, which keeps the stop state through
``presetn``, and was not changed. Neither were the constraints, the flow or the sign-off
configuration.

2. The 110 MHz run
==================

``+test=workload_110 +seed=1 +period_ns=9.091`` plays ``workload_16apsk_88``, a new case of
``tests/cases/gen_cases.py``. It is ``workload_16apsk`` with the symbol rate set to
88 Msym/s: the same four short 16APSK 3/4 frames, seed, Gold code, echo, 150 kHz offset,
40 ppm and CMA length, and 90% ``sym_ready``. Only ``SYMBOL_STEP`` differs (0x01145D17
against the reset value 0x01300000). The run prints ``FIGURE msym_per_s_110`` and fails
below 87.8 Msym/s, and also when dsp_clk is more than 1% off 9.091 ns. Sign-off appends
``+period_ns=10`` to every run, and the bench takes the first value, so the run's own period
stands (the log's first line gives ``dsp_clk period 9.091 ns``).

The two workload runs of commit e5836a9 are compared in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 12 12 24

   * - Run
     - dsp_clk
     - Case
     - Sent (Msym/s)
     - Link (Msym/s)
     - Figure
   * - ``workload``
     - 10.000 ns
     - ``workload_16apsk``
     - 80.00
     - 80.01
     - ``msym_per_s`` 80.01
   * - ``workload_110``
     - 9.091 ns
     - ``workload_16apsk_88``
     - 88.00
     - 88.00
     - ``msym_per_s_110`` 88.00

Sign-off takes a bench figure and the activity for power from the first run whose name
holds ``workload``, because the configuration sets no power workload. ``workload_110``
follows ``workload`` in ``design.json``, so ``bench_msym_per_s`` stays 80.01 from
``workload`` (goal at least 79.8) and the new run adds ``bench_msym_per_s_110`` (88.0). The
run simulates 240 us in 0.47 s of processor time in the sign-off build, and the thirteen
runs together take 23.6 s (``rtl_simulation_s``), under the 40 s that ``design.json`` gives.

The new check was seen to fail on the three bad inputs in the table below. The first used a
copy of the bench of commit 8d7db96 with the threshold raised, the other two that bench
itself.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Input
     - Result
     - First error
   * - Threshold 88.01 Msym/s, just above the measured rate
     - BENCH FAIL
     - ``ERROR 239555.3 ns: PL symbol rate 88.00 Msym/s is below 88.01``
   * - ``+period_ns=10``
     - BENCH FAIL
     - ``ERROR 3075.3 ns: dsp_clk period 10.000 ns, this run needs 9.091 ns``
   * - ``+period_ns=11.6``, below the 88 MHz that 88 Msym/s needs
     - BENCH FAIL
     - The period error, then ``0 of 8816 link words arrived`` and ``PL symbol rate 0.00
       Msym/s is below 87.8``

3. Runs at 9.091 ns
===================

Every run of ``design.json`` was run on the RTL with ``+period_ns=9.091`` ahead of its own
plusargs, six at a time, in two builds of commit e5836a9: the compiled bench of
``tests/run_bench.sh`` and the four-state simulator of ``tools/`` (``tools/simulate.sh``,
seed 1). Each log gives ``dsp_clk period 9.091 ns``. The results are given in the table
below, and no run failed. The four-state simulator also passed all thirteen runs as
``design.json`` gives them.

.. list-table::
   :header-rows: 1
   :widths: 54 12 12 22

   * - Plusargs (with ``+period_ns=9.091``)
     - Compiled
     - Four-state
     - Figure (both)
   * - ``+test=workload +seed=1``
     - pass
     - pass
     - ``msym_per_s`` 80.01
   * - ``+test=workload_110 +seed=1`` (its own period)
     - pass
     - pass
     - ``msym_per_s_110`` 88.00
   * - ``+test=frames_short +seed=1``
     - pass
     - pass
     -
   * - ``+test=frames_psk +seed=1``
     - pass
     - pass
     -
   * - ``+test=frames_apsk +seed=1``
     - pass
     - pass
     -
   * - ``+test=fullrate +seed=1``
     - pass
     - pass
     -
   * - ``+test=offsets +seed=1``
     - pass
     - pass
     -
   * - ``+test=stall +seed=2``
     - pass
     - pass
     -
   * - ``+test=resets +seed=1``
     - pass
     - pass
     -
   * - ``+test=min_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3``
     - pass
     - pass
     -
   * - ``+test=presetn +seed=1``
     - pass
     - pass
     -
   * - ``+test=stops +seed=1``
     - pass
     - pass
     -
   * - ``+test=stop_cancel +seed=1``
     - pass
     - pass
     -

``fullrate`` still carries one symbol per clock, 99.98 Msym/s, which the faster dsp_clk only
leaves more room for. ``stop_cancel`` simulates 203 us against 161 us at 10 ns, because the
random phases of its requests follow the dsp_clk period.

4. Sign-off groups
==================

Sign-off was run on commit e5836a9 with
``signoff run signoff/heze_demod.toml --only lock,design,bench,coverage,mutants -j 6 --out
build/signoff/bench``, in under 7 min (mutants 405 s). Its verdict is SIGNOFF FAIL, on the
design check alone. The groups are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Check
     - Result
     - Figures and items
   * - lock
     - pass
     - 2 of 2 items
   * - design
     - fail
     - 13 of 14 items; ``fail bench/runs: 13 runs (at most 12)``
   * - bench
     - pass
     - 19 of 19 items, every run BENCH PASS; ``bench_msym_per_s`` 80.01,
       ``bench_msym_per_s_110`` 88.0, ``rtl_simulation_s`` 23.6
   * - coverage
     - pass
     - lines 100% (1,790 of 1,790), branches 100% (711 of 711), with the ten written
       exclusions
   * - mutants
     - pass
     - all modules 93.3% (28 of 30, one more proved equivalent), control 85% (17 of 20)

Sign-off allows a bench twelve runs, and ``design.json`` already held twelve, so adding
``workload_110`` made the design check fail at e5836a9. Commit 0987163 closes it: the
full-rate case, which ran alone as ``+test=fullrate``, plays as the last case of
``frames_psk``, whose run passed at 10 and 9.091 ns with it. The whole sign-off run of
release 1.4 (``make signoff`` in a clean clone of 582bdff) passes design (14 of 14 items)
and bench (18 of 18) with twelve runs (*Run release_1_4*).

5. Mutants and the record queue
===============================

The draw of the RTL of 9f78564 renumbers some mutants of release 1.2.1, and the same five
survive, as the table below gives. The eq_phase, cr_estimator, carrier_recovery and
frame_sync files that they mutate are the same as in release 1.2.1.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Mutant
     - Release 1.2.1
     - Change, and why the ports cannot reach it
   * - 11
     - 10
     - Bit 20 of ``-wide_imag`` stuck at 0 in ``eq_phase``. Equivalent, proved: the value is
       at most 2^19 in that branch.
   * - 14
     - 14
     - ``b_length <= LENGTH_LIMIT`` stuck at 1 in ``cr_estimator``. No segment exceeds
       1,530 symbols, because a pilot block follows 1,440 data symbols and a header end
       elsewhere restarts the count at 90.
   * - 95
     - 95
     - ``macro_read[0]`` stuck at 1. The extra reads change ring macro 0's output only
       after its word has been taken.
   * - 96
     - 96
     - Bit 1 of ``misses + 1`` stuck at 1 in VERIFY of ``frame_sync``. Misses count 0, 3,
       2 instead of 0, 1, 2, so the third miss still ends VERIFY.
   * - 102
     - 102
     - ``decide`` stuck at 1 in the CORDIC start. An extra start repeats with the same
       inputs on the symbol's edge.

Each survivor keeps its written argument (*Heze-DEMOD top-level testbench*, section 7). Their
patches under ``tests/faults/`` pass all thirteen runs on this RTL with
``tests/run_bench.sh --patch``. The caught patches of that section fail on the runs named, as
written, and so do the two clock-controller patches on ``stops``.

The one branch that sign-off did not reach was the else of the push in ``cr_record_fifo``
(line 44). An entry is clocked in every last step of the carrier estimator and loads only
when a record is pushed, so the else needs a last step without a push. Sign-off's coverage
on the RTL with the bench of e5836a9, but without the new case, reported:

.. code-block:: text

   rtl/cr_record_fifo.sv:44	cr_record_fifo	else	if (push && !full) begin

The case ``jump_32apsk`` reaches it from the ports. The sender puts 61 random data symbols
ahead of the second frame. Frame synchronization misses three predicted headers and leaves
VERIFY on the third, which the tagger still marks, so the estimator starts its 61-step
sequence there. The late header end then comes exactly in the last step and aborts it, so
no record is pushed. The gap was found with the model: in a trial of 32APSK frames with gaps
of 55 to 69 symbols only 61 gave such a step, and the case gives it once. A probe on a copy
of the RTL printed one line in all thirteen runs, in ``offsets``:

.. code-block:: text

   PROBE 1299767.2 ns: record slot of entry 0 without a push (push 0 full 0)

The coverage before and after the case is compared in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench
     - Lines
     - Branches
   * - e5836a9 without ``jump_32apsk``
     - 1,790 of 1,790
     - 710 of 711 (99.86%)
   * - e5836a9
     - 1,790 of 1,790
     - 711 of 711 (100%)

The model drops the segment as the RTL does, so one frame of ``jump_32apsk`` reaches the link
360 data symbols short. The generator counts such frames from the expected link words and
writes the count into ``meta.hex``. The bench allows exactly that many short frames in the
case and leaves such a case out of the rate check. With the count set to 0 in a copy of
``meta.hex``, ``offsets`` failed on the framing (``frame of 1440 words ended, expected
1620``), on the whole frames (3 of 4) and on the rate (77.44 Msym/s).

6. Bench changes
================

The bench and its document differ from the merged bench of commit dc7a82c as
``git diff --stat dc7a82c -- tb/`` gives:

.. code-block:: text

    tb/README.rst       | 165 ++++++++++++++++++++++++++++++++++++----------------
    tb/heze_demod_tb.sv |  38 ++++++++++--
    2 files changed, 149 insertions(+), 54 deletions(-)

The hunks of ``tb/heze_demod_tb.sv`` are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Line (old)
     - Change
   * - 233
     - The dsp_clk generator prints the period in use
   * - 481, 504
     - ``short_frames`` and its count down, from word 18 of ``meta.hex``
   * - 697
     - A frame that ends short passes while the case's count allows it, with a ``SHORT`` line
   * - 929, 950
     - The whole-frame check takes the case's short frames off, and the rate check leaves
       out a case that has any
   * - 1047
     - ``test_workload_110``: period check, ``workload_16apsk_88``, ``FIGURE msym_per_s_110``,
       87.8 Msym/s
   * - 1540, 1551
     - ``workload_110`` in the test list, ``jump_32apsk`` in ``offsets``

The document follows in its cases, checks, runs, mutants and coverage sections.
``tests/cases/gen_cases.py`` gains the two cases, the header jump and the count of short
frames, and the other cases' files are generated unchanged. ``design.json`` gains the run.

Commit 0987163 then adds ``fullrate_8psk`` to the case list of ``frames_psk`` (line 1573)
and takes ``+test=fullrate`` out of ``design.json``, so that the bench keeps twelve runs.
Against dc7a82c the release 1.4 bench gives:

.. code-block:: text

    tb/README.rst       | 175 +++++++++++++++++++++++++++++++++++-----------------
    tb/heze_demod_tb.sv |  40 ++++++++++--
    2 files changed, 154 insertions(+), 61 deletions(-)

7. Not run
==========

These were not run:

* Sign-off's gatesim on the synthesized and final netlists, which is not among the groups of
  this run, and so neither power on the workload nor a figure at 110 MHz from a netlist.
* Timing at 9.091 ns. The constraints still sign dsp_clk off at 10 ns, so this record shows
  function at 110 MHz, not that the layout meets it.
* The unit tests, the stop and restart acceptance test, the four-state reset check and CI.
* Seeds other than those of ``design.json``.
