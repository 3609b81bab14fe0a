# ----------------------------------------------------------------------------
# final_timing.tcl  Final timing of one mode and corner
# ----------------------------------------------------------------------------

# One corner a session, so that each corner's driving cells come from its own
# library. The constraints are the hand-off SDC of the mode, whose port budgets
# were referred to registers picked on the extracted parasitics. This runs in
# the open timer that sign-off uses, because the layout tool's timer gives a
# port-to-port path no common-path credit for the derated latency of the
# reference register (0.046 ns on penable to pslverr at ff).
set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set_thread_count $::env(TIMING_THREADS)
read_liberty $::env(TIMING_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(FLOW_DIR)/final/heze_demod.odb

read_spef $::env(FLOW_DIR)/handoff/heze_demod_$corner.spef
read_sdc $::env(FLOW_DIR)/handoff/heze_demod_$mode.sdc

# ============================================================================
# Reports
# ============================================================================

set report $::env(FLOW_DIR)/reports/final_${mode}_$corner
puts [format "final: %s %s setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f" $mode $corner \
          [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > ${report}_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > ${report}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > ${report}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_drv.rpt
report_check_types -recovery -removal -violators > ${report}_reset.rpt
report_clock_skew -setup > ${report}_skew.rpt
report_clock_skew -hold >> ${report}_skew.rpt

# ============================================================================
# Clock gate enables
# ============================================================================

# The enable of each gate is checked against the gate's own clock, which
# arrives ahead of its registers' clock
set gate_pins {}
foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *] {
    lappend gate_pins [get_pins [get_full_name $cell]/GATE]
}
if {[llength $gate_pins] == 0} {
    error "final: no clock gate found"
}
set worst [dict create max "" min ""]
foreach delay {max min} {
    foreach path [find_timing_paths -to $gate_pins -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {[dict get $worst $delay] eq "" || $slack < [dict get $worst $delay]} {
            dict set worst $delay $slack
        }
    }
    if {[dict get $worst $delay] eq ""} {
        error "final: no $delay path to a clock gate enable"
    }
}
puts [format "final: %s %s gate enables %d, setup WNS %.3f, hold WNS %.3f" $mode $corner \
          [llength $gate_pins] [dict get $worst max] [dict get $worst min]]
report_checks -path_delay max -to $gate_pins -group_path_count 5 -sort_by_slack > ${report}_gates.rpt
report_checks -path_delay min -to $gate_pins -group_path_count 5 -sort_by_slack >> ${report}_gates.rpt

# ============================================================================
# Scan ports
# ============================================================================

# Each chain's scan_in and scan_out against the clock of the chain
if {$mode eq "scan_shift"} {
    set ports [dict create]
    foreach delay {max min} {
        # A search frees the paths of the one before, so each is read at once
        foreach ends {{-from scan_in*} {-to scan_out*}} {
            lassign $ends side pattern
            foreach path [find_timing_paths $side [get_ports $pattern] -path_delay $delay \
                              -group_path_count 100 -endpoint_path_count 1] {
                dict lappend ports $delay [get_property $path slack]
                if {$side eq "-from"} {
                    set start [lindex [get_property $path points] 0]
                    dict lappend ports reference_$delay [expr {[get_property $start arrival] \
                                                               - ($delay eq "max" ? 16.0 : 0.0)}]
                }
            }
        }
        if {![dict exists $ports $delay] || [llength [dict get $ports $delay]] != 32} {
            error "final: scan ports have not 32 $delay paths"
        }
    }
    puts [format "final: %s %s scan ports 32, setup WNS %.3f, hold WNS %.3f" $mode $corner \
              [tcl::mathfunc::min {*}[dict get $ports max]] [tcl::mathfunc::min {*}[dict get $ports min]]]
    # The budgets count from each chain's reference register, whose clock
    # arrival after the test clock edge at the pins spans this range
    set reference [concat [dict get $ports reference_min] [dict get $ports reference_max]]
    puts [format "final: %s %s scan port reference arrival %.3f to %.3f ns" $mode $corner \
              [tcl::mathfunc::min {*}$reference] [tcl::mathfunc::max {*}$reference]]
    report_checks -path_delay min -from [get_ports scan_in*] -group_path_count 16 -format end > ${report}_scan_ports.rpt
    report_checks -path_delay min -to [get_ports scan_out*] -group_path_count 16 -format end >> ${report}_scan_ports.rpt
}
