..
   ----------------------------------------------------------------------------
   signoff_first.rst  First whole sign-off run on the routed block
   ----------------------------------------------------------------------------

=========================================
Run signoff_first: first whole sign-off
=========================================

1. Run
======

The block was built from a clean checkout of commit 7f2b673 with ``make final`` (3 min 15 s
from RTL to GDS on 8 threads), and the whole sign-off command was run on it in both modes at
every corner (``signoff run signoff/heze_demod.toml -j 8``, 32 min). The checkout had no
locked limits beside it, so ``lock`` read N/A in this run only.

2. Results
==========

The table below gives each check's verdict.

===========  =======  ===============================================================
Check        Verdict  Lines of the report
===========  =======  ===============================================================
design       pass     14 of 14 items
size         pass     88,839 of 180,000 planned cells (synthesized 90,265)
crossings    pass     9 of 9 items; ``other/dsp_rst_n`` and ``static/test_mode`` rest on
                      their reasons
placement    pass     4 of 4
macros       pass     7 of 7
grid         pass     7 of 7
routing      pass     6 of 6, no router marker, no open or short
antenna      pass     1 of 1
corners      pass     12 of 12
parasitics   pass     3 of 3
slack        pass     42 of 42, setup slack 0.191 ns, hold slack 0.053 ns
clocks       pass     13 of 13
sdc          pass     25 of 25
constrained  pass     19 of 19
exceptions   pass     3 of 3
goals        pass     bench_msym_per_s 80.01 (at least 79.8)
bench        fail     ``frames_short`` and ``offsets`` lose frames at the lowest QPSK and
                      8PSK Es/N0
coverage     error    cannot run while a bench run fails
mutants      error    cannot run while a bench run fails
structure    fail     11 loops and 11 nets with two drivers through the port buffers
                      of ``prdata``
equiv, rtl   fail     11 ``prdata`` outputs differ, from the same loops
gatesim      fail     every run on the final netlist reads ID as 0x48451a4a, from the
                      same loops; the two bench misses repeat on the synthesized netlist
power, ir    error    the workload fails on the final netlist (same cause)
electrical   fail     2 pins at 0.519 ns against 0.5 ns (``u_bbf_passthrough``
                      ``south_stage[125]``, a hold buffer) at ss in both modes
lvs          fail     7,295 cells differ between the GDS and the database
drc          fail     the same GDS mismatch, and hvtp.1/2, nwell.1/2a, li.6 and npc.2
                      markers
record       error    no row in ``runs/signoff.csv`` yet
===========  =======  ===============================================================

The drc check failed on the GDS mismatch and on markers of the rules named
above, and the lines kept here do not give their number. The table of runs
therefore leaves the DRC count of this run empty. The routing check's lack of
router markers is a different figure and does not stand in for it. The record
keeps no utilization or area of this build.

3. Diagnosis and fixes
======================

Three faults of the flow explain most of the failures. The clock-tree stage moved each
output port that met logic directly onto a new net behind a buffer, and left the logic on the
old net, which kept the port's name. Where that net also fed internal loads (the read-back of
``prdata``), the netlist joined the port back to the buffer's input, which made a loop and a
second driver (structure, equiv, rtl, gatesim, power and ir). The GDS merge deleted the kit's
spare-cell macro with its children, and with them every instance of ``inv_2``, ``conb_1``,
``nand2_2`` and ``nor2_2`` (lvs, and part of drc). Hold repair keeps no slew margin and left
two pins 19 ps over the limit (electrical). The fixes and their results are in
``signoff_flowfix.rst``.

The two bench misses are a weakness of the design, not of the flow. At the lowest Es/N0 of
QPSK and 8PSK the timing loop slips symbols, frame synchronization misses headers, and
carrier recovery drops the segment whose trailing header came late. The words that arrive
equal the model's word for word. The cause and fix are recorded in their own run record.
