// ----------------------------------------------------------------------------
// sdram_selftest.sv : SDRAM board and model under a phase-shifted capture
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

// Registers on the shifted clock drive the board as sdram_phy does, and the
// DQ register takes each read word four shifted edges after its READ leaves.
module sdram_selftest;

  localparam longint HALF_PS  = 4069;
  localparam longint PERIOD   = 2 * HALF_PS;
  localparam int     WORDS    = 16;

  // ==========================================================================
  // Settings
  // ==========================================================================
  real    shift_ps   = 3051.8;
  string  corner     = "slow";
  longint dq_late_ps = 0;
  bit     mrs_cl2    = 1'b0;

  initial begin
    void'($value$plusargs("shift_ps=%f", shift_ps));
    void'($value$plusargs("corner=%s", corner));
    void'($value$plusargs("dq_late_ps=%d", dq_late_ps));
    mrs_cl2 = $test$plusargs("mrs_cl2");
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk_sdram = 1'b0, clk_shift = 1'b0;

  always #(HALF_PS) clk_sdram = ~clk_sdram;

  initial begin
    real offset;
    offset = shift_ps - PERIOD * $floor(shift_ps / PERIOD);
    #(offset);
    forever #(HALF_PS) clk_shift = ~clk_shift;
  end

  // ==========================================================================
  // Pins and board
  // ==========================================================================
  logic        cke = 1'b0;
  logic [3:0]  command = 4'b1111;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [3:0]  dqm = '1;
  logic [31:0] dq_register = '0, dq_pad = '0;
  logic        dq_oe = 1'b0;
  wire  [31:0] sdram_dq;

  for (genvar i = 0; i < 32; i++) begin : g_pull
    pullup (sdram_dq[i]);
  end

  assign sdram_dq = dq_oe ? dq_pad : 'z;

  always @(dq_register) dq_pad <= #(dq_late_ps) dq_register;

  sdram_board board (
    .sdram_clk(clk_sdram), .sdram_cke(cke), .sdram_cs_n(command[3]), .sdram_ras_n(command[2]),
    .sdram_cas_n(command[1]), .sdram_we_n(command[0]), .sdram_ba(ba), .sdram_a(a),
    .sdram_dqm(dqm), .fpga_dq(dq_pad), .fpga_dq_oe(dq_oe), .sdram_dq(sdram_dq)
  );

  initial begin
    if (corner == "fast") begin
      board.clk_delay         = 1_800;
      board.cmd_delay         = 1_400;
      board.model.valid_delay = 800;
      board.model.hold_delay  = -400;
    end else begin
      board.clk_delay         = 4_000;
      board.cmd_delay         = 4_400;
      board.model.valid_delay = 1_000;
      board.model.hold_delay  = -400;
    end
  end

  // ==========================================================================
  // Commands on the shifted clock
  // ==========================================================================
  localparam logic [3:0] NOP = 4'b0111, ACT = 4'b0011, RD = 4'b0101, WR = 4'b0100;
  localparam logic [3:0] PRE = 4'b0010, REF = 4'b0001, MRS = 4'b0000;

  task automatic issue(input logic [3:0] c, input logic [1:0] bank, input logic [12:0] address);
    @(posedge clk_shift);
    command = c;
    ba      = bank;
    a       = address;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) issue(NOP, 2'd0, 13'd0);
  endtask

  // rows and banks that tell the address faults apart
  localparam int REGIONS = 4;

  function automatic logic [1:0] region_bank(input int r);
    return (r == 2) ? 2'd2 : 2'd0;
  endfunction

  function automatic logic [12:0] region_row(input int r);
    return (r == 1) ? 13'h0800 : (r == 3) ? 13'h1000 : 13'h0000;
  endfunction

  function automatic logic [31:0] pattern(input int r, input int column);
    logic [31:0] p;
    p = {8'(r * 37 + column), 8'(~column), 8'(r), 8'(column * 11)};
    return (column % 2) ? ~p : p;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int wrong_words = 0;
  int read_words  = 0;
  logic [31:0] wrong_bits = '0;

  initial begin
    // power-up wait, PRECHARGE ALL, two refreshes, CAS latency 3, burst 1
    #1000;
    @(posedge clk_shift);
    cke = 1'b1;
    dqm = '0;
    #(101_000_000);
    issue(PRE, 2'd0, 13'h0400);
    idle(3);
    repeat (2) begin
      issue(REF, 2'd0, 13'd0);
      idle(9);
    end
    issue(MRS, 2'd0, 13'h0030);
    idle(2);

    // write each region, then read it back word after word
    for (int r = 0; r < REGIONS; r++) begin
      issue(ACT, region_bank(r), region_row(r));
      idle(3);
      for (int column = 0; column < WORDS; column++) begin
        @(posedge clk_shift);
        command     = WR;
        ba          = region_bank(r);
        a           = 13'(column);
        dq_register = pattern(r, column);
        dq_oe       = 1'b1;
      end
      issue(NOP, 2'd0, 13'd0);
      dq_oe = 1'b0;
      idle(3);
      issue(PRE, region_bank(r), 13'h0000);
      idle(3);
    end

    if (mrs_cl2) begin
      issue(MRS, 2'd0, 13'h0020);
      idle(2);
    end

    for (int r = 0; r < REGIONS; r++) begin
      issue(ACT, region_bank(r), region_row(r));
      idle(3);
      fork
        for (int column = 0; column < WORDS; column++)
          issue(RD, region_bank(r), 13'(column));
        begin
          // the DQ register takes a word four shifted edges after its READ
          @(posedge clk_shift);
          repeat (4) @(posedge clk_shift);
          for (int column = 0; column < WORDS; column++) begin
            logic [31:0] got;
            got = sdram_dq;
            read_words++;
            if (got !== pattern(r, column)) begin
              wrong_words++;
              wrong_bits |= got ^ pattern(r, column);
              if (wrong_words <= 4)
                $display("read region %0d column %0d: %h, expected %h", r, column, got,
                         pattern(r, column));
            end
            @(posedge clk_shift);
          end
        end
      join
      idle(4);
      issue(PRE, region_bank(r), 13'h0000);
      idle(3);
    end

    idle(4);
    $display("SDRAM SELFTEST corner %s shift %0.1f ps: %0d of %0d words wrong, bits %h, %0d violations",
             corner, shift_ps, wrong_words, read_words, wrong_bits, board.model.errors);
    if (wrong_words == 0 && board.model.errors == 0) $display("SDRAM SELFTEST PASSED");
    else $display("SDRAM SELFTEST FAILED");
    $finish;
  end

endmodule
