// ----------------------------------------------------------------------------
// far_rx.sv : far-end receiver of the OUT group
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module far_rx
  import tb_link_pkg::*;
  import tb_bringup_pkg::*;
(
  input  logic         rst_n,
  input  logic         out_clk,
  input  logic [7:0]   out_d,
  input  int           segment,          // output sub-folder after a core reset
  input  logic         gaps_allowed,     // index restarts expected (resets)
  output int           idle_count,       // valid idle frames received
  output frame_t       idle_frame_q,     // latest valid idle frame
  output logic         aligned,
  output logic [31:0]  core_index_latest
);

  // ==========================================================================
  // Settings and statistics
  // ==========================================================================
  int margin_ps = 300;

  initial void'($value$plusargs("out_margin_ps=%d", margin_ps));

  longint frames          = 0;    // frames assembled since reset
  int     alignments      = 0;
  int     crc_errors      = 0;
  int     idle_errors     = 0;
  int     bad_types       = 0;
  int     training_frames = 0;
  longint data_frames     = 0;
  longint idle_frames     = 0;
  int     index_gaps      = 0;
  int     injected_crc    = 0;    // corrupt events applied on OUT
  logic [31:0] settle_list [$];   // OUT disturbances, for the relock check
  int     settle_outage [$];      // samples the far end heard nothing on OUT
  int     outage          = 0;
  bit     cut_seen        = 1'b0; // an OUT clock cut happened
  bit     gap_expected    = 1'b0; // the next index gap follows an OUT event
  real    min_setup       = 1.0e9;
  real    min_hold        = 1.0e9;
  bit     margin_reported = 1'b0;

  // ==========================================================================
  // Error injection on received frames
  // ==========================================================================
  typedef struct {
    string  kind;
    bit     by_index;
    longint at;
    int     arg;
    bit     done;
  } inject_t;

  inject_t injects [$];

  initial begin
    string   path, line, at_text;
    int      fd;
    words_t  fields;
    inject_t item;
    if ($value$plusargs("inject=%s", path)) begin
      fd = $fopen(path, "r");
      if (fd == 0) $fatal(1, "far_rx: cannot open %s", path);
      while (!$feof(fd)) begin
        line = "";
        void'($fgets(line, fd));
        fields = split_line(line);
        if (fields.size() < 3 || fields[0] != "OUT") continue;
        if (fields[1] != "corrupt_data" && fields[1] != "corrupt_idle" &&
            fields[1] != "corrupt_hdr" && fields[1] != "drop" && fields[1] != "clock_stop")
          $fatal(1, "far_rx: event %s is not available on OUT", fields[1]);
        item.kind     = fields[1];
        at_text       = fields[2];
        item.by_index = (at_text[0] == "@");
        if (item.by_index) at_text = at_text.substr(1, at_text.len() - 1);
        item.at   = at_text.atoi();
        item.arg  = (fields.size() > 3) ? fields[3].atoi() : 0;
        item.done = 1'b0;
        injects.push_back(item);
      end
      $fclose(fd);
    end
  end

  // ==========================================================================
  // Link test of the OUT lanes
  // ==========================================================================
  // An idle frame with P4 bit 0 starts a check of every lane, which runs
  // until the receiver aligns on training frames again. The result of a
  // lane is its checker's state at the end of its last run of 64 bits that
  // passed their check, so the bits of the restart after the test, which
  // pass or fail at random until the lock is lost, count no error. +out_lt_swap=a,b
  // swaps two lanes in front of the checkers, a cable fault the check must
  // name.
  bit        lt_armed  = 1'b0;
  int        lt_tests  = 0;
  lt_check_t lt_lane   [8];
  lt_check_t lt_result [8];
  int        lt_swap_a = -1;
  int        lt_swap_b = -1;
  int        lt_clean  [8];

  initial begin
    string text;
    if ($value$plusargs("out_lt_swap=%s", text)) begin
      void'($sscanf(text, "%d,%d", lt_swap_a, lt_swap_b));
      $display("far_rx: bad input, OUT lanes %0d and %0d swapped in front of the checkers",
               lt_swap_a, lt_swap_b);
    end
    foreach (lt_lane[l]) begin
      lt_check_reset(lt_lane[l]);
      lt_check_reset(lt_result[l]);
    end
  end

  function automatic void lt_check_lanes(input logic [7:0] lanes);
    for (int l = 0; l < 8; l++) begin
      int from;
      int count_before;
      from = (l == lt_swap_a) ? lt_swap_b : (l == lt_swap_b) ? lt_swap_a : l;
      count_before = lt_lane[l].count;
      lt_check_bit(lt_lane[l], lanes[from]);
      lt_clean[l] = (lt_lane[l].locked && lt_lane[l].count == count_before) ? lt_clean[l] + 1 : 0;
      if (lt_clean[l] >= 64) lt_result[l] = lt_lane[l];
    end
  endfunction

  function automatic void lt_start();
    lt_armed = 1'b1;
    lt_tests++;
    foreach (lt_lane[l]) begin
      lt_check_reset(lt_lane[l]);
      lt_check_reset(lt_result[l]);
      lt_clean[l] = 0;
    end
    $display("far_rx: OUT test pattern announced at core index %0d", core_index_latest);
  endfunction

  function automatic void lt_stop();
    lt_armed = 1'b0;
    for (int l = 0; l < 8; l++)
      $display("far_rx: OUT lane %0d test: locked %0d, lane heard %0d, %0d errors, lock lost %0d, locks %0d",
               l, lt_result[l].locked, lt_result[l].heard, lt_result[l].count, lt_result[l].lost,
               lt_lane[l].locks);
  endfunction

  // ==========================================================================
  // Sampling, both clock edges
  // ==========================================================================
  localparam int RING = 256;
  localparam logic [35:0] PATTERN = {4'b1100, {8{4'b1010}}};

  logic [7:0]  ring [RING];
  logic [35:0] shift [8];
  longint      bit_count = -1;
  longint      last_match [8];
  int          match_run  [8];
  longint      boundary   [8];
  longint      next_frame_end;
  longint      frame_k;
  int          bad_run;
  real         last_clk_edge = -1.0e9;
  real         last_d_change = -1.0e9;

  initial begin
    foreach (shift[l]) begin
      shift[l] = '0;
      last_match[l] = -1000;
      match_run[l] = 0;
    end
    aligned = 1'b0;
    idle_count = 0;
    idle_frame_q = '0;
    core_index_latest = 32'h0;
  end

  always @(out_d) begin
    if (aligned && $realtime - last_clk_edge < min_hold) min_hold = $realtime - last_clk_edge;
    last_d_change = $realtime;
  end

  // OUT clock_stop: the forwarded clock is cut on the cable, so the
  // receiver sees no edges for the given time and then hunts again
  real cut_until = -1.0;
  bit  cut_active = 1'b0;

  always @(out_clk) begin
    if (!cut_active) check_cut();
    if (cut_active && $realtime >= cut_until) begin
      cut_active   = 1'b0;
      settle_list.push_back(core_index_now);
      settle_outage.push_back(outage);
      if (aligned) lose_alignment("forwarded clock back after a cut");
    end
    if (!cut_active) begin
      if (aligned && $realtime - last_d_change < min_setup) min_setup = $realtime - last_d_change;
      last_clk_edge = $realtime;
      if (rst_n) receive_bit(out_d);
    end
  end

  function automatic void check_cut();
    foreach (injects[i])
      if (!injects[i].done && injects[i].kind == "clock_stop" &&
          (injects[i].by_index ? core_index_now >= injects[i].at[31:0] : frames >= injects[i].at)) begin
        injects[i].done = 1'b1;
        cut_active   = 1'b1;
        cut_seen     = 1'b1;
        gap_expected = 1'b1;
        cut_until  = $realtime + injects[i].arg * SAMPLE_PS;
        outage     = injects[i].arg;
        $display("far_rx: OUT clock cut for %0d samples at core index %0d", injects[i].arg,
                 core_index_now);
      end
  endfunction

  always @(negedge rst_n) begin
    aligned = 1'b0;
    frames  = 0;
  end

  task automatic receive_bit(input logic [7:0] lanes);
    bit all_matched;
    bit_count++;
    ring[bit_count % RING] = lanes;
    if (lt_armed) lt_check_lanes(lanes);
    for (int l = 0; l < 8; l++) begin
      shift[l] = {shift[l][34:0], lanes[l]};
      if (shift[l] == PATTERN) begin
        match_run[l] = (bit_count - last_match[l] == FRAME_BITS) ? match_run[l] + 1 : 1;
        last_match[l] = bit_count;
      end
    end

    if (!aligned) begin
      all_matched = 1'b1;
      for (int l = 0; l < 8; l++)
        if (match_run[l] < 3 || bit_count - last_match[l] >= FRAME_BITS) all_matched = 1'b0;
      if (all_matched) lock_lanes();
    end else if (bit_count == next_frame_end) begin
      assemble();
    end
  endtask

  // Lane boundaries are taken within half a frame of lane 0, so the same
  // frame is paired across lanes for skews below 18 bits.
  function automatic void lock_lanes();
    longint latest;
    latest = 0;
    for (int l = 0; l < 8; l++) begin
      boundary[l] = last_match[l];
      if (boundary[l] - boundary[0] > FRAME_BITS / 2) boundary[l] -= FRAME_BITS;
      if (boundary[0] - boundary[l] >= FRAME_BITS / 2) boundary[l] += FRAME_BITS;
      if (l == 0 || boundary[l] > latest) latest = boundary[l];
    end
    if (lt_armed) lt_stop();
    frame_k        = 1;
    next_frame_end = latest + FRAME_BITS;
    bad_run        = 0;
    aligned        = 1'b1;
    alignments++;
    $display("far_rx: OUT aligned at %0t (lane offsets %0d..%0d bits)", $time,
             latest - boundary[0], 0);
  endfunction

  function automatic void assemble();
    frame_t frame;
    for (int l = 0; l < 8; l++)
      for (int p = 0; p < FRAME_BITS; p++) begin
        longint c;
        c = boundary[l] + FRAME_BITS * (frame_k - 1) + 1 + p;
        frame[p / 4][4 * l + 3 - (p % 4)] = ring[c % RING][l];
      end
    frame_k++;
    next_frame_end = next_frame_end + FRAME_BITS;
    frames++;
    process(frame);
  endfunction

  // ==========================================================================
  // Frame handling
  // ==========================================================================
  string       residual_path = "";
  int          residual_fd   = 0;
  bit          index_known   = 1'b0;
  bit          have_last     = 1'b0;
  logic [31:0] last_index;

  // latest data frame, for the testbench's own checks
  frame_t      data_frame_q;
  logic [31:0] data_index_q;
  int          data_seen     = 0;

  string out_dir = ".";

  initial void'($value$plusargs("out_dir=%s", out_dir));

  function automatic void open_residual();
    if (residual_fd != 0) $fclose(residual_fd);
    residual_path = (segment == 0) ? {out_dir, "/residual.txt"}
                                   : $sformatf("%s/seg%0d/residual.txt", out_dir, segment);
    residual_fd   = $fopen(residual_path, "w");
    if (residual_fd == 0) $fatal(1, "far_rx: cannot write %s", residual_path);
    have_last = 1'b0;
  endfunction

  initial begin
    #1;
    open_residual();
  end

  always @(segment) open_residual();

  function automatic bit inject_hits(input int i, input bit is_data, input bit is_idle);
    if (injects[i].done) return 1'b0;
    if (injects[i].by_index ? core_index_latest < injects[i].at[31:0] : frames < injects[i].at)
      return 1'b0;
    case (injects[i].kind)
      "clock_stop":   return 1'b0;
      "corrupt_data": return is_data;
      "corrupt_idle": return is_idle;
      "drop":         return is_data;
      default:        return 1'b1;
    endcase
  endfunction

  function automatic void lose_alignment(input string why);
    aligned = 1'b0;
    foreach (match_run[l]) match_run[l] = 0;
    $display("far_rx: OUT alignment lost at %0t (%s)", $time, why);
  endfunction

  function automatic void process(input frame_t frame);
    logic [31:0] index;
    bit          is_data, is_idle;

    if (is_training(frame)) begin
      training_frames++;
      bad_run = 0;
      return;
    end

    is_data = frame_type(frame) == TYPE_DATA;
    is_idle = frame_type(frame) == TYPE_IDLE;
    foreach (injects[i])
      if (inject_hits(i, is_data, is_idle)) begin
        injects[i].done = 1'b1;
        $display("far_rx: OUT %s %0d on received frame %0d", injects[i].kind, injects[i].arg,
                 frames);
        gap_expected = 1'b1;
        settle_list.push_back(core_index_now);
        settle_outage.push_back(0);
        case (injects[i].kind)
          "corrupt_hdr": frame[0][injects[i].arg % 32] ^= 1'b1;
          "drop":        return;
          default:       frame[1 + injects[i].arg / 32][injects[i].arg % 32] ^= 1'b1;
        endcase
        injected_crc++;
      end

    if (!header_ok(frame)) begin
      crc_errors++;
      bad_run++;
      if (bad_run >= 4) lose_alignment("four frames with a header CRC error");
      return;
    end
    bad_run = 0;

    case (frame_type(frame))
      TYPE_IDLE: begin
        if (!idle_ok(frame)) begin
          idle_errors++;
          return;
        end
        idle_frames++;
        if (frame[5][0] && !lt_armed) lt_start();
        core_index_latest = frame[4];
        index_known       = 1'b1;
        idle_frame_q      = frame;
        idle_count++;
      end
      TYPE_DATA: begin
        if (!index_known) return;
        index = core_index_latest + index22_diff(frame[0][29:8], core_index_latest[21:0]);
        data_frames++;
        if (have_last && index != last_index + 2) begin
          index_gaps++;
          if (gap_expected)
            gap_expected = 1'b0;
          else if (!gaps_allowed)
            tb_error($sformatf("far_rx: OUT data index %0d follows %0d", index, last_index));
        end
        if (index[0])
          tb_error($sformatf("far_rx: OUT data frame with odd index %0d", index));
        have_last    = 1'b1;
        last_index   = index;
        data_frame_q = frame;
        data_index_q = index;
        data_seen++;
        if (residual_fd != 0) begin
          $fdisplay(residual_fd, "%0d %08x %08x %08x %08x", index, frame[1], frame[2], frame[3],
                    frame[4]);
          $fdisplay(residual_fd, "%0d %08x %08x %08x %08x", index + 1, frame[5], frame[6],
                    frame[7], frame[8]);
        end
      end
      default: begin
        bad_types++;
        tb_error($sformatf("far_rx: OUT frame of type %0d with a good CRC",
                           frame_type(frame)));
      end
    endcase
  endfunction

  // ==========================================================================
  // Report
  // ==========================================================================
  function automatic void report();
    if (residual_fd != 0) $fflush(residual_fd);
    $display("far_rx: %0d alignments, %0d frames, %0d data, %0d idle, %0d training, %0d CRC-8 errors, %0d CRC-16 errors, %0d index gaps, margin setup %0.0f ps hold %0.0f ps",
             alignments, frames, data_frames, idle_frames, training_frames, crc_errors,
             idle_errors, index_gaps, min_setup, min_hold);
  endfunction

  always @(min_setup or min_hold)
    if (!margin_reported && (min_setup < margin_ps || min_hold < margin_ps)) begin
      margin_reported = 1'b1;
      tb_error($sformatf("far_rx: OUT data not centre aligned (setup %0.0f ps, hold %0.0f ps)",
                         min_setup, min_hold));
    end

endmodule
