// ----------------------------------------------------------------------------
// link_eye_selftest.sv : far-end lane patterns scanned over DELAYF taps
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

// The TXA far end sends its lane patterns into eight DELAYF and IDDRX2F
// cells on its forwarded clock. Each lane is checked against its own taps
// at every DELAYF tap, and the clean taps are printed for
// link_eye_check.py to compare with link_eye.py.
module link_eye_selftest;
  import tb_link_pkg::*;

  localparam int SETTLE_WORDS = 8;
  localparam int COUNT_WORDS  = 256;

  localparam logic [6:0] TAPS [8] = '{7'h60, 7'h41, 7'h44, 7'h48, 7'h47, 7'h78, 7'h55, 7'h6A};

  // ==========================================================================
  // Far end and receive cells
  // ==========================================================================
  logic       lane_clk, eclk, sclk;
  logic [7:0] lane_d, lane_delayed, limit;
  logic       cells_reset = 1'b1;
  logic       loadn = 1'b1, move = 1'b0;
  logic [3:0] q [8];
  frame_t     no_frame = '0;

  far_tx #(.GROUP(GROUP_TXA)) far (
    .rst_n(1'b1), .core_index(32'h0), .partner_idles(0), .partner_frame(no_frame),
    .partner_aligned(1'b1), .lane_clk(lane_clk), .lane_d(lane_d)
  );

  ECLKSYNCB eclk_sync (.ECLKI(lane_clk), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF   divider   (.CLKI(eclk), .RST(cells_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

  for (genvar l = 0; l < 8; l++) begin : g_lane
    DELAYF #(.DEL_VALUE(0)) delay (
      .A(lane_d[l]), .LOADN(loadn), .MOVE(move), .DIRECTION(1'b0), .Z(lane_delayed[l]),
      .CFLAG(limit[l])
    );
    IDDRX2F gearing (
      .D(lane_delayed[l]), .SCLK(sclk), .ECLK(eclk), .RST(cells_reset), .ALIGNWD(1'b0),
      .Q0(q[l][0]), .Q1(q[l][1]), .Q2(q[l][2]), .Q3(q[l][3])
    );
  end

  // ==========================================================================
  // Pattern checkers, Q0 first
  // ==========================================================================
  logic [6:0] history [8];
  int         loaded  [8];
  int         errors  [8];
  bit         counting = 1'b0;

  always @(posedge sclk)
    if (counting)
      for (int l = 0; l < 8; l++)
        for (int b = 0; b < 4; b++) begin
          logic bit_in;
          bit_in = q[l][b];
          if (loaded[l] >= 7 && ((bit_in ^ ^(history[l] & TAPS[l])) || history[l] == 7'h00))
            errors[l]++;
          history[l] = {history[l][5:0], bit_in};
          loaded[l]++;
        end

  task automatic count_errors(input int words);
    for (int l = 0; l < 8; l++) begin
      loaded[l] = 0;
      errors[l] = 0;
    end
    @(posedge sclk) counting = 1'b1;
    repeat (words) @(posedge sclk);
    counting = 1'b0;
  endtask

  // ==========================================================================
  // Scan
  // ==========================================================================
  bit clean [8][128];

  initial begin
    int error_tap;
    #100000;
    cells_reset = 1'b0;
    repeat (16) @(posedge sclk);

    for (int tap = 0; tap < 128; tap++) begin
      repeat (SETTLE_WORDS) @(posedge sclk);
      count_errors(COUNT_WORDS);
      for (int l = 0; l < 8; l++) clean[l][tap] = (errors[l] == 0);
      #1000 move = 1'b1;
      #1000 move = 1'b0;
    end

    for (int l = 0; l < 8; l++) begin
      string text;
      int    start;
      text  = "";
      start = -1;
      for (int tap = 0; tap <= 128; tap++) begin
        bit ok;
        ok = (tap < 128) && clean[l][tap];
        if (ok && start < 0) start = tap;
        if (!ok && start >= 0) begin
          text  = {text, $sformatf(" %0d..%0d", start, tap - 1)};
          start = -1;
        end
      end
      $display("EYE lane %0d:%s", l, text);
    end

    // +error_tap=<n>: the taps back to n, one bit error inside a count
    if ($value$plusargs("error_tap=%d", error_tap)) begin
      loadn = 1'b0;
      #1000 loadn = 1'b1;
      for (int t = 0; t < error_tap; t++) begin
        #1000 move = 1'b1;
        #1000 move = 1'b0;
      end
      repeat (SETTLE_WORDS) @(posedge sclk);
      fork
        count_errors(COUNT_WORDS);
        begin
          #(COUNT_WORDS * 3000.0);
          far.inject_bit_error(5, $realtime);
        end
      join
      $display("ERRORS %0d %0d %0d %0d %0d %0d %0d %0d", errors[0], errors[1], errors[2], errors[3],
               errors[4], errors[5], errors[6], errors[7]);
    end

    $display("EYE SCAN DONE");
    $finish;
  end

  initial begin
    #20000000000;
    $display("EYE SCAN TIME-OUT");
    $finish;
  end

endmodule
