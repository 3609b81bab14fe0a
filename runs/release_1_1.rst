..
   ----------------------------------------------------------------------------
   release_1_1.rst  Release 1.1 of heze_demod: hand-off views and sign-off
   ----------------------------------------------------------------------------

==========================================================
Run release_1_1: routable hand-off, SIGNOFF PASS
==========================================================

1. Runs
=======

Release 1.1 changes no RTL and no layout. It replaces the hand-off abstract,
adds a netlist with supply connections, times the final stage per mode and
corner, and extends the read-back. A clean clone of commit f00ebb0 with an
empty build folder ran the three steps below at 8 threads, one after the other.

====================================================================  ===========  ============
Step                                                                  Time         Result
====================================================================  ===========  ============
``make signoff SIGNOFF_FLAGS=--record``                               50 min 39 s  SIGNOFF PASS
``make handoff-read``                                                 3 min 18 s   pass
``signoff run signoff/heze_demod.toml --release -j 8``                43 min 0 s   SIGNOFF PASS
====================================================================  ===========  ============

The routed DEF of this build is byte for byte that of a rebuild of the 1.0
flow (commit 977b15d, whose flow scripts equal those of 2b91157), made before
any change of this release. The figures recorded by ``--record`` equal those of
1.0, so ``runs/signoff.csv`` did not change.

2. Whole sign-off run
=====================

Every check passed at every corner and in both modes, and the project's own
seven scripts passed. The report's last lines are below.

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1347 s
   PASS  rtl          7 of 7 items passed, 1498 s
   PASS  drc          3 of 3 items passed, 2403 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_msym_per_s=80.01 synth_cells=90732 die_area_um2=7.3364e+06 core_area_um2=7.0901e+06
            cell_area_um2=1.2941e+06 wire_length_um=4.6457e+06 power_mw=280.83 period_ns=10
            setup_slack_ns=0.65734 hold_slack_ns=0.083898 timed_endpoints=88456 exceptions=17
            excepted_endpoints=34832 max_delays_ns=29
   SIGNOFF PASS heze_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ...
   equivalence        PASS   147 s
   ci: 7 passed, 0 failed

The 29 checks and their times are those of run signoff_release within a few
minutes. The bench group ran 12 runs, among them ``frames_apsk`` with the new
case ``reload_32apsk`` (*Run reload_clamps*), and coverage stayed at 100% of
lines and branches with the same 10 exclusions.

3. Hand-off read-back
=====================

``make handoff-read`` read every view of this build once, each in a session
of its own, and ended with exit 0. Its summary lines are below.

.. code-block:: text

   pass  hand-off SDC has no source line and no outside path
   read_lef_gds: 0 mismatches
   read_netlists: 0 mismatches
   read_handoff_model: 0 mismatches
   read_handoff: func ss setup WNS 0.453 TNS 0.00, hold WNS 0.427 TNS 0.00, unannotated 1298 (0 loaded)
   read_handoff: func ff setup WNS 3.095 TNS 0.00, hold WNS 0.091 TNS 0.00, unannotated 1298 (0 loaded)
   read_handoff: scan_shift ss setup WNS 1.997 TNS 0.00, hold WNS 0.602 TNS 0.00, unannotated 1298 (0 loaded)
   read_handoff: scan_shift ff setup WNS 3.506 TNS 0.00, hold WNS 0.131 TNS 0.00, unannotated 1298 (0 loaded)
   pass setup +0.000 ns, hold +0.000 ns  func ss read back against the flow's final report
   pass setup +0.000 ns, hold +0.000 ns  func ff read back against the flow's final report
   pass setup +0.000 ns, hold +0.000 ns  scan_shift ss read back against the flow's final report
   pass setup +0.000 ns, hold +0.000 ns  scan_shift ff read back against the flow's final report

The abstract's checks read as follows. The open area on met2 and met3 is
exactly the pins widened by the layer's spacing, and on met5 the obstructions
and supply pins together equal the GDS's met5 (412,101 um2, no difference).

.. code-block:: text

   rules: li1 width 0.17 spacing 0.17, met1 width 0.14 spacing 0.14, met2 width 0.14 spacing 0.14, ...
   obstructions (154 kB LEF):
     layer   rects  obstructed     open um2   no pin um2  pins
     li1         1    100.000%          0.0        0.000     0
     met1        1    100.000%          0.0        0.000     0
     met2      399     99.999%        104.0        0.000   396
     met3       80     99.999%         76.2        0.000    77
     met4        1    100.000%          0.0        0.000     0
     met5       80      5.582%    6926889.1  6924329.069   160

The same read of the abstract with the 1.0 abstract put in its place failed,
as below.

.. code-block:: text

   FAIL  met2: obstruction within the 0.14 um spacing of 396 pins (103.95 um2), adc_rst_n bbf_in[0] ...
   FAIL  met3: obstruction within the 0.3 um spacing of 77 pins (76.23 um2), adc_clk adc_data[0] ...
   FAIL  met5: obstruction over the supply pins (2560.0 um2)
   FAIL  met5: 6924329.1 um2 obstructed or pin where the GDS has no met5
   read_lef_gds: 4 mismatches

The planted faults of ``make handoff-read-faults`` are listed in *Run
handoff_views*, section 10. That target was not run again on this build. The
comparison with the final report failed on the 1.0 build, whose final report
still came from the two-corner session (``FAIL setup +0.046 ns, hold +0.000 ns
func ff``). The route check of CI, which now reads the final timing log, failed
on a copy of that log cut to three lines with one hold figure made negative
(``3 slack lines in the final timing log, 4 expected`` and ``func ff hold WNS
-0.010 ns``).

4. Antenna figures
==================

``flow/abstract.tcl`` sums, for each signal pin, the gate and diffusion areas
of every cell pin on the port's net from the cell views in the database.
``scripts/read_netlists.py`` sums them again from the hand-off netlist and the
text of the kit's cell LEF. They agree on all 473 pins within 1e-4 um2. The
pins in the table below were printed by the read-back.

===============  ======================  ==========  ===============
Pin              Cell pins on the net    Gate (um2)  Diffusion (um2)
===============  ======================  ==========  ===============
``adc_clk``      clkbuf_16 A             0.8520      none
``bbf_in[113]``  buf_4 A, diode_2 DIODE  0.6822      0.4347
``sym_valid``    inv_6 Y                 none        1.3365
``prdata[0]``    inv_1 Y                 none        0.4290
``stop_ack[0]``  inv_1 Y                 none        0.4290
===============  ======================  ==========  ===============

The kit's view of the antenna diode gives both a gate and a diffusion area of
0.4347 um2, and both are counted, as the view states them. Ten input pins
carry a diode. The 1.0 abstract gave gate areas per layer, each counting what
is reached up to that layer, and its largest figure of each pin equals the new
one. The new abstract gives no partial metal areas (doc/integration.rst,
section 1).

5. Views before and after
=========================

The following table compares the views of this build with those of the
rebuild of the 1.0 flow.

=============================  =================================  =========================================
View                           1.0                                1.1
=============================  =================================  =========================================
``heze_demod.lef``             233,069 bytes, one outline         153,654 bytes, written by query. li1,
                               rectangle on nwell, pwell, li1     met1 and met4 one rectangle, met2 399 and
                               and met1 to met5 over every pin    met3 80 with every pin open, met5 80
                                                                  along the straps, antenna figures
``heze_demod_pwr.v``           none                               71,806,633 bytes, ports VDD and VSS,
                                                                  589,858 instances with supplies tied
``heze_demod.gds``             185,096,078 bytes                  equal but for the date fields of its
                                                                  records (19,206,618 records compared)
``heze_demod.v``, both SPEF,   as built                           equal checksums
both SDC, both Liberty models
Final report                   both corners in one session,       one session per mode and corner on the
                               reference registers picked         hand-off SDC and SPEF
                               before extraction
=============================  =================================  =========================================

The following table gives the final report's worst slacks in ns, setup and
hold, before and after, against the read-back.

==========  ======  ================  ================  ================
Mode        Corner  Final, 1.0        Final, 1.1        Read-back
==========  ======  ================  ================  ================
func        ss      +0.453 / +0.439   +0.453 / +0.427   +0.453 / +0.427
func        ff      +3.049 / +0.091   +3.095 / +0.091   +3.095 / +0.091
scan_shift  ss      not reported      +1.997 / +0.602   +1.997 / +0.602
scan_shift  ff      not reported      +3.506 / +0.131   +3.506 / +0.131
==========  ======  ================  ================  ================

The 12 ps at ss hold came from reference registers picked before extraction.
The final stage now reads the hand-off SDC, whose port budgets refer to
registers picked on the extracted parasitics of both corners, in one session
per mode and corner with only that corner's library, so each corner's driving
cells are its own. That closed the ss hold difference. The 46 ps at ff setup
remained in a first run of the new stage in the layout tool's own timer,
where the worst path is ``penable`` to ``pslverr``, an input-to-output path
whose two port delays refer to one register's clock pin. That timer takes the
pin's latency late at launch (0.4846 ns) and early at capture (0.4385 ns)
under the 5% derate and gives no common-path credit, while the open timer that
sign-off and the read-back use takes 0.485 ns at both ends. The final stage
therefore times in the open timer (``tools/README.rst``, section 7), and no
difference is left. The sign-off figures (+0.657 ns setup, +0.084 ns hold)
come from sign-off's own extraction and are unchanged.

6. Release run
==============

``signoff run signoff/heze_demod.toml --release -j 8 --out build/signoff/release``
ran on the same build in the same clone. The release bars allow nothing open,
count only the main bench for coverage and mutants, and compare the figures
with ``runs/signoff.csv``. Every check passed again, and record compared its
16 items with the figures of the whole run. The report's last lines are below.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1578 s
   PASS  drc          3 of 3 items passed, 2561 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_msym_per_s=80.01 synth_cells=90732 die_area_um2=7.3364e+06 core_area_um2=7.0901e+06
            cell_area_um2=1.2941e+06 wire_length_um=4.6457e+06 power_mw=280.83 period_ns=10
            setup_slack_ns=0.65734 hold_slack_ns=0.083898 timed_endpoints=88456 exceptions=17
            excepted_endpoints=34832 max_delays_ns=29
   SIGNOFF PASS heze_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The CI entry point (``.ci/run``) was also run on a fresh clone of commit
f00ebb0 with an empty HOME: 14 of 14 steps passed in 19 min 10 s, the flow
step with the new final timing sessions taking 412 s.

7. Table of runs
================

The row of this run holds the sign-off slack and DRC count, the flow's design
area (4,209,295 um2 with taps and SRAMs, 59% of the core) and the global
route's figure of the route stage. Its log ends global routing with 127
tracks over the adjusted capacity on 121 gcell edges, none short of real
tracks, and detailed routing with 0 violations. The table's column holds
that 127. The zeros in the overflow column of earlier routed rows have no
recorded source.

8. Not checked
==============

* No chip-level router was run on the abstract, and the power netlist was not
  compared with the GDS by an LVS run of its own. Sign-off's lvs group checks
  that every pin and port extracted from the GDS is on the net that the
  database gives it.
* The abstract gives no partial metal areas.
* CI does not run the read-back.
