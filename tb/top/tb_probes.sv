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
    if (rst_n && reg_req) core_requests++;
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
  input logic        st_bypass,
  input logic [15:0] st_delay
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
    branch_delay[branch & 3]  = st_delay;
  end

endmodule

bind pim_core tb_core_probe core_probe (
  .clk(clk_core), .rst_n(rst_core_n), .present_strobe(present_strobe),
  .present_index(present_index), .present_bits(present_bits), .reg_req(reg_req)
);

bind pim_branch tb_branch_probe branch_probe (
  .clk(clk), .rst_n(rst_n), .fir_in_strobe(fir_in_strobe), .fir_in_index(fir_in_index),
  .err_strobe(err_strobe), .err_index(err_index), .st_bypass(st_bypass), .st_delay(st_delay)
);

// ============================================================================
// lms domain: what reaches it first after a reset in mid-run
// ============================================================================
// Each edge samples the cycle that ends there. Cycle 1 is the first core
// cycle with the lms domain out of reset, and a capture write (u_we) held in
// it is taken by the first lms edge. The bridge crossing raises reg_req in
// the cycle after issue. The release at start-up is not counted.
module tb_lms_release_probe
  import tb_link_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic lms_reset,
  input logic reg_issue,
  input logic capture_we
);

  longint sampled       = 0;
  longint issue_cycle   = -2;
  longint release_cycle = -1;
  bit     request_open  = 1'b0;
  bit     capture_open  = 1'b0;
  logic   lms_reset_q   = 1'b1;
  logic   capture_q     = 1'b0;
  real    edge_ps       = 0.0;
  logic [31:0] release_index;

  always @(posedge clk) begin
    int cycle;
    if (rst_n && reg_issue) issue_cycle = sampled;
    if (rst_n && capture_we && !capture_q) capture_rise_ps = edge_ps;
    if (rst_n && lms_reset_q && !lms_reset && core_index_now > 0) begin
      release_cycle  = sampled;
      request_open   = 1'b1;
      capture_open   = 1'b1;
      lms_release_ps = edge_ps;
      release_index  = core_index_now;
      lms_releases++;
    end
    if (request_open && issue_cycle + 1 >= release_cycle) begin
      cycle = int'(issue_cycle + 1 - release_cycle) + 1;
      if (cycle > lms_request_latest) lms_request_latest = cycle;
      request_open = 1'b0;
      $display("tb: lms reset released at index %0d, first core register request in core cycle %0d",
               release_index, cycle);
    end
    if (capture_open && capture_we) begin
      lms_capture_cycle = int'(sampled - release_cycle) + 1;
      lms_captures++;
      capture_open = 1'b0;
      $display("tb: lms reset released at index %0d, first capture write in core cycle %0d",
               release_index, lms_capture_cycle);
    end
    if (lms_reset) begin
      request_open = 1'b0;
      capture_open = 1'b0;
    end
    lms_reset_q = lms_reset;
    capture_q   = capture_we;
    edge_ps     = $realtime;
    sampled++;
  end

endmodule

`ifndef TB_NETLIST
bind alavus_top tb_lms_release_probe lms_release_probe (
  .clk(clk_core), .rst_n(rst_core_n), .lms_reset(core.u_lms_reset_seen.d),
  .reg_issue(host.crossing.issue), .capture_we(core.u_we)
);
`endif

// ============================================================================
// Estimator: EST_LAMBDA writes and grants
// ============================================================================
module tb_est_probe
  import tb_link_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] index,
  input logic        reg_write,
  input logic [15:0] reg_addr,
  input logic        grant_now,
  input logic [1:0]  grant_branch
);

  always @(posedge clk)
    if (rst_n) begin
      if (reg_write && reg_addr == 16'h0024) begin
        lambda_writes++;
        lambda_write_index = index;
        lambda_write_ps    = longint'($realtime);
      end
      if (grant_now) begin
        grants_seen++;
        grant_seen_index = index;
        $display("tb: estimator grant to branch %0d at index %0d", grant_branch, index);
      end
    end

endmodule

`ifndef TB_NETLIST
bind pim_est_ctrl tb_est_probe est_probe (
  .clk(clk), .rst_n(rst_n), .index(index), .reg_write(reg_write), .reg_addr(reg_addr),
  .grant_now(grant_now), .grant_branch(grant_branch)
);
`endif

// ============================================================================
// Receive group: accepted and taken frames, epochs
// ============================================================================
// The port writes frames of one epoch to its FIFO in rising index order,
// and the core takes them in rising index order. An epoch has one up
// period, unless a link-domain reset cut the first before the core set its
// echo flag. Alignments that keep the epoch are counted for the tests that
// need one.
module tb_group_probe
  import tb_link_pkg::*;
(
  input logic        clk_link,
  input logic        rst_link_n,
  input logic [2:0]  wstate,
  input logic [7:0]  epoch_now,
  input logic        w_commit,
  input logic [21:0] ev_index,
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        take_hit,
  input logic        up_ok,
  input logic [21:0] r_index,
  input logic        aligned_ok,
  input logic        epoch_moved,
  input logic        down_event,
  input logic        echoed
);

  localparam logic [2:0] STATE_UP = 3'd3;

  int          group = -1;
  logic [2:0]  wstate_was = 3'd0;
  bit          up_seen_once = 1'b0;
  logic [7:0]  up_epoch;
  bit          up_cut = 1'b0;
  bit          commit_seen = 1'b0;
  logic [7:0]  commit_epoch;
  logic [21:0] commit_index;
  bit          take_seen = 1'b0;
  logic [21:0] take_index;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == "[") begin
        group = path.substr(i + 1, i + 1).atoi();
        break;
      end
    if (group < 0 || group > 2) $fatal(1, "tb_group_probe: no group number in %s", path);
  end

  always @(posedge clk_link) begin
    if (rst_link_n) begin
      if (wstate == STATE_UP && wstate_was != STATE_UP) begin
        up_entries[group]++;
        up_entered_ps[group] = $realtime;
        if (up_seen_once && epoch_now == up_epoch) begin
          if (up_cut)
            $display("tb: %s second up period in epoch %0d, the first cut by a link-domain reset",
                     group_name(group), epoch_now);
          else
            tb_error($sformatf("%s: second up period in epoch %0d", group_name(group), epoch_now));
        end
        up_seen_once = 1'b1;
        up_epoch     = epoch_now;
        up_cut       = 1'b0;
      end
      if (w_commit) begin
        if (commit_seen && commit_epoch == epoch_now &&
            index22_diff(ev_index, commit_index) <= 0)
          tb_error($sformatf("%s: frame %0d accepted after frame %0d in epoch %0d",
                             group_name(group), ev_index, commit_index, epoch_now));
        commit_seen  = 1'b1;
        commit_epoch = epoch_now;
        commit_index = ev_index;
      end
    end else if (wstate_was == STATE_UP && !echo_flags[group]) begin
      up_cut = 1'b1;
    end
    wstate_was = rst_link_n ? wstate : 3'd0;
  end

  always @(posedge clk_core) begin
    echo_flags[group] = echoed;
    if (!rst_core_n) begin
      take_seen = 1'b0;
    end else begin
      if (take_hit && up_ok) begin
        if (take_seen && index22_diff(r_index, take_index) <= 0)
          tb_error($sformatf("%s: frame %0d taken after frame %0d", group_name(group), r_index,
                             take_index));
        take_seen  = 1'b1;
        take_index = r_index;
      end
      if (aligned_ok && !epoch_moved && !down_event) begin
        if (echoed) epochs_moved[group]++;
        else        epochs_kept[group]++;
      end
    end
  end

endmodule

bind link_rx_group tb_group_probe group_probe (
  .clk_link(clk_link), .rst_link_n(rst_link_n), .wstate(wstate), .epoch_now(epoch_now),
  .w_commit(w_commit), .ev_index(ev_index), .clk_core(clk_core), .rst_core_n(rst_core_n),
  .take_hit(take_hit), .up_ok(up_ok), .r_index(r_index), .aligned_ok(aligned_ok),
  .epoch_moved(epoch_moved), .down_event(down_event), .echoed(echoed)
);

// ============================================================================
// Link subsystem: link-domain resets
// ============================================================================
module tb_links_probe
  import tb_link_pkg::*;
(
  input logic [3:0] link_in_reset
);

  always @(link_in_reset) links_in_reset = link_in_reset;

endmodule

bind link_subsystem tb_links_probe links_probe (.link_in_reset(link_in_reset));

// ============================================================================
// Host bridge: usb domain reset
// ============================================================================
// While the usb domain is in reset the bridge strobes nothing and leaves
// the data bus alone, and the core half of the register crossing issues no
// request. After each release the cycles to the first read strobe are
// reported.
module tb_host_probe
  import tb_link_pkg::*;
(
  input logic clk_usb,
  input logic rst_usb_n,
  input logic usb_rd_n,
  input logic usb_wr_n,
  input logic usb_oe_n,
  input logic usb_d_oe,
  input logic clk_core,
  input logic core_half_rst_n,
  input logic reg_req
);

  int     releases    = 0;
  longint since       = -1;
  bit     strobe_seen = 1'b1;

  always @(rst_usb_n) begin
    if (rst_usb_n) begin
      releases++;
      since       = 0;
      strobe_seen = 1'b0;
    end else if (releases > 0) begin
      usb_resets_mid++;
      $display("tb: usb domain reset at core index %0d", core_index_now);
    end
  end

  always @(posedge clk_usb) begin
    if (releases > 0 && !rst_usb_n && (!usb_rd_n || !usb_wr_n || !usb_oe_n || usb_d_oe))
      tb_error($sformatf("usb port active in reset: RD# %b WR# %b OE# %b drive %b", usb_rd_n,
                         usb_wr_n, usb_oe_n, usb_d_oe));
    if (rst_usb_n && since >= 0) begin
      since++;
      if (!strobe_seen && !usb_rd_n) begin
        strobe_seen = 1'b1;
        if (releases > 1)
          $display("tb: first read strobe %0d usb cycles after the usb reset release", since);
      end
    end
  end

  always @(posedge clk_core)
    if (!core_half_rst_n && reg_req)
      tb_error("core register request while the bridge crossing is in reset");

endmodule

bind host_bridge tb_host_probe host_probe (
  .clk_usb(clk_usb), .rst_usb_n(rst_usb_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n),
  .usb_oe_n(usb_oe_n), .usb_d_oe(usb_d_oe), .clk_core(clk_core),
  .core_half_rst_n(crossing.rst_link_n), .reg_req(reg_req)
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
