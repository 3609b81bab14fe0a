..
   ----------------------------------------------------------------------------
   early_scan_shift.rst  Port constraints of the scan shift mode
   ----------------------------------------------------------------------------

=====================================
Run early_scan_shift: shift-mode ports
=====================================

1. Run
======

The early sign-off run (constraints and taps, ideal clocks) was made on the
trial placement of the previous record, with both modes' constraints.

2. Failure
==========

The first scan shift constraints gave every data port its functional budget
and the scan ports 40% of the test period. The limits give port budgets in the
functional mode only, so the check refused them. Taking the port delays out
left the inputs and outputs unconstrained, and a 16 ns bound broke the 9.0 ns
ceiling on set_max_delay. The lines below are from the three runs.

.. code-block:: text

   fail input_delay/scan_shift: adc_data[0], adc_data[10], adc_data[11] and 37 more: no [[timing.port]] gives input_ns
   fail input_delay/scan_shift: 224 inputs have no set_input_delay: adc_data[0], adc_data[10], ...
   fail limits/scan_shift: set_max_delay: 16 (at most 9)

3. Fix
======

In scan shift every data port, scan_in and scan_out among them, is bounded by
set_max_delay 9.0 with its hold check removed, and the reset pins keep their
5.0 ns bound. The adc_clk to dec_clk bounds were dropped from both modes, as
no path crosses between those two clocks.

The following table gives the early verdicts.

==============  =================  ==================
Check           First constraints  Final constraints
==============  =================  ==================
lock            pass               pass
exceptions      pass               pass
sdc             fail               pass (25 of 25)
constrained     pass               pass (19 of 19)
placement       pass               pass
==============  =================  ==================

4. Not checked
==============

An early run judges no slack, no clock latency and no reference pin of a port
budget. The full sign-off run has not been made.

The run judged the unrouted trial placement of run trial_regions, and its
row has no slack, overflow or DRC count for that reason. No area of the
placement was kept in this record.
