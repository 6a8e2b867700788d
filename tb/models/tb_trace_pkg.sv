// ----------------------------------------------------------------------------
// tb_trace_pkg.sv : recorded core streams and trace test controls
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

package tb_trace_pkg;
  import tb_link_pkg::*;

  // ==========================================================================
  // Sources
  // ==========================================================================
  // Source 8 b + k of branch b: carrier 1, carrier 2, receive, T0, T1, T2,
  // estimate, residual. The tap takes every word at the datapath tick of
  // sample n, when the terms are those of n - 4, the estimate that of n - 6
  // and the residual that of n - 10.
  localparam int SOURCES = 32;

  // +trace_bad=lag plants a wrong residual lag, which every check must catch
  bit bad_lag = 1'b0;

  function automatic int source_lag(input int source);
    case (source % 8)
      3, 4, 5: return 4;
      6:       return 6;
      7:       return bad_lag ? 9 : 10;
      default: return 0;
    endcase
  endfunction

  function automatic string source_name(input int source);
    string kinds [8] = '{"carrier 1", "carrier 2", "receive", "T0", "T1", "T2", "estimate",
                         "residual"};
    return $sformatf("branch %0d %s", source / 8, kinds[source % 8]);
  endfunction

  // ==========================================================================
  // Streams as the datapath produced them
  // ==========================================================================
  // Each stream is recorded where its own unit hands it on, with that
  // unit's index, so the tap's alignment is checked and not assumed. A core
  // reset restarts the index and clears the record. keep_samples bounds the
  // record for long runs.
  logic [31:0] recorded [SOURCES][logic [31:0]];
  int unsigned keep_samples = 0;

  function automatic void record(input int source, input logic [31:0] index,
                                 input logic [31:0] word);
    recorded[source][index] = word;
    if (keep_samples != 0 && index >= keep_samples)
      recorded[source].delete(index - keep_samples);
  endfunction

  function automatic void clear_record();
    for (int s = 0; s < SOURCES; s++) recorded[s].delete();
  endfunction

  // The netlist has no stream to record, so its run compares the trace
  // with the streams of the RTL run of the same test, saved by index.
  function automatic void save_record(input string path);
    int fd;
    fd = $fopen(path, "w");
    if (fd == 0) $fatal(1, "tb: cannot write %s", path);
    for (int s = 0; s < SOURCES; s++)
      foreach (recorded[s][index]) $fdisplay(fd, "%0d %0d %h", s, index, recorded[s][index]);
    $fclose(fd);
  endfunction

  function automatic int load_record(input string path);
    int          fd, source, count;
    logic [31:0] index, word;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb: cannot read the recorded streams %s", path);
    count = 0;
    while ($fscanf(fd, "%d %d %h", source, index, word) == 3) begin
      if (source < 0 || source >= SOURCES) $fatal(1, "tb: %s: source %0d", path, source);
      recorded[source][index] = word;
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  // the word the trace must hold for source s at trace sample n
  function automatic bit expected_word(input int source, input logic [31:0] index,
                                       output logic [31:0] word);
    logic [31:0] at;
    at = index - 32'(source_lag(source));
    word = 32'h0;
    if (!recorded[source].exists(at)) return 1'b0;
    word = recorded[source][at];
    return 1'b1;
  endfunction

  // ==========================================================================
  // Controls from the host script
  // ==========================================================================
  bit trigger_pin    = 1'b0;  // trig_in
  int pin_slot       = -1;    // sample number at which the testbench triggers
  bit write_stall    = 1'b0;  // controller refuses write bursts
  int overflow_words = -1;    // words pushed before the first lost entry
  int button_request = 0;     // board reset length in core cycles
  int ref_stop_ns    = 0;     // reference clock held low this long

  // ==========================================================================
  // Capture state as the testbench sees it
  // ==========================================================================
  // Each TRACE_CTRL write that reaches the capture unit is counted with the
  // state it found. post_take_ps is the time of the latest sample taken in
  // POST, after which post_left samples remain.
  int     ctrl_writes    = 0;
  int     ctrl_state     = -1;
  longint ctrl_at_ps     = 0;
  int     capture_state  = 0;
  int     post_left_now  = 0;
  longint post_take_ps   = 0;

  // SDRAM DQ output register and drive enable, from the netlist probe
  logic [31:0] netlist_dq_out = 32'h0;
  logic        netlist_dq_oe  = 1'b0;

  // ==========================================================================
  // Figures of the SDRAM write scoreboard
  // ==========================================================================
  longint scored_words   = 0;
  longint scored_errors  = 0;
  longint scored_first   = 0;  // time of the first scored word, ps
  longint scored_last    = 0;
  bit     scoring        = 1'b0;

endpackage
