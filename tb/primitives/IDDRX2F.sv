// ----------------------------------------------------------------------------
// IDDRX2F.sv : behavioral ECP5 x2 gearing input DDR register
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q0,
  output Q1,
  output Q2,
  output Q3
);

  // ==========================================================================
  // Capture window
  // ==========================================================================
  // A data edge closer to the sampling edge than the setup or hold time
  // gives a pseudo-random bit from the simulator's seed: 225 ps each side,
  // the 450 ps window of the receive budget. A fixed choice of the old or
  // new value would only move the stream by one bit, so the eye would never
  // close. Override with +iddr_setup_ps=<n> and +iddr_hold_ps=<n>.
  integer setup_ps = 225;
  integer hold_ps  = 225;

  initial begin
    void'($value$plusargs("iddr_setup_ps=%d", setup_ps));
    void'($value$plusargs("iddr_hold_ps=%d", hold_ps));
  end

  real  data_change = -1.0e9;
  real  edge_time   = -1.0e9;
  bit   edge_rising = 1'b0;
  logic sample_p    = 1'b0;
  logic sample_n    = 1'b0;

  function automatic logic captured(input logic value);
    if ($realtime - data_change < setup_ps)
      captured = 1'($urandom);
    else
      captured = value;
  endfunction

  always @(posedge D or negedge D) begin
    data_change = $realtime;
    if ($realtime - edge_time < hold_ps) begin
      if (edge_rising)
        sample_p = 1'($urandom);
      else
        sample_n = 1'($urandom);
    end
  end

  // ==========================================================================
  // Gearing
  // ==========================================================================
  // history holds four consecutive bits, oldest in bit 0. With select set the
  // word window moves one bit later and takes the newest rising-edge sample.
  logic [3:0] history = 4'b0000;
  logic [3:0] word_q  = 4'b0000;
  logic [3:0] data_q  = 4'b0000;
  logic       update  = 1'b0;
  logic       select  = 1'b0;
  logic       slip_state = 1'b0;
  logic       align_s1 = 1'b0;
  logic       align_s2 = 1'b0;
  logic       slip;

  always @(negedge ECLK or posedge RST) begin
    if (RST) begin
      sample_n = 1'b0;
    end else begin
      edge_time   = $realtime;
      edge_rising = 1'b0;
      sample_n    = captured(D);
    end
  end

  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      sample_p   = 1'b0;
      history    = 4'b0000;
      word_q     = 4'b0000;
      update     = 1'b0;
      select     = 1'b0;
      slip_state = 1'b0;
      align_s1   = 1'b0;
      align_s2   = 1'b0;
    end else begin
      if (update)
        word_q = select ? {sample_p, history[3:1]} : history;

      slip     = align_s1 && !align_s2;
      align_s2 = align_s1;
      align_s1 = ALIGNWD;
      if (slip) begin
        select     = ~select;
        if (!slip_state)
          update = ~update;
        slip_state = ~slip_state;
      end else begin
        update = ~update;
      end

      history     = {sample_n, sample_p, history[3:2]};
      edge_time   = $realtime;
      edge_rising = 1'b1;
      sample_p    = captured(D);
    end
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST)
      data_q <= 4'b0000;
    else
      data_q <= word_q;
  end

  assign Q0 = data_q[0];
  assign Q1 = data_q[1];
  assign Q2 = data_q[2];
  assign Q3 = data_q[3];

endmodule
