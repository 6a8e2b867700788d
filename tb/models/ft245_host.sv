// ----------------------------------------------------------------------------
// ft245_host.sv : FT245-style synchronous FIFO and host script runner
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module ft245_host
  import tb_link_pkg::*;
  import tb_trace_pkg::*;
  import tb_bringup_pkg::*;
(
  input  logic        enable,          // start the script
  input  logic [31:0] core_index,      // testbench view of the core index
  input  int          segment,         // output sub-folder after a core reset
  output logic        usb_clk,
  inout  wire  [7:0]  usb_d,
  output logic        usb_rxf_n,
  output logic        usb_txe_n,
  input  logic        usb_rd_n,
  input  logic        usb_wr_n,
  input  logic        usb_oe_n,
  input  logic        usb_siwu_n,
  output logic        done
);

  // ==========================================================================
  // Settings
  // ==========================================================================
  // Clock offset and per-edge jitter, output delay after the clock, bus
  // turn-on and turn-off after OE#, and the share of cycles in which the
  // chip holds RXF# or TXE# high although it could transfer.
  real usb_ppm      = -20.0;
  int  jitter_ps    = 300;
  int  tco_ps       = 5000;
  int  oe_on_ps     = 3000;
  int  oe_off_ps    = 2000;
  int  rx_gap_pct   = 15;
  int  tx_gap_pct   = 15;
  int  start_us     = 4;

  initial begin
    void'($value$plusargs("usb_ppm=%f", usb_ppm));
    void'($value$plusargs("usb_jitter_ps=%d", jitter_ps));
    void'($value$plusargs("usb_rx_gap=%d", rx_gap_pct));
    void'($value$plusargs("usb_tx_gap=%d", tx_gap_pct));
    void'($value$plusargs("usb_start_us=%d", start_us));
  end

  // The chip holds RXF# and TXE# high until the host side has opened it,
  // after the device is out of reset. Before that nothing is transferred or
  // checked, because Verilator starts every flop at zero rather than at the
  // reset value the FPGA configures.
  bit chip_ready = 1'b0;

  initial begin
    #(start_us * 1.0e6);
    chip_ready = 1'b1;
  end

  // ==========================================================================
  // Clock, 60 MHz
  // ==========================================================================
  // The device pins are taken sample_ps before each rising edge. Zero-delay
  // outputs of the device, clocked by its PLL copy of this clock, can change
  // just before the jittered edge here, and the real FPGA output delay keeps
  // them stable at the chip.
  int   sample_ps = 1000;
  logic clk_q = 1'b0;
  logic rd_s = 1'b1, wr_s = 1'b1, oe_s = 1'b1;
  logic [7:0] d_s = 8'h00;

  // A cut stops the clock low for cut_ps, as the bridge chip does when it
  // suspends; PLL C then loses lock and the usb domain is reset.
  real cut_ps  = 0.0;
  bit  cut_now = 1'b0;

  // jitter moves each edge around its ideal time and does not accumulate
  initial begin
    real ideal, next;
    ideal = 10000.0;
    forever begin
      real half;
      if (cut_ps > 0.0 && !clk_q) begin
        cut_now = 1'b1;
        #(cut_ps);
        ideal   = ideal + cut_ps;
        cut_ps  = 0.0;
        cut_now = 1'b0;
      end
      half  = 1.0e12 / 60.0e6 / 2.0 / (1.0 + usb_ppm * 1.0e-6);
      ideal = ideal + half;
      next  = ideal + real'($urandom_range(2 * jitter_ps)) - jitter_ps;
      if (!clk_q) begin
        if (next - sample_ps - $realtime >= 0.5) #(next - sample_ps - $realtime);
        rd_s = usb_rd_n;
        wr_s = usb_wr_n;
        oe_s = usb_oe_n;
        d_s  = usb_d;
      end
      if (next - $realtime >= 0.5) #(next - $realtime);
      clk_q = ~clk_q;
    end
  end

  assign usb_clk = clk_q;

  // ==========================================================================
  // FIFO chip
  // ==========================================================================
  byte unsigned to_device   [$];
  byte unsigned from_device [$];
  logic [7:0]   bus_value = 8'h00;
  logic         bus_drive = 1'b0;
  logic         rxf_q     = 1'b1;
  logic         txe_q     = 1'b1;
  int           contention = 0;
  int           protocol_errors = 0;
  bit           rx_steady  = 1'b0;

  assign usb_d     = bus_drive ? bus_value : 8'bz;
  assign usb_rxf_n = rxf_q;
  assign usb_txe_n = txe_q;

  // the chip drives the bus only while OE# is low
  always @(usb_oe_n) begin
    #(usb_oe_n ? oe_off_ps : oe_on_ps);
    bus_drive = !usb_oe_n;
  end

  always @(posedge clk_q) begin
    bit rx_gap, tx_gap;

    if (!chip_ready) begin
      rxf_q = 1'b1;
      txe_q = 1'b1;
    end else begin
    if (!oe_s && !wr_s) protocol_error("WR# low while OE# is low");
    if (!rd_s && oe_s) protocol_error("RD# low while OE# is high");
    if (bus_drive && d_s !== bus_value) begin
      contention++;
      tb_error($sformatf("host: USB data bus contention, chip drives %02x, bus %02x", bus_value,
                         d_s));
    end

    // transfers at this edge
    if (!oe_s && !rd_s && !rxf_q) begin
      if (to_device.size() == 0) protocol_error("read from an empty FIFO");
      else void'(to_device.pop_front());
    end
    if (!wr_s && !txe_q)
      from_device.push_back(d_s);

    // outputs after the clock-to-out time
    rx_gap = $urandom_range(99) < rx_gap_pct;
    tx_gap = $urandom_range(99) < tx_gap_pct;
    #(tco_ps);
    rxf_q = (to_device.size() == 0) || (rx_gap && !rx_steady);
    txe_q = tx_gap;
    if (to_device.size() > 0) bus_value = to_device[0];
    end
  end

  function automatic void protocol_error(input string what);
    protocol_errors++;
    tb_error($sformatf("host: FIFO protocol: %s", what));
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================
  localparam byte unsigned CMD_WRITE = 8'h57;
  localparam byte unsigned CMD_READ  = 8'h52;

  real reply_timeout_ps = 2.0e8;

  int core_commands = 0;   // reads and writes sent to core addresses

  task automatic send_write(input logic [15:0] addr, input logic [31:0] data);
    if (addr >= 16'h0010) core_commands++;
    to_device.push_back(CMD_WRITE);
    to_device.push_back(addr[7:0]);
    to_device.push_back(addr[15:8]);
    for (int b = 0; b < 4; b++) to_device.push_back(data[8 * b +: 8]);
  endtask

  task automatic send_read(input logic [15:0] addr);
    if (addr >= 16'h0010) core_commands++;
    to_device.push_back(CMD_READ);
    to_device.push_back(addr[7:0]);
    to_device.push_back(addr[15:8]);
  endtask

  task automatic next_byte(output byte unsigned value);
    real start;
    start = $realtime;
    while (from_device.size() == 0) begin
      @(posedge clk_q);
      if ($realtime - start > reply_timeout_ps) begin
        tb_error("host: no reply from the bridge");
        $finish;
      end
    end
    value = from_device.pop_front();
  endtask

  task automatic receive_write(output int status);
    byte unsigned echo, value;
    next_byte(echo);
    next_byte(value);
    status = value;
    if (echo != CMD_WRITE) tb_error($sformatf("host: write answered with %02x", echo));
  endtask

  task automatic receive_read(output int status, output logic [31:0] data);
    byte unsigned echo, value;
    next_byte(echo);
    next_byte(value);
    status = value;
    data = 32'h0;
    if (echo != CMD_READ) tb_error($sformatf("host: read answered with %02x", echo));
    for (int b = 0; b < 4; b++) begin
      next_byte(value);
      data[8 * b +: 8] = value;
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, output int status);
    send_write(addr, data);
    receive_write(status);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, output int status);
    send_read(addr);
    receive_read(status, data);
  endtask

  // ==========================================================================
  // Trace block reads
  // ==========================================================================
  localparam byte unsigned CMD_BLOCK = 8'h42;

  task automatic send_block(input logic [15:0] addr, input logic [15:0] count);
    to_device.push_back(CMD_BLOCK);
    to_device.push_back(addr[7:0]);
    to_device.push_back(addr[15:8]);
    to_device.push_back(count[7:0]);
    to_device.push_back(count[15:8]);
  endtask

  task automatic receive_block(input int count, output int status, ref logic [31:0] words [$]);
    byte unsigned echo, value;
    next_byte(echo);
    next_byte(value);
    status = value;
    if (echo != CMD_BLOCK) tb_error($sformatf("host: block read answered with %02x", echo));
    if (status != 0) return;
    for (int w = 0; w < count; w++) begin
      logic [31:0] word;
      for (int b = 0; b < 4; b++) begin
        next_byte(value);
        word[8 * b +: 8] = value;
      end
      words.push_back(word);
    end
  endtask

  // reads count words from word address start (a multiple of 256) into image
  task automatic trace_read(input int unsigned start, input int unsigned count,
                            ref logic [31:0] image [int unsigned], output bit ok);
    ok = 1'b1;
    while (count > 0) begin
      logic [31:0] words [$];
      int unsigned chunk;
      int          status;
      chunk = (count > 32'hFF00) ? 32'hFF00 : count;
      send_block(16'(start >> 8), 16'(chunk));
      receive_block(int'(chunk), status, words);
      if (status != 0) begin
        ok = 1'b0;
        return;
      end
      foreach (words[i]) image[start + i] = words[i];
      start += chunk;
      count -= chunk;
    end
  endtask

  // ==========================================================================
  // Command log
  // ==========================================================================
  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_SAMPLE     = 16'h0010;
  localparam logic [15:0] REG_CMD_INDEX  = 16'h0030;
  localparam logic [15:0] REG_CMD_DATA0  = 16'h0031;
  localparam logic [15:0] REG_CMD_DATA1  = 16'h0032;
  localparam logic [15:0] REG_CMD_ISSUE  = 16'h0033;
  localparam logic [15:0] REG_CMD_STATUS = 16'h0034;
  localparam logic [15:0] REG_CMD_LOG    = 16'h0035;
  localparam logic [15:0] REG_CMD_LOG_INDEX = 16'h0036;
  localparam logic [15:0] REG_EST_LAMBDA    = 16'h0024;
  localparam logic [15:0] REG_TRACE_STATUS  = 16'h0041;
  localparam logic [15:0] REG_TRACE_STREAMS = 16'h0042;
  localparam logic [15:0] REG_TRACE_SIZE    = 16'h004F;

  typedef struct {
    logic [31:0] requested;
    int          kind;
    int          branch;
    logic [31:0] index_sent;   // core index when the issue was sent
    logic [31:0] index_acked;  // core index when its reply came back
    bit          pending;
  } issued_t;

  issued_t     issued [256];
  bit          expect_late [256];
  bit          check_late = 1'b0;
  logic [31:0] last_plan_select [4];
  bit          plan_select_seen [4];
  int          pending_count = 0;
  int          applied_count = 0;
  int          late_count    = 0;
  int          fd_cmdlog = 0, fd_log = 0, fd_script = 0, fd_host = 0;
  string       out_dir = ".";

  initial begin
    string text;
    words_t list;
    void'($value$plusargs("out_dir=%s", out_dir));
    foreach (expect_late[s]) expect_late[s] = 1'b0;
    foreach (issued[s]) issued[s].pending = 1'b0;
    if ($value$plusargs("expect_late=%s", text)) begin
      check_late = 1'b1;
      foreach (text[i]) if (text[i] == ",") text[i] = " ";
      list = split_line(text);
      // "none" declares that no command may be late
      foreach (list[i]) if (list[i] != "none") expect_late[list[i].atoi()] = 1'b1;
    end
  end

  function automatic string segment_dir();
    return (segment == 0) ? out_dir : $sformatf("%s/seg%0d", out_dir, segment);
  endfunction

  function automatic void open_outputs();
    if (fd_cmdlog != 0) $fclose(fd_cmdlog);
    if (fd_log != 0) $fclose(fd_log);
    if (fd_script != 0) $fclose(fd_script);
    if (fd_host != 0) $fclose(fd_host);
    fd_cmdlog = $fopen({segment_dir(), "/cmdlog.txt"}, "w");
    fd_log    = $fopen({segment_dir(), "/script.log"}, "w");
    fd_script = $fopen({segment_dir(), "/run.script"}, "w");
    fd_host   = $fopen({segment_dir(), "/host.log"}, "w");
    if (fd_cmdlog == 0 || fd_log == 0 || fd_script == 0 || fd_host == 0)
      $fatal(1, "host: cannot write into %s", segment_dir());
    foreach (plan_select_seen[b]) plan_select_seen[b] = 1'b0;
  endfunction

  initial begin
    #1;
    open_outputs();
  end

  // a core reset empties the command queue and the log
  always @(segment) begin
    open_outputs();
    foreach (issued[seq])
      if (issued[seq].pending) begin
        issued[seq].pending = 1'b0;
        pending_count--;
        note($sformatf("# seq %0d dropped by the core reset", seq), "");
      end
  end

  // one log entry: on time means applied at the requested index
  function automatic void log_entry(input int seq, input bit late, input logic [31:0] applied);
    issued_t item;
    logic [31:0] low;
    item = issued[seq];
    $fdisplay(fd_cmdlog, "%0d %0d %0d", seq, late, applied);
    $fflush(fd_cmdlog);
    applied_count++;
    if (late) late_count++;
    if (!item.pending) begin
      tb_error($sformatf("host: log entry for seq %0d, which is not pending", seq));
      return;
    end
    issued[seq].pending = 1'b0;
    pending_count--;

    if (late != (applied != item.requested))
      tb_error($sformatf("host: seq %0d late flag %0d but applied %0d for requested %0d", seq,
                         late, applied, item.requested));
    if (check_late && late != expect_late[seq])
      tb_error($sformatf("host: seq %0d late %0d, expected %0d (requested %0d, applied %0d)",
                         seq, late, expect_late[seq], item.requested, applied));
    // a = max(index, n_cur + 2, last PLAN_SELECT + 8), n_cur when popped.
    // The pop can wait behind the queue head or a pending command of the
    // same class, so the upper bound is only checked where a test declares
    // its late commands and keeps them clear of both.
    if (late) begin
      low = item.index_sent + 2;
      if (item.kind == 1 && plan_select_seen[item.branch] &&
          applied == last_plan_select[item.branch] + 8) begin
      end else if (applied < low || (check_late && applied > item.index_acked + 2)) begin
        tb_error($sformatf("host: late seq %0d applied at %0d, outside %0d..%0d", seq, applied,
                           low, item.index_acked + 2));
      end
    end
    if (item.kind == 1) begin
      last_plan_select[item.branch] = applied;
      plan_select_seen[item.branch] = 1'b1;
    end
  endfunction

  // Entries a script declares with "#! log <seq> <late> <index>" must be
  // read in that order with exactly that CMD_LOG word and CMD_LOG_INDEX.
  // An index "-" stands for the stager rule max(index, n_cur + 2), with
  // n_cur between the issue and its reply.
  typedef struct {
    int          seq;
    bit          late;
    bit          by_rule;
    logic [31:0] index;
    string       line;
  } expected_entry_t;

  expected_entry_t expected_log [$];
  bit              log_declared [256];

  initial foreach (log_declared[s]) log_declared[s] = 1'b0;

  function automatic void check_declared(input logic [31:0] entry, input logic [31:0] applied);
    expected_entry_t item;
    logic [31:0]     word, low, high;
    int              seq;
    seq = int'(entry[23:16]);
    if (!log_declared[seq]) return;
    if (expected_log[0].seq != seq) begin
      tb_error($sformatf("host: log entry seq %0d read out of order (next declared: %s)", seq,
                         expected_log[0].line));
      foreach (expected_log[i])
        if (expected_log[i].seq == seq) begin
          expected_log.delete(i);
          break;
        end
      log_declared[seq] = 1'b0;
      return;
    end
    item = expected_log.pop_front();
    log_declared[seq] = 1'b0;
    word = {1'b1, item.late, 6'h00, 8'(seq), 16'h0000};
    low  = item.index;
    high = item.index;
    if (item.by_rule) begin
      low  = issued[seq].index_sent + 2;
      high = issued[seq].index_acked + 2;
      if (low < issued[seq].requested) low = issued[seq].requested;
      if (high < issued[seq].requested) high = issued[seq].requested;
    end
    note($sformatf("# log %08x index %0d", entry, applied),
         (entry == word && applied >= low && applied <= high) ? " -> as declared" : " -> differs");
    if (entry != word)
      script_fail(item.line, $sformatf("CMD_LOG %08x, expected %08x", entry, word));
    if (applied < low || applied > high)
      script_fail(item.line, $sformatf("CMD_LOG_INDEX %0d, expected %0d..%0d", applied, low, high));
  endfunction

  // pops every entry the core holds
  task automatic drain_log();
    logic [31:0] entry, applied;
    int          status;
    forever begin
      reg_read(REG_CMD_LOG, entry, status);
      if (status != 0) begin
        tb_error($sformatf("host: CMD_LOG read status %0d", status));
        return;
      end
      if (!entry[31]) return;
      if ((entry & 32'h3F00_FFFF) != 32'h0)
        tb_error($sformatf("host: CMD_LOG %08x has reserved bits set", entry));
      reg_read(REG_CMD_LOG_INDEX, applied, status);
      if (status != 0) tb_error($sformatf("host: CMD_LOG_INDEX read status %0d", status));
      check_declared(entry, applied);
      log_entry(int'(entry[23:16]), entry[30], applied);
    end
  endtask

  // ==========================================================================
  // Script runner
  // ==========================================================================
  int script_errors = 0;

  function automatic logic [31:0] hex_field(input string text);
    logic [31:0] value;
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X"))
      text = text.substr(2, text.len() - 1);
    void'($sscanf(text, "%h", value));
    return value;
  endfunction

  // host.log gets every line with its outcome
  function automatic void note(input string line, input string result);
    $fdisplay(fd_host, "%0d %s%s", core_index, line, result);
    $fflush(fd_host);
  endfunction

  // script.log and run.script get the executed lines one for one, with the
  // core index at which each line completed
  bit record_lines = 1'b1;

  function automatic void executed(input string line);
    if (!record_lines) begin
      $fdisplay(fd_script, "# core reset: %s", line);
      return;
    end
    $fdisplay(fd_log, "%0d %s", core_index, line);
    $fdisplay(fd_script, "%s", line);
    $fflush(fd_log);
    $fflush(fd_script);
  endfunction

  task automatic resolve_index(input string text, output logic [31:0] index);
    logic [31:0] now;
    int          status;
    if (text[0] == "+") begin
      reg_read(REG_SAMPLE, now, status);
      if (status != 0) tb_error("host: SAMPLE_INDEX read failed");
      index = now + text.substr(1, text.len() - 1).atoi();
    end else begin
      index = text.atoi();
    end
  endtask

  localparam int WRITE_DEPTH = 4;

  typedef struct {
    string       line;
    string       text;
    bit          expect_error;
    bit          record;
    logic [15:0] addr;
    logic [31:0] data;
  } pending_write_t;

  pending_write_t outstanding [$];

  task automatic finish_write();
    pending_write_t item;
    int             status;
    bit             saved;
    item = outstanding.pop_front();
    receive_write(status);
    note(item.line, $sformatf(" -> status %0d", status));
    if (status != (item.expect_error ? 1 : 0))
      script_fail(item.line, $sformatf("status %0d", status));
    saved = record_lines;
    record_lines = item.record;
    executed(item.text);
    record_lines = saved;
    if (status == 0 && item.addr == 16'h0002) begin
      // a receive link put into reset must bypass its branches
      for (int g = 0; g < 3; g++)
        if (item.data[2 + g] && !reset_ctrl[2 + g]) begin
          link_reset_pending[g] = 1'b1;
          link_reset_index[g]   = core_index;
        end
      reset_ctrl = item.data;
    end
    if (status == 0 && item.addr == REG_LT_CTRL) note_test_mode(item.data[3:0]);
  endtask

  // Entering a receive group's test mode holds its port, so its branches
  // must bypass as after a link-domain reset; leaving is the release from
  // which the relock is counted.
  function automatic void note_test_mode(input logic [3:0] bits);
    for (int g = 0; g < 4; g++) begin
      if (bits[g] && !lt_ctrl_now[g]) begin
        lt_start_index[g] = core_index;
        lt_entries[g]++;
        if (g < 3) begin
          link_reset_pending[g] = 1'b1;
          link_reset_index[g]   = core_index;
        end
      end
      if (!bits[g] && lt_ctrl_now[g]) begin
        lt_end_seen[g]  = 1'b1;
        lt_end_index[g] = core_index;
        lt_length[g]    = int'(core_index - lt_start_index[g]);
      end
    end
    lt_ctrl_now = bits;
  endfunction

  logic [31:0] reset_ctrl = 32'h0;

  task automatic finish_writes();
    while (outstanding.size() > 0) finish_write();
  endtask

  task automatic run_line(input string line, input words_t f);
    logic [31:0] addr, data, value, mask, index, issue;
    int          status, seq, kind, branch, plan, queue_status;
    string       op, queue_text;

    op = f[0];
    if (op != "W" && op != "E") finish_writes();
    case (op)
      "W", "E": begin
        // writes go out back to back, up to WRITE_DEPTH replies outstanding
        addr = hex_field(f[1]);
        data = hex_field(f[2]);
        if (outstanding.size() >= WRITE_DEPTH) finish_write();
        send_write(addr[15:0], data);
        outstanding.push_back('{line: line, text: normalized(f), expect_error: op == "E",
                               record: record_lines, addr: addr[15:0], data: data});
        return;
      end
      "R": begin
        addr = hex_field(f[1]);
        data = hex_field(f[2]);
        mask = (f.size() > 3) ? hex_field(f[3]) : 32'hFFFF_FFFF;
        reg_read(addr[15:0], value, status);
        note(line, $sformatf(" -> %08x status %0d", value, status));
        if (status != 0 || (value & mask) != (data & mask))
          script_fail(line, $sformatf("read %08x status %0d", value, status));
      end
      "X": begin
        addr = hex_field(f[1]);
        data = hex_field(f[2]);
        mask = (f.size() > 3) ? hex_field(f[3]) : 32'hFFFF_FFFF;
        reg_read(addr[15:0], value, status);
        note(line, $sformatf(" -> %08x status %0d", value, status));
        if (status == 0 ? (value & mask) != (data & mask) : status != 1)
          script_fail(line, $sformatf("read %08x status %0d", value, status));
      end
      "C": begin
        resolve_index(f[1], index);
        kind   = f[2].atoi();
        branch = f[3].atoi();
        plan   = f[4].atoi();
        seq    = f[7].atoi();
        issue  = {8'(seq), 12'h0, 6'(plan), 2'(branch), 4'(kind)};
        reg_write(REG_CMD_INDEX, index, status);
        if (status == 0) reg_write(REG_CMD_DATA0, hex_field(f[5]), status);
        if (status == 0) reg_write(REG_CMD_DATA1, hex_field(f[6]), status);
        if (status != 0) script_fail(line, "command field write refused");
        if (issued[seq].pending) script_fail(line, "seq still pending");
        issued[seq].requested  = index;
        issued[seq].kind       = kind;
        issued[seq].branch     = branch;
        issued[seq].index_sent = core_index;
        reg_write(REG_CMD_ISSUE, issue, status);
        issued[seq].index_acked = core_index;
        if (status == 0) begin
          issued[seq].pending = 1'b1;
          pending_count++;
          note(line, $sformatf(" -> index %0d status 0", index));
        end else begin
          // A script keeps its commands within the queue, so a refusal fails
          // the test. The entries are read after the refusal, so a pop in
          // between can show fewer than 16.
          reg_read(REG_CMD_STATUS, value, queue_status);
          queue_text = (queue_status == 0) ? $sformatf("%0d", value[4:0]) : "unread";
          note(line, $sformatf(" -> index %0d status %0d, queue entries %s", index, status, queue_text));
        end
        executed($sformatf("C %0d %0d %0d %0d %s %s %0d", index, kind, branch, plan, f[5], f[6],
                           seq));
        if (status != 0)
          script_fail(line, $sformatf("CMD_ISSUE status %0d, queue entries %s", status, queue_text));
        return;
      end
      "A": begin
        seq = f[1].atoi();
        note(line, "");
        while (issued[seq].pending) begin
          drain_log();
          if (issued[seq].pending) repeat (30) @(posedge clk_q);
        end
      end
      "T": begin
        resolve_index(f[1], index);
        note(line, $sformatf(" -> until %0d", index));
        forever begin
          reg_read(REG_SAMPLE, value, status);
          if (status == 0 && value >= index) break;
          drain_log();
          repeat (60) @(posedge clk_q);
        end
      end
      "usbcut": begin
        // a read whose reply the usb reset swallows: the clock stops once
        // the request is on the core bus, and the next line's bytes wait in
        // the chip so the bridge meets them in its first cycle
        int  requests_before;
        real start;
        addr   = hex_field(f[1]);
        requests_before = core_requests;
        send_read(addr[15:0]);
        start  = $realtime;
        while (core_requests == requests_before) begin
          @(posedge clk_q);
          if ($realtime - start > reply_timeout_ps) begin
            script_fail(line, "read never reached the core");
            return;
          end
        end
        cut_ps = f[2].atoi() * 1.0e6;
        wait (cut_now);
        note(line, $sformatf(" -> bridge clock stopped for %0d us with the read on the core bus",
                             f[2].atoi()));
        return;
      end
      "log": begin
        if (f.size() != 4) begin
          script_fail(line, "log takes seq, late and index");
          return;
        end
        seq = f[1].atoi();
        if (log_declared[seq]) script_fail(line, "seq already declared");
        log_declared[seq] = 1'b1;
        expected_log.push_back('{seq: seq, late: f[2].atoi() != 0, by_rule: f[3] == "-",
                                index: f[3].atoi(), line: line});
        note(line, "");
        return;
      end
      "trace": begin
        trace_check(line, f);
        return;
      end
      "block": begin
        // block read that must get the given status
        logic [31:0] words [$];
        if (f.size() != 4) begin
          script_fail(line, "block takes address, count and status");
          return;
        end
        send_block(hex_field(f[1]), hex_field(f[2]));
        receive_block(int'(hex_field(f[2])), status, words);
        note(line, $sformatf(" -> status %0d, %0d words", status, words.size()));
        if (status != f[3].atoi()) script_fail(line, $sformatf("status %0d", status));
        return;
      end
      "pin": begin
        trigger_pin = f[1].atoi() != 0;
        note(line, "");
        return;
      end
      "pin_slot": begin
        // the trigger lands in the last buffer slot or, after a wrap, in the first
        logic [31:0] size, streams;
        int          capacity;
        reg_read(REG_TRACE_SIZE, size, status);
        reg_read(REG_TRACE_STREAMS, streams, status);
        capacity = (1 << size) / int'(streams);
        pin_slot = (f[1] == "first") ? capacity : capacity - 1;
        note(line, $sformatf(" -> sample %0d of the capture", pin_slot));
        return;
      end
      "stall": begin
        int cycles;
        cycles = f[1].atoi();
        write_stall = 1'b1;
        note(line, "");
        fork
          begin
            #(cycles * CORE_PS);
            write_stall = 1'b0;
          end
        join_none
        return;
      end
      "button_read": begin
        button_during_read(line, f);
        return;
      end
      "landed": begin
        // state the latest TRACE_CTRL write found at the capture unit
        if (ctrl_writes == landed_seen)
          script_fail(line, "no TRACE_CTRL write reached the capture unit");
        else if (ctrl_state != f[1].atoi())
          script_fail(line, $sformatf("TRACE_CTRL write landed in state %0d", ctrl_state));
        note(line, $sformatf(" -> state %0d", ctrl_state));
        landed_seen = ctrl_writes;
        return;
      end
      "ending": begin
        ending_write(line, f);
        return;
      end
      "lambda_at_relock": begin
        lambda_at_relock(line, f);
        return;
      end
      "lock_read": begin
        lock_during_read(line, f);
        return;
      end
      "lms_release": begin
        lms_release_capture(line, f);
        return;
      end
      "sweep": begin
        // link-domain resets placed by the testbench around a port reaching
        // up: reset group, receive group, first and last offset, reset
        // length, and the cases that must lose the echo flag
        if (f.size() != 7 || group_index(f[1]) < 0 || group_index(f[2]) < 0 ||
            group_index(f[2]) > GROUP_RX) begin
          script_fail(line, "sweep takes two groups, two offsets, a length and a count");
          return;
        end
        sweep_target = group_index(f[1]);
        sweep_anchor = group_index(f[2]);
        sweep_first  = f[3].atoi();
        sweep_last   = f[4].atoi();
        sweep_cycles = f[5].atoi();
        sweep_lost   = f[6].atoi();
        note(line, "");
        sweep_busy = 1'b1;
        wait (!sweep_busy);
        return;
      end
      "wait": begin
        wait_register(line, f);
        return;
      end
      "range": begin
        range_check(line, f);
        return;
      end
      "dump": begin
        dump_registers(line, f);
        return;
      end
      "scan_start": begin
        scan_start(line, f);
        return;
      end
      "scan_dump": begin
        scan_dump(line, f);
        return;
      end
      "block_sdram": begin
        block_against_sdram(line, f);
        return;
      end
      "count": begin
        // difference from the previous count read of the same register
        addr = hex_field(f[1]);
        reg_read(addr[15:0], value, status);
        if (status != 0) script_fail(line, $sformatf("status %0d", status));
        if (count_seen.exists(addr[15:0])) begin
          note(line, $sformatf(" -> %08x, %08x since the last count", value,
                               value - count_seen[addr[15:0]]));
          if (value - count_seen[addr[15:0]] != hex_field(f[2]))
            script_fail(line, $sformatf("%08x, %08x since the last count", value,
                                        value - count_seen[addr[15:0]]));
        end else begin
          note(line, $sformatf(" -> %08x, first count", value));
        end
        count_seen[addr[15:0]] = value;
        return;
      end
      default: script_fail(line, "unknown operation");
    endcase
    if (op != "X") executed(normalized(f));
  endtask

  // ==========================================================================
  // Bring-up tests
  // ==========================================================================
  // "#! wait <addr> <value> <mask> <us>" reads until the masked value is
  // found, within that many microseconds of simulated time.
  task automatic wait_register(input string line, input words_t f);
    logic [31:0] addr, want, mask, value;
    int          status, reads;
    real         start, limit;
    if (f.size() != 5) begin
      script_fail(line, "wait takes address, value, mask and microseconds");
      return;
    end
    addr  = hex_field(f[1]);
    want  = hex_field(f[2]);
    mask  = hex_field(f[3]);
    limit = f[4].atoi() * 1.0e6;
    start = $realtime;
    reads = 0;
    forever begin
      reg_read(addr[15:0], value, status);
      reads++;
      if (status == 0 && (value & mask) == (want & mask)) break;
      if ($realtime - start > limit) begin
        note(line, $sformatf(" -> %08x status %0d after %0d reads", value, status, reads));
        script_fail(line, $sformatf("read %08x status %0d after %0.1f us", value, status,
                                    ($realtime - start) / 1.0e6));
        return;
      end
      repeat (60) @(posedge clk_q);
    end
    note(line, $sformatf(" -> %08x after %0d reads, %0.1f us", value, reads,
                         ($realtime - start) / 1.0e6));
  endtask

  // "#! range <addr> <lsb> <width> <low> <high>" reads one field, which
  // must lie from low to high (decimal, unsigned)
  task automatic range_check(input string line, input words_t f);
    logic [31:0] addr, value, field;
    int          status, lsb, width;
    longint      low, high;
    if (f.size() != 6) begin
      script_fail(line, "range takes address, lsb, width, low and high");
      return;
    end
    addr  = hex_field(f[1]);
    lsb   = f[2].atoi();
    width = f[3].atoi();
    low   = f[4].atoi();
    high  = f[5].atoi();
    reg_read(addr[15:0], value, status);
    field = (value >> lsb) & ((width >= 32) ? 32'hFFFF_FFFF : ((32'h1 << width) - 1));
    note(line, $sformatf(" -> %08x status %0d, field %0d", value, status, field));
    if (status != 0 || longint'(field) < low || longint'(field) > high)
      script_fail(line, $sformatf("read %08x status %0d, field %0d outside %0d..%0d", value, status,
                                  field, low, high));
  endtask

  // "#! dump <tag> <addr> <count> [same]" reads count registers from addr
  // up, or the one register count times, into bringup.txt for the checks
  // that run after the simulation
  int fd_bringup = 0;

  task automatic dump_registers(input string line, input words_t f);
    logic [31:0] addr, value;
    int          count, status, failed;
    bit          same;
    if (f.size() < 4 || f.size() > 5) begin
      script_fail(line, "dump takes a tag, address, count and optionally same");
      return;
    end
    if (fd_bringup == 0) fd_bringup = $fopen({out_dir, "/bringup.txt"}, "w");
    if (fd_bringup == 0) $fatal(1, "host: cannot write %s/bringup.txt", out_dir);
    addr   = hex_field(f[2]);
    count  = f[3].atoi();
    same   = f.size() == 5 && f[4] == "same";
    failed = 0;
    for (int i = 0; i < count; i++) begin
      logic [15:0] at;
      at = same ? addr[15:0] : addr[15:0] + 16'(i);
      reg_read(at, value, status);
      if (status != 0) failed++;
      $fdisplay(fd_bringup, "%s %0d %04x %08x %0d", f[1], i, at, value, status);
    end
    $fflush(fd_bringup);
    note(line, $sformatf(" -> %0d reads, %0d refused", count, failed));
    if (failed != 0) script_fail(line, $sformatf("%0d of %0d reads refused", failed, count));
  endtask

  // "#! scan_start <lane>" starts an eye scan, "#! scan_dump <lane> <us>
  // [table]" waits for it and writes its result, and with table its per-tap
  // table, to bringup.txt.
  // The engine cannot end before 128 taps of four clocks and the dwell,
  // so the status is read only after that, and a stale result bit from the
  // group's previous scan is never taken for this one.
  localparam real LINK_CLOCK_PS = 4.0 * BIT_PS;

  real scan_earliest [24];

  task automatic scan_start(input string line, input words_t f);
    logic [31:0] dwell;
    int          lane, status;
    lane = f[1].atoi();
    reg_read(16'h0054, dwell, status);
    if (status != 0) script_fail(line, $sformatf("LT_DWELL read status %0d", status));
    reg_write(16'h0053, 32'(lane), status);
    scan_earliest[lane] = $realtime + 128.0 * (dwell[19:0] + 4) * LINK_CLOCK_PS;
    note(line, $sformatf(" -> status %0d, dwell %0d", status, dwell[19:0]));
    executed($sformatf("W 0053 %08x", lane));
    if (status != 0) script_fail(line, $sformatf("LT_SCAN write status %0d", status));
  endtask

  function automatic words_t dump_args(input string tag, input logic [15:0] addr, input int count,
                                       input bit same);
    words_t args;
    args.push_back("dump");
    args.push_back(tag);
    args.push_back($sformatf("%04x", addr));
    args.push_back($sformatf("%0d", count));
    if (same) args.push_back("same");
    return args;
  endfunction

  task automatic scan_dump(input string line, input words_t f);
    logic [31:0] value;
    int          lane, group, status, reads;
    real         start;
    lane  = f[1].atoi();
    group = lane / 8;
    if (scan_earliest[lane] > $realtime) #(scan_earliest[lane] - $realtime);
    start = $realtime;
    reads = 0;
    forever begin
      reg_read(REG_LT_STATUS, value, status);
      reads++;
      if (status == 0 && value[8 * group + 2] == 1'b0 && value[8 * group + 3] == 1'b1) break;
      if ($realtime - start > f[2].atoi() * 1.0e6) begin
        script_fail(line, $sformatf("LT_STATUS %08x status %0d, no result of group %0d", value,
                                    status, group));
        return;
      end
      repeat (60) @(posedge clk_q);
    end
    if (value[8 * group + 4]) script_fail(line, $sformatf("scan aborted, LT_STATUS %08x", value));
    dump_registers(line, dump_args($sformatf("result%0d", lane), 16'h0055 + 16'(group), 1, 1'b0));
    if (f.size() > 3 && f[3] == "table") begin
      reg_write(16'h0058, 32'(group) << 8, status);
      executed($sformatf("W 0058 %08x", 32'(group) << 8));
      if (status != 0) script_fail(line, "LT_TABLE_SEL write refused");
      dump_registers(line, dump_args($sformatf("table%0d", lane), 16'h0059, 128, 1'b1));
    end
    note(line, $sformatf(" -> LT_STATUS %08x after %0d reads", value, reads));
  endtask

  // "#! block_sdram <addr> <count>" block read from word address addr * 256
  // that must equal what the SDRAM model holds
  task automatic block_against_sdram(input string line, input words_t f);
    logic [31:0] words [$];
    int          status, count;
    if (f.size() != 3) begin
      script_fail(line, "block_sdram takes address and count");
      return;
    end
    count = int'(hex_field(f[2]));
    send_block(hex_field(f[1]), 16'(count));
    receive_block(count, status, words);
    if (status != 0 || words.size() != count) begin
      script_fail(line, $sformatf("status %0d, %0d words", status, words.size()));
      return;
    end
    block_start = hex_field(f[1]) << 8;
    block_words = words;
    block_busy  = 1'b1;
    wait (!block_busy);
    note(line, $sformatf(" -> %0d words, %0d differ from the SDRAM model", block_checked,
                         block_mismatches));
    if (block_mismatches != 0 || block_checked != count)
      script_fail(line, $sformatf("%0d of %0d words differ from the SDRAM model", block_mismatches,
                                  count));
  endtask

  // ==========================================================================
  // Trace checks
  // ==========================================================================
  function automatic string option(input words_t f, input string key);
    for (int i = 2; i < f.size(); i++)
      if (f[i].len() > key.len() && f[i].substr(0, key.len()) == {key, "="})
        return f[i].substr(key.len() + 1, f[i].len() - 1);
    return "";
  endfunction

  // "#! trace <name> [wrapped=0|1] [cause=<hex>] [host=0|1] [overflow=0|1]
  //  [at=first|last] [slot=first|last] [read=<words>] [streams=<hex>]
  //  [size=<hex>]" waits for the capture
  // to stop, checks its registers against each other and the options, reads
  // the held trace back and compares it word for word with the recorded
  // streams. read= limits the readout to that many words at each end.
  task automatic trace_check(input string line, input words_t f);
    logic [31:0] regs [16];
    logic [31:0] status_word;
    int          status, streams, size, buffer, capacity, total, limit, compared, first_bad, bad;
    int unsigned start_addr;
    int          select [10];
    logic [31:0] image [int unsigned];
    string       name, value;
    bit          ok, stopped;

    name = f[1];
    stopped = 1'b0;
    for (int tries = 0; tries < 400 && !stopped; tries++) begin
      reg_read(REG_TRACE_STATUS, status_word, status);
      stopped = status == 0 && status_word[2:0] == 3'd6;
      if (!stopped) repeat (100) @(posedge clk_q);
    end
    if (!stopped) begin
      script_fail(line, $sformatf("capture never stopped, status %08x", status_word));
      return;
    end
    for (int r = 0; r < 16; r++) begin
      reg_read(16'h0040 + 16'(r), regs[r], status);
      if (r != 0 && status != 0) script_fail(line, $sformatf("trace register %0d status %0d", r, status));
    end

    // A selection, stream count or size written during the capture is
    // given as an option, because the registers read back the new value.
    value = option(f, "streams");
    if (value != "") regs[2] = hex_field(value);
    value = option(f, "size");
    if (value != "") regs[15] = hex_field(value);
    streams  = int'(regs[2]);
    size     = int'(regs[15]);
    buffer   = 1 << size;
    capacity = buffer / streams;
    value = option(f, "select0");
    if (value != "") regs[3] = hex_field(value);
    value = option(f, "select1");
    if (value != "") regs[4] = hex_field(value);
    for (int i = 0; i < 6; i++) select[i] = int'(regs[3][5 * i +: 5]);
    for (int i = 0; i < 4; i++) select[6 + i] = int'(regs[4][5 * i +: 5]);
    total = int'(regs[13]) * streams;
    note(line, $sformatf(" -> status %08x, %0d streams, buffer %0d words, trigger %0d at %0d, start %0d at %0d, end %0d at %0d, held %0d, lost %0d",
                         regs[1], streams, buffer, regs[7], regs[8], regs[9], regs[10], regs[11],
                         regs[12], regs[13], regs[14]));

    // registers against each other
    if (regs[11] - regs[9] + 1 != regs[13])
      script_fail(line, "end - start + 1 differs from held");
    if (int'(regs[13]) > capacity || (regs[1][5] && int'(regs[13]) != capacity))
      script_fail(line, $sformatf("held %0d, capacity %0d, wrapped %0d", regs[13], capacity, regs[1][5]));
    if ((regs[10] + regs[13] * streams) % buffer != regs[12])
      script_fail(line, "start address plus held words differs from the end address");
    if (!regs[1][5] && regs[10] != 0)
      script_fail(line, "start address not 0 before a wrap");
    // cut=1: a stop ended the post-trigger count early
    if (regs[1][4]) begin
      if (option(f, "cut") == "1") begin
        if (regs[11] < regs[7] || regs[11] >= regs[7] + regs[6] - 1)
          script_fail(line, $sformatf("end %0d not inside the post-trigger count of %0d from trigger %0d",
                                      regs[11], regs[6], regs[7]));
      end else if (regs[11] != regs[7] + regs[6] - 1 && regs[6] <= 32'(capacity)) begin
        script_fail(line, $sformatf("end %0d, trigger %0d, post %0d", regs[11], regs[7], regs[6]));
      end
      if (regs[8] != (regs[10] + (regs[7] - regs[9]) * streams) % buffer && regs[7] >= regs[9])
        script_fail(line, "trigger address does not follow from the start");
    end

    // options
    value = option(f, "wrapped");
    if (value != "" && regs[1][5] != (value == "1")) script_fail(line, "wrapped bit");
    value = option(f, "cause");
    if (value != "" && (!regs[1][4] || regs[1][11:8] != 4'(hex_field(value))))
      script_fail(line, $sformatf("trigger cause %h", regs[1][11:8]));
    value = option(f, "host");
    if (value != "" && regs[1][12] != (value == "1")) script_fail(line, "stopped-by-host bit");
    value = option(f, "overflow");
    if (value != "" && (regs[1][6] != (value == "1") || (regs[14] != 0) != (value == "1")))
      script_fail(line, $sformatf("overflow bit %0d, lost %0d", regs[1][6], regs[14]));
    if (value == "" && (regs[1][6] || regs[14] != 0))
      script_fail(line, $sformatf("trace FIFO overflowed, %0d entries lost", regs[14]));
    value = option(f, "at");
    if (value == "first" && regs[7] != regs[9]) script_fail(line, "trigger is not the first held sample");
    if (value == "last" && regs[7] != regs[11]) script_fail(line, "trigger is not the last held sample");
    value = option(f, "slot");
    if (value == "first" && regs[8] != 0) script_fail(line, "trigger is not in the first buffer slot");
    if (value == "last" && regs[8] != 32'((capacity - 1) * streams))
      script_fail(line, "trigger is not in the last buffer slot");

    // a netlist run holds the RTL run's streams, which must have been loaded
    if (recorded[select[0]].num() == 0) begin
      script_fail(line, $sformatf("no recorded %s to compare with", source_name(select[0])));
      return;
    end

    // readout
    value = option(f, "read");
    limit = (value == "") ? total : value.atoi();
    start_addr = int'(regs[10]);
    if (limit >= total) begin
      read_span(start_addr, total, buffer, image, ok);
    end else begin
      read_span(start_addr, limit, buffer, image, ok);
      if (ok) read_span((start_addr + total - limit) % buffer, limit, buffer, image, ok);
    end
    if (!ok) begin
      script_fail(line, "block read refused");
      return;
    end

    compared  = 0;
    first_bad = -1;
    bad       = 0;
    for (int i = 0; i < total; i++) begin
      logic [31:0] want, got;
      int unsigned at;
      int          source;
      logic [31:0] index;
      if (i >= limit && i < total - limit) continue;
      at     = (start_addr + i) % buffer;
      source = select[i % streams];
      index  = regs[9] + 32'(i / streams);
      if (!image.exists(at)) begin
        script_fail(line, $sformatf("word %0d at %0d not read", i, at));
        break;
      end
      got = image[at];
      if (!expected_word(source, index, want) || got !== want) begin
        if (first_bad < 0) first_bad = i;
        if (option(f, "overflow") == "1") break;
        script_fail(line, $sformatf("word %0d at %0d: %h, expected %h (%s, trace index %0d)",
                                    i, at, got, want, source_name(source), index));
        bad++;
        if (bad >= 10) break;
        continue;
      end
      compared++;
    end

    // after an overflow only the words pushed before it are in place
    if (option(f, "overflow") == "1") begin
      if (overflow_words < 0 || compared < overflow_words)
        script_fail(line, $sformatf("%0d words in place before the overflow at word %0d", compared,
                                    overflow_words));
      note(line, $sformatf(" -> %0d words compared up to the overflow at word %0d", compared,
                           overflow_words));
    end else begin
      note(line, $sformatf(" -> %0d words read back and compared", compared));
    end
    $display("host: trace %s: %0d streams, held %0d, %0d words compared, first difference at %0d",
             name, streams, regs[13], compared, first_bad);
  endtask

  // reads the words a to a + count - 1 of a circular buffer
  task automatic read_span(input int unsigned a, input int unsigned count, input int unsigned buffer,
                           ref logic [31:0] image [int unsigned], output bit ok);
    int unsigned from, upto;
    from = a & ~32'hFF;
    upto = a + count;
    if (upto <= buffer) begin
      trace_read(from, ((upto + 255) & ~32'hFF) - from, image, ok);
    end else begin
      trace_read(from, buffer - from, image, ok);
      if (ok) trace_read(0, (upto - buffer + 255) & ~32'hFF, image, ok);
    end
  endtask

  // A block read is sent, and the reset button pressed once after_words of
  // it have arrived. The bridge and the rest of the reply are lost, so the
  // host clears its FIFO and waits for the bridge to answer again.
  task automatic button_during_read(input string line, input words_t f);
    int          after_words, cycles, status;
    logic [31:0] id;
    real         start;
    if (f.size() != 5) begin
      script_fail(line, "button_read takes address, count, words before the press and cycles");
      return;
    end
    after_words = f[3].atoi();
    cycles      = f[4].atoi();
    from_device.delete();
    send_block(hex_field(f[1]), hex_field(f[2]));
    start = $realtime;
    while (from_device.size() < 2 + 4 * after_words) begin
      @(posedge clk_q);
      if ($realtime - start > reply_timeout_ps) begin
        script_fail(line, "block read never reached the press");
        return;
      end
    end
    if (from_device[0] != CMD_BLOCK || from_device[1] != 0)
      script_fail(line, $sformatf("block read answered %02x %02x", from_device[0], from_device[1]));
    button_request = cycles;
    note(line, $sformatf(" -> pressed after %0d reply bytes", from_device.size()));
    wait (button_request == 0);
    repeat (20) @(posedge clk_q);
    to_device.delete();
    from_device.delete();
    forever begin
      reg_read(REG_ID, id, status);
      if (status == 0 && id == 32'h5049_4D31) break;
      repeat (200) @(posedge clk_q);
    end
    note("# bridge answers ID after the button", "");
  endtask

  // ==========================================================================
  // Trace control writes timed against the capture state
  // ==========================================================================
  int          landed_seen = 0;
  logic [31:0] count_seen [logic [15:0]];

  // waits until the capture is in one of the states set in mask
  task automatic wait_capture(input string line, input int mask, output bit ok);
    real start;
    start = $realtime;
    ok = 1'b1;
    while (!mask[capture_state]) begin
      @(posedge clk_q);
      if ($realtime - start > reply_timeout_ps) begin
        script_fail(line, $sformatf("capture stuck in state %0d", capture_state));
        ok = 1'b0;
        return;
      end
    end
  endtask

  // The first six bytes of a write go out at once and the last one waits
  // for release_held, so the write reaches the core a fixed time later.
  task automatic send_held(input logic [15:0] addr, input logic [31:0] data);
    if (addr >= 16'h0010) core_commands++;
    to_device.push_back(CMD_WRITE);
    to_device.push_back(addr[7:0]);
    to_device.push_back(addr[15:8]);
    for (int b = 0; b < 3; b++) to_device.push_back(data[8 * b +: 8]);
    while (to_device.size() > 0) @(posedge clk_q);
  endtask

  task automatic release_held(input logic [31:0] data, output real latency);
    real start;
    int  writes_before, status;
    writes_before = ctrl_writes;
    start = $realtime;
    to_device.push_back(data[31:24]);
    receive_write(status);
    latency = (ctrl_writes == writes_before) ? -1.0 : real'(ctrl_at_ps) - start;
  endtask

  // ENDING lasts about ten core cycles, too short to hit from a script.
  // Each attempt arms, triggers and releases the write so that it reaches
  // the core a few cycles into ENDING, from the latency of the trigger
  // write and the samples left in POST, and moves the aim by two cycles
  // after a miss. The capture must be set up with at least 16
  // post-trigger samples, so the held write is placed before POST ends.
  localparam real ENDING_AIM = 4.5 * CORE_PS;

  task automatic ending_write(input string line, input words_t f);
    logic [31:0] data;
    int          tries, status;
    real         latency, bias, target;
    bit          ok, hit;
    data  = hex_field(f[1]);
    tries = (f.size() > 2) ? f[2].atoi() : 8;
    bias  = 0.0;
    hit   = 1'b0;
    for (int attempt = 1; attempt <= tries && !hit; attempt++) begin
      // a capture in PRE
      wait_capture(line, 32'b100_0101, ok);
      if (!ok) return;
      if (capture_state != 2) begin
        reg_write(16'h0040, 32'h1, status);
        wait_capture(line, 32'b100, ok);
        if (!ok) return;
      end
      repeat (600) @(posedge clk_q);

      // trigger, then the write held until the post-trigger count is low
      post_take_ps = 0;
      send_held(16'h0040, 32'h2);
      release_held(32'h2, latency);
      if (latency < 0.0) begin
        script_fail(line, "trigger write never reached the capture unit");
        return;
      end
      send_held(16'h0040, data);
      wait_capture(line, 32'b1000, ok);
      if (!ok) return;
      while (post_take_ps == 0 || post_left_now > 3) begin
        @(posedge clk_q);
        if (capture_state != 3) begin
          script_fail(line, $sformatf("post-trigger count ended before the write was placed, state %0d",
                                      capture_state));
          return;
        end
      end
      target = real'(post_take_ps) + post_left_now * SAMPLE_PS + ENDING_AIM + bias - latency;
      if (target > $realtime) #(target - $realtime);
      release_held(data, latency);
      note(line, $sformatf(" -> attempt %0d landed in state %0d, latency %0.0f ps, aim %0.0f ps",
                           attempt, ctrl_state, latency, bias));
      if (latency < 0.0) begin
        script_fail(line, "write never reached the capture unit");
        return;
      end
      hit = ctrl_state == 4;
      if (ctrl_state == 3) bias += 2.0 * CORE_PS;
      else if (!hit) bias -= 2.0 * CORE_PS;
    end
    landed_seen = ctrl_writes;
    if (!hit) script_fail(line, $sformatf("no write landed in ENDING in %0d attempts", tries));
  endtask

  // ==========================================================================
  // lms reset released onto a capture write
  // ==========================================================================
  // The lms domain has no register of its own. What reaches it is the
  // capture write of the LMS schedule, held for two core cycles from phase 3
  // of each sample of a window and taken by the lms edge at the end of the
  // second. Each attempt holds the lms domain in reset and releases it so
  // that its first cycle starts with such a write: the last byte of the
  // release write is sent the measured latency ahead of the write, and the
  // aim moves by one core cycle after a miss, from an offset in core cycles
  // that a script may give. Every RESET_CTRL write is recorded for the
  // model like a script line.
  // The chip's RXF# gaps are held off while the last byte is sent, because
  // each gap delays it by a whole USB cycle at random and a run of them
  // moved the release by up to five core cycles between attempts, more than
  // the aim can follow. The draws go on, so the rest of the run keeps its
  // random sequence.
  localparam real LMS_RELEASE_GUESS = 150.0e3;

  task automatic lms_release_capture(input string line, input words_t f);
    int  tries, status, releases_before, captures_before;
    real latency, bias, write_at, sent_at;
    bit  hit;
    tries   = (f.size() > 1) ? f[1].atoi() : 8;
    latency = LMS_RELEASE_GUESS;
    bias    = (f.size() > 2) ? f[2].atoi() * CORE_PS : 0.0;
    hit     = 1'b0;
    for (int attempt = 1; attempt <= tries && !hit; attempt++) begin
      reg_write(16'h0002, 32'h2, status);
      note(line, $sformatf(" -> attempt %0d: lms domain in reset, status %0d", attempt, status));
      executed("W 0002 00000002");
      if (status != 0) begin
        script_fail(line, $sformatf("RESET_CTRL write status %0d", status));
        return;
      end
      send_held(16'h0002, 32'h0);

      // the first capture write that the release can still reach
      write_at = capture_rise_ps;
      while (write_at - latency + bias < $realtime) write_at += SAMPLE_PS;
      #(write_at - latency + bias - $realtime);
      releases_before = lms_releases;
      captures_before = lms_captures;
      sent_at = $realtime;
      rx_steady = 1'b1;
      to_device.push_back(8'h00);
      receive_write(status);
      rx_steady = 1'b0;
      executed("W 0002 00000000");
      if (status != 0) begin
        script_fail(line, $sformatf("RESET_CTRL write status %0d", status));
        return;
      end
      repeat (40) begin
        if (lms_captures > captures_before) break;
        @(posedge clk_q);
      end
      if (lms_releases == releases_before || lms_captures == captures_before) begin
        script_fail(line, "no release or no capture write after it seen");
        return;
      end
      latency = lms_release_ps - sent_at;
      note(line, $sformatf(" -> released %0.0f ps after the last byte, %0.0f ps from the aimed write, first capture write in core cycle %0d",
                           latency, lms_release_ps - write_at, lms_capture_cycle));
      hit = lms_capture_cycle == 1;

      // a release past the aimed edge meets the next sample's write
      if (!hit) bias += (lms_capture_cycle > 3) ? -CORE_PS : CORE_PS;
    end
    if (!hit) script_fail(line, $sformatf("no release in the cycle of a capture write in %0d attempts", tries));
  endtask

  // ==========================================================================
  // EST_LAMBDA written in the sample of a relock grant
  // ==========================================================================
  // A held write of the value in force gives the latency, then the new value
  // is held until every group is present again after an outage. run(n)
  // reaches 16 fifteen samples after the first present sample, where the
  // relock requests are raised and one is granted, and the write is
  // released to reach the estimator in that sample. The write is recorded
  // for the model like a script line.
  task automatic lambda_at_relock(input string line, input words_t f);
    logic [31:0] data, value, first_present;
    int          status, writes_before, samples;
    real         start, latency, target, seen_at;
    bit          absent;
    data = hex_field(f[1]);
    reg_read(REG_EST_LAMBDA, value, status);
    send_held(REG_EST_LAMBDA, value);
    writes_before = lambda_writes;
    start = $realtime;
    to_device.push_back(value[31:24]);
    receive_write(status);
    if (status != 0 || lambda_writes == writes_before) begin
      script_fail(line, "EST_LAMBDA write never reached the estimator");
      return;
    end
    latency = real'(lambda_write_ps) - start;

    send_held(REG_EST_LAMBDA, data);
    absent  = 1'b0;
    samples = 0;
    forever begin
      @(presence_count);
      seen_at = $realtime;
      if (presence_now != 3'b111) absent = 1'b1;
      else if (absent) break;
      if (++samples > 20000) begin
        script_fail(line, "no outage and return within 20,000 samples");
        return;
      end
    end
    first_present = core_index_now;
    target = seen_at + 15.0 * SAMPLE_PS + 4.0 * CORE_PS - latency;
    if (target > $realtime) #(target - $realtime);
    writes_before = lambda_writes;
    to_device.push_back(data[31:24]);
    receive_write(status);
    note(line, $sformatf(" -> status %0d, present again at %0d, written at %0d, last grant at %0d",
                         status, first_present, lambda_write_index, grant_seen_index));
    if (status != 0) script_fail(line, $sformatf("status %0d", status));
    executed($sformatf("W %04x %08x", REG_EST_LAMBDA, data));
    if (lambda_writes == writes_before)
      script_fail(line, "EST_LAMBDA write never reached the estimator");
    else if (grant_seen_index != lambda_write_index || lambda_write_index != first_present + 15)
      script_fail(line, $sformatf("EST_LAMBDA written at %0d, grant at %0d, relock index %0d",
                                  lambda_write_index, grant_seen_index, first_present + 15));
  endtask

  // ==========================================================================
  // sdram reset during a block read
  // ==========================================================================
  // The block is read once as held, then again with the reference clock
  // stopped once after_words of it have arrived. PLL A loses lock, which
  // resets the sdram and core domains while the usb domain runs on. The
  // reply must come in full: the held words up to some point at or after
  // after_words, then zero words only.
  task automatic lock_during_read(input string line, input words_t f);
    logic [31:0] reference [$];
    logic [31:0] words [$];
    logic [31:0] value;
    int          count, after_words, status, cut;
    real         start;
    if (f.size() != 5) begin
      script_fail(line, "lock_read takes address, count, words before the stop and ns");
      return;
    end
    count       = int'(hex_field(f[2]));
    after_words = f[3].atoi();
    send_block(hex_field(f[1]), 16'(count));
    receive_block(count, status, reference);
    if (status != 0 || reference.size() != count) begin
      script_fail(line, $sformatf("first read: status %0d, %0d words", status, reference.size()));
      return;
    end

    send_block(hex_field(f[1]), 16'(count));
    start = $realtime;
    while (from_device.size() < 2 + 4 * after_words) begin
      @(posedge clk_q);
      if ($realtime - start > reply_timeout_ps) begin
        script_fail(line, "block read never reached the stop");
        return;
      end
    end
    ref_stop_ns = f[4].atoi();
    receive_block(count, status, words);
    if (status != 0 || words.size() != count) begin
      script_fail(line, $sformatf("read with the stop: status %0d, %0d words", status, words.size()));
      return;
    end
    cut = 0;
    while (cut < count && words[cut] == reference[cut]) cut++;
    for (int i = cut; i < count; i++)
      if (words[i] != 32'h0) begin
        script_fail(line, $sformatf("word %0d is %h after the cut at word %0d", i, words[i], cut));
        break;
      end
    if (cut < after_words)
      script_fail(line, $sformatf("word %0d differs before the stop: %h, held %h", cut, words[cut],
                                  reference[cut]));
    if (cut == count) script_fail(line, "no word was cut by the reset");
    note(line, $sformatf(" -> %0d words as held, then %0d zero words", cut, count - cut));

    // core and sdram domains back
    forever begin
      reg_read(16'h0003, value, status);
      if (status == 0 && value[6] == 1'b0 && value[0] == 1'b0) break;
      repeat (200) @(posedge clk_q);
    end
    note("# core and sdram out of reset", "");
  endtask

  function automatic string normalized(input words_t f);
    string text;
    text = f[0];
    for (int i = 1; i < f.size(); i++) text = {text, " ", f[i]};
    return text;
  endfunction

  function automatic void script_fail(input string line, input string what);
    script_errors++;
    tb_error($sformatf("host: script line '%s' failed: %s", line, what));
  endfunction

  // Directives start with "#!" and are comments to every other reader:
  //   #! X <addr> <expected> [mask]   read that may get an error response
  //   #! pipeline                     send the next two lines back to back
  //   #! log <seq> <late> <index|->   declared command log entry, in order
  //   #! usbcut <addr> <us>           read, then stop the clock with it in flight
  //   #! lms_release [tries] [cycles] lms reset released onto a capture write
  //   #! wait <addr> <value> <mask> <us>        read until the value comes
  //   #! range <addr> <lsb> <width> <lo> <hi>   field within bounds
  //   #! dump <tag> <addr> <count> [same]       reads into bringup.txt
  //   #! block_sdram <addr> <count>             block read against the SDRAM model
  //   #! scan_start <lane>                      eye scan of one lane
  //   #! scan_dump <lane> <us> [table]          its result (and table) into bringup.txt
  initial begin
    string path, line, trimmed;
    int    fd;
    bit    pipeline;
    words_t f;
    logic [31:0] id;
    int    status;

    done = 1'b0;
    if (!$value$plusargs("script=%s", path)) $fatal(1, "host: +script missing");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "host: cannot open %s", path);

    wait (enable);

    // bridge up
    forever begin
      reg_read(REG_ID, id, status);
      if (status == 0 && id == 32'h5049_4D31) break;
      repeat (200) @(posedge clk_q);
    end
    note("# bridge answers ID", "");

    pipeline = 1'b0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (line.len() > 1 && line.substr(0, 1) == "#!") begin
        trimmed = line.substr(2, line.len() - 1);
        f = split_line(trimmed);
        if (f.size() == 0) continue;
        if (f[0] == "pipeline") begin
          pipeline = 1'b1;
          note(line, "");
          continue;
        end
        run_line(line, f);
        continue;
      end
      f = split_line(line);
      if (f.size() == 0) begin
        if (line.len() > 0) $fdisplay(fd_script, "%s", line);
        continue;
      end
      record_lines = checked_line(f);
      if (pipeline) begin
        pipeline = 1'b0;
        run_pipelined(fd, line, f);
        continue;
      end
      run_line(line, f);
    end
    $fclose(fd);
    finish_writes();

    // every issued command must come back through the log
    note("# waiting for the command log", "");
    begin
      int rounds;
      rounds = 0;
      while (pending_count > 0 && rounds < 2000) begin
        drain_log();
        repeat (100) @(posedge clk_q);
        rounds++;
      end
      if (pending_count > 0)
        tb_error($sformatf("host: %0d commands never appeared in the log", pending_count));
      foreach (expected_log[i])
        tb_error($sformatf("host: declared entry never read: %s", expected_log[i].line));
    end
    begin
      logic [31:0] value;
      reg_read(REG_CMD_STATUS, value, status);
      note("# CMD_STATUS", $sformatf(" -> %08x", value));
      if (value[17]) tb_error("host: command log overflowed");
    end
    note("# script done", "");
    done = 1'b1;
  end

  // Two lines, the second a read or write, sent without waiting for the
  // first reply, so the second access meets whatever the first started.
  task automatic run_pipelined(input int fd, input string first_line, input words_t first);
    string  second_line;
    words_t second;
    logic [31:0] value;
    int     status1, status2;
    finish_writes();
    second_line = "";
    void'($fgets(second_line, fd));
    while (second_line.len() > 0 && (second_line[second_line.len() - 1] == "\n" ||
                                     second_line[second_line.len() - 1] == "\r"))
      second_line = second_line.substr(0, second_line.len() - 2);
    if (second_line.len() > 1 && second_line.substr(0, 1) == "#!")
      second = split_line(second_line.substr(2, second_line.len() - 1));
    else
      second = split_line(second_line);
    if (first[0] != "W" || !(second[0] inside {"W", "E", "R", "X"})) begin
      script_fail(first_line, "pipeline takes a W followed by W, E, R or X");
      return;
    end
    send_write(hex_field(first[1]), hex_field(first[2]));
    if (second[0] == "R" || second[0] == "X") send_read(hex_field(second[1]));
    else send_write(hex_field(second[1]), hex_field(second[2]));
    receive_write(status1);
    note(first_line, $sformatf(" -> status %0d", status1));
    if (status1 != 0) script_fail(first_line, $sformatf("status %0d", status1));
    executed(normalized(first));
    record_lines = checked_line(second);
    if (second[0] == "R" || second[0] == "X") begin
      logic [31:0] mask;
      receive_read(status2, value);
      mask = (second.size() > 3) ? hex_field(second[3]) : 32'hFFFF_FFFF;
      note(second_line, $sformatf(" -> %08x status %0d", value, status2));
      if (second[0] == "R" ? (status2 != 0 || (value & mask) != (hex_field(second[2]) & mask))
                           : (status2 == 0 ? (value & mask) != (hex_field(second[2]) & mask)
                                           : status2 != 1))
        script_fail(second_line, $sformatf("read %08x status %0d", value, status2));
    end else begin
      receive_write(status2);
      note(second_line, $sformatf(" -> status %0d", status2));
      if (status2 != ((second[0] == "W") ? 0 : 1))
        script_fail(second_line, $sformatf("status %0d", status2));
    end
    if (second[0] != "X") executed(normalized(second));
  endtask

  // Lines that start a core reset or run while the core is in reset are kept
  // out of the checked script as comments, because the model restarts at
  // the release.
  function automatic bit checked_line(input words_t f);
    if (core_in_reset) return 1'b0;
    if ((f[0] == "W" || f[0] == "E") && hex_field(f[1]) == 32'h2 && hex_field(f[2]) & 32'h1)
      return 1'b0;
    return 1'b1;
  endfunction

endmodule
