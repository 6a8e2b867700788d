// ----------------------------------------------------------------------------
// tb_probes.sv : probes bound into pim_core and pim_branch
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

// ============================================================================
// Core: sample index, presence, reset and first register request
// ============================================================================
module tb_core_probe
  import tb_link_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        present_strobe,
  input logic [31:0] present_index,
  input logic [2:0]  present_bits,
  input logic        reg_req
);

  longint cycles_since_release = -1;
  bit     first_request_seen   = 1'b0;

  always @(posedge clk) begin
    if (present_strobe && rst_n) begin
      core_index_now = present_index;
      presence_now   = present_bits;
      presence_count++;
    end
    if (rst_n && cycles_since_release >= 0) cycles_since_release++;
    if (rst_n && reg_req && !first_request_seen) begin
      first_request_seen = 1'b1;
      $display("tb: first core register request %0d cycles after core reset release",
               cycles_since_release);
    end
  end

  always @(rst_n) begin
    core_in_reset = !rst_n;
    if (!rst_n) begin
      core_resets++;
      first_request_seen = 1'b0;
    end else begin
      cycles_since_release = 0;
      core_releases++;
    end
  end

endmodule

// ============================================================================
// Branch: basis-to-error latency and bypass
// ============================================================================
// Every FIR input index must come back as an error index exactly
// latency_expected core cycles later.
module tb_branch_probe
  import tb_link_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        fir_in_strobe,
  input logic [31:0] fir_in_index,
  input logic        err_strobe,
  input logic [31:0] err_index,
  input logic        st_bypass
);

  int     branch = -1;
  longint cycle  = 0;
  longint fir_cycle [logic [31:0]];
  longint release_cycle = 0;

  // branch number from the instance path, else registration order
  initial begin
    string path;
    int    open_at;
    path = $sformatf("%m");
    open_at = -1;
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == "[") begin
        open_at = i;
        break;
      end
    if (open_at >= 0) branch = path.substr(open_at + 1, open_at + 1).atoi();
    else branch = branch_probes;
    branch_probes++;
    void'($value$plusargs("latency=%d", latency_expected));
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      fir_cycle.delete();
      release_cycle = cycle;
    end else begin
      if (fir_in_strobe) begin
        if (fir_cycle.exists(fir_in_index))
          tb_error($sformatf("branch %0d: FIR input index %0d twice", branch, fir_in_index));
        fir_cycle[fir_in_index] = cycle;
      end
      if (err_strobe) begin
        if (fir_cycle.exists(err_index)) begin
          if (cycle - fir_cycle[err_index] != latency_expected)
            tb_error($sformatf("branch %0d: index %0d error %0d cycles after the FIR input, %0d expected",
                               branch, err_index, cycle - fir_cycle[err_index], latency_expected));
          latency_checked[branch & 3]++;
          fir_cycle.delete(err_index);
        end else if (cycle - release_cycle > latency_expected + 8) begin
          tb_error($sformatf("branch %0d: error index %0d without a FIR input", branch, err_index));
        end
      end
      begin
        logic [31:0] oldest;
        if (fir_cycle.first(oldest) && cycle - fir_cycle[oldest] > latency_expected + 8) begin
          tb_error($sformatf("branch %0d: FIR input index %0d never reached the error stream",
                             branch, oldest));
          fir_cycle.delete(oldest);
        end
      end
    end
    branch_bypass[branch & 3] = st_bypass;
  end

endmodule

bind pim_core tb_core_probe core_probe (
  .clk(clk_core), .rst_n(rst_core_n), .present_strobe(present_strobe),
  .present_index(present_index), .present_bits(present_bits), .reg_req(reg_req)
);

bind pim_branch tb_branch_probe branch_probe (
  .clk(clk), .rst_n(rst_n), .fir_in_strobe(fir_in_strobe), .fir_in_index(fir_in_index),
  .err_strobe(err_strobe), .err_index(err_index), .st_bypass(st_bypass)
);

// ============================================================================
// Trace: the streams at the units that produce them
// ============================================================================
module tb_trace_core_probe
  import tb_trace_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  datapath_tick,
  input logic [31:0]           datapath_index,
  input logic [2:0][3:0][31:0] stream,
  input logic [3:0]            fir_in_strobe,
  input logic [3:0][31:0]      fir_in_index,
  input logic [3:0][2:0][35:0] fir_in_u,
  input logic [3:0]            res_valid,
  input logic [3:0][31:0]      res_index,
  input logic [3:0][31:0]      res_word
);

  always @(negedge rst_n) clear_record();

  always @(posedge clk)
    if (rst_n) begin
      if (datapath_tick)
        for (int b = 0; b < 4; b++) begin
          record(8 * b,     datapath_index, stream[b / 2][2 * (b % 2)]);
          record(8 * b + 1, datapath_index, stream[b / 2][2 * (b % 2) + 1]);
          record(8 * b + 2, datapath_index, stream[2][b]);
        end
      for (int b = 0; b < 4; b++) begin
        if (fir_in_strobe[b])
          for (int t = 0; t < 3; t++)
            record(8 * b + 3 + t, fir_in_index[b], {fir_in_u[b][t][35:20], fir_in_u[b][t][17:2]});
        if (res_valid[b])
          record(8 * b + 7, res_index[b], res_word[b]);
      end
    end

endmodule

// the estimate as the subtract reads it back for its residual
module tb_trace_estimate_probe
  import tb_trace_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        read_q,
  input logic [31:0] read_index_q,
  input logic [35:0] est_rd
);

  int branch = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == "[") begin
        branch = path.substr(i + 1, i + 1).atoi();
        break;
      end
    if (branch < 0) $fatal(1, "tb_trace_estimate_probe: no branch number in %s", path);
  end

  always @(posedge clk)
    if (rst_n && read_q)
      record(8 * branch + 6, read_index_q, {est_rd[35:20], est_rd[17:2]});

endmodule

`ifndef TB_NETLIST
bind pim_core tb_trace_core_probe trace_probe (
  .clk(clk_core), .rst_n(rst_core_n), .datapath_tick(datapath_tick),
  .datapath_index(datapath_index), .stream(stream), .fir_in_strobe(fir_in_strobe),
  .fir_in_index(fir_in_index), .fir_in_u(fir_in_u), .res_valid(res_valid), .res_index(res_index),
  .res_word(res_word)
);

bind pim_br_residual tb_trace_estimate_probe estimate_probe (
  .clk(clk), .rst_n(rst_n), .read_q(read_q), .read_index_q(read_index_q), .est_rd(est_rd)
);
`endif
