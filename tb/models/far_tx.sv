// ----------------------------------------------------------------------------
// far_tx.sv : far-end transmitter of one receive group
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module far_tx
  import tb_link_pkg::*;
#(
  parameter int GROUP = GROUP_TXA
) (
  input  logic         rst_n,           // far-end reset
  input  logic [31:0]  core_index,      // testbench view of the core index
  input  int           partner_idles,   // count of valid OUT idle frames
  input  frame_t       partner_frame,   // latest valid OUT idle frame
  input  logic         partner_aligned, // far-end OUT receiver aligned
  output logic         lane_clk,
  output logic [7:0]   lane_d
);

  string name = group_name(GROUP);
  string tag;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // Clock offset in ppm (positive is faster) and a sinusoidal wander on top.
  // Lane skew is a whole number of bits plus a fraction in ps, so lanes with
  // the same fraction switch in the same time slot, which keeps the default
  // run fast; +<group>_skew_frac gives each lane its own fraction and
  // +<group>_skew_seed=<n> (or +far_skew_seed=<n> for every group) draws
  // them from a seed. Group defaults keep the forwarded clock's edge at
  // tap 0 at least 450 ps from every data edge.
  //
  // Lane faults and distortions, lists of eight or <lane>,<value> pairs:
  //
  //   +<group>_jitter_pp=<8 ps>     random jitter of each data edge, peak to
  //                                 peak, uniform, from the skew seed
  //   +<group>_dcd=<lane>,<ps>      rising edges late and falling edges
  //                                 early by half the figure
  //   +<group>_stuck=<lane>,<0|1>   lane held at a constant
  //   +<group>_swap=<lane>,<lane>   two lanes exchanged
  //   +<group>_bit_error=<lane>,<t> one bit inverted, the first to start on
  //                                 the lane at or after t ps
  //   +<group>_prbs                 lane patterns instead of frames from the
  //                                 start, besides the idle frames' request
  real ppm;
  real wander_ppm;
  real wander_us;
  int  skew_bits    [8];
  int  skew_frac_ps [8];
  int  jitter_pp_ps [8] = '{8{0}};
  int  clk_skew_ps;
  int  burst_frames   = 256;
  int  partner_period = 4096;
  int  skew_seed      = -1;
  int  dcd_lane       = -1;
  int  dcd_ps         = 0;
  int  stuck_lane     = -1;
  int  stuck_value    = 0;
  int  swap_lane [2]  = '{-1, -1};
  int  error_lane     = -1;
  real error_at_ps    = 0.0;
  bit  prbs_forced    = 1'b0;

  function automatic void parse_list(input string text, output int values [8]);
    words_t fields;
    foreach (text[i]) if (text[i] == ",") text[i] = " ";
    fields = split_line(text);
    if (fields.size() != 8) $fatal(1, "far_tx %s: list '%s' needs 8 values", name, text);
    foreach (values[i]) values[i] = fields[i].atoi();
  endfunction

  function automatic void parse_pair(input string text, output int lane, output int value);
    if ($sscanf(text, "%d,%d", lane, value) != 2 || lane < 0 || lane > 7)
      $fatal(1, "far_tx %s: pair '%s' needs <lane 0..7>,<value>", name, text);
  endfunction

  // per-lane generator, so that one lane's draws never move another's
  int unsigned lane_random [8];

  function automatic int unsigned next_random(input int l);
    lane_random[l] = lane_random[l] * 32'd1664525 + 32'd1013904223;
    return lane_random[l];
  endfunction

  initial begin
    string text;
    int    value;
    tag = (GROUP == GROUP_TXA) ? "txa" : (GROUP == GROUP_TXB) ? "txb" : "rx";
    case (GROUP)
      GROUP_TXA: begin ppm =  40.0; wander_ppm = 8.0; wander_us = 180.0; clk_skew_ps = 0;
                 skew_bits = '{0, 1, 2, 3, 0, 2, 1, 3}; skew_frac_ps = '{8{300}}; end
      GROUP_TXB: begin ppm = -35.0; wander_ppm = 6.0; wander_us = 260.0; clk_skew_ps = 0;
                 skew_bits = '{2, 0, 1, 0, 3, 1, 2, 1}; skew_frac_ps = '{8{1450}}; end
      default:   begin ppm =  15.0; wander_ppm = 10.0; wander_us = 140.0; clk_skew_ps = 0;
                 skew_bits = '{1, 3, 0, 2, 2, 0, 3, 1}; skew_frac_ps = '{8{250}}; end
    endcase
    void'($value$plusargs({tag, "_ppm=%f"}, ppm));
    void'($value$plusargs({tag, "_wander_ppm=%f"}, wander_ppm));
    void'($value$plusargs({tag, "_wander_us=%f"}, wander_us));
    void'($value$plusargs({tag, "_clk_skew=%d"}, clk_skew_ps));
    void'($value$plusargs("lead_limit=%d", lead_limit));
    if ($value$plusargs({tag, "_skew_bits=%s"}, text)) parse_list(text, skew_bits);

    void'($value$plusargs("far_skew_seed=%d", skew_seed));
    void'($value$plusargs({tag, "_skew_seed=%d"}, skew_seed));
    foreach (lane_random[l]) lane_random[l] = 32'(skew_seed) * 32'd2654435761 + 32'(GROUP * 8 + l);
    if (skew_seed >= 0)
      foreach (skew_frac_ps[l]) skew_frac_ps[l] = int'(next_random(l) % 32'd1808);
    if ($value$plusargs({tag, "_skew_frac=%s"}, text)) parse_list(text, skew_frac_ps);
    foreach (skew_frac_ps[l])
      if (skew_frac_ps[l] < 0 || skew_frac_ps[l] >= 1808)
        $fatal(1, "far_tx %s: skew fraction %0d ps outside one bit", name, skew_frac_ps[l]);

    if ($value$plusargs({tag, "_jitter_pp=%s"}, text)) parse_list(text, jitter_pp_ps);
    foreach (jitter_pp_ps[l])
      if (jitter_pp_ps[l] < 0 || jitter_pp_ps[l] > 1000)
        $fatal(1, "far_tx %s: jitter %0d ps outside 0 to 1000", name, jitter_pp_ps[l]);
    if ($value$plusargs({tag, "_dcd=%s"}, text)) parse_pair(text, dcd_lane, dcd_ps);
    if ($value$plusargs({tag, "_stuck=%s"}, text)) parse_pair(text, stuck_lane, stuck_value);
    if ($value$plusargs({tag, "_swap=%s"}, text)) begin
      parse_pair(text, swap_lane[0], swap_lane[1]);
      if (swap_lane[1] < 0 || swap_lane[1] > 7) $fatal(1, "far_tx %s: bad swap '%s'", name, text);
    end
    if ($value$plusargs({tag, "_bit_error=%s"}, text)) begin
      parse_pair(text, error_lane, value);
      error_at_ps = value;
    end
    prbs_forced = $test$plusargs({tag, "_prbs"});

    $display("far_tx %s: %0.1f ppm, wander %0.1f ppm / %0.0f us, clock %0d ps, seed %0d", name, ppm,
             wander_ppm, wander_us, clk_skew_ps, skew_seed);
    for (int l = 0; l < 8; l++)
      $display("far_tx %s lane %0d: skew %0d bits + %0d ps, jitter %0d ps pp%s%s%s", name, l,
               skew_bits[l], skew_frac_ps[l], jitter_pp_ps[l],
               (l == dcd_lane) ? $sformatf(", dcd %0d ps", dcd_ps) : "",
               (l == stuck_lane) ? $sformatf(", stuck at %0d", stuck_value) : "",
               (l == swap_lane[0] || l == swap_lane[1]) ? ", swapped" : "");
    if (error_lane >= 0)
      $display("far_tx %s: bit error on lane %0d at %0.0f ps", name, error_lane, error_at_ps);
  end

  // a bit error at a later time, from a test
  task automatic inject_bit_error(input int lane, input real at_ps);
    error_lane  = lane;
    error_at_ps = at_ps;
    $display("far_tx %s: bit error on lane %0d at %0.0f ps", name, lane, at_ps);
  endtask

  // a bit error at one place of the lane's period: the first bit from
  // at_ps on whose seven earlier bits on the wire, the newest in bit 0,
  // equal history
  bit         place_armed   [8] = '{8{1'b0}};
  logic [6:0] place_history [8];
  real        place_at_ps   [8];
  int         place_injected    = 0;

  task automatic inject_bit_error_at(input int lane, input logic [6:0] history, input real at_ps);
    place_history[lane] = history;
    place_at_ps[lane]   = at_ps;
    place_armed[lane]   = 1'b1;
    $display("far_tx %s: bit error on lane %0d after history %02x at %0.0f ps", name, lane, history,
             at_ps);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic [31:0] samples [$][4];

  initial begin
    string path;
    int    fd;
    int    count;
    logic [31:0] w [8];
    logic [31:0] row [4];
    if (GROUP == GROUP_RX) begin
      if (!$value$plusargs("rx_hex=%s", path)) $fatal(1, "far_tx %s: +rx_hex missing", name);
    end else begin
      if (!$value$plusargs("tx_hex=%s", path)) $fatal(1, "far_tx %s: +tx_hex missing", name);
    end
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "far_tx %s: cannot open %s", name, path);
    forever begin
      if (GROUP == GROUP_RX) begin
        count = $fscanf(fd, "%h %h %h %h\n", w[0], w[1], w[2], w[3]);
        if (count != 4) break;
        row = '{w[0], w[1], w[2], w[3]};
      end else begin
        count = $fscanf(fd, "%h %h %h %h %h %h %h %h\n", w[0], w[1], w[2], w[3], w[4], w[5],
                        w[6], w[7]);
        if (count != 8) break;
        if (GROUP == GROUP_TXA) row = '{w[0], w[1], w[2], w[3]};
        else                    row = '{w[4], w[5], w[6], w[7]};
      end
      samples.push_back(row);
    end
    $fclose(fd);
    if (samples.size() == 0) $fatal(1, "far_tx %s: no samples in %s", name, path);
  end

  // samples past the end of the files are sent as zero
  function automatic logic [31:0] stream_word(input logic [31:0] index, input int stream);
    if (index < samples.size()) return samples[index][stream];
    return 32'h0;
  endfunction

  // ==========================================================================
  // Error injection
  // ==========================================================================
  typedef enum {CORRUPT_DATA, CORRUPT_IDLE, CORRUPT_ECHO, CORRUPT_HDR, DROP, STALL, CLOCK_STOP,
                NO_CREDIT} kind_t;

  typedef struct {
    kind_t  kind;
    bit     by_index;
    longint at;
    int     arg;
    bit     armed;
    bit     done;
  } inject_t;

  inject_t injects [$];

  initial begin
    string  path, line, event_name, at_text;
    int     fd;
    words_t fields;
    inject_t item;
    if ($value$plusargs("inject=%s", path)) begin
      fd = $fopen(path, "r");
      if (fd == 0) $fatal(1, "far_tx %s: cannot open %s", name, path);
      while (!$feof(fd)) begin
        line = "";
        void'($fgets(line, fd));
        fields = split_line(line);
        if (fields.size() == 0) continue;
        if (fields.size() < 3 || fields.size() > 4) $fatal(1, "far_tx: bad inject line '%s'", line);
        if (group_index(fields[0]) < 0) $fatal(1, "far_tx: bad group in '%s'", line);
        if (group_index(fields[0]) != GROUP) continue;
        event_name = fields[1];
        at_text    = fields[2];
        case (event_name)
          "corrupt_data": item.kind = CORRUPT_DATA;
          "corrupt_idle": item.kind = CORRUPT_IDLE;
          "corrupt_echo": item.kind = CORRUPT_ECHO;
          "corrupt_hdr":  item.kind = CORRUPT_HDR;
          "drop":         item.kind = DROP;
          "stall":        item.kind = STALL;
          "clock_stop":   item.kind = CLOCK_STOP;
          "no_credit":    item.kind = NO_CREDIT;
          default: $fatal(1, "far_tx: bad event in '%s'", line);
        endcase
        item.by_index = (at_text[0] == "@");
        if (item.by_index) at_text = at_text.substr(1, at_text.len() - 1);
        item.at    = at_text.atoi();
        item.arg   = (fields.size() > 3) ? fields[3].atoi() : 0;
        item.armed = 1'b0;
        item.done  = 1'b0;
        injects.push_back(item);
        $display("far_tx %s: inject %s at %s%0d arg %0d", name, event_name,
                 item.by_index ? "@" : "", item.at, item.arg);
      end
      $fclose(fd);
    end
  end

  // ==========================================================================
  // Protocol state
  // ==========================================================================
  longint      frame_number   = 0;   // frames since far-end reset
  int          burst_left     = 0;
  bit          synced         = 1'b0;
  bit          echo_pending   = 1'b0;
  bit          resume_due     = 1'b0;   // burst sent, resume at the next OUT idle
  logic [7:0]  echo_epoch     = 8'h00;
  logic [15:0] credit         = 16'h0000;
  logic [15:0] sent           = 16'h0000;
  logic [31:0] next_index     = 32'h0;
  bit          partner_was_aligned = 1'b1;
  longint      last_partner_frame  = 0;
  longint      last_burst          = 0;
  int          seen_idles     = 0;
  longint      stall_until    = -1;
  bit          force_no_credit = 1'b0;
  real         clock_stop_ps  = 0.0;
  bit          test_requested = 1'b0;

  // statistics, read by the testbench
  longint stat_frames        = 0;
  longint stat_data          = 0;
  int     stat_bursts        = 0;
  int     stat_epochs        = 0;
  int     stat_resumes       = 0;
  int     stat_injected      = 0;
  int     stat_no_credit     = 0;
  int     max_window         = 0;
  int     max_lead           = 0;   // data index ahead of the core index
  int     lead_limit         = 64;
  bit     lead_reported      = 1'b0;
  real    last_inject_ps     = -1.0;
  logic [31:0] last_inject_index = 32'h0;
  bit     error_pending     = 1'b0;   // link error injected, bypass expected
  logic [31:0] error_index  = 32'h0;
  int     stat_stops        = 0;      // last clock stop, for the relock check
  logic [31:0] stop_index   = 32'h0;
  int     stop_samples      = 0;

  function automatic bit window_open();
    logic [15:0] window;
    window = credit - sent;
    return window >= 16'd1 && window <= 16'h8000;
  endfunction

  // OUT idle frames from the far-end receiver
  always @(partner_idles) begin
    logic [31:0] group_word;
    logic [7:0]  epoch;
    bit          aligned;
    if (rst_n && partner_idles != seen_idles) begin
      seen_idles         = partner_idles;
      last_partner_frame = frame_number;
      group_word = partner_frame[1 + GROUP];
      aligned    = group_word[24];
      epoch      = group_word[23:16];
      if (group_word[26] && !test_requested) begin
        burst_left = 0;
        $display("far_tx %s: test pattern requested at %0t", name, $time);
      end else if (!group_word[26] && test_requested) begin
        $display("far_tx %s: test pattern released at %0t", name, $time);
      end
      test_requested = group_word[26];

      // core receiver lost alignment: retrain at once, and again every
      // partner_period frames while it stays unaligned
      if (!aligned && burst_left == 0 && !test_requested &&
          (partner_was_aligned || frame_number - last_burst >= partner_period)) begin
        burst_left = burst_frames;
        last_burst = frame_number;
        stat_bursts++;
        $display("far_tx %s: burst for a receiver not aligned at core index %0d", name, core_index);
      end
      partner_was_aligned = aligned;

      // new epoch: restart credits and resume at the core index
      if (!synced || epoch != echo_epoch) begin
        resume_due   = 1'b0;
        synced       = 1'b1;
        echo_epoch   = epoch;
        echo_pending = 1'b1;
        sent         = 16'h0;
        next_index   = (partner_frame[4] + 32 + 1) & ~32'h1;
        stat_epochs++;
        $display("far_tx %s: epoch %0d, resume at %0d (core index %0d) at %0t", name, epoch,
                 next_index, partner_frame[4], $time);
      end else if (resume_due) begin
        // After a burst the port realigns, under this epoch or a new one. A
        // far end that has fallen behind the core skips ahead to the core
        // index, never back. An idle frame goes first, because the port
        // discards data until it has the echo.
        resume_due   = 1'b0;
        echo_pending = 1'b1;
        if (int'(next_index - partner_frame[4]) <= 0) begin
          stat_resumes++;
          $display("far_tx %s: burst done, resume at %0d from %0d (core index %0d) at %0t", name,
                   (partner_frame[4] + 32 + 1) & ~32'h1, next_index, partner_frame[4], $time);
          next_index = (partner_frame[4] + 32 + 1) & ~32'h1;
        end
      end
      credit = group_word[15:0];

      // the core never grants more than its 16 frame slots
      if (16'(credit - sent) > 16'd16 && 16'(credit - sent) <= 16'h8000)
        tb_error($sformatf("far_tx %s: credit %0d with %0d sent opens a window above 16",
                           name, credit, sent));
      if (16'(credit - sent) > 16'(max_window) && 16'(credit - sent) <= 16'h8000)
        max_window = int'(16'(credit - sent));
    end
  end

  // ==========================================================================
  // Frame builder
  // ==========================================================================
  function automatic bit inject_due(input int i);
    if (injects[i].done) return 1'b0;
    if (!injects[i].armed)
      injects[i].armed = injects[i].by_index ? (core_index >= injects[i].at[31:0])
                                             : (frame_number >= injects[i].at);
    return injects[i].armed;
  endfunction

  // The core index at which the latest disturbance of the link ended, for
  // the relock time check: the injection itself, or the end of a clock stop
  // or a stall.
  logic [31:0] settle_list [$];

  function automatic void note_settle(input logic [31:0] index);
    settle_list.push_back(index);
  endfunction

  function automatic void note_inject(input string what, input bit link_error = 1'b1);
    stat_injected++;
    last_inject_ps    = $realtime;
    last_inject_index = core_index;
    if (link_error) begin
      error_pending = 1'b1;
      error_index   = core_index;
    end
    $display("far_tx %s: %s in frame %0d at core index %0d", name, what, frame_number, core_index);
  endfunction

  function automatic frame_t next_frame();
    frame_t frame, payload;
    bit     data, dropped, echo_frame;

    payload = '0;
    dropped = 1'b0;

    // timed events that act on the frame slot
    foreach (injects[i]) begin
      if (injects[i].kind == STALL && inject_due(i)) begin
        stall_until = frame_number + injects[i].arg;
        injects[i].done = 1'b1;
        note_inject($sformatf("stall %0d frames", injects[i].arg), 1'b0);
        note_settle(core_index + (injects[i].arg * 2 + 4) / 5);
      end
      if (injects[i].kind == CLOCK_STOP && inject_due(i)) begin
        clock_stop_ps = injects[i].arg * SAMPLE_PS;
        injects[i].done = 1'b1;
        stat_stops++;
        stop_index   = core_index;
        stop_samples = injects[i].arg;
        note_inject($sformatf("clock stop %0d samples", injects[i].arg));
        note_settle(core_index + injects[i].arg);
      end
      if (injects[i].kind == NO_CREDIT && inject_due(i)) begin
        force_no_credit = 1'b1;
        injects[i].done = 1'b1;
      end
    end

    if (!rst_n) return '0;

    if (burst_left == 0 && !test_requested && frame_number - last_partner_frame >= partner_period) begin
      burst_left         = burst_frames;
      last_partner_frame = frame_number;
      last_burst         = frame_number;
      stat_bursts++;
      $display("far_tx %s: burst after %0d frames of silence at core index %0d", name,
               partner_period, core_index);
    end

    if (burst_left > 0) begin
      burst_left--;
      if (burst_left == 0 && synced) resume_due = 1'b1;
      return training_frame();
    end

    data = synced && !echo_pending && !resume_due && frame_number >= stall_until && window_open();
    if (!data && force_no_credit && synced && !echo_pending && !resume_due && frame_number >= stall_until) begin
      data = 1'b1;
      force_no_credit = 1'b0;
      stat_no_credit++;
      note_inject("data frame without credit", 1'b0);
      note_settle(core_index);
    end

    if (data) begin
      for (int s = 0; s < 4; s++) begin
        payload[1 + s] = stream_word(next_index, s);
        payload[5 + s] = stream_word(next_index + 1, s);
      end
      frame = data_frame(next_index, payload);

      // Resumption at core index + 32 and a 16-frame window keep the far end
      // about 64 samples ahead; discarded frames that still advanced the
      // index would push it further. Not checked after a core reset, which
      // restarts the core index under frames already in flight.
      if (int'(next_index - core_index) > max_lead) max_lead = int'(next_index - core_index);
      if (int'(next_index - core_index) > lead_limit && !lead_reported && core_releases <= 1) begin
        lead_reported = 1'b1;
        tb_error($sformatf("far_tx %s: data index %0d leads the core index %0d by more than %0d",
                           name, next_index, core_index, lead_limit));
      end
      next_index = next_index + 2;
      sent       = sent + 1;
      stat_data++;
      foreach (injects[i])
        if (injects[i].kind == DROP && inject_due(i)) begin
          injects[i].done = 1'b1;
          note_inject($sformatf("drop of data frame %0d", next_index - 2));
          note_settle(core_index);
          dropped = 1'b1;
          break;
        end
    end

    echo_frame = 1'b0;
    if (!data || dropped) begin
      // status bit1 (echo valid) once an epoch has been adopted
      payload    = '0;
      payload[1] = {6'h0, synced, partner_aligned, echo_epoch, sent};
      frame = idle_frame(payload);
      echo_frame   = echo_pending;
      echo_pending = 1'b0;
    end

    // line errors, after the CRCs
    foreach (injects[i]) begin
      if (!inject_due(i)) continue;
      if (injects[i].kind == CORRUPT_DATA && data && !dropped) begin
        frame[1 + injects[i].arg / 32][injects[i].arg % 32] ^= 1'b1;
        injects[i].done = 1'b1;
        note_inject($sformatf("payload bit %0d flipped in data frame", injects[i].arg));
        note_settle(core_index);
      end else if (injects[i].kind == CORRUPT_IDLE && (!data || dropped)) begin
        frame[1 + injects[i].arg / 32][injects[i].arg % 32] ^= 1'b1;
        injects[i].done = 1'b1;
        note_inject($sformatf("payload bit %0d flipped in idle frame", injects[i].arg));
        note_settle(core_index);
      end else if (injects[i].kind == CORRUPT_ECHO && echo_frame) begin
        // the first idle frame under a newly adopted epoch
        frame[1 + injects[i].arg / 32][injects[i].arg % 32] ^= 1'b1;
        injects[i].done = 1'b1;
        note_inject($sformatf("payload bit %0d flipped in the echo of epoch %0d", injects[i].arg,
                              echo_epoch));
        note_settle(core_index);
      end else if (injects[i].kind == CORRUPT_HDR) begin
        frame[0][injects[i].arg % 32] ^= 1'b1;
        injects[i].done = 1'b1;
        note_inject($sformatf("header bit %0d flipped", injects[i].arg));
        note_settle(core_index);
      end
    end
    return frame;
  endfunction

  // ==========================================================================
  // Serializer time base
  // ==========================================================================
  // The builder runs one word ahead of the wire; lanes and the clock replay
  // the ring with their own skew.
  localparam int RING = 2048;

  logic [7:0] ring_bits [RING];
  real        ring_time [RING];
  longint     produced = 0;
  real        bit_start = 0.0;

  function automatic real bit_period(input real t);
    real offset;
    offset = ppm + wander_ppm * $sin(2.0 * 3.14159265358979 * t / (wander_us * 1.0e6));
    return BIT_PS / (1.0 + offset * 1.0e-6);
  endfunction

  // ==========================================================================
  // Link test patterns
  // ==========================================================================
  // Lane l sends b(n) = XOR of b(n - e) over its taps e (interface
  // document, Link Test Patterns), from seven ones. Tap e is bit e - 1.
  localparam logic [6:0] PATTERN_TAPS [8] = '{7'h60, 7'h41, 7'h44, 7'h48, 7'h47, 7'h78, 7'h55, 7'h6A};

  logic [6:0] pattern_state [8] = '{8{7'h7F}};
  bit         pattern_slot = 1'b0;

  // Any other stream: a test queues bits per lane with queue_bits and sets
  // custom_stream; an empty queue sends zeros.
  logic custom_bits [8][$];
  bit   custom_stream = 1'b0;

  task automatic queue_bits(input int l, input logic bits [$]);
    foreach (bits[i]) custom_bits[l].push_back(bits[i]);
  endtask

  function automatic logic pattern_bit(input int l);
    logic b;
    if (custom_stream)
      return (custom_bits[l].size() > 0) ? custom_bits[l].pop_front() : 1'b0;
    b = ^(pattern_state[l] & PATTERN_TAPS[l]);
    pattern_state[l] = {pattern_state[l][5:0], b};
    return b;
  endfunction

  // every tap set must give the period 127
  initial
    for (int l = 0; l < 8; l++) begin
      logic [6:0] state;
      int         period;
      state  = 7'h7F;
      period = 0;
      do begin
        state = {state[5:0], ^(state & PATTERN_TAPS[l])};
        period++;
      end while (state != 7'h7F && period < 200);
      if (period != 127) $fatal(1, "far_tx: lane %0d pattern period %0d, 127 expected", l, period);
    end

  initial begin
    frame_t frame;
    bit_start = 20000.0;
    forever begin
      // one word of lead keeps the credit decision close to the wire
      if (bit_start - BIT_PS * 4.0 - $realtime >= 0.5)
        #(bit_start - BIT_PS * 4.0 - $realtime);
      // A frame slot of the test carries 36 pattern bits per lane in place
      // of a frame, and the builder is skipped.
      pattern_slot = rst_n && (test_requested || prbs_forced || custom_stream);
      if (!pattern_slot)
        frame = next_frame();
      if (clock_stop_ps > 0.0) begin
        bit_start = bit_start + clock_stop_ps;
        clock_stop_ps = 0.0;
      end
      for (int position = 0; position < FRAME_BITS; position++) begin
        logic [7:0] lanes;
        for (int l = 0; l < 8; l++)
          lanes[l] = pattern_slot ? pattern_bit(l) : lane_bit(frame, l, position);
        ring_bits[produced % RING] = lanes;
        ring_time[produced % RING] = bit_start;
        bit_start = bit_start + bit_period(bit_start);
        produced++;
      end
      frame_number++;
      stat_frames++;
    end
  end

  always @(negedge rst_n or posedge rst_n) begin
    if (rst_n) begin
      frame_number        = 0;
      burst_left          = burst_frames;
      synced              = 1'b0;
      echo_pending        = 1'b0;
      resume_due          = 1'b0;
      sent                = 16'h0;
      partner_was_aligned = 1'b1;
      last_partner_frame  = 0;
      last_burst          = 0;
      stat_bursts++;
      $display("far_tx %s: out of reset at %0t, training burst", name, $time);
    end
  end

  // ==========================================================================
  // Lanes and forwarded clock
  // ==========================================================================
  logic [7:0] lane_q = 8'h00;
  logic       clk_q  = 1'b0;

  int bit_errors_injected = 0;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    initial begin
      longint k;
      real    at, last_at;
      int     source;
      logic   value, sent;
      logic [6:0] history;
      k       = 0;
      last_at = 0.0;
      history = 7'h00;
      forever begin
        wait (produced > k);
        // taken at every bit, so that a test can swap lanes in mid-run
        source = (l == swap_lane[0]) ? swap_lane[1] : (l == swap_lane[1]) ? swap_lane[0] : l;
        at    = ring_time[k % RING] + skew_frac_ps[l];
        value = (k >= skew_bits[l]) ? ring_bits[(k - skew_bits[l]) % RING][source] : 1'b0;
        if (l == stuck_lane)
          value = 1'(stuck_value);
        if (l == error_lane && at >= error_at_ps) begin
          value      = ~value;
          error_lane = -1;
          bit_errors_injected++;
          $display("far_tx %s: lane %0d bit %0d inverted at %0.0f ps", name, l, k, at);
        end
        sent = value;
        if (place_armed[l] && at >= place_at_ps[l] && history == place_history[l]) begin
          value          = ~value;
          place_armed[l] = 1'b0;
          bit_errors_injected++;
          place_injected++;
          $display("far_tx %s: lane %0d bit %0d after history %02x inverted at %0.0f ps", name, l, k,
                   history, at);
        end
        history = {history[5:0], sent};
        if (value != lane_q[l]) begin
          if (l == dcd_lane)
            at = at + (value ? dcd_ps / 2.0 : -dcd_ps / 2.0);
          if (jitter_pp_ps[l] > 0)
            at = at + real'(next_random(l) % (jitter_pp_ps[l] + 1)) - jitter_pp_ps[l] / 2.0;
        end
        if (at < last_at) at = last_at;
        if (at - $realtime >= 0.5) #(at - $realtime);
        lane_q[l] = value;
        last_at   = at;
        k++;
      end
    end
  end

  // rising edge in the middle of even bits
  initial begin
    longint k;
    real    at;
    k = 0;
    forever begin
      wait (produced > k);
      at = ring_time[k % RING] + bit_period(ring_time[k % RING]) / 2.0 + clk_skew_ps;
      if (at - $realtime >= 0.5) #(at - $realtime);
      clk_q = (k % 2 == 0);
      k++;
    end
  end

  assign lane_d   = lane_q;
  assign lane_clk = clk_q;

endmodule
