# ----------------------------------------------------------------------------
# libraries.tcl  Timing views and cell choice of every stage
# ----------------------------------------------------------------------------

set_thread_count $::env(PNR_THREADS)

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
set_dont_use $::env(PNR_DONT_USE)
