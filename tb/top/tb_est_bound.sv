// ----------------------------------------------------------------------------
// tb_est_bound.sv : estimator result delay within the delay line
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

// pim_est has no upper clip on D0 + j - PEAK_TAP, because the clip of D0 to
// DEPTH - WINDOW + PEAK_TAP keeps it at DEPTH - 1 at most. The probe fails
// the test if a result ever asks for more than DEPTH - 1.
module tb_est_bound_probe
  import tb_link_pkg::*;
#(
  parameter int DEPTH  = 1024,
  parameter int WINDOW = 256,
  parameter int DW     = $clog2(DEPTH),
  parameter int JW     = $clog2(WINDOW)
) (
  input logic                clk,
  input logic                rst_n,
  input logic                start_final,
  input logic [DW-1:0]       first,
  input logic [JW-1:0]       jstar,
  input logic signed [DW+1:0] delay_raw
);

  always @(posedge clk)
    if (rst_n && start_final) begin
      $display("tb: estimate window start %0d, peak index %0d, unclipped delay %0d (largest %0d)",
               first, jstar, delay_raw, DEPTH - 1);
      if (int'(delay_raw) > DEPTH - 1)
        tb_error($sformatf("estimator: unclipped delay %0d above DEPTH - 1 = %0d (window start %0d, peak index %0d)",
                           delay_raw, DEPTH - 1, first, jstar));
    end

endmodule

`ifndef TB_NETLIST
bind pim_est tb_est_bound_probe #(.DEPTH(DEPTH), .WINDOW(WINDOW), .DW(DW)) est_bound_probe (
  .clk(clk), .rst_n(rst_n), .start_final(start_final), .first(first_q), .jstar(jstar),
  .delay_raw(delay_raw)
);
`endif
