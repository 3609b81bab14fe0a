..
   ----------------------------------------------------------------------------
   equivalence_1_2_1.rst  Proof of the gated netlists, release 1.2.1
   ----------------------------------------------------------------------------

=================================================================
Equivalence of the gated netlists: routed netlist and release 1.1
=================================================================

1. Routed netlist against its RTL
=================================

In release 1.2 the project's proof of the routed netlist against the RTL, one job in the
equivalence tool's one-way mode with registers matched freely, ended undecided after
3,600 s. Release 1.1 had passed the same job in 147 s. The diagnosis named 20 compare
points that were not decided, the ten bits of the equalizer's LMS error registers
``error_real`` and ``error_imag`` (about 10,400 gates over 71 registers each), and 2,139
registers without a partner, which were the latches of the 2,111 copies of the group
clock gates that the clock tree stage makes.

The runs below, all on the release 1.2 layout, separate the two causes. Each used the
functional constants alone (``scan_en`` and ``test_mode`` at 0), boxed nothing but the ten
SRAM macros, and had 4 threads.

=====  ==================================================  =====================  ==========
Run    Job                                                 Result                 Wall time
=====  ==================================================  =====================  ==========
D      RTL against the synthesized netlist                 equivalent             387 s
A      The same, with the synthesis stages as hints        equivalent             49 s
C      Synthesized against routed, registers paired,       equivalent             5 s
       gate copies taken as enables of their original
B      RTL against routed, synthesis stages as hints       undecided, stopped     1,260 s
E      RTL against routed with every gate copy merged      undecided on 10 bits   3,600 s
       back into its original, no hints                    of ``error_imag``
=====  ==================================================  =====================  ==========

Run E shows that the copies alone explain the registers without a partner, since none
is left once they are merged, but not the undecided cone, which stays open on
``error_imag``. The cone itself was read in the four netlists, with every cell between
the registers that feed it and the data pins of ``error_real``. The table below gives
its figures.

=============  =========  ======  =============  =====================  ================
Netlist        Cells      Depth   fa and maj3    Buffers, inverters     Register
=============  =========  ======  =============  =====================  ================
1.1 synthesis  1,584      38      40             260                    enable flop, DE
1.1 routed     2,525      45      14             805                    scan enable flop
1.2 synthesis  1,530      37      46             224                    flop behind gate
1.2 routed     1,919      38      38             514                    scan flop behind
                                                                        four gate copies
=============  =========  ======  =============  =====================  ================

Both releases feed the cone from the same 66 registers, and synthesis built it with the
same architecture. In the sums stage the cone is three ``$mul``, two ``$add`` and one
``$sub`` in both releases, and the mapped stages differ by 28 gates in 3,586. In release
1.1 the enable never stood in front of the data pin. It was the DE pin of the flop, on a
net shared by 2,185 enables. The layout of release 1.1 changed more of its cone (56% of
the synthesized cells replaced, against 28% in release 1.2), so the amount of change is
not the cause either.

What changed is how the proof is set up. With the registers behind ``clk_valid`` on a
gated clock, the reference's compare points at register inputs went from 9 to 276, and
each of these registers is compared as a point of its own one frame deep. At that point
the RTL's three multipliers meet the routed cone, with no matching inner points left in
it. In release 1.1 the same function was decided within the matching of the whole
design. This last step is a reading of the tool's counts, since its log does not show
how a point is decided.

2. Fix
======

The proof is now made in two jobs (tools/README.rst, section 6), each of which must end
with exit 0:

1. The RTL against the synthesized netlist, with the inner stages that synthesis writes
   as hints. Synthesis writes them with no change to its netlist, which is equal byte for
   byte with and without them. They lead from the three multipliers through the adder
   trees to the mapped cells in small steps, each of which has matching points, and the
   job ends in about a minute (run A, and 67 s in ``make equivalence``).
2. The synthesized netlist against the routed one, with registers paired by name and the
   copies of a group gate taken as copies that power up alike, each standing for the
   enable of its registers. 1,096 of the 1,919 routed cells of the error cone keep their
   synthesized names, so the job is local and takes about 5 s.

The planted fault of ``make equivalence-fault`` moves the data pin of
``u_equalizer.error_real[3]`` onto the data net of ``error_real[4]`` in a copy of the
routed netlist. Job 1 passes and job 2 ends with exit 1 and names the pin:

.. code-block:: text

   Found difference for PO: u_equalizer.error_real[3]$_DFF_P_:data (index 0)
   diagnosis: suspect: u_equalizer.error_real[3]$_DFF_P_ (sky130_fd_sc_hd__sdfxtp_2)
     net at its data, should be the golden's _081794_; a change here can mend all
   Verdict: NOT-EQUIVALENT (exit 1)

The lines of both runs are in tools/logs. The release 1.2.1 figures are in
``runs/release_1_2_1.rst``.

3. Release 1.2 against release 1.1
==================================

``make equivalence-release`` compares the synthesized netlist of release 1.2 with
release 1.1, the group gates taken as enables and the SRAM clock gates folded into the
macro selects (tools/README.rst, section 7). The job of release 1.2 and three attempts on
other grounds were run. The table below gives them.

=====  ==========================================================  ===========================
Run    Attempt                                                     Result after 3,600 s
=====  ==========================================================  ===========================
1      Release 1.1 netlist against release 1.2 netlist, registers  undecided, 20 points
       paired, as in release 1.2 (also 7,200 s there)
2      The same with the synthesis stages of both releases as      undecided, 20 points
       hints (both netlists are equal byte for byte to those of
       a run that writes the stages)
3      Release 1.1 RTL against the release 1.2 netlist, one way,   undecided, 20 points
       registers matched freely, with the release 1.2 stages as
       hints
4      Release 1.2 RTL against the release 1.1 netlist, one way,   undecided, 1,943 points
       with the release 1.1 stages as hints
=====  ==========================================================  ===========================

Attempt 4 fails earlier, because the storage arrays that release 1.2 packed leave 5,707
registers without a partner. In the other three the open points are the ten bits of ``error_real`` and of ``error_imag`` (or
their registers' data in the reference), each about 10,000 gates over 70 registers.
Attempts 1 and 2 also report 125 compare points that differ under states of 79 group gate
latches that found no partner, and the verdict stays exit 2 because the difference rests
on the unpaired latches. Why these 79 gates were not taken as enables was not found. The
release 1.2 record said that every other point was decided, which these lines of its own
run contradict. Attempt 3, with registers matched freely,
reports no such point.

The target therefore still fails and stays in neither CI nor ``make signoff``. What stands
in is the chain of proofs that do end: the release 1.2 RTL against its synthesized and
routed netlists (section 2), and the locked bench, which gives bit-exact link words on the
RTL and both netlists in both releases.
