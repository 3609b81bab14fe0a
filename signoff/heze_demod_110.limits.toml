# Heze-DEMOD sign-off limits of the 110 MHz dsp_clk grade, from the specification
kind = "block"
kit  = "sky130hd"
cells = 180000                       # ceiling: twice the 90,000-cell estimate

[limits]
ir_drop_pct = 3                      # static drop on each rail

[routing]
top_layer        = "met4"            # signals on met1 to met4
top_supply_layer = "met5"            # met5 carries power only

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[timing]
max_delay_ns = 9.0                   # longest bound on a crossing or asynchronous input

# Corners: setup at ss 1.60 V 100 C, hold at ss and ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

# Clocks in functional mode: setup uncertainty 3% of the period, hold 50 ps
# dsp_clk at 110 MHz; every other clock as in the 100 MHz grade
[[timing.clock]]
name           = "adc_clk"
modes          = ["func"]
period_ns      = 10.526
uncertainty_ns = [0.05, 0.316]

[[timing.clock]]
name           = "dsp_clk"
modes          = ["func"]
period_ns      = 9.091
uncertainty_ns = [0.05, 0.273]

[[timing.clock]]
name           = "dec_clk"
modes          = ["func"]
period_ns      = 9.091
uncertainty_ns = [0.05, 0.273]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.600]

# Scan shift: one 25 MHz test clock on every domain
[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.200]

# Ports: drive and load everywhere, budgets in functional mode
[[timing.port]]
name    = "*"
modes   = ["func", "scan_shift"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# West: converter samples, 55% of adc_clk
[[timing.port]]
name     = "adc_data*"
modes    = ["func"]
input_ns = [0.0, 5.8]

# East: soft symbols to the decoder, 40% of dec_clk
[[timing.port]]
name      = "sym_*"
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

# South in, north out: baseband-frame bus, 45% of dec_clk
[[timing.port]]
name     = "bbf_in*"
modes    = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name      = "bbf_out*"
modes     = ["func"]
output_ns = [0.0, 4.1]

# North: APB and clock-stop acknowledge, 40% of pclk
[[timing.port]]
name     = "paddr*"
modes    = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name     = "psel"
modes    = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name     = "penable"
modes    = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name     = "pwrite"
modes    = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name     = "pwdata*"
modes    = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name      = "prdata*"
modes     = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = "pready"
modes     = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = "pslverr"
modes     = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = "stop_ack*"
modes     = ["func"]
output_ns = [0.0, 8.0]

# Scan shift: the chain ends against the test clock, 40% of its 40 ns period as on the
# north edge, so that hold from scan_in to each chain's first flop is timed
[[timing.port]]
name      = "scan_in*"
modes     = ["scan_shift"]
input_ns  = [0.0, 16.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["scan_shift"]
output_ns = [0.0, 16.0]

# Throughput of the sustained workload, PL symbols in Msym/s
[[goal]]
figure = "bench_msym_per_s"
min    = 79.8

# Throughput of the same workload with dsp_clk at 110 MHz: 88 Msym/s less 0.25%
[[goal]]
figure = "bench_msym_per_s_110"
min    = 87.8

# Outline frozen with the RTL: 56% starting utilization gives a 3,219.54 x 2,278.72 um die
[[goal]]
figure = "die_area_um2"
max    = 7340000
