# ----------------------------------------------------------------------------
# heze_demod_eco.toml  Sign-off of the release 1.3 layout change
# ----------------------------------------------------------------------------
include = "signoff/heze_demod.limits.toml"
name    = "heze_demod_eco"
design  = "build/eco/design.json"
patience = 3

[vars]
layout = "build/eco/flow/final"
netlist = "build/eco/synth"

[files]
synth = "$netlist/heze_demod.v"
odb   = "$layout/heze_demod.odb"
gds   = "$layout/heze_demod.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------

# The start is the routed database that the release 1.2 final stage read.
# Every start cell is locked during placement and held during repair, so no
# start cell moves or changes size. Seven start gates are removed: they drove
# only the old data inputs of stop_register, whose write enable the change
# replaces, and are swept with them.
[frozen]
start  = "build/flow/eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_110083_", "_110084_", "_110085_", "_110086_", "_110087_", "_110612_", "_121112_"]
reason = "gates of the old STOP_REQ write enable, left with no reader once stop_register takes the enable on stop_writable, and swept"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The layout's LEF copy adds ANTENNAGATEAREA to each input pin, which the kit's LEF lacks
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sram_macro_model.sv"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Release 1.2 draws at least 10% less than the 280.8 mW of release 1.1 on the
# same workload run, and the change must keep it so
[[goal]]
figure = "power_mw"
max    = 252.7

# Size of the change, set from the comparison of the two synthesized netlists
# before the change was made. The reviewed patch adds 3 registers, and its
# cones need 14 gates copied (the clear of u_stop_reset and the write enable
# of STOP_REQ) and 1 tie cell. The bounds leave room for 4 repair buffers, 4
# hold buffers and 4 antenna diodes.
[[goal]]
figure = "cells_added"
max    = 30

# The 3 old data nets of stop_register may lose their last reader, and with
# them the gates that drive only them
[[goal]]
figure = "cells_removed"
max    = 10

# Every start cell is locked while the new cells are legalized
[[goal]]
figure = "cells_moved"
max    = 0

# The first patch rerouted 40 nets for 26 whose pins changed. The reviewed
# patch changes about 25 more (the copied write enable, its ports and the
# data pins of stop_register), and the router may move as many neighbours.
[[goal]]
figure = "nets_rerouted"
max    = 120

# ----------------------------------------------------------------------------
# Timing cases
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM view sets 0.04 ns on its address and mask pins, which no kit cell meets at the slow corner (a buf_16 gives 0.047 ns); each switching pin is driven from a strong cell beside the macro, port 1 is tied off, and every one of these pins is held to the SDC's 0.5 ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["pready"]
reason = "the register file answers every access in one cycle, so pready is tied high"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Listed before the reset entry of the same pin, so that it takes this register
[[crossing]]
scheme = "other"
from   = ["dsp_rst_n"]
to     = ["u_dsp_control.hold_rst_n"]
reason = "the pin clears the reset-hold register asynchronously so that a pulse too short to pass the synchronizer still resets the domain; the register is set again only by synchronous logic after u_pin_reset releases, so its release is synchronous"

[[crossing]]
scheme = "synchroniser"
from   = ["u_adc_control.ack", "u_adc_control.quiet", "u_adc_control.stopped", "u_apb_regs.reload_req", "u_apb_regs.snap_req", "u_apb_regs.stop_req", "u_config_shadow.reload_ack", "u_dec_control.ack", "u_dec_control.quiet", "u_dec_control.stopped", "u_dsp_control.ack", "u_dsp_control.in_reset", "u_dsp_control.quiet", "u_dsp_control.stopped", "u_sample_fifo.rptr_gray", "u_sample_fifo.wptr_gray", "u_status_snapshot.snap_ack", "u_symbol_fifo.rptr_gray", "u_symbol_fifo.wptr_gray"]
reason = "single-bit levels of the stop, reload and snapshot handshakes, and the Gray pointers of the two crossing FIFOs, each through sync_2ff"

[[crossing]]
scheme = "reset"
from   = ["adc_rst_n", "dsp_rst_n", "dec_rst_n", "presetn"]
reason = "reset pins, asserted asynchronously; each reaches its own reset_sync, the peers' pin synchronizers and, through an OR of all four, u_stop_reset only"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.storage", "u_symbol_fifo.storage"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.cfg_tr_kp", "u_apb_regs.cfg_tr_ki", "u_apb_regs.cfg_step", "u_apb_regs.cfg_short", "u_apb_regs.cfg_modcod", "u_apb_regs.cfg_gold_n", "u_apb_regs.cfg_fs_threshold", "u_apb_regs.cfg_eq_mu_lms", "u_apb_regs.cfg_eq_mu_cma", "u_apb_regs.cfg_eq_cma_len", "u_apb_regs.cfg_cr_kp", "u_apb_regs.cfg_cr_kf"]
reason = "configuration held stable in pclk while the reload request is up; the shadows load on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_status_snapshot.snap_dropped", "u_status_snapshot.snap_eq_dd", "u_status_snapshot.snap_frame_lock", "u_status_snapshot.snap_frames", "u_status_snapshot.snap_freq", "u_status_snapshot.snap_freq_lock", "u_status_snapshot.snap_timing"]
reason = "status held stable in dsp_clk after the snapshot; the APB copy loads on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "held at 0 in the functional mode and at 1 in scan shift; scan_en reaches the test enables of the group clock gates and the scan flops"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "cr_estimator"
text   = ["(header_count == 7'd127) ? 7'd127"]
reason = "header symbols arrive only at indices 0 to 89 and index 0 restarts the count, so header_count stays at 90 or below and its saturation at 127 is never used"

[[coverage.exclude]]
module = "cr_estimator"
text   = ["quotient_signed > 25'sd131071", "quotient_signed < -25'sd131072"]
reason = "the clamps need a divider distance under 64 symbols, and the distance is at least 423, so the quotient is at most 19,831. The tagger counts from the last header end, so a predicted header starts on a slot boundary of that count, never inside a pilot block, whatever frame type a reload sets (the bench reloads in traffic in reload_32apsk), and a header end elsewhere aborts the open segment. The shortest segment is a pilot block and four slots, 396 symbols"

[[coverage.exclude]]
module = "cr_sine"
text   = ["default: magnitude = 8'd255;"]
reason = "the table index is a 7-bit offset or 128 minus it, so it never exceeds 128 and every value has its own case item"

[[coverage.exclude]]
module = "cr_write"
text   = ["input_kind <= (in_kind == 2'd0 && !index_header) ? 2'd3 : in_kind;"]
reason = "the PL descrambler gives the header kind only with an index below 90, so a header symbol with a larger index never arrives"

[[coverage.exclude]]
module = "eq_slicer"
text   = ["if (radius_error > 22'sd8191) begin"]
reason = "the CMA radius is at most 5,789 and the squared magnitude is unsigned, so radius_error never exceeds 8,191"

[[coverage.exclude]]
module = "equalizer"
text   = ["default: begin", "end else if (header_count != 7'd127) begin"]
reason = "the segment reader gives only the header, pilot and data kinds, and the header kind only to the first 90 symbols of a segment of at least 126, so the none kind and a run of 127 header symbols never arrive"

[[coverage.exclude]]
module = "frame_sync"
text   = ["default: begin"]
reason = "state is written only with SEARCH, VERIFY and LOCK, so the unused code 3 is never reached"

[[coverage.exclude]]
module = "ob_pack"
text   = ["end else if (in_frame) begin"]
reason = "in_frame is cleared only by reset, and after reset the first symbol the equalizer delivers is the first data symbol of a header segment, which carries the frame start"
