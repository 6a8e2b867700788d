// ----------------------------------------------------------------------------
// tb_bringup_pkg.sv : link test and memory test state of the testbench
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

package tb_bringup_pkg;

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [15:0] REG_LT_CTRL   = 16'h0050;
  localparam logic [15:0] REG_LT_STATUS = 16'h0051;
  localparam logic [15:0] REG_MT_CTRL   = 16'h00A0;
  localparam logic [15:0] REG_MT_STATUS = 16'h00A4;

  // ==========================================================================
  // Test mode as the host wrote it
  // ==========================================================================
  // Set by the host when an LT_CTRL write is acknowledged. A group leaves
  // its test mode no earlier than the reply, so a relock counted from the
  // reply is counted from at or before the port's release.
  logic [3:0]  lt_ctrl_now        = 4'h0;
  bit          lt_end_seen  [4]   = '{0, 0, 0, 0};
  logic [31:0] lt_end_index [4];
  int          lt_length    [4]   = '{0, 0, 0, 0};
  logic [31:0] lt_start_index [4];
  int          lt_entries   [4]   = '{0, 0, 0, 0};

  // ==========================================================================
  // Block read compared with the SDRAM model
  // ==========================================================================
  // The host hands the words over and the testbench compares them with the
  // model's memory, which only it can reach.
  bit          block_busy     = 1'b0;
  int unsigned block_start    = 0;
  logic [31:0] block_words [$];
  int          block_mismatches = 0;
  int          block_checked  = 0;

endpackage
