// ----------------------------------------------------------------------------
// tb_netlist_probe.sv : testbench probes fed from named netlist nets
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

// Synthesis keeps the nets between pim_core's units but drops the presence
// bits, the LMS strobes and the index bits nothing reads. Presence is
// rebuilt from the link interface the core samples. The basis-to-error
// latency is measured where the LMS takes both streams: the capture writes
// of u(n) and r(n) leave the schedule through the same register stage, so
// their distance in core cycles is the latency itself.
// The SDRAM pads are taken from the DQ output register and its drive
// enable, which the netlist keeps, and the branch delays that the relock
// bound adds to from the branches' delay outputs. With REFERENCE set the
// module is bound into the RTL instead, compares what it rebuilds with the
// RTL's own signals, and drives no probe state.
module tb_netlist_probe
  import tb_link_pkg::*;
  import tb_trace_pkg::*;
#(
  parameter bit REFERENCE = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        present_strobe,
  input logic [31:0] present_index,
  input logic [2:0]  rx_frame_valid,
  input logic [2:0]  rx_group_up,
  input logic        reg_req,
  input logic        reg_issue,
  input logic        lms_reset,
  input logic [31:0] sdram_dq_out,
  input logic        sdram_dq_oe,
  input logic [3:0]  st_bypass,
  input logic [3:0][15:0] st_delay,
  input logic        u_we,
  input logic [7:0]  u_waddr,
  input logic        r_we,
  input logic [6:0]  r_waddr,
  input logic [2:0]  ref_present_bits,
  input logic [1:0]  ref_capture_branch
);

  // the u window opens this many samples before the r window
  localparam int HISTORY = 7;

  int mismatches = 0;

  function automatic void fault(input string message);
    mismatches++;
    if (mismatches <= 10) tb_error($sformatf("netlist probe: %s", message));
  endfunction

  // ==========================================================================
  // Presence
  // ==========================================================================
  // pim_core latches the group bits at phase 1 and raises present_strobe
  // for the next cycle: an even sample takes frame valid and group up, the
  // odd one the pair's valid bit and group up.
  logic [2:0] valid_q, up_q, pair_valid;
  logic [2:0] present_bits;

  always @(posedge clk) begin
    valid_q <= rx_frame_valid;
    up_q    <= rx_group_up;
    if (!rst_n)
      pair_valid <= 3'b000;
    else if (present_strobe && !present_index[0])
      pair_valid <= valid_q;
  end

  assign present_bits = present_index[0] ? (pair_valid & up_q) : (valid_q & up_q);

  // ==========================================================================
  // Latency at the LMS capture
  // ==========================================================================
  // Each capture hit raises its write enable for one or two cycles with the
  // window-relative address {bank, rel}. r(n0+i) pairs with u(n0+i), which
  // is u address i + HISTORY of the same bank. Addresses must count up by
  // one from 0 in every window, so a stuck or missing net bit shows.
  longint cycle = 0;
  longint u_cycle [256];
  bit     u_open  [256];
  logic   u_we_q, r_we_q;
  logic [7:0] u_last;
  logic [6:0] r_last;
  longint pairs [4] = '{0, 0, 0, 0};

  initial void'($value$plusargs("latency=%d", latency_expected));

  always @(posedge clk) begin
    logic [7:0] key;
    logic [1:0] branch;
    cycle++;
    u_we_q <= u_we;
    r_we_q <= r_we;
    if (!rst_n) begin
      foreach (u_open[a]) u_open[a] = 1'b0;
    end else begin
      if (u_we && !u_we_q) begin
        if (u_waddr[6:0] != 7'd0 && u_waddr != u_last + 8'd1)
          fault($sformatf("u capture address %h after %h", u_waddr, u_last));
        u_last           = u_waddr;
        u_cycle[u_waddr] = cycle;
        u_open[u_waddr]  = (u_waddr[6:0] >= 7'(HISTORY));
        foreach (u_open[a])
          if (u_open[a] && cycle - u_cycle[a] > latency_expected + 16) begin
            fault($sformatf("u capture at address %h never followed by its r", a));
            u_open[a] = 1'b0;
          end
      end

      if (r_we && !r_we_q) begin
        if (r_waddr[5:0] != 6'd0 && r_waddr != r_last + 7'd1)
          fault($sformatf("r capture address %h after %h", r_waddr, r_last));
        r_last = r_waddr;
        key    = {r_waddr[6], 7'(r_waddr[5:0]) + 7'(HISTORY)};
        branch = present_index[9:8];
        if (REFERENCE && branch !== ref_capture_branch)
          fault($sformatf("capture branch taken as %0d, schedule has %0d", branch,
                          ref_capture_branch));
        if (!u_open[key])
          fault($sformatf("r capture at address %h without its u", r_waddr));
        else if (cycle - u_cycle[key] != latency_expected)
          fault($sformatf("branch %0d: r at address %h %0d cycles after its u, %0d expected",
                          branch, r_waddr, cycle - u_cycle[key], latency_expected));
        else begin
          pairs[branch]++;
          if (!REFERENCE) latency_checked[branch]++;
        end
        u_open[key] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Probes
  // ==========================================================================
  if (!REFERENCE) begin : g_probes
    tb_core_probe core_probe (
      .clk(clk), .rst_n(rst_n), .present_strobe(present_strobe), .present_index(present_index),
      .present_bits(present_bits), .reg_req(reg_req)
    );

    tb_lms_release_probe lms_release_probe (
      .clk(clk), .rst_n(rst_n), .lms_reset(lms_reset), .reg_issue(reg_issue),
      .capture_we(u_we)
    );

    always @(posedge clk) begin
      branch_bypass = st_bypass;
      for (int b = 0; b < 4; b++) branch_delay[b] = st_delay[b];
    end

    always @(sdram_dq_out, sdram_dq_oe) begin
      netlist_dq_out = sdram_dq_out;
      netlist_dq_oe  = sdram_dq_oe;
    end
  end

  // ==========================================================================
  // Comparison with the RTL
  // ==========================================================================
  else begin : g_reference
    longint presence_compared = 0;

    always @(posedge clk)
      if (rst_n && present_strobe) begin
        presence_compared++;
        if (present_bits !== ref_present_bits)
          fault($sformatf("presence at index %0d rebuilt as %b, core has %b", present_index,
                          present_bits, ref_present_bits));
      end

    final
      $display("tb: netlist probe against the RTL: %0d presence samples, latency pairs %0d %0d %0d %0d, %0d mismatches",
               presence_compared, pairs[0], pairs[1], pairs[2], pairs[3], mismatches);
  end

endmodule
