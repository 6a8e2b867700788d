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
  // Lane patterns
  // ==========================================================================
  // Tap set of lane l as a mask over the seven earlier bits, bit e - 1 for
  // b(n - e), with the newest bit in bit 0 of a checker's history.
  localparam logic [6:0] LT_TAPS [8] = '{7'h60, 7'h41, 7'h44, 7'h48, 7'h47, 7'h78, 7'h55, 7'h6A};

  // ==========================================================================
  // Lane checker of the far end
  // ==========================================================================
  // Every tap set is tried at once, which finds the lock the image's
  // round-robin search finds, only sooner. Counts and lock follow the
  // specification's rule: 64 bits without an error lock, an error count
  // saturating at 0xFFFF, and 16 clocks of four bits that each hold an
  // error lose the lock.
  typedef struct {
    logic [6:0] history;
    int         filled;
    int         clean [8];
    bit         locked;
    int         heard;
    int         count;
    bit         lost;
    int         locks;
    int         error_clocks;
    int         clock_bits;
    bit         clock_error;
  } lt_check_t;

  function automatic void lt_check_reset(inout lt_check_t c);
    c.history      = 7'h00;
    c.filled       = 0;
    foreach (c.clean[t]) c.clean[t] = 0;
    c.locked       = 1'b0;
    c.heard        = -1;
    c.count        = 0;
    c.lost         = 1'b0;
    c.locks        = 0;
    c.error_clocks = 0;
    c.clock_bits   = 0;
    c.clock_error  = 1'b0;
  endfunction

  function automatic void lt_check_bit(inout lt_check_t c, input logic b);
    bit error;
    if (c.filled >= 7) begin
      if (!c.locked) begin
        for (int t = 0; t < 8; t++) begin
          error = (b ^ (^(c.history & LT_TAPS[t]))) || c.history == 7'h00;
          c.clean[t] = error ? 0 : c.clean[t] + 1;
        end
        for (int t = 0; t < 8 && !c.locked; t++)
          if (c.clean[t] >= 64) begin
            c.locked       = 1'b1;
            c.heard        = t;
            c.locks++;
            c.error_clocks = 0;
            c.clock_bits   = 0;
            c.clock_error  = 1'b0;
          end
      end else begin
        error = (b ^ (^(c.history & LT_TAPS[c.heard]))) || c.history == 7'h00;
        if (error && c.count < 16'hFFFF) c.count++;
        c.clock_error = c.clock_error || error;
        if (++c.clock_bits == 4) begin
          c.error_clocks = c.clock_error ? c.error_clocks + 1 : 0;
          c.clock_bits   = 0;
          c.clock_error  = 1'b0;
          if (c.error_clocks >= 16) begin
            c.locked = 1'b0;
            c.lost   = 1'b1;
            foreach (c.clean[t]) c.clean[t] = 0;
          end
        end
      end
    end
    c.history = {c.history[5:0], b};
    if (c.filled < 7) c.filled++;
  endfunction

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
