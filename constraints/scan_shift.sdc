# ----------------------------------------------------------------------------
# scan_shift.sdc  Scan shift mode constraints of heze_demod
# ----------------------------------------------------------------------------

# ============================================================================
# Test clock
# ============================================================================

# The tester drives one 25 MHz clock into every clock port. Each port keeps
# its own clock name with the same waveform, so that the crossing bounds
# below read as in the functional mode.
foreach port {adc_clk dsp_clk dec_clk pclk} {
    create_clock -name $port -period 40.0 [get_ports $port]
}
set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift: gates forced open, domain resets held off, SRAM selects inactive
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drive, load and derates
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ============================================================================
# Ports
# ============================================================================

set inputs [get_ports {adc_data* sym_ready bbf_in* paddr* psel penable pwrite pwdata*}]
set outputs [get_ports {sym_data* sym_first sym_valid bbf_out* prdata* pready pslverr stop_ack*}]

# The data ports carry no budget in shift, so they are only bounded. 9.0 ns is
# the longest bound that the limits allow and leaves the tester most of the
# 40 ns period.
set_max_delay 9.0 -from $inputs
set_max_delay 9.0 -to $outputs
# Without a budget the data ports have no hold relation to the tester
set_false_path -hold -from $inputs
set_false_path -hold -to $outputs

# ============================================================================
# Scan ports
# ============================================================================

source /opt/signoff/sdc.tcl

# Each chain head and tail is timed against the clock of its own chain, with
# 40% of the test period as budget, as on the north edge. Chain 0 is the
# adc_clk chain, chains 1 to 13 are dsp_clk, 14 is dec_clk and 15 is pclk
# (*Heze-DEMOD block specification*, section 7).
foreach {clock first last} {
    adc_clk  0  0
    dsp_clk  1 13
    dec_clk 14 14
    pclk    15 15
} {
    set outside [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set scan_in  [get_ports [format {scan_in[%d]} $chain]]
        set scan_out [get_ports [format {scan_out[%d]} $chain]]
        set_input_delay  {*}$outside -max 16.0 $scan_in
        set_input_delay  {*}$outside -min 0.0  $scan_in
        set_output_delay {*}$outside -max 16.0 $scan_out
        set_output_delay {*}$outside -min 0.0  $scan_out
    }
}

# ============================================================================
# Slew limit
# ============================================================================

# The SRAM's own 0.04 ns limit on its address and mask pins is met by no cell
# at the slow corner, so the flow reads a view without it. Those pins are held
# to this design limit instead, and the flow drives each from a strong cell
# close by.
set_max_transition 0.5 [current_design]

# ============================================================================
# Crossings between the clock domains
# ============================================================================

# The functional bounds stay, 80% of the faster functional period of the
# pair rounded down to a whole nanosecond, so that shift timing never hides a
# crossing that the function needs.
# adc_clk and dec_clk share no crossing.
foreach {from to bound} {
    adc_clk dsp_clk 8.0
    adc_clk pclk    8.0
    dsp_clk adc_clk 8.0
    dsp_clk dec_clk 7.0
    dsp_clk pclk    8.0
    dec_clk dsp_clk 7.0
    dec_clk pclk    7.0
    pclk    adc_clk 8.0
    pclk    dsp_clk 8.0
    pclk    dec_clk 7.0
} {
    # Crossing through a synchronizer, Gray pointer or handshake: bounded, not clocked
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # The domains are asynchronous in function, so no hold relation is kept
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# ============================================================================
# Reset pins
# ============================================================================

set reset_ports [get_ports {adc_rst_n dsp_rst_n dec_rst_n presetn}]

# Reset pins stay asynchronous in shift and only reach the synchronizers
set_max_delay 5.0 -from $reset_ports
# No clock launches a reset pin, so it has no hold relation
set_false_path -hold -from $reset_ports
