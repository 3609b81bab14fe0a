# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints of heze_demod
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name adc_clk -period 10.526 [get_ports adc_clk]
create_clock -name dsp_clk -period 10.000 [get_ports dsp_clk]
create_clock -name dec_clk -period  9.091 [get_ports dec_clk]
create_clock -name pclk    -period 20.000 [get_ports pclk]

set_clock_uncertainty -setup 0.316 [get_clocks adc_clk]
set_clock_uncertainty -setup 0.300 [get_clocks dsp_clk]
set_clock_uncertainty -setup 0.273 [get_clocks dec_clk]
set_clock_uncertainty -setup 0.600 [get_clocks pclk]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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
# adc_clk: converter samples (west)
# ============================================================================

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival adc_clk]
set_input_delay {*}$outside -max 5.8 [get_ports adc_data*]
set_input_delay {*}$outside -min 0.0 [get_ports adc_data*]

# ============================================================================
# dec_clk: decoder link (east) and baseband-frame bus (south to north)
# ============================================================================

set outside [at_mean_arrival dec_clk]
set_input_delay  {*}$outside -max 3.6 [get_ports sym_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports sym_ready]
set_output_delay {*}$outside -max 3.6 [get_ports {sym_data* sym_first sym_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {sym_data* sym_first sym_valid}]

set_input_delay  {*}$outside -max 4.1 [get_ports bbf_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports bbf_in*]
set_output_delay {*}$outside -max 4.1 [get_ports bbf_out*]
set_output_delay {*}$outside -min 0.0 [get_ports bbf_out*]

# ============================================================================
# pclk: APB and clock-stop acknowledge (north)
# ============================================================================

set outside [at_mean_arrival pclk]
set apb_inputs  [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr stop_ack*}]
set_input_delay  {*}$outside -max 8.0 $apb_inputs
set_input_delay  {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 8.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# ============================================================================
# Slew limit
# ============================================================================

# The SRAM's own 0.04 ns limit on its address and mask pins is met by no cell
# at the slow corner, so the flow reads a view without it. Those pins are held
# to this design limit instead, and the flow drives each from a strong cell
# close by.
set_max_transition 0.5 [current_design]

# ============================================================================
# Crossings between the four asynchronous clocks
# ============================================================================

# Each bound is 80% of the faster period of the pair, rounded down to a whole
# nanosecond, so that the bits of a Gray pointer and the words that a pointer
# or handshake qualifies settle well inside one cycle of either clock.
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
    # The clocks are asynchronous, so no hold relation exists
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# ============================================================================
# Asynchronous and static inputs
# ============================================================================

set reset_ports [get_ports {adc_rst_n dsp_rst_n dec_rst_n presetn}]
set test_ports  [get_ports {test_mode scan_en scan_in*}]

# Reset pins are asynchronous and reach each reset_sync and the peers'
# synchronizers. The bound keeps their wires buffered.
set_max_delay 5.0 -from $reset_ports
# No clock launches a reset pin, so it has no hold relation
set_false_path -hold -from $reset_ports

# Test inputs are static in this mode. They stay free of case analysis so that
# the flow also repairs the shift paths, and get a bound like the resets.
set_max_delay 9.0 -from $test_ports
# Static test inputs have no hold relation
set_false_path -hold -from $test_ports

# Scan outputs are unused in this mode and only bounded
set_max_delay 9.0 -to [get_ports scan_out*]
