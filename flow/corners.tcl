# ----------------------------------------------------------------------------
# corners.tcl  Slow and fast timing views of the later stages
# ----------------------------------------------------------------------------

set_thread_count $::env(PNR_THREADS)

# Setup is judged at ss, hold at ss and ff. The SRAM has a typical view only,
# which serves both corners.
define_corners ss ff
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner ff $::env(FAST_LIB)
read_liberty -corner ss $::env(SRAM_LIB)
read_liberty -corner ff $::env(SRAM_LIB)
set_dont_use $::env(PNR_DONT_USE)

# Wire estimates follow the slow extraction rules, so that repair before
# routing sees the loads that sign-off will
set_extraction_rules_file $::env(EXTRACTION_RULES_SLOW)
