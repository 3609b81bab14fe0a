# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of heze_demod with gatesyn
# ----------------------------------------------------------------------------

set out_dir $env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)

# Libraries
# The slow library comes first because it sets the units; the SRAM view last.
read_liberty -dont_use $env(SYNTH_DONT_USE) $env(SLOW_LIB)
read_liberty $env(SRAM_LIB)
read_lef -tech $env(TECH_LEF)
read_lef -library $env(CELL_LEF)
read_lef -library $env(SRAM_LEF)

# Design
read_rtl -top $env(DESIGN_TOP) {*}$env(RTL_FILES)

# Register policy
# Registers keep their names and polarity so that sign-off's RTL checks and
# the equivalence check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# Build
# The inner stages guide the equivalence proof and leave the netlist as it is.
# SYNTH_LIKE may name the operator choices of an earlier run, so that a small
# change of the RTL is built as that run built the rest (the release 1.3 ECO);
# the flow leaves it unset, and choices.txt is only a report, so the flow's
# netlist is the same with or without these lines.
set like_run {}
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
  set like_run [list -like $env(SYNTH_LIKE)]
}
# SYNTH_EFFORT sets the search effort (low, medium, high or max)
set effort medium
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
  set effort $env(SYNTH_EFFORT)
}
synthesize -stages $out_dir/stages -effort $effort {*}$like_run
report_choices > $out_dir/choices.txt
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

write_netlist $out_dir/$env(DESIGN_TOP).v
