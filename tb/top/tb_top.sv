// ----------------------------------------------------------------------------
// tb_top.sv : top-level testbench of alavus_top
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_top #(parameter logic [31:0] BUILD_ID = '0);
  import tb_link_pkg::*;
  import tb_trace_pkg::*;
  import tb_bringup_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  int    samples       = 3000;   // run until the core index reaches this
  int    timeout_us    = 2000;   // simulated time limit
  real   ref_ppm       = 0.0;
  int    button_us     = 2;      // reset button release
  int    far_reset_us  = 6;      // far-end reset release
  int    final_present = 256;    // samples at the end with every group present
  int    expect_out_crc = 0;     // header CRC errors expected on OUT
  bit    check_bypass  = 1'b1;
  int    bypass_window = 16;     // samples from a link error to bypass
  logic [3:0] steady_mask = 4'h0;  // branches that never bypass once started
  logic [3:0] relock_mask = 4'h0;  // branches that must bypass and come back alone
  int    relock_lead   = 151;    // relock bound past D + 16, samples
  int    relock_checks = 0;      // relocks the test must measure
  int    kept_needed   = -1;     // group that must realign under a kept epoch
  bit    exact_requests = 1'b0;  // every core command reaches the core exactly once
  int    usb_resets_needed = 0;  // usb domain resets after the first release
  string out_dir       = ".";
  string sdram_corner  = "slow";
  int    trace_keep    = 0;      // samples of recorded streams kept, 0 all

  initial begin
    void'($value$plusargs("samples=%d", samples));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("ref_ppm=%f", ref_ppm));
    void'($value$plusargs("button_us=%d", button_us));
    void'($value$plusargs("far_reset_us=%d", far_reset_us));
    void'($value$plusargs("final_present=%d", final_present));
    void'($value$plusargs("expect_out_crc=%d", expect_out_crc));
    void'($value$plusargs("check_bypass=%d", check_bypass));
    void'($value$plusargs("bypass_window=%d", bypass_window));
    void'($value$plusargs("steady=%h", steady_mask));
    void'($value$plusargs("relock=%h", relock_mask));
    void'($value$plusargs("relock_lead=%d", relock_lead));
    void'($value$plusargs("relock_checks=%d", relock_checks));
    void'($value$plusargs("kept_epoch=%d", kept_needed));
    void'($value$plusargs("exact_requests=%d", exact_requests));
    void'($value$plusargs("usb_resets=%d", usb_resets_needed));
    void'($value$plusargs("out_dir=%s", out_dir));
    void'($value$plusargs("sdram_corner=%s", sdram_corner));
    if ($value$plusargs("trace_keep=%d", trace_keep)) keep_samples = trace_keep;
  end

  // ==========================================================================
  // Board clock and reset button
  // ==========================================================================
  logic ref_clk   = 1'b0;
  logic rst_btn_n = 1'b1;

  // A stop holds the reference low, so PLL A and PLL B lose lock and reset
  // the core, sdram and OUT domains.
  initial begin
    real next;
    next = 0.0;
    forever begin
      if (ref_stop_ns > 0 && !ref_clk) begin
        $display("tb: reference clock stopped at %0t for %0d ns", $time, ref_stop_ns);
        #(ref_stop_ns * 1000.0);
        next = $realtime;
        ref_stop_ns = 0;
      end
      next = next + 1.0e12 / 30.72e6 / 2.0 / (1.0 + ref_ppm * 1.0e-6);
      if (next - $realtime >= 0.5) #(next - $realtime);
      ref_clk = ~ref_clk;
    end
  end

  // pressed just after power-up, so asynchronous resets see an edge
  initial begin
    #100;
    rst_btn_n = 1'b0;
    #(button_us * 1.0e6);
    rst_btn_n = 1'b1;
  end

  // pressed again when the host script asks, at a random instant
  always @(button_request)
    if (button_request > 0) begin
      #($urandom_range(20000));
      rst_btn_n = 1'b0;
      $display("tb: reset button pressed at %0t for %0d core cycles", $time, button_request);
      #(button_request * CORE_PS);
      rst_btn_n = 1'b1;
      button_request = 0;
    end

  // ==========================================================================
  // Device
  // ==========================================================================
  logic        txa_clk, txb_clk, rx_clk, out_clk;
  logic [7:0]  txa_d, txb_d, rx_d, out_d;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  usb_d;
  logic        trig_out;
  logic [3:0]  led;

`ifdef TB_NETLIST
  alavus_top dut (
`else
  alavus_top #(.BUILD_ID(BUILD_ID)) dut (
`endif
    .ref_clk(ref_clk), .rst_btn_n(rst_btn_n),
    .txa_clk(txa_clk), .txa_d(txa_d), .txb_clk(txb_clk), .txb_d(txb_d),
    .rx_clk(rx_clk), .rx_d(rx_d), .out_clk(out_clk), .out_d(out_d),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .usb_clk(usb_clk), .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .trig_in(trigger_pin), .trig_out(trig_out), .led(led)
  );

  // the SDRAM data bus floats high while nobody drives it
  for (genvar i = 0; i < 32; i++) begin : g_dq_pull
    pullup (sdram_dq[i]);
  end

  // ==========================================================================
  // SDRAM with its timing checks
  // ==========================================================================
  // The netlist probe supplies the DQ register and drive enable there.
`ifdef TB_NETLIST
  wire [31:0] fpga_dq    = netlist_dq_out;
  wire        fpga_dq_oe = netlist_dq_oe;
`else
  wire [31:0] fpga_dq    = dut.trace.phy.dq_out_q;
  wire        fpga_dq_oe = dut.trace.phy.dq_oe_q;
`endif

  sdram_board sdram (
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm),
    .fpga_dq(fpga_dq), .fpga_dq_oe(fpga_dq_oe), .sdram_dq(sdram_dq)
  );

  // delays in ps, assumed: clock to pad, board trace, input setup 0.5 ns and
  // hold 0.7 ns, as in the interface budget
  initial begin
    if (sdram_corner == "fast") begin
      sdram.clk_delay         = 1_800;
      sdram.cmd_delay         = 1_400;
      sdram.model.valid_delay = 800;
      sdram.model.hold_delay  = -400;
    end else begin
      sdram.clk_delay         = 4_000;
      sdram.cmd_delay         = 4_400;
      sdram.model.valid_delay = 1_000;
      sdram.model.hold_delay  = -400;
    end
  end

  // ==========================================================================
  // Block reads against the SDRAM model
  // ==========================================================================
  initial forever begin
    wait (block_busy);
    block_mismatches = 0;
    block_checked    = 0;
    foreach (block_words[i]) begin
      logic [31:0] held;
      held = sdram.model.peek(24'(block_start + i));
      if (block_words[i] !== held) begin
        block_mismatches++;
        if (block_mismatches <= 5)
          tb_error($sformatf("block read word %0d at %h: %h, the SDRAM holds %h", i,
                             24'(block_start + i), block_words[i], held));
      end
      block_checked++;
    end
    block_busy = 1'b0;
  end

  // ==========================================================================
  // Recorded streams kept for a netlist run
  // ==========================================================================
  string record_path = "";

`ifdef TB_NETLIST
  initial
    if ($value$plusargs("trace_record=%s", record_path))
      $display("tb: %0d stream words of the RTL run loaded from %s", load_record(record_path),
               record_path);
`else
  initial void'($value$plusargs("trace_record_out=%s", record_path));
`endif

  // The netlist has no trace hierarchy to reach into, so its runs leave out
  // the controls and the write scoreboard below and check the readout alone.
`ifndef TB_NETLIST
  // +trace_bad=flip changes one held word in the SDRAM when the first
  // capture stops, which the readout compare must catch
  string trace_bad = "";

  initial begin
    void'($value$plusargs("trace_bad=%s", trace_bad));
    bad_lag = trace_bad == "lag";
  end

  always @(dut.trace.unit.capture.state)
    if (trace_bad == "flip" && dut.trace.unit.capture.state == 3'd6) begin
      sdram.model.poke(24'd5, sdram.model.peek(24'd5) ^ 32'h0000_0100);
      $display("tb: bad input, SDRAM word 5 flipped");
      trace_bad = "";
    end

  // The host can hold off every write burst, as an SDRAM too slow for the
  // capture would, to overflow the trace FIFO. The stall is forced on the
  // controller's own grant, because wr_ack is only the writer's copy of it
  // and a forced wr_ack let the controller run bursts of stale words.
  always @(write_stall)
    if (write_stall) force dut.trace.unit.ctrl.take_write = 1'b0;
    else release dut.trace.unit.ctrl.take_write;

  // ==========================================================================
  // Trace: capture state for the host script
  // ==========================================================================
  always @(posedge dut.clk_core) begin
    if (dut.trace.unit.capture.reg_req && dut.trace.unit.capture.reg_we &&
        dut.trace.unit.capture.reg_addr == 4'h0) begin
      ctrl_writes++;
      ctrl_state = int'(dut.trace.unit.capture.state);
      ctrl_at_ps = longint'($realtime);
    end
    if (dut.trace.unit.capture.take_sample && dut.trace.unit.capture.state == 3'd3)
      post_take_ps = longint'($realtime);
    #1;
    capture_state = int'(dut.trace.unit.capture.state);
    post_left_now = int'(dut.trace.unit.capture.post_left);
  end

  // ==========================================================================
  // Trace: pin trigger at a chosen sample and the SDRAM write scoreboard
  // ==========================================================================
  // The pin rises right after the capture has taken sample pin_slot - 1, so
  // its synchronized edge is pending when sample pin_slot is taken.
  always @(posedge dut.clk_core)
    if (pin_slot >= 0 && dut.trace.unit.capture.take_sample &&
        dut.trace.unit.capture.samples == 32'(pin_slot - 1)) begin
      #1;
      trigger_pin = 1'b1;
      pin_slot    = -1;
    end

  // Every word the controller writes is compared with the recorded stream
  // it must come from, at the address it must go to, until a FIFO overflow
  // makes the layout unknown.
  int          score_streams;
  int          score_select [10];
  logic [31:0] score_first_index;
  logic [23:0] score_mask;
  longint      score_count;
  bit          score_armed = 1'b0;

  always @(posedge dut.trace.unit.writer.capturing) begin
    score_armed    = 1'b1;
    scoring        = 1'b0;
    overflow_words = -1;
  end

  // A reset of the crossing ends the capture, and the controller may still
  // finish its burst with stale words, which are not scored.
  always @(negedge dut.trace.unit.capture_sd_n)
    if (scoring) begin
      scoring = 1'b0;
      $display("tb: trace capture reset, scoreboard stopped after %0d words", score_count);
    end

  // The memory test writes its own patterns once it owns the controller.
  always @(posedge dut.trace.unit.test_own)
    if (scoring) begin
      scoring = 1'b0;
      $display("tb: memory test owns the SDRAM, scoreboard stopped after %0d words", score_count);
    end

  int trace_fifo_peak = 0;

  always @(posedge dut.clk_core)
    if (scoring && int'(dut.trace.unit.trace_w_level) > trace_fifo_peak)
      trace_fifo_peak = int'(dut.trace.unit.trace_w_level);

  // every word the controller pulls for the trace belongs to a writer burst
  int stray_pulls = 0;

  always @(posedge dut.trace.unit.ctrl.clk)
    if (scoring && dut.trace.unit.ctrl.wr_pull && !dut.trace.unit.ctrl.test_own &&
        !dut.trace.unit.writer.burst_active) begin
      stray_pulls++;
      if (stray_pulls <= 3)
        tb_error($sformatf("SDRAM write word %0d pulled outside every writer burst", score_count));
    end

  always @(posedge dut.trace.unit.capture.overflow)
    overflow_words = int'(dut.trace.unit.capture.word_count);

  always @(sdram.model.write_count) begin
    if (score_armed) begin
      score_armed       = 1'b0;
      scoring           = 1'b1;
      score_count       = 0;
      score_streams     = int'(dut.trace.unit.capture.run_streams);
      score_first_index = dut.trace.unit.capture.first_index;
      score_mask        = 24'((32'd1 << dut.trace.unit.capture.size_run) - 1);
      for (int i = 0; i < 10; i++)
        score_select[i] = int'(dut.trace.unit.capture.select_run[i]);
      scored_first = longint'($time);
    end
    if (scoring && dut.trace.unit.capture.lost != 0) begin
      scoring = 1'b0;
      $display("tb: trace FIFO overflow, scoreboard stopped after %0d words", score_count);
    end
    if (scoring) begin
      logic [31:0] want, index;
      int          source;
      source = score_select[int'(score_count % score_streams)];
      index  = score_first_index + 32'(score_count / score_streams);
      if (!expected_word(source, index, want)) begin
        scored_errors++;
        tb_error($sformatf("SDRAM write %0d: no recorded %s at index %0d", score_count,
                           source_name(source), index - 32'(source_lag(source))));
      end else if (sdram.model.write_data !== want) begin
        scored_errors++;
        if (scored_errors <= 10)
          tb_error($sformatf("SDRAM write %0d: %h, expected %h (%s, trace index %0d)", score_count,
                             sdram.model.write_data, want, source_name(source), index));
      end
      if (sdram.model.write_address !== (24'(score_count) & score_mask)) begin
        scored_errors++;
        if (scored_errors <= 10)
          tb_error($sformatf("SDRAM write %0d at %h, expected %h", score_count,
                             sdram.model.write_address, 24'(score_count) & score_mask));
      end
      score_count++;
      scored_words++;
      scored_last = longint'($time);
    end
  end
`endif

  // ==========================================================================
  // Far end
  // ==========================================================================
  logic   far_rst_n = 1'b0;
  int     segment   = 0;
  int     out_idles;
  frame_t out_idle_frame;
  logic   out_aligned;
  logic [31:0] out_core_index;
  logic   gaps_allowed = 1'b0;

  initial if ($test$plusargs("out_gaps")) gaps_allowed = 1'b1;

  initial begin
    #(far_reset_us * 1.0e6);
    far_rst_n = 1'b1;
  end

  far_tx #(.GROUP(GROUP_TXA)) txa (
    .rst_n(far_rst_n), .core_index(core_index_now), .partner_idles(out_idles),
    .partner_frame(out_idle_frame), .partner_aligned(out_aligned), .lane_clk(txa_clk),
    .lane_d(txa_d)
  );

  far_tx #(.GROUP(GROUP_TXB)) txb (
    .rst_n(far_rst_n), .core_index(core_index_now), .partner_idles(out_idles),
    .partner_frame(out_idle_frame), .partner_aligned(out_aligned), .lane_clk(txb_clk),
    .lane_d(txb_d)
  );

  far_tx #(.GROUP(GROUP_RX)) rx (
    .rst_n(far_rst_n), .core_index(core_index_now), .partner_idles(out_idles),
    .partner_frame(out_idle_frame), .partner_aligned(out_aligned), .lane_clk(rx_clk),
    .lane_d(rx_d)
  );

  far_rx out (
    .rst_n(far_rst_n), .out_clk(out_clk), .out_d(out_d), .segment(segment),
    .gaps_allowed(gaps_allowed), .idle_count(out_idles), .idle_frame_q(out_idle_frame),
    .aligned(out_aligned), .core_index_latest(out_core_index)
  );

  // ==========================================================================
  // Host
  // ==========================================================================
  logic host_enable = 1'b0;
  logic host_done;

  initial begin
    #(far_reset_us * 1.0e6);
    host_enable = 1'b1;
  end

  // +define+TB_PIPE takes the host's bytes from a socket instead of a script
`ifdef TB_PIPE
  ft245_pipe host (
`else
  ft245_host host (
`endif
    .enable(host_enable), .core_index(core_index_now), .segment(segment),
    .usb_clk(usb_clk), .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .done(host_done)
  );

  // ==========================================================================
  // Segments and presence
  // ==========================================================================
  // A core reset restarts the sample index, so everything after its release
  // goes to its own folder seg<k> and is checked against the model alone.
  int fd_presence = 0;
  int present_run = 0;

  function automatic string segment_dir();
    return (segment == 0) ? out_dir : $sformatf("%s/seg%0d", out_dir, segment);
  endfunction

  function automatic void open_presence();
    if (fd_presence != 0) $fclose(fd_presence);
    fd_presence = $fopen({segment_dir(), "/presence.txt"}, "w");
    if (fd_presence == 0) $fatal(1, "tb: cannot write %s/presence.txt", segment_dir());
  endfunction

  initial begin
    #1;
    open_presence();
  end

  always @(core_releases) begin
    if (core_releases > 1) begin
      void'($system($sformatf("mkdir -p %s/seg%0d", out_dir, segment + 1)));
      segment = segment + 1;
      gaps_allowed = 1'b1;
      open_presence();
      $display("tb: core reset released at %0t, output segment %0d", $time, segment);
    end
  end

  always @(presence_count) begin
    $fdisplay(fd_presence, "%0d %0d %0d %0d", core_index_now, presence_now[0], presence_now[1],
              presence_now[2]);
    present_run = (presence_now == 3'b111) ? present_run + 1 : 0;
    track_link_resets();
    check_bypass_entry();
    track_bypass();
    track_outages();
  end

  // ==========================================================================
  // Bypass after an injected link error
  // ==========================================================================
  // The branches of a group must be in bypass within 16 samples of the
  // sample at which the far end put the error on the wire, or at which the
  // host's write put the group's link domain into reset.
  function automatic void check_bypass_entry();
    logic [3:0] needed [3] = '{4'b0011, 4'b1100, 4'b1111};
    for (int g = 0; g < 3; g++) begin
      bit          pending;
      logic [31:0] at;
      case (g)
        0: begin pending = txa.error_pending; at = txa.error_index; end
        1: begin pending = txb.error_pending; at = txb.error_index; end
        default: begin pending = rx.error_pending; at = rx.error_index; end
      endcase
      if (!pending && link_reset_pending[g]) begin
        pending = 1'b1;
        at      = link_reset_index[g];
      end
      if (!pending || !check_bypass) continue;
      if ((branch_bypass & needed[g]) == needed[g] && presence_now[g] == 1'b0) begin
        $display("tb: %s error at index %0d, branches %b in bypass at %0d", group_name(g), at,
                 needed[g], core_index_now);
        clear_pending(g);
      end else if (core_index_now > at + bypass_window) begin
        tb_error($sformatf("%s error at index %0d: branches %b not in bypass by index %0d (bypass %b, present %b)",
                           group_name(g), at, needed[g], core_index_now, branch_bypass,
                           presence_now));
        clear_pending(g);
      end
    end
  endfunction

  function automatic void clear_pending(input int g);
    link_reset_pending[g] = 1'b0;
    case (g)
      0: txa.error_pending = 1'b0;
      1: txb.error_pending = 1'b0;
      default: rx.error_pending = 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Residual during a transmit outage
  // ==========================================================================
  // +tx_outages=<a>,<b> needs a TXA and b TXB outages after the group was
  // first up. Each outage is a run of indices with the group absent and RX
  // present. At every such index the OUT residual of the group's two
  // branches must be the receive sample from the stimulus file, which the
  // far end sent, and every index of the outage must be checked.
  typedef struct {
    logic [31:0] from;
    logic [31:0] upto;       // first index with the group present again
    bit          ended;
    int          checked;
    int          nonzero;    // checked words whose receive sample is not 0
    int          mismatches;
  } outage_t;

  int          outages_needed [2] = '{-1, -1};
  bit          tx_was_up      [2] = '{0, 0};
  outage_t     outages        [2][$];
  logic [2:0]  presence_at    [logic [31:0]];

  initial begin
    string text;
    if ($value$plusargs("tx_outages=%s", text) &&
        $sscanf(text, "%d,%d", outages_needed[0], outages_needed[1]) != 2)
      $fatal(1, "tb: +tx_outages needs two counts, TXA and TXB");
  end

  function automatic void track_outages();
    if (outages_needed[0] < 0 || core_releases > 1) return;
    presence_at[core_index_now] = presence_now;
    for (int g = 0; g < 2; g++) begin
      int last;
      last = outages[g].size() - 1;
      if (presence_now[g]) begin
        if (last >= 0 && !outages[g][last].ended) begin
          outages[g][last].upto  = core_index_now;
          outages[g][last].ended = 1'b1;
          $display("tb: %s outage from index %0d to %0d", group_name(g), outages[g][last].from,
                   core_index_now - 1);
        end
        tx_was_up[g] = 1'b1;
      end else if (tx_was_up[g] && (last < 0 || outages[g][last].ended)) begin
        outages[g].push_back('{from: core_index_now, upto: 32'h0, ended: 1'b0, checked: 0,
                               nonzero: 0, mismatches: 0});
      end
      if (!presence_now[g] && tx_was_up[g] && !presence_now[GROUP_RX])
        tb_error($sformatf("RX absent at index %0d in the %s outage, the test needs RX up",
                           core_index_now, group_name(g)));
    end
  endfunction

  function automatic int outage_of(input int g, input logic [31:0] index);
    foreach (outages[g][i])
      if (index >= outages[g][i].from && (!outages[g][i].ended || index < outages[g][i].upto))
        return i;
    return -1;
  endfunction

  function automatic void check_outage_words(input logic [31:0] index, input frame_t frame);
    if (outages_needed[0] < 0 || core_releases > 1) return;
    for (int k = 0; k < 2; k++) begin
      logic [31:0] n;
      n = index + 32'(k);
      if (!presence_at.exists(n)) continue;
      for (int g = 0; g < 2; g++) begin
        int o;
        if (presence_at[n][g]) continue;
        o = outage_of(g, n);
        if (o < 0) continue;
        for (int b = 2 * g; b < 2 * g + 2; b++) begin
          logic [31:0] got, want;
          got  = frame[1 + 4 * k + b];
          want = presence_at[n][GROUP_RX] ? rx.stream_word(n, b) : 32'h0;
          outages[g][o].checked++;
          if (want != 32'h0) outages[g][o].nonzero++;
          if (got !== want) begin
            outages[g][o].mismatches++;
            if (outages[g][o].mismatches <= 4)
              tb_error($sformatf("branch %0d index %0d in the %s outage: residual %08x, expected the receive sample %08x",
                                 b, n, group_name(g), got, want));
          end
        end
      end
    end
  endfunction

  always @(out.data_seen) check_outage_words(out.data_index_q, out.data_frame_q);

  function automatic void check_outages();
    int total, mismatches;
    if (outages_needed[0] < 0) return;
    total      = 0;
    mismatches = 0;
    for (int g = 0; g < 2; g++) begin
      foreach (outages[g][i]) begin
        int length;
        length = outages[g][i].ended ? int'(outages[g][i].upto - outages[g][i].from)
                                     : int'(core_index_now - outages[g][i].from) + 1;
        total      += outages[g][i].checked;
        mismatches += outages[g][i].mismatches;
        $display("tb: %s outage at index %0d, %0d samples: %0d residual words of branches %0d and %0d checked against the receive sample, %0d of them non-zero, %0d mismatching",
                 group_name(g), outages[g][i].from, length, outages[g][i].checked, 2 * g, 2 * g + 1,
                 outages[g][i].nonzero, outages[g][i].mismatches);
        if (outages[g][i].mismatches > 0)
          tb_error($sformatf("%s outage at index %0d: %0d residual words differ from the receive sample",
                             group_name(g), outages[g][i].from, outages[g][i].mismatches));
        if (!outages[g][i].ended)
          tb_error($sformatf("%s outage at index %0d: group still absent at the end", group_name(g),
                             outages[g][i].from));
        if (outages[g][i].checked != 2 * length)
          tb_error($sformatf("%s outage at index %0d: %0d residual words checked, %0d expected",
                             group_name(g), outages[g][i].from, outages[g][i].checked, 2 * length));
        if (outages[g][i].nonzero == 0)
          tb_error($sformatf("%s outage at index %0d: no non-zero receive sample checked",
                             group_name(g), outages[g][i].from));
      end
      if (outages[g].size() != outages_needed[g])
        tb_error($sformatf("%0d %s outages, the test needs %0d", outages[g].size(), group_name(g),
                           outages_needed[g]));
    end
    $display("tb: outage residual words checked %0d, mismatching %0d", total, mismatches);
    if (total == 0) tb_error("no outage residual word checked");
  endfunction

  // ==========================================================================
  // Bypass episodes
  // ==========================================================================
  // Each branch's bypass intervals after it first left bypass, in core
  // sample indices. A steady branch must never return to bypass. A relock
  // branch must cover each clock stop on its transmit group with one
  // interval, from at most bypass_window samples after the stop until the
  // clock runs again, and leave bypass without the host.
  typedef struct {
    logic [31:0] from;
    logic [31:0] upto;
  } episode_t;

  bit          started    [4] = '{0, 0, 0, 0};
  bit          in_episode [4] = '{0, 0, 0, 0};
  bit          episode_absent [4] = '{0, 0, 0, 0};
  logic [31:0] episode_from [4];
  episode_t    episodes [4][$];

  function automatic void track_bypass();
    if (core_releases > 1) return;
    for (int b = 0; b < 4; b++) begin
      if (!started[b]) begin
        started[b] = !branch_bypass[b];
        continue;
      end
      if (branch_bypass[b] && !in_episode[b]) begin
        in_episode[b]     = 1'b1;
        episode_absent[b] = 1'b0;
        episode_from[b]   = core_index_now;
        $display("tb: branch %0d enters bypass at index %0d", b, core_index_now);
        if (steady_mask[b])
          tb_error($sformatf("branch %0d: bypass at index %0d, never allowed in this test", b,
                             core_index_now));
      end else if (!branch_bypass[b] && in_episode[b]) begin
        in_episode[b] = 1'b0;
        episodes[b].push_back('{from: episode_from[b], upto: core_index_now});
        $display("tb: branch %0d leaves bypass at index %0d", b, core_index_now);
        if (episode_absent[b]) check_relock_time(b);
      end
      if (in_episode[b] && !(presence_now[(b < 2) ? 0 : 1] && presence_now[2]))
        episode_absent[b] = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Relock time
  // ==========================================================================
  // A bypass episode in which the branch lost its samples must end within
  // the relock bound of the specification, counted from the latest
  // disturbance of a group the branch uses: an injected error, the end of a
  // clock stop or stall, or the end of a link-domain reset. After OUT the
  // far end hears nothing until OUT has trained, one more restart and
  // burst; a group that stayed up through an outage of L samples shorter
  // than the silence period catches up in (L + relock_lead) / 4 instead of
  // the lead.
  localparam int SILENCE_SAMPLES = 1639;
  localparam int OUT_TRAINING    = 113;

  logic [3:0]  link_reset_was = 4'h0;
  bit          reset_end_seen  [4] = '{0, 0, 0, 0};
  logic [31:0] reset_end_index [4];
  int          reset_length    [4] = '{0, 0, 0, 0};
  logic [31:0] reset_from      [4];
  int          relocks_checked = 0;
  int          relock_worst    = 0;
  int          relock_case_worst  = 0;       // since the sweep's case began
  int          relock_case_margin = 1 << 30;

  function automatic void track_link_resets();
    for (int g = 0; g < 4; g++) begin
      if (links_in_reset[g] && !link_reset_was[g])
        reset_from[g] = core_index_now;
      if (!links_in_reset[g] && link_reset_was[g]) begin
        reset_end_seen[g]  = 1'b1;
        reset_end_index[g] = core_index_now;
        reset_length[g]    = int'(core_index_now - reset_from[g]);
      end
      link_reset_was[g] = links_in_reset[g];
    end
  endfunction

  function automatic void check_relock_time(input int b);
    logic [31:0] leave, latest;
    bit          found;
    int          group, outage, limit, elapsed;
    string       what;
    leave = core_index_now;
    found = 1'b0;
    latest = 32'h0;
    group = -1;
    outage = 0;
    for (int g = 0; g < 4; g++) begin
      logic [31:0] events [$];
      int          lengths [$];
      string       kinds [$];
      if (g < 2 && g != ((b < 2) ? 0 : 1)) continue;
      case (g)
        0: events = txa.settle_list;
        1: events = txb.settle_list;
        2: events = rx.settle_list;
        default: begin events = out.settle_list; lengths = out.settle_outage; end
      endcase
      while (lengths.size() < events.size()) lengths.push_back(0);
      while (kinds.size() < events.size()) kinds.push_back("far-end event");
      if (reset_end_seen[g]) begin
        events.push_back(reset_end_index[g]);
        lengths.push_back(reset_length[g]);
        kinds.push_back("link reset end");
      end
      if (lt_end_seen[g]) begin
        events.push_back(lt_end_index[g]);
        lengths.push_back(lt_length[g]);
        kinds.push_back("test mode end");
      end
      foreach (events[i]) begin
        if (events[i] > leave) continue;
        if (!found || events[i] >= latest) begin
          found  = 1'b1;
          latest = events[i];
          group  = g;
          outage = lengths[i];
          what   = kinds[i];
        end
      end
    end
    if (!found) begin
      tb_error($sformatf("branch %0d: samples lost in the bypass that ended at %0d with no link event before it",
                         b, leave));
      return;
    end
    limit = int'(branch_delay[b]) + 16 + relock_lead;
    if (group == GROUP_OUT) begin
      int catch_up;
      limit = limit + OUT_TRAINING;
      catch_up = int'(branch_delay[b]) + 16 + relock_lead - 33 + (outage + relock_lead + 3) / 4;
      if (outage < SILENCE_SAMPLES && catch_up > limit)
        limit = catch_up;
    end
    elapsed = int'(leave - latest);
    relocks_checked++;
    if (elapsed - int'(branch_delay[b]) - 16 > relock_worst)
      relock_worst = elapsed - int'(branch_delay[b]) - 16;
    if (elapsed - int'(branch_delay[b]) - 16 > relock_case_worst)
      relock_case_worst = elapsed - int'(branch_delay[b]) - 16;
    if (limit - elapsed < relock_case_margin)
      relock_case_margin = limit - elapsed;
    $display("tb: branch %0d relock %0d samples after the %s %s at %0d (D %0d, bound %0d)", b,
             elapsed, group_name(group), what, latest, branch_delay[b], limit);
    if (elapsed > limit)
      tb_error($sformatf("branch %0d: left bypass %0d samples after the %s %s at %0d, bound %0d",
                         b, elapsed, group_name(group), what, latest, limit));
  endfunction

  function automatic void check_relock();
    for (int b = 0; b < 4; b++) begin
      logic [31:0] stop_at;
      int          stop_samples, stops;
      bit          covered;
      if (!relock_mask[b]) continue;
      stop_at      = (b < 2) ? txa.stop_index   : txb.stop_index;
      stop_samples = (b < 2) ? txa.stop_samples : txb.stop_samples;
      stops        = (b < 2) ? txa.stat_stops   : txb.stat_stops;
      if (!started[b]) tb_error($sformatf("branch %0d never left bypass", b));
      if (in_episode[b])
        tb_error($sformatf("branch %0d still in bypass at the end (since index %0d)", b,
                           episode_from[b]));
      if (episodes[b].size() == 0) tb_error($sformatf("branch %0d never relocked", b));
      if (stops == 0) continue;
      covered = 1'b0;
      foreach (episodes[b][i])
        if (episodes[b][i].from <= stop_at + bypass_window &&
            episodes[b][i].upto >= stop_at + stop_samples)
          covered = 1'b1;
      if (!covered)
        tb_error($sformatf("branch %0d: no bypass from index %0d to the clock restart at %0d",
                           b, stop_at + bypass_window, stop_at + stop_samples));
    end
  endfunction

`ifndef TB_NETLIST
  // ==========================================================================
  // Link-domain resets swept around a port reaching up
  // ==========================================================================
  // Each case resets the anchor group's link domain to start a relock, then
  // resets the target group's link domain half a core cycle after core edge
  // k, where edge 0 is the first core edge after the anchor port reaches up.
  // Offsets from the last down to 0 wait for the up itself. Negative
  // offsets come before it, so their up is predicted from a far-end frame a
  // few frames before the end of its burst (the first idle frame after the
  // burst carries the echo) and the lead measured in the earlier cases.
  //
  // The core samples the port's reached flag through two flops and stops
  // looking at the first core edge after a link-domain reset, so a reset on
  // the anchor from edge 2 on must leave the echo flag set. A reset on
  // another group must leave it set after the relock.
  localparam int  SWEEP_TRIGGER      = 3;    // training frames still to come
  localparam int  SWEEP_KEEPS        = 2;    // first offset that must keep the flag
  localparam real SWEEP_TOLERANCE_PS = CORE_PS / 4.0;

  real   last_core_edge_ps = 0.0;
  bit    sweep_bad_lead    = 1'b0;

  // Planted faults: +reached_low=<group> holds that port's reached flag low,
  // +sweep_bad_lead predicts every up 10 ns late.
  initial begin
    string group;
    sweep_bad_lead = $test$plusargs("sweep_bad_lead");
    if ($value$plusargs("reached_low=%s", group)) begin
      if (group_index(group) < 0 || group_index(group) > GROUP_RX)
        $fatal(1, "tb: +reached_low needs TXA, TXB or RX");
      plant_reached_low(group_index(group));
    end
  end

  always @(posedge dut.clk_core) last_core_edge_ps = $realtime;

  function automatic int far_burst_left(input int g);
    case (g)
      GROUP_TXA: return txa.burst_left;
      GROUP_TXB: return txb.burst_left;
      default:   return rx.burst_left;
    endcase
  endfunction

  task automatic wait_burst_left(input int g, input int left);
    do
      case (g)
        GROUP_TXA: @(txa.burst_left);
        GROUP_TXB: @(txb.burst_left);
        default:   @(rx.burst_left);
      endcase
    while (far_burst_left(g) != left);
  endtask

  // held low as RESET_CTRL would hold it; the branch check expects bypass
  task automatic link_reset_pulse(input int g, input int cycles);
    if (g < 3) begin
      link_reset_pending[g] = 1'b1;
      link_reset_index[g]   = core_index_now;
    end
    case (g)
      GROUP_TXA: force dut.rst_txa_n_async = 1'b0;
      GROUP_TXB: force dut.rst_txb_n_async = 1'b0;
      GROUP_RX:  force dut.rst_rx_n_async  = 1'b0;
      default:   force dut.rst_out_n_async = 1'b0;
    endcase
    #(cycles * CORE_PS);
    case (g)
      GROUP_TXA: release dut.rst_txa_n_async;
      GROUP_TXB: release dut.rst_txb_n_async;
      GROUP_RX:  release dut.rst_rx_n_async;
      default:   release dut.rst_out_n_async;
    endcase
  endtask

  task automatic plant_reached_low(input int g);
    $display("tb: bad input, %s reached flag held low", group_name(g));
    case (g)
      GROUP_TXA: force dut.links.rx_group[0].port.group.reached_link = 1'b0;
      GROUP_TXB: force dut.links.rx_group[1].port.group.reached_link = 1'b0;
      default:   force dut.links.rx_group[2].port.group.reached_link = 1'b0;
    endcase
  endtask

  // a relock that never comes ends the run at its time-out
  task automatic wait_relocked();
    while (branch_bypass != 4'h0 || presence_now != 3'b111) @(presence_count);
  endtask

  task automatic run_sweep();
    string target, anchor;
    real   lead_ps, lead_min, lead_max, predict_worst;
    int    cases, lost, leads;
    target        = group_name(sweep_target);
    anchor        = group_name(sweep_anchor);
    lead_ps       = -1.0;
    lead_min      = 1.0e9;
    lead_max      = 0.0;
    predict_worst = 0.0;
    cases         = 0;
    lost          = 0;
    leads         = 0;
    $display("tb: sweep of %s link-domain resets around the %s port reaching up, offsets %0d to %0d",
             target, anchor, sweep_last, sweep_first);
    wait_relocked();

    for (int k = sweep_last; k >= sweep_first; k--) begin
      int    ups, kept, moved;
      real   trigger_ps, up_ps, reset_ps;
      bit    up_before, flag;
      string how, up_text, flag_text, align_text;

      // relock of the anchor group, and the far end's frame before the echo
      ups = up_entries[sweep_anchor];
      fork link_reset_pulse(sweep_anchor, sweep_cycles); join_none
      wait_burst_left(sweep_anchor, SWEEP_TRIGGER);
      trigger_ps = $realtime;

      // Up as seen, then edge k counted from the first core edge after it;
      // or up as predicted, and edge k found among the edges before it.
      if (k >= 0) begin
        int edges;
        while (up_entries[sweep_anchor] == ups) #1000;
        up_ps = up_entered_ps[sweep_anchor];
        if (leads > 0) begin
          real miss;
          miss = up_ps - trigger_ps - lead_ps;
          if (miss < 0.0) miss = -miss;
          if (miss > predict_worst) predict_worst = miss;
        end
        lead_ps  = up_ps - trigger_ps;
        lead_min = (lead_ps < lead_min) ? lead_ps : lead_min;
        lead_max = (lead_ps > lead_max) ? lead_ps : lead_max;
        if (sweep_bad_lead) lead_ps = lead_ps + 10000.0;
        leads++;
        how   = "seen";
        edges = (last_core_edge_ps > up_ps) ? 1 : 0;
        while (edges < k + 1) begin
          @(posedge dut.clk_core);
          edges++;
        end
      end else begin
        int ahead;
        if (leads == 0) begin
          $display("tb: sweep stopped, negative offsets need an earlier case at offset 0 or above");
          break;
        end
        up_ps = trigger_ps + lead_ps;
        how   = "predicted";
        do begin
          @(posedge dut.clk_core);
          ahead = int'($floor((up_ps - $realtime) / CORE_PS)) + 1;
        end while (ahead > -k);
        if (ahead != -k) begin
          $display("tb: sweep stopped, offset %0d is already past at the trigger", k);
          break;
        end
      end
      reset_ps = $realtime + CORE_PS / 2.0;
      #(CORE_PS / 2.0);
      up_before = (up_entries[sweep_anchor] != ups);
      kept      = epochs_kept[sweep_anchor];
      moved     = epochs_moved[sweep_anchor];
      relock_case_worst  = 0;
      relock_case_margin = 1 << 30;
      fork link_reset_pulse(sweep_target, sweep_cycles); join_none

      // The echo flag once the anchor's core side has stopped, or after the
      // relock when the reset is on another group and cannot stop it.
      if (sweep_target == sweep_anchor) begin
        repeat (16) @(posedge dut.clk_core);
        flag = echo_flags[sweep_anchor];
        wait_relocked();
        if (up_before && !flag) lost++;
        if (k >= SWEEP_KEEPS && !(flag && epochs_moved[sweep_anchor] != moved))
          tb_error($sformatf("sweep: %s reset at offset %0d lost the echo flag", target, k));
      end else begin
        wait_relocked();
        flag = echo_flags[sweep_anchor];
        if (!flag) begin
          lost++;
          tb_error($sformatf("sweep: %s echo flag clear after the %s reset at offset %0d", anchor,
                             target, k));
        end
      end
      cases++;
      repeat (2) @(presence_count);

      up_text    = up_before ? "reached" : "not reached";
      flag_text  = flag ? "set" : "clear";
      align_text = (epochs_kept[sweep_anchor] != kept)   ? "kept the epoch" :
                   (epochs_moved[sweep_anchor] != moved) ? "moved the epoch" : "none";
      $display("tb: sweep %s reset, offset %0d: %.2f ns after the %s up, up %s, echo flag %s, next alignment %s, worst D + %0d, margin %0d samples",
               target, k, (reset_ps - up_ps) / 1000.0, how, up_text, flag_text, align_text,
               relock_case_worst, relock_case_margin);
      repeat (4) @(presence_count);
    end

    $display("tb: sweep %0d cases, echo flag lost in %0d, far-end lead %.2f to %.2f ns, prediction off by %.2f ns at most",
             cases, lost, lead_min / 1000.0, lead_max / 1000.0, predict_worst / 1000.0);
    if (cases != sweep_last - sweep_first + 1)
      tb_error($sformatf("sweep ran %0d of %0d cases", cases, sweep_last - sweep_first + 1));
    if (predict_worst > SWEEP_TOLERANCE_PS)
      tb_error($sformatf("sweep: predicted up off by %.2f ns", predict_worst / 1000.0));
    if (lost < sweep_lost)
      tb_error($sformatf("sweep: echo flag lost in %0d cases, the test needs %0d", lost,
                         sweep_lost));
  endtask

  initial forever begin
    wait (sweep_busy);
    run_sweep();
    sweep_busy = 1'b0;
  end
`endif

  // ==========================================================================
  // End of run
  // ==========================================================================
  initial begin
    #(timeout_us * 1.0e6);
    tb_error($sformatf("time-out after %0d us at core index %0d", timeout_us, core_index_now));
    finish_run();
  end

  initial begin
    wait (host_done === 1'b1);
    while (core_in_reset || core_index_now < samples) @(presence_count);
    repeat (40) @(presence_count);
    finish_run();
  end

  // ==========================================================================
  // Far-end lane faults from a core index on
  // ==========================================================================
  // A stuck or swapped lane from the start would keep its group from ever
  // training, so a test can plant them once traffic runs:
  //   +lt_fault_at=<index>             when the faults below start
  //   +lt_stuck=<group>,<lane>,<0|1>   lane held at a constant
  //   +lt_swap=<group>,<lane>,<lane>   two lanes exchanged
  //   +lt_bit_error=<group>,<lane>,<index>, one or two, comma separated
  //                                    one bit inverted at that index
  int lt_fault_at = -1;

  task automatic plant_far_fault(input string kind, input int g, input int a, input int b);
    $display("tb: far-end %s on %s lane %0d (%0d) at core index %0d", kind, group_name(g), a, b,
             core_index_now);
    case (kind)
      "stuck":
        case (g)
          GROUP_TXA: begin txa.stuck_lane = a; txa.stuck_value = b; end
          GROUP_TXB: begin txb.stuck_lane = a; txb.stuck_value = b; end
          default:   begin rx.stuck_lane  = a; rx.stuck_value  = b; end
        endcase
      "swap":
        case (g)
          GROUP_TXA: txa.swap_lane = '{a, b};
          GROUP_TXB: txb.swap_lane = '{a, b};
          default:   rx.swap_lane  = '{a, b};
        endcase
      default:
        case (g)
          GROUP_TXA: txa.inject_bit_error(a, $realtime);
          GROUP_TXB: txb.inject_bit_error(a, $realtime);
          default:   rx.inject_bit_error(a, $realtime);
        endcase
    endcase
  endtask

  initial begin
    string  text;
    int     stuck [3], swap [3], errors [6], fields;
    bit     has_stuck, has_swap;
    int     error_count;
    void'($value$plusargs("lt_fault_at=%d", lt_fault_at));
    has_stuck   = $value$plusargs("lt_stuck=%s", text) && $sscanf(text, "%d,%d,%d", stuck[0], stuck[1],
                                                               stuck[2]) == 3;
    has_swap    = $value$plusargs("lt_swap=%s", text) && $sscanf(text, "%d,%d,%d", swap[0], swap[1],
                                                             swap[2]) == 3;
    error_count = 0;
    if ($value$plusargs("lt_bit_error=%s", text)) begin
      fields = $sscanf(text, "%d,%d,%d,%d,%d,%d", errors[0], errors[1], errors[2], errors[3], errors[4],
                       errors[5]);
      if (fields != 3 && fields != 6) $fatal(1, "tb: +lt_bit_error needs one or two group,lane,index");
      error_count = fields / 3;
    end
    if (lt_fault_at >= 0) begin
      wait (core_index_now >= 32'(lt_fault_at));
      if (has_stuck) plant_far_fault("stuck", stuck[0], stuck[1], stuck[2]);
      if (has_swap) plant_far_fault("swap", swap[0], swap[1], swap[2]);
    end
    for (int e = 0; e < error_count; e++) begin
      wait (core_index_now >= 32'(errors[3 * e + 2]));
      plant_far_fault("bit error", errors[3 * e], errors[3 * e + 1], errors[3 * e + 2]);
    end
  end

  // +lt_place_errors=<file> plants one wrong bit at a chosen place of a
  // lane's period, from lines "<group> <lane> <history hex> <index>" in
  // index order (tb/bringup/gen_bit_errors.py)
  int places_armed = 0;

  initial begin
    string path, line;
    int    fd, group, lane, history, index;
    if ($value$plusargs("lt_place_errors=%s", path)) begin
      fd = $fopen(path, "r");
      if (fd == 0) $fatal(1, "tb: cannot open %s", path);
      while ($fgets(line, fd)) begin
        if (line.len() < 2 || line[0] == "#") continue;
        if ($sscanf(line, "%d %d %h %d", group, lane, history, index) != 4)
          $fatal(1, "tb: unparsed line in %s: %s", path, line);
        wait (core_index_now >= 32'(index));
        case (group)
          GROUP_TXA: txa.inject_bit_error_at(lane, 7'(history), $realtime);
          GROUP_TXB: txb.inject_bit_error_at(lane, 7'(history), $realtime);
          default:   rx.inject_bit_error_at(lane, 7'(history), $realtime);
        endcase
        places_armed++;
      end
      $fclose(fd);
      $display("tb: %0d placed bit errors armed from %s", places_armed, path);
      if (places_armed == 0) tb_error($sformatf("no placed bit error in %s", path));
    end
  end

  function automatic void check_places();
    int injected;
    if (places_armed == 0) return;
    injected = txa.place_injected + txb.place_injected + rx.place_injected;
    $display("tb: placed bit errors %0d injected of %0d armed", injected, places_armed);
    if (injected != places_armed)
      tb_error($sformatf("%0d placed bit errors injected, %0d armed", injected, places_armed));
  endfunction

  // ==========================================================================
  // OUT link test as the far end checked it
  // ==========================================================================
  // +out_test=<n> needs n announced tests, and after the last every OUT lane
  // locked to its own pattern with the errors of +out_test_errors (eight
  // counts, 0 unless given) and no lock lost.
  int out_test_needed = 0;
  int out_test_errors [8] = '{8{0}};

  initial begin
    string  text;
    words_t fields;
    void'($value$plusargs("out_test=%d", out_test_needed));
    if ($value$plusargs("out_test_errors=%s", text)) begin
      foreach (text[i]) if (text[i] == ",") text[i] = " ";
      fields = split_line(text);
      if (fields.size() != 8) $fatal(1, "tb: +out_test_errors needs 8 counts");
      foreach (fields[i]) out_test_errors[i] = fields[i].atoi();
    end
  end

  function automatic void check_out_test();
    if (out_test_needed == 0) return;
    $display("tb: OUT tests announced %0d, %0d required", out.lt_tests, out_test_needed);
    if (out.lt_tests < out_test_needed)
      tb_error($sformatf("far end saw %0d OUT tests, %0d required", out.lt_tests, out_test_needed));
    for (int l = 0; l < 8; l++)
      if (!out.lt_result[l].locked || out.lt_result[l].heard != l ||
          out.lt_result[l].count != out_test_errors[l] || out.lt_result[l].lost)
        tb_error($sformatf("OUT lane %0d at the far end: locked %0d, lane heard %0d, %0d errors, lock lost %0d; expected lane %0d, %0d errors",
                           l, out.lt_result[l].locked, out.lt_result[l].heard, out.lt_result[l].count,
                           out.lt_result[l].lost, l, out_test_errors[l]));
  endfunction

  task automatic finish_run();
    out.report();
    sdram.model.final_check();
    $display("tb: SDRAM %0d writes scored, %0d errors, %0d refreshes, %0d violations",
             scored_words, scored_errors, sdram.model.refreshes, sdram.model.errors);
    if (sdram.model.errors != 0)
      tb_error($sformatf("SDRAM model reported %0d violations", sdram.model.errors));
`ifndef TB_NETLIST
    if (scored_last > scored_first)
      $display("tb: trace rate %.4f Gb/s over %.3f ms (%0d words), trace FIFO peak %0d of 512 entries",
               real'(scored_words - 1) * 32.0 / (real'(scored_last - scored_first) * 1.0e-12) * 1.0e-9,
               real'(scored_last - scored_first) * 1.0e-9, scored_words, trace_fifo_peak);
    if (record_path != "") save_record(record_path);
`endif
    $display("tb: far end TXA %0d frames %0d data %0d bursts %0d epochs, TXB %0d %0d %0d %0d, RX %0d %0d %0d %0d",
             txa.stat_frames, txa.stat_data, txa.stat_bursts, txa.stat_epochs,
             txb.stat_frames, txb.stat_data, txb.stat_bursts, txb.stat_epochs,
             rx.stat_frames, rx.stat_data, rx.stat_bursts, rx.stat_epochs);
    $display("tb: far end credit window max %0d %0d %0d, lead max %0d %0d %0d samples",
             txa.max_window, txb.max_window, rx.max_window, txa.max_lead, txb.max_lead,
             rx.max_lead);
    $display("tb: latency checked %0d %0d %0d %0d, commands applied %0d (late %0d), present run %0d",
             latency_checked[0], latency_checked[1], latency_checked[2], latency_checked[3],
             host.applied_count, host.late_count, present_run);
    for (int b = 0; b < 4; b++)
      if (latency_checked[b] == 0)
        tb_error($sformatf("branch %0d: latency never checked", b));
    if (present_run < final_present)
      tb_error($sformatf("only %0d fully present samples at the end, %0d required", present_run,
                         final_present));
    check_relock();
    $display("tb: relock times checked %0d, worst %0d samples past D + 16", relocks_checked,
             relock_worst);
    $display("tb: alignments that moved the epoch %0d %0d %0d, kept it %0d %0d %0d",
             epochs_moved[0], epochs_moved[1], epochs_moved[2], epochs_kept[0], epochs_kept[1],
             epochs_kept[2]);
    if (kept_needed >= 0 && kept_needed < 3 && epochs_kept[kept_needed] == 0)
      tb_error($sformatf("%s: no alignment kept its epoch, the test needs one",
                         group_name(kept_needed)));
    $display("tb: usb resets in mid-run %0d, core requests %0d for %0d core commands sent",
             usb_resets_mid, core_requests, host.core_commands);
    if (usb_resets_mid < usb_resets_needed)
      tb_error($sformatf("%0d usb domain resets, the test needs %0d", usb_resets_mid,
                         usb_resets_needed));
    if (exact_requests && core_requests != host.core_commands)
      tb_error($sformatf("%0d core register requests for %0d core commands sent", core_requests,
                         host.core_commands));
    if (lms_releases > 0)
      $display("tb: lms reset releases in mid-run %0d, first register request by core cycle %0d",
               lms_releases, lms_request_latest);
    if (relocks_checked < relock_checks)
      tb_error($sformatf("%0d relock times measured, the test needs %0d", relocks_checked,
                         relock_checks));
    if (out.alignments == 0) tb_error("OUT never aligned at the far end");
    check_out_test();
    check_places();
    check_outages();
    // every corrupted OUT frame costs one CRC error; a clock cut costs any
    if (expect_out_crc >= 0 && !out.cut_seen &&
        out.crc_errors != expect_out_crc + out.injected_crc)
      tb_error($sformatf("%0d header CRC errors on OUT, %0d expected", out.crc_errors,
                         expect_out_crc + out.injected_crc));
    if (!host_done) tb_error("host script did not finish");
    if (fd_presence != 0) $fclose(fd_presence);
    if (error_count == 0) $display("TB PASSED");
    else $display("TB FAILED: %0d errors", error_count);
    $finish;
  endtask

endmodule
