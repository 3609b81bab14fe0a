# ----------------------------------------------------------------------------
# settings.mk  Flow settings of heze_demod by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Kit
# ============================================================================

export PDK_ROOT          ?= /opt/pdk
export KIT_DIR           := $(PDK_ROOT)/sky130A/libs.ref
export TECH_LEF          := $(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export CELL_KIT_LEF      := $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
export CELL_GDS          := $(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SLOW_LIB          := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export SRAM_NAME         := sky130_sram_2kbyte_1rw1r_32x512_8
export SRAM_KIT_LIB      := $(KIT_DIR)/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
export SRAM_KIT_LEF      := $(KIT_DIR)/sky130_sram_macros/lef/$(SRAM_NAME).lef
export SITE              := unithd
export TAP_CELL          := sky130_fd_sc_hd__tapvpwrvgnd_1

# ============================================================================
# Synthesis
# ============================================================================

export DESIGN_TOP        := heze_demod
export SYNTH_THREADS     := 8
# At 9.091 ns the higher effort gave 91,050 cells against 93,391 and a routed
# worst setup of +0.427 ns against +0.386 ns at ss
export SYNTH_EFFORT      := high
export SYNTH_DONT_USE    := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* \
                            sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

# ============================================================================
# Floorplan
# ============================================================================

export CORE_UTILIZATION  := 56
export ASPECT_MAX        := 1.5
export CORE_MARGIN       := 18.4
export NORTH_STRIP       := 100
export RING_GAP          := 120
export CHANNEL_WIDTH     := 210
export COLUMN_GAP        := 320
export COLUMN_PAIR_GAP   := 60
export MACRO_GRID        := 6.9
export MACRO_GRID_OFFSET := 0.8
export MACRO_HALO_X      := 4.6
export MACRO_HALO_Y      := 5.44
export CHANNEL_END       := 80
export NORTH_PIN_SPAN    := 100 2200
export TAP_DISTANCE      := 14
export CONTROL_BOX       := 120
export BBF_SOUTH_STAGE   := u_bbf_passthrough.south_stage*
export BBF_NORTH_STAGE   := u_bbf_passthrough.bbf_out*

# ============================================================================
# Scan
# ============================================================================

# Chains per clock, in proportion to each domain's flops with one at least
export SCAN_CHAINS       := adc_clk 1 dsp_clk 13 dec_clk 1 pclk 1
export SCAN_CHAIN_MAX    := 1600
export SCAN_PLAIN_STAGE  := stage1

# ============================================================================
# Power grid
# ============================================================================

export POWER_NET         := VDD
export GROUND_NET        := VSS
export STRAP_MET4_WIDTH  := 1.6
export STRAP_MET4_PITCH  := 55.2
export STRAP_MET5_WIDTH  := 1.6
export STRAP_MET5_PITCH  := 55.2
export SUPPLY_PIN_LENGTH := 10

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY     := 0.62
export PLACE_SEED        := 1
export TIE_SEPARATION    := 0
export PNR_THREADS       := 8
export PNR_DONT_USE      := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
export SIGNAL_LAYERS     := met1-met4
export CLOCK_LAYERS      := met3-met4
