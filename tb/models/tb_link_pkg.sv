// ----------------------------------------------------------------------------
// tb_link_pkg.sv : link frame layout, CRCs and testbench-wide settings
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

package tb_link_pkg;

  // ==========================================================================
  // Rates
  // ==========================================================================
  localparam real BIT_PS      = 1.0e12 / 552.96e6;   // 1808.449 ps
  localparam real CORE_PS     = 1.0e12 / 49.152e6;   // 20345.052 ps
  localparam real SAMPLE_PS   = 8.0 * CORE_PS;       // 162760.4 ps
  localparam int  FRAME_WORDS = 9;
  localparam int  FRAME_BITS  = 36;                  // per lane

  // ==========================================================================
  // Groups
  // ==========================================================================
  localparam int GROUP_TXA = 0;
  localparam int GROUP_TXB = 1;
  localparam int GROUP_RX  = 2;
  localparam int GROUP_OUT = 3;

  function automatic string group_name(input int group);
    case (group)
      GROUP_TXA: return "TXA";
      GROUP_TXB: return "TXB";
      GROUP_RX:  return "RX";
      default:   return "OUT";
    endcase
  endfunction

  function automatic int group_index(input string name);
    if (name == "TXA") return GROUP_TXA;
    if (name == "TXB") return GROUP_TXB;
    if (name == "RX")  return GROUP_RX;
    if (name == "OUT") return GROUP_OUT;
    return -1;
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  // word 0 is the header, words 1..8 the payload P0..P7
  typedef logic [FRAME_WORDS-1:0][31:0] frame_t;

  localparam logic [1:0] TYPE_IDLE     = 2'b00;
  localparam logic [1:0] TYPE_DATA     = 2'b01;
  localparam logic [1:0] TYPE_TRAINING = 2'b10;

  localparam logic [31:0] TRAIN_HEADER  = 32'hCCCC_CCCC;
  localparam logic [31:0] TRAIN_PAYLOAD = 32'hAAAA_AAAA;

  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic data_bit);
    logic feedback;
    feedback = crc[7] ^ data_bit;
    crc = {crc[6:0], 1'b0};
    if (feedback) crc = crc ^ 8'h07;
    return crc;
  endfunction

  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic data_bit);
    logic feedback;
    feedback = crc[15] ^ data_bit;
    crc = {crc[14:0], 1'b0};
    if (feedback) crc = crc ^ 16'h1021;
    return crc;
  endfunction

  // header bits 31:8, then P0..P7, each MSB first
  function automatic logic [7:0] frame_crc8(input frame_t frame);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int i = 31; i >= 8; i--) crc = crc8_step(crc, frame[0][i]);
    for (int w = 1; w < FRAME_WORDS; w++)
      for (int i = 31; i >= 0; i--) crc = crc8_step(crc, frame[w][i]);
    return crc;
  endfunction

  // P0..P6, MSB first
  function automatic logic [15:0] idle_crc16(input frame_t frame);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int w = 1; w < 8; w++)
      for (int i = 31; i >= 0; i--) crc = crc16_step(crc, frame[w][i]);
    return crc;
  endfunction

  function automatic frame_t training_frame();
    frame_t frame;
    frame[0] = TRAIN_HEADER;
    for (int w = 1; w < FRAME_WORDS; w++) frame[w] = TRAIN_PAYLOAD;
    return frame;
  endfunction

  function automatic bit is_training(input frame_t frame);
    if (frame[0] != TRAIN_HEADER) return 1'b0;
    for (int w = 1; w < FRAME_WORDS; w++)
      if (frame[w] != TRAIN_PAYLOAD) return 1'b0;
    return 1'b1;
  endfunction

  // payload words P0..P6 given; P7 and the header are filled in
  function automatic frame_t idle_frame(input frame_t payload);
    frame_t frame;
    frame = payload;
    frame[8] = {16'h0000, idle_crc16(payload)};
    frame[0] = {TYPE_IDLE, 22'h0, 8'h00};
    frame[0][7:0] = frame_crc8(frame);
    return frame;
  endfunction

  function automatic frame_t data_frame(input logic [31:0] index, input frame_t payload);
    frame_t frame;
    frame = payload;
    frame[0] = {TYPE_DATA, index[21:0], 8'h00};
    frame[0][7:0] = frame_crc8(frame);
    return frame;
  endfunction

  function automatic logic [1:0] frame_type(input frame_t frame);
    return frame[0][31:30];
  endfunction

  function automatic bit header_ok(input frame_t frame);
    return frame_crc8(frame) == frame[0][7:0];
  endfunction

  function automatic bit idle_ok(input frame_t frame);
    return frame[8][31:16] == 16'h0000 && idle_crc16(frame) == frame[8][15:0];
  endfunction

  // lane l carries group-word bits [4l+3:4l], bit 3 first
  function automatic logic lane_bit(input frame_t frame, input int lane, input int position);
    int word;
    int nibble_bit;
    word       = position / 4;
    nibble_bit = 3 - (position % 4);
    return frame[word][4 * lane + nibble_bit];
  endfunction

  // sign-extended difference of 22-bit indices
  function automatic int index22_diff(input logic [21:0] a, input logic [21:0] b);
    logic [21:0] d;
    d = a - b;
    return int'({{10{d[21]}}, d});
  endfunction

  // ==========================================================================
  // Text files
  // ==========================================================================
  typedef string words_t [$];

  // whitespace-separated fields of a line, up to a '#'
  function automatic words_t split_line(input string line);
    words_t words;
    string  word;
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte c;
      c = line[i];
      if (c == "#") break;
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
    if (word.len() > 0) words.push_back(word);
    return words;
  endfunction

  // ==========================================================================
  // Probe state, written by the bound probes
  // ==========================================================================
  logic [31:0] core_index_now   = 32'h0;
  logic [2:0]  presence_now     = 3'b000;
  int          presence_count   = 0;
  logic        core_in_reset    = 1'b1;
  int          core_resets      = 0;
  int          core_releases    = 0;
  logic [3:0]  branch_bypass    = 4'hF;
  logic [15:0] branch_delay [4] = '{0, 0, 0, 0};
  int          core_requests    = 0;
  logic [3:0]  links_in_reset   = 4'h0;
  int          usb_resets_mid   = 0;
  int          epochs_moved [3] = '{0, 0, 0};
  int          epochs_kept  [3] = '{0, 0, 0};
  int          branch_probes    = 0;
  longint      latency_checked [4] = '{0, 0, 0, 0};
  int          latency_expected = 48;
  bit          link_reset_pending [3] = '{0, 0, 0};
  logic [31:0] link_reset_index   [3];

  // lms resets released in mid-run: time of the latest release edge, the
  // core cycle of the first capture write and the latest core cycle of the
  // first register request after each; time of the latest capture write
  int          lms_releases       = 0;
  real         lms_release_ps     = 0.0;
  int          lms_captures       = 0;
  int          lms_capture_cycle  = 0;
  int          lms_request_latest = 0;
  real         capture_rise_ps    = 0.0;

  // receive ports: entries into UP and the core's echo flag
  int          up_entries     [3] = '{0, 0, 0};
  real         up_entered_ps  [3] = '{0.0, 0.0, 0.0};
  logic [2:0]  echo_flags         = 3'b000;

  // link-domain reset sweep, run by the testbench for the host script
  bit          sweep_busy         = 1'b0;
  int          sweep_target       = -1;   // group whose link domain is reset
  int          sweep_anchor       = -1;   // receive group whose up is the reference
  int          sweep_first        = 0;    // offsets in core cycles
  int          sweep_last         = 0;
  int          sweep_cycles       = 16;   // length of each reset
  int          sweep_lost         = 0;    // cases that must lose the echo flag

  // estimator: the latest EST_LAMBDA write and the latest grant
  int          lambda_writes      = 0;
  logic [31:0] lambda_write_index = 32'h0;
  longint      lambda_write_ps    = 0;
  int          grants_seen        = 0;
  logic [31:0] grant_seen_index   = 32'h0;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  int error_count = 0;

  function automatic void tb_error(input string message);
    error_count++;
    $display("TB ERROR %0t ps: %s", $time, message);
  endfunction

endpackage
