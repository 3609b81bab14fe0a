// ----------------------------------------------------------------------------
// heze_tb_pkg.sv  Register map and limits of the top-level testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

package heze_tb_pkg;

  // --------------------------------------------------------------------------
  // Register offsets
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_FRAME_CFG      = 12'h004;
  localparam logic [11:0] REG_SCRAMBLE       = 12'h008;
  localparam logic [11:0] REG_SYMBOL_STEP    = 12'h00C;
  localparam logic [11:0] REG_TIMING_GAIN    = 12'h010;
  localparam logic [11:0] REG_CARRIER_GAIN   = 12'h014;
  localparam logic [11:0] REG_EQ_GAIN        = 12'h018;
  localparam logic [11:0] REG_SYNC_THRESHOLD = 12'h01C;
  localparam logic [11:0] REG_CFG_RELOAD     = 12'h020;
  localparam logic [11:0] REG_STOP_REQ       = 12'h030;
  localparam logic [11:0] REG_STOP_STATUS    = 12'h034;
  localparam logic [11:0] REG_SNAPSHOT       = 12'h040;
  localparam logic [11:0] REG_STATUS         = 12'h044;
  localparam logic [11:0] REG_FRAME_COUNT    = 12'h048;
  localparam logic [11:0] REG_DROP_COUNT     = 12'h04C;
  localparam logic [11:0] REG_FREQ_EST       = 12'h050;
  localparam logic [11:0] REG_TIMING_ERROR   = 12'h054;

  // --------------------------------------------------------------------------
  // Configuration registers: reset values and writable bits
  // --------------------------------------------------------------------------
  localparam int CONFIG_COUNT = 7;

  localparam logic [11:0] CONFIG_ADDR [CONFIG_COUNT] = '{
    REG_FRAME_CFG, REG_SCRAMBLE, REG_SYMBOL_STEP, REG_TIMING_GAIN,
    REG_CARRIER_GAIN, REG_EQ_GAIN, REG_SYNC_THRESHOLD
  };

  localparam logic [31:0] CONFIG_RESET [CONFIG_COUNT] = '{
    32'h0000_0004, 32'h0000_0000, 32'h0130_0000, 32'h0000_0C06,
    32'h0000_0406, 32'h1000_090A, 32'h0000_2000
  };

  localparam logic [31:0] CONFIG_MASK [CONFIG_COUNT] = '{
    32'h0000_011F, 32'h0003_FFFF, 32'hFFFF_FFFF, 32'h0000_0F0F,
    32'h0000_0F0F, 32'hFFFF_0F0F, 32'h0000_FFFF
  };

  localparam logic [31:0] ID_VALUE = 32'h4845_5A44;

  // --------------------------------------------------------------------------
  // Case storage
  // --------------------------------------------------------------------------
  localparam int STIMULUS_MAX = 131072;
  localparam int EXPECTED_MAX = 65536;
  localparam int WRITES_MAX   = 16;

endpackage
