# deliberate test bug
# ----------------------------------------------------------------------------
# swap_scan_in.sed  Swaps the scan inputs of chains 0 and 15
# ----------------------------------------------------------------------------
s/(scan_in\[0\])/(scan_in_swapped[15])/
s/(scan_in\[15\])/(scan_in[0])/
s/(scan_in_swapped\[15\])/(scan_in[15])/
