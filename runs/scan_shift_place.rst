..
   ----------------------------------------------------------------------------
   scan_shift_place.rst  Scan shift through the placed chains
   ----------------------------------------------------------------------------

==============================================
Run scan_shift_place: shift through the chains
==============================================

1. Run
======

``make scan-sim`` wrote the netlist of the placed database, in which the 16
chains are stitched (13,244 scan flops), and shifted a pattern through every
chain. Test mode and scan enable were high, one 25 MHz test clock drove all
four clock ports, and the four reset pins were held high. The netlist ran from
an unknown state in the four-state simulator, on the kit's zero-delay cell
models and the project's SRAM model.

Each scan input took its own 15-bit maximal LFSR sequence for 1,935 cycles,
which is the longest chain (911) plus 1,024. Every bit was checked at its scan
output exactly the listed chain length after it entered, so a chain that is
cut, crossed with another, one flop longer or shorter than listed, or unknown
at its output fails. The simulation took 1.2 s.

2. Result
=========

Fifteen chains pass and chain 11 fails. The lines below are from the bench.

.. code-block:: text

   SCAN chain 10 dsp_clk  length  910: pass, 1026 bits
   SCAN chain 11 dsp_clk  length  910: FAIL, 255 of 1026 bits wrong, 0 unknown
   SCAN chain 12 dsp_clk  length  910: pass, 1026 bits
   SCAN 15 passed, 1 failed

Every wrong bit of chain 11 is a 1 read as 0, and about a quarter of the bits
are wrong. The chain has the right length and carries no unknown.

3. Cause
========

Chain 11 ends in the registers of ``u_dsp_control``. There
``u_dsp_control.hold_rst_n`` is the asynchronous clear of the domain reset
synchronizer ``u_dsp_control.u_domain_reset``, and the chain runs from
``hold_rst_n`` straight into ``u_domain_reset.stage2``. In shift,
``reset_sync`` forces only its output high, not its clear. Whenever
``hold_rst_n`` holds a 0, ``stage2`` is cleared in the same cycle, so a 1 that
should pass through it is lost. That happens for a 1 behind a 0, a quarter of
a random sequence, as seen. The register came with the change that clears the
reset hold from the pin itself. The adc and dec controls are not affected,
since their domain resets have no sinks and synthesis removes them.

A copy of the netlist with the clear of ``u_domain_reset.stage2`` tied to
``dsp_rst_n``, which is high in shift, confirmed the cause. The following
table gives both runs.

=================================  ==============  ==============
Netlist                            Chains passed   Chains failed
=================================  ==============  ==============
Placed, as written by the flow     15              1 (chain 11)
Copy, stage2 clear on the pin      16              0
=================================  ==============  ==============

4. Fix
======

The fix belongs in the RTL. The clear of the domain reset synchronizer must
be held off in test mode, for example with ``hold_rst_n | test_mode`` on
``rst_n_in`` of ``u_domain_reset`` in ``clock_control``, or with the clear
itself gated by ``test_mode`` inside ``reset_sync``. It has not been made, so
``make scan-sim`` fails on chain 11 until it is.

5. Deliberate faults
====================

``tests/scan/swap_scan_in.sed`` swaps the scan inputs of chains 0 and 15 in
a copy of the netlist. The command below ran it, and it exited 1.

.. code-block:: text

   SIMULATOR=... tests/scan/run.sh build/dft/place/heze_demod.v \
       build/flow/scan_chains.txt --fault tests/scan/swap_scan_in.sed

The following table gives the chains that failed in each faulty run, with
chain 11 failing as above in both.

=======================================  ======================================
Fault                                    Result
=======================================  ======================================
Scan inputs of chains 0 and 15 swapped   chain 0 588 of 1218 bits wrong,
                                         chain 15 773 of 1584, 13 passed
Chain 5 listed as 909 flops (910)        chain 5 539 of 1027 bits wrong and
                                         1 unknown, 14 passed
=======================================  ======================================

6. Not checked
==============

The run is zero-delay and has no clock tree yet, so shift timing, skew
between the domains' trees and the scan enable's buffer tree are not judged
here. Capture, the SRAM selects in test mode and the functional outputs in
shift are not checked. The simulation must be repeated on the netlist of the
clock tree and of routing.

The simulation gives no slack, routing or area figure, so the row of this run
holds only the cell count.
