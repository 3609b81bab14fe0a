..
   ----------------------------------------------------------------------------
   release_1_9.rst  Release 1.9 carrier loop through converter stops
   ----------------------------------------------------------------------------

=====================================================
Release 1.9: carrier loop through converter stops
=====================================================

1. Change
=========

Release 1.9 keeps the carrier loop in fine mode on the carrier through a converter stop in
service. In release 1.8 such a stop ended fine mode at every frequency loop shift, and the
loop then acquired again on the frame synchronizer's stale grid.

Cause. After a converter stop the frame synchronizer and the tagger keep counting frames on
the grid from before the stop, which the lost samples have made stale. At each predicted
header end the synchronizer misses the header and emits a flywheel header end, without an
estimate, twice, and searches again after the third miss (*Heze-DEMOD frame synchronizer
(unit)*, section 4). The carrier unit took a flywheel header end as a verified one:
``confirmed`` was ``consume && sym_hdr_end && header_complete``, which a predicted header end
meets as well as a detected one. The pilot lag average was therefore kept on the lags of data
symbols at the stale pilot positions (release 1.8 added that average). Every header block that
the tagger placed, with or without a header end, also fed the header lag average
(``header_lag`` was ``b_header && b_valid && gear >= 3``, as in releases 1.6 and 1.7) and, in
coarse mode from gear 3, the coarse header update. The estimate average was not affected,
since an estimate comes only with a detected header.

Mend, in ``cr_estimator`` and the model ``model/carrier_recovery.py``, bit for bit
(*Heze-DEMOD carrier recovery (unit)*, sections 6, 6.1 and 6.2):

* ``detected`` is a header end that completes a predicted header and came with an estimate
  (``estimate_new``), and ``confirmed`` now needs it. The pilot lag average is kept, and the
  estimate average weighs an estimate, only at such a header end; at a flywheel header end the
  pilot lag average falls back to its kept value.
* A header block is marked detected at its last symbol (``b_detected``, one register). Only
  such blocks feed the header lag average and the coarse header update from gear 3.

The carrier unit's port table now says that ``in_hdr_end`` marks the last symbol of a header
that the frame synchronizer detected or predicted, a detected one after its
``in_freq_valid``. The acquisition time of carrier recovery section 6 and the loop latencies
are unchanged; the frequency register still takes each update in one cycle, and the unit takes
one symbol per cycle.

The tests added are given in the table below. The unit stream of a case with stops in service
(``tests/cases/gen_unit_carrier_recovery.py``) follows the frame synchronizer's states: a lock
on the first true header, two flywheel header ends on the stale grid after a stop, a search
after the third miss, and, in ``stop_false``, a false candidate 600 symbols into each search
after a stop, verified over three frame lengths with two flywheel header ends on its grid.
The symbol of a header end is tagged as the header's last symbol, as the tagger does.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Test
     - What it checks
     - Release 1.8 RTL or model against 1.9
   * - Unit case ``stop_shift2`` (``+freq_expect=0 +freq_tol=1 +max_unlocks=0``)
     - 8PSK 2/3 short frames at 30 dB, shift 2, a random scrambling code; four converter stops
       of 800 to 960 symbols, seven frames apart, in fine mode
     - Lock fell 4 times, ``status_freq`` -2; 125,434 errors against none
   * - Unit case ``stop_shift3`` (the same plusargs)
     - The same at shift 3, where the header lag average runs
     - Lock fell 4 times, ``status_freq`` -35; 152,121 errors against none
   * - Unit case ``stop_false`` (the same plusargs)
     - Shift 2, stops nine frames apart, a false candidate in each search after a stop
     - Lock fell 2 times; 44,439 errors against none
   * - ``tests/model/carrier_events.py stops`` (model, out of CI)
     - Four stops in service at shifts 2, 3, 4 and 6, ten seeds each, with and without false
       candidates (80 runs)
     - Stale grid alone: 40 of 40 runs fail on the 1.8 model, none on 1.9; with false
       candidates see below

The unit testbench gains ``+max_unlocks=``; on the 1.8 RTL the new cases fail on it ("frequency
lock fell 4 times, at most 0 expected") as well as on the bit-exact compare. The earlier unit
vectors are unchanged. Four top-level cases have new link words, since headers that the
synchronizer predicted no longer move the coarse loop: ``workload_16apsk`` (final
``FREQ_EST`` 744 to 108, coarse mode), ``jump_32apsk`` (-175 to 105, coarse),
``offset_qpsk_low`` (460 to 530, coarse) and ``false_header_8psk`` (same final status). All ten
units pass in Verilator and all ten repair runs of the bench pass on the new RTL. The
port-level sequences of such stops (``STOP_REQ`` writes at the ports) are not run at the top level, for the
reason given in release 1.8: a converter stop clears the sample FIFO at a cycle that the
cadence-free chain model cannot place; the unit cases cut the stream at the symbol level.

2. Layouts
==========

The RTL of 78fec67 was laid out three times on one machine with 15 cores and 47 GiB; each
``make handoff`` took 10 to 14 minutes from synthesis. Synthesis gives 91,517 cells, 13,492
registers.

First layout (build of 78fec67). The ECO stage's setup repair, after the routed clock
balance, inserted 619 buffers on estimated wires: +0.096 ns by its estimate, -0.124 ns at ss
for the 110 MHz constraints once routed (17 endpoints in the timing recovery's loop filter and
window). Commit 01ce4ea repairs setup in the ECO by sizing alone; the ECO then ended at
+0.039 ns, and the flow's final timing gave +0.058 ns (100 MHz, the port path ``test_mode`` to
``sym_valid``) and +0.040 ns (110 MHz). The sign-off run of the 100 MHz grade on that layout
(``--record``, 53 min) passed 28 checks and failed ``electrical``:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 15 pins over; worst dsp_clk_root_11/A 0.5639 ns (at most 0.5)
   SIGNOFF FAIL heze_demod (not signed off): 28 passed; failed: electrical

The 14 trunk roots of the designed dsp_clk tree load the stop gate (an sdlclkp_4) with 7.5 fF
each; release 1.8's placement had 11. Commit 5a9c475 holds the roots to ``CLOCK_ROOTS_MOST``
= 10 by widening the root span (875 um here).

Second layout. With 10 roots the routed database met setup (+0.029 ns at 110 MHz), but the
routed clock balance (258 delay cells) and the repair after it ended at -0.118 ns once routed.
A second round of sizing on the extracted wires made it worse (-0.239 ns, and -0.330 ns with
the setting below), so it was not kept. The layout tool's repair had stopped short of its
margin on its price of area (its message: a step gained less than it cost); with a higher
price of speed in the route and ECO stages (``tools/pnr_settings.tcl``, commit 8ab7540,
``tools/README.rst`` section 3) the routing stage reached +0.328 ns on global routes and +0.239 ns routed, and
the routed tree met the skew limit (0.576 ns at ss by the project's clock script), but the
routed balance's 216 delay cells and its repair still ended at -0.091 ns.

Third layout, the release's (build of 5a9c475). The routed balance now measures the skew as
the clock script does and adds delay cells only where it is over the limit, and the ECO's
result stands only where it evens out the taps or mends a routed database that misses timing.
Here the balance added none, the ECO's repair ended at +0.073 ns and was dropped, and the
routed database went on:

.. code-block:: text

   clock_trunk: dsp_clk stop gate u_dsp_control.u_gate.u_cell drives 10 roots (span 875 um), 1 repeaters a trunk and 22 taps
   clock_balance_routed: skew 0.576 ns (limit 0.600), 1494 branches, means 2.762 to 3.847 ns, aim 3.792, 0 delay cells, expected 2.762 to 3.847 ns
   eco: routed setup WNS 0.239 TNS 0.00 at ss, hold WNS 0.216 at ss, 0.051 at ff
   eco: eco    setup WNS 0.073 TNS 0.00 at ss, hold WNS 0.312 at ss, 0.060 at ff
   eco: no gain, routed database kept
   final: func ss setup WNS 0.463 TNS 0.00, hold WNS 0.216 TNS 0.00
   final: func_110 ss setup WNS 0.240 TNS 0.00, hold WNS 0.216 TNS 0.00
   final: func ff setup WNS 3.030 TNS 0.00, hold WNS 0.049 TNS 0.00
   dsp_clk  ss      12053     4.071   4.500   0.577   0.600         0  0.000   0.300  pass
   dsp_clk  ff      12053     1.453   4.500   0.207   0.600         0  0.000   0.300  pass

The later commits change documents, records and tool log excerpts only, so the flow's inputs
are those of 5a9c475. The steps on it are given in the table below.

==================================================================  ==============  ==========================
Step                                                                Time            Result
==================================================================  ==============  ==========================
``make handoff`` from synthesis                                     about 14 min    built
``signoff run signoff/heze_demod.toml -j 8 --record``               63 min          SIGNOFF PASS, 29
``signoff run signoff/heze_demod_110.toml -j 8 --record``           about 55 min            SIGNOFF PASS, 29
Own scripts (``tests/ci.sh``, the steps of ``make signoff``)        14 min 25 s     11 of 11 pass
``make handoff-read``                                               6 min 10 s      pass
==================================================================  ==============  ==========================

.. code-block:: text

   SIGNOFF PASS heze_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS heze_demod_110: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   acceptance         PASS    14 s
   acceptance-fault   PASS   152 s
   xcheck             PASS     1 s
   bench-repairs      PASS   193 s
   bench-fault        PASS    25 s
   route-check        PASS    38 s
   clock-check        PASS    49 s
   floorplan-check    PASS     2 s
   scan-sim           PASS     3 s
   equivalence        PASS    64 s
   equivalence-fault  PASS   324 s
   ci: 11 passed, 0 failed

The own scripts and the read-back ran beside the sign-off run of the 100 MHz grade, one
sign-off run at a time. The read-back compared the slack of all six modes and corners with the
flow's final report and passed. The own proof of the routed netlist ended both jobs with exit 0
(56 s and 6 s), and its planted fault ended the layout job with exit 1. No release run
(``--release``) was made for either grade in this session.

3. Figures of both grades
=========================

The figures of both grades against release 1.8 are given in the table below. Clock figures
are those of the project's clock script on the same layout.

==========================================  =====================  =====================
Figure                                      100 MHz grade (1.8)    110 MHz grade (1.8)
==========================================  =====================  =====================
Synthesized cells                           91,507 (91,107)        the same
Setup slack, ss                             +0.463 (+0.216) ns     +0.443 (+0.216) ns
Hold slack, ff                              +0.044 (+0.089) ns     +0.044 (+0.089) ns
Scan port hold, ff / ss                     +0.191 / +0.676 ns     the same
                                            (+0.285 / +0.970 ns)
dsp_clk insertion / skew, ss                4.071 / 0.577 ns       the same
                                            (4.066 / 0.536 ns)
adc_clk, dec_clk, pclk insertion, ss        2.177, 2.027, 1.342    the same
                                            (2.207, 2.499, 1.241)
Power on the workload, tt                   245.2 (237.4) mW       261.1 (252.5) mW
Clock power                                 40.5 (42.3) mW         C261.1 (46.1) mW
Worst static drop                           20.7 mV, 1.15%         22.5 mV, 1.25%
                                            (19.8 mV, 1.10%)       (21.5 mV, 1.19%)
Signal wire                                 4.64 (4.40) m          the same
Cell area                                   1.283 (1.204) mm2      the same
Coverage, lines / branches                  99.6 / 99.5%           the same
                                            (99.6 / 99.5%)
Mutants, all / control                      29 of 30, 17 of 20     the same
                                            (29 of 30, 16 of 20)
==========================================  =====================  =====================

Synthesis gives 91,517 cells by its own report (91,507 by the sign-off size check, 400 more
than for release 1.8) with 13,492 registers, one more than in release 1.8 (``b_detected``).
The setup slack of the 100 MHz grade is that of the port path from ``test_mode`` to
``sym_valid`` (+0.46 ns in the flow's final timing); its worst dsp_clk path has +1.12 ns. The
110 MHz grade's worst path is a dsp_clk path in the equalizer, from ``y_fir_imag[0]`` to
``z_imag[0]`` (+0.443 ns in sign-off, +0.24 ns in the flow's final timing). The routing stage's repair, at the layout tool's higher price of speed (section 2),
resized 35,561 instances, 21,513 of them up: cell area rises by 6.5% and the workload power
by 7.7 mW (8.6 mW at 110 MHz), nearly all in combinational cells (82.8 against 73.8 mW), while clock power falls
by 1.9 mW without the routed balance's delay cells. The 100 MHz grade stays 7.5 mW under its
bar. Hold at ff falls from +0.089 to +0.044 ns, since the ECO's hold repair no longer stands
on this layout and the routing stage's hold repair left +0.051 ns in the flow. Coverage and
the mutant draw are given in ``tb/README.rst``, sections 7 and 8: survivor 14 is the pilot
lag average mutant of release 1.8, and 96, 97 and 103 are the three argued mutants, renumbered
by the draw.

The abstract's pins keep the edge regions that the floorplan gives them, but the pin placer
ordered them anew for this netlist, so their positions differ from release 1.8; the generated
pin list of the integration notes gives the new ones.

4. Scan ports
=============

The final timing of scan shift gives the scan ports below, against the chain's clock, with the
span of the reference registers' clock arrival after the test clock edge at the pins.

.. code-block:: text

   final: scan_shift ss scan ports 32, setup WNS 18.417, hold WNS 0.676
   final: scan_shift ss scan port reference arrival 1.193 to 3.723 ns
   final: scan_shift ff scan ports 32, setup WNS 21.288, hold WNS 0.191
   final: scan_shift ff scan port reference arrival 0.445 to 1.332 ns

The integration notes, section 5, give the tester's times from the arrival span above:
``scan_in`` changes 3.8 to 16.4 ns after a rising edge and ``scan_out`` is strobed 27.8 to
40.4 ns after it (3.9 to 16.4 and 27.9 to 40.4 ns on the layout of release 1.8).

5. Carrier events and settled decisions in the model
====================================================

``tests/model/carrier_events.py`` (four processes, 20 min 35 s, before the false-candidate runs
were added) gives for gaps and steps the figures of release 1.8, run for run:

.. code-block:: text

   gaps shift 2: 0 of 81 runs fail; runs by ends of fine mode: 0: 16, 1: 65
   gaps shift 3: 0 of 81 runs fail; runs by ends of fine mode: 0: 55, 1: 26
   gaps shift 4: 0 of 81 runs fail; runs by ends of fine mode: 0: 56, 1: 25
   gaps shift 6: 0 of 81 runs fail; runs by ends of fine mode: 0: 75, 1: 6
   steps: 0 of 20 runs fail
   stops: 0 of 40 runs fail

After a step, fine mode ended 9,290 to 42,770 symbols later and the loop was on the carrier
22,088 to 55,568 symbols after it, as in release 1.8. ``stops`` (six processes, 3 min 42 s),
with its 40 runs with false candidates added, gives:

.. code-block:: text

   stops shift 2 seed  4 false candidates (first 40182+826): FREQ_EST -2, fine mode ended 0 times  FAIL
   stops shift 3 seed 10 false candidates (first 59859+909): FREQ_EST -3, fine mode ended 0 times  FAIL
   stops shift 4 seed  2 false candidates (first 84912+821): FREQ_EST -2, fine mode ended 0 times  FAIL
   stops shift 4 seed  9 false candidates (first 86521+895): FREQ_EST -2, fine mode ended 0 times  FAIL
   stops shift 6 seed 10 false candidates (first 266985+909): FREQ_EST -2, fine mode ended 0 times  FAIL
   stops: 5 of 80 runs fail

In every one of the 80 runs fine mode never ended. The five failures end 2 or 3 LSB of
``FREQ_EST`` from the carrier, over the script's bound of 1 LSB: fine mode's segment slopes
still update the loop on a stale or false grid (carrier recovery section 6), and a false
candidate adds three frame lengths of such slopes after each stop. In shift 2, seed 4, the
loop wandered to -6 LSB (7 kHz, inside the fine range of 22 LSB) and came back to -1 within
about 8 frames after the last stop. The script stays as written, with these runs listed as
misses.

``tests/model/settled_phase.py`` (three processes, 12 min) gives release 1.8's result: 3 of 72
runs fail, the same three (phases 8, 10 and 11 of noise seed 2, each on timing slips about
311,150 symbols in), so it stays a listed miss out of CI.

6. CI
=====

``.ci/run`` on a fresh clone of 41615ec with an empty HOME passed 17 steps with none failed in
38 min 5 s, the ten repair runs among them (``bench-repairs``, 284 s) and the unit runs with
the three new carrier cases (``units-verilator``, 95 s). Its final DEF equals that of the
signed-off build byte for byte (MD5 c2de9e49). The clone was at the commit that holds the
renewed records and the generated tables; the flow's inputs there are those of 5a9c475.

.. code-block:: text

   units-verilator    PASS    95 s
   bench-repairs      PASS   284 s
   flow               PASS   980 s
   early              PASS   342 s
   equivalence        PASS    61 s
   bench              PASS  2285 s
   ci: 17 passed, 0 failed

7. Open items and what was not checked
======================================

* The port-level sequences of a converter stop in service (``STOP_REQ`` writes with the loop
  locked) are not run at the top level; the unit cases and the model cut the stream at the
  symbol level (section 1).
* Fine mode's segment slopes still update the loop on a stale or false grid after a stop; with
  a false candidate after each stop the model moved ``FREQ_EST`` by up to 6 LSB and 5 of 40
  runs ended 2 or 3 LSB off (section 5). Fine mode did not end in any run.
* The new unit cases run at 30 dB; false candidates after a stop at a low input level (such
  as 249 LSB with the reset ``SYNC_THRESHOLD``) are represented by ``stop_false``'s false
  candidates, not by a low input.
* The 110 MHz grade's margins rest on the layout tool's price setting of section 2; the ECO's
  own repair on routed wires lost setup slack in every trial, so the flow keeps a routed
  database that meets timing.
* The dsp_clk skew of 0.577 ns at ss is 0.023 ns inside the limit, with no routed balance.
* The workload power of the 100 MHz grade rose by 7.7 mW to 245.2 mW (bar 252.7 mW) with the
  routing stage's upsizing (section 3).
* No release run (``--release``) was made for either grade on this build, so the record
  checks against the renewed ``runs/signoff.csv`` were not run; each grade's own run passed
  29 checks.
* The carrier recovery unit's netlist was not simulated; the routed block netlist is proved
  equivalent to the RTL.
