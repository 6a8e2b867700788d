// ----------------------------------------------------------------------------
// sdram_model.sv : 64 MB x32 SDR SDRAM with timing checks
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

// Timing figures in ps. Unless the testbench overrides them they are
// typical of a 166 MHz grade of a 512 Mbit x32 part and are assumed, not
// taken from a datasheet.
//
// Read capture against the CLKOS2 shift. Let T = 8,138 ps, s the delay of
// clk_sdram_shift (CLKOS2) after clk_sdram (CLKOP), c and m the board's
// clk_delay and cmd_delay, v and h the model's valid_delay and hold_delay
// (board trace and the FPGA register's setup and hold), d its read_delay
// and w its read_narrow. Commands and write data leave their registers on
// the shifted clock and meet tIS and tIH at the SDRAM while
//
//     c - m + tIH  <=  s  <=  c - m + T - tIS
//
// and within that range a command leaving at shifted edge n is taken at
// SDRAM edge n + 1. Its read word is valid at the FPGA from
// (n + CL) T + c + tAC + v + d + w to (n + CL + 1) T + c + tOH + h + d - w,
// and the DQ register takes it at shifted edge n + L, at (n + L) T + s.
// With L = CL + 1 = 4, as the controller captures, a read passes while
//
//     c + tAC + v + d + w - T  <=  s  <=  c + tOH + h + d - w
//
// Outside it the register sees the inverted word. The static shift is 1.5
// VCO cycles (3,051.8 ps) and a step of PLL A is VCO / 8 = 254.3 ps, so
// step k gives s = 3,051.8 + 254.3 k. With the testbench corners (slow c 4.0,
// m 4.4, v 1.0, h -0.4 ns; fast 1.8, 1.4, 0.8, -0.4 ns) and no board fault,
// reads pass for s of 2,262 to 6,100 ps slow and -138 to 3,900 ps fast, and
// commands meet tIS and tIH for s of 400 to 6,238 ps slow and 1,200 to
// 7,038 ps fast; steps -3 to 11 pass slow and -7 to 3 fast, the fast corner
// limited below by command hold. tb/models/sdram_window.py computes these.
module sdram_model #(
    parameter longint T_POWERUP   = 100_000_000,  // assumed 100 us
    parameter longint T_CK_MIN    = 6_000,        // assumed
    parameter longint T_RCD       = 18_000,       // assumed
    parameter longint T_RP        = 18_000,       // assumed
    parameter longint T_RAS       = 42_000,       // assumed
    parameter longint T_RAS_MAX   = 100_000_000,  // assumed 100 us
    parameter longint T_RC        = 60_000,       // assumed
    parameter longint T_RRD       = 12_000,       // assumed
    parameter longint T_WR        = 15_000,       // assumed
    parameter longint T_RFC       = 66_000,       // assumed
    parameter int     T_MRD_CK    = 2,            // assumed
    parameter longint T_IS        = 1_500,        // assumed
    parameter longint T_IH        = 800,          // assumed
    parameter longint T_AC        = 5_400,        // assumed, CAS latency 3
    parameter longint T_OH        = 2_500,        // assumed
    parameter longint T_LZ        = 1_000,        // assumed
    parameter longint T_HZ        = 5_400,        // assumed
    parameter longint T_REF       = 64'd64_000_000_000,
    parameter int     REF_ROWS    = 8192,
    parameter int     REF_POSTPONE = 8
) (
    input  logic        clk,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] a,
    input  logic [3:0]  dqm,
    input  logic [31:0] dq_in,
    input  logic        dq_in_driven,
    output logic [31:0] dq_out,
    output logic        dq_out_driven
);

    localparam int BANKS = 4;

    // ========================================================================
    // Error reporting
    // ========================================================================

    typedef enum int {
        E_POWERUP, E_INIT, E_CLOCK, E_SETUP, E_HOLD, E_CONTENTION,
        E_BANK, E_RCD, E_RP, E_RAS, E_RAS_MAX, E_RC, E_RRD, E_WR, E_RFC,
        E_MRD, E_MODE, E_REFRESH_RATE, E_RETENTION, E_UNSUPPORTED, E_COUNT
    } check_t;

    int errors;
    int check_errors [E_COUNT];

    // Read data as the FPGA input register sees it: valid from tAC plus
    // valid_delay, invalid from tOH plus hold_delay after the clock at the
    // SDRAM. The testbench puts board delays and the register's setup and
    // hold here before the first clock. The board adds read_delay to both,
    // and read_narrow to the invalid span at each end.
    longint valid_delay = 0;
    longint hold_delay  = 0;
    longint read_delay  = 0;
    longint read_narrow = 0;

    // Benches that break the timing on purpose set planted and count the
    // checks; everywhere else a violation is an error that ends the run.
    bit planted = 1'b0;

    // every write, for the testbench's scoreboard
    int          write_count;
    logic [23:0] write_address;
    logic [31:0] write_data;

    function automatic string check_name(input int c);
        case (c)
            E_POWERUP:      return "power-up wait";
            E_INIT:         return "init sequence";
            E_CLOCK:        return "tCK";
            E_SETUP:        return "tIS";
            E_HOLD:         return "tIH";
            E_CONTENTION:   return "DQ contention";
            E_BANK:         return "bank state";
            E_RCD:          return "tRCD";
            E_RP:           return "tRP";
            E_RAS:          return "tRAS";
            E_RAS_MAX:      return "tRAS max";
            E_RC:           return "tRC";
            E_RRD:          return "tRRD";
            E_WR:           return "tWR";
            E_RFC:          return "tRFC";
            E_MRD:          return "tMRD";
            E_MODE:         return "mode register";
            E_REFRESH_RATE: return "refresh rate";
            E_RETENTION:    return "64 ms retention";
            default:        return "unsupported";
        endcase
    endfunction

    task automatic violation(input check_t c, input string detail);
        errors++;
        check_errors[c]++;
        if (!planted)
            $error("SDRAM %m %0t ps %s: %s", $time, check_name(c), detail);
        else if (check_errors[c] <= 5)
            $display("SDRAM %0t ps %s: %s", $time, check_name(c), detail);
    endtask

    // ========================================================================
    // State
    // ========================================================================

    logic [31:0] mem [int unsigned];

    longint t_start, t_last_edge, t_ref_base;
    longint t_act [BANKS], t_pre [BANKS], t_write [BANKS];
    longint t_any_act, t_any_pre, t_ref, t_mode;
    int     cycle, mode_cycle;
    logic   bank_open [BANKS];
    logic   orphan [BANKS];
    logic [12:0] row [BANKS];
    logic   started, precharged_all, mode_set, initialized;
    int     init_refreshes;
    int     cas_latency;
    longint refreshes;
    int     ref_row;
    longint t_row_ref [REF_ROWS];
    logic   rate_reported;
    logic   edge_wrote;

    // read pipeline: slot 0 leaves at the next edge
    logic        slot_valid [8];
    logic [31:0] slot_data [8];
    logic        out_word;
    logic [31:0] out_data;

    longint t_cmd_change, t_dq_change;

    function automatic longint now();
        return longint'($time);
    endfunction

    function automatic logic [31:0] unwritten(input logic [23:0] address);
        return {8'hA5, address} ^ 32'h5A00_0000;
    endfunction

    function automatic logic [31:0] peek(input logic [23:0] address);
        return mem.exists(32'(address)) ? mem[32'(address)] : unwritten(address);
    endfunction

    task automatic poke(input logic [23:0] address, input logic [31:0] value);
        mem[32'(address)] = value;
    endtask

    task automatic clear_checks();
        errors = 0;
        for (int i = 0; i < E_COUNT; i++)
            check_errors[i] = 0;
    endtask

    // restarts the device as after power is applied; memory is kept
    task automatic power_up();
        started        = 1'b0;
        precharged_all = 1'b0;
        mode_set       = 1'b0;
        initialized    = 1'b0;
        init_refreshes = 0;
        cas_latency    = 3;
        refreshes      = 0;
        ref_row        = 0;
        rate_reported  = 1'b0;
        cycle          = 0;
        mode_cycle     = -100;
        t_any_act      = -1_000_000;
        t_any_pre      = -1_000_000;
        t_ref          = -1_000_000;
        t_mode         = -1_000_000;
        for (int b = 0; b < BANKS; b++) begin
            bank_open[b]    = 1'b0;
            orphan[b]       = 1'b0;
            t_act[b]   = -1_000_000;
            t_pre[b]   = -1_000_000;
            t_write[b] = -1_000_000;
        end
        for (int i = 0; i < 8; i++)
            slot_valid[i] = 1'b0;
    endtask

    initial begin
        clear_checks();
        power_up();
        write_count  = 0;
        t_last_edge  = 0;
        t_cmd_change = 0;
        t_dq_change  = 0;
        edge_wrote   = 1'b0;
        out_word     = 1'b0;
        out_data     = '0;
        dq_out       = '0;
        dq_out_driven = 1'b0;
    end

    // ========================================================================
    // Setup, hold and contention at the pins
    // ========================================================================

    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
        t_cmd_change = now();
        if (started && now() - t_last_edge < T_IH)
            violation(E_HOLD, $sformatf("command or address changed %0d ps after the clock", now() - t_last_edge));
    end

    always @(dq_in) begin
        t_dq_change = now();
        if (edge_wrote && now() - t_last_edge < T_IH)
            violation(E_HOLD, $sformatf("write data changed %0d ps after the clock", now() - t_last_edge));
    end

    always @(dq_in_driven or dq_out_driven)
        if (dq_in_driven && dq_out_driven)
            violation(E_CONTENTION, "FPGA and SDRAM drive DQ together");

    // ========================================================================
    // Commands
    // ========================================================================

    localparam logic [3:0] CMD_NOP       = 4'b0111;
    localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
    localparam logic [3:0] CMD_READ      = 4'b0101;
    localparam logic [3:0] CMD_WRITE     = 4'b0100;
    localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
    localparam logic [3:0] CMD_REFRESH   = 4'b0001;
    localparam logic [3:0] CMD_MODE      = 4'b0000;
    localparam logic [3:0] CMD_BURST_END = 4'b0110;

    task automatic check_since(input check_t c, input longint t_from, input longint limit, input string what);
        if (now() - t_from < limit)
            violation(c, $sformatf("%s after %0d ps, needs %0d", what, now() - t_from, limit));
    endtask

    // A row left open through a controller reset is closed only by the
    // next initialization, long after tRAS max; its contents are inverted
    // to stand for the loss instead of reporting the violation.
    task automatic close_bank(input int b);
        if (bank_open[b] && orphan[b]) begin
            for (int c = 0; c < 512; c++) begin
                logic [23:0] address;
                address = {row[b], 2'(b), 9'(c)};
                poke(address, ~peek(address));
            end
            t_pre[b] = now();
        end else if (bank_open[b]) begin
            check_since(E_RAS, t_act[b], T_RAS, "PRECHARGE");
            check_since(E_WR, t_write[b], T_WR, "PRECHARGE after the last write");
            if (now() - t_act[b] > T_RAS_MAX)
                violation(E_RAS_MAX, $sformatf("row of bank %0d open %0d ps", b, now() - t_act[b]));
            t_pre[b] = now();
        end
        bank_open[b] = 1'b0;
        orphan[b]    = 1'b0;
    endtask

    task automatic refresh_row();
        if (initialized && now() - t_row_ref[ref_row] > T_REF)
            violation(E_RETENTION, $sformatf("refresh row %0d last refreshed %0d ps ago", ref_row, now() - t_row_ref[ref_row]));
        t_row_ref[ref_row] = now();
        ref_row = (ref_row + 1) % REF_ROWS;
        refreshes++;
    endtask

    // Refresh is due every T_REF / REF_ROWS from the end of initialization.
    // More than REF_POSTPONE refreshes behind is an error; rows that go
    // T_REF without one are caught separately at each refresh and at the
    // end of the run.
    task automatic check_refresh_rate();
        longint due;
        if (!mode_set)
            return;
        due = ((now() - t_ref_base) * longint'(REF_ROWS)) / T_REF;
        if (due - refreshes > REF_POSTPONE && !rate_reported) begin
            violation(E_REFRESH_RATE, $sformatf("%0d refreshes due, %0d given", due, refreshes));
            rate_reported = 1'b1;
        end
    endtask

    task automatic final_check();
        for (int r = 0; r < REF_ROWS; r++)
            if (initialized && now() - t_row_ref[r] > T_REF) begin
                violation(E_RETENTION, $sformatf("refresh row %0d not refreshed for %0d ps", r, now() - t_row_ref[r]));
                break;
            end
        check_refresh_rate();
    endtask

    always @(posedge clk) begin : command
        logic [3:0]  cmd;
        int          b;
        logic [23:0] address;
        logic [31:0] value;

        cycle++;
        if (t_last_edge != 0 && now() - t_last_edge < T_CK_MIN)
            violation(E_CLOCK, $sformatf("clock period %0d ps", now() - t_last_edge));
        t_last_edge = now();
        edge_wrote  = 1'b0;

        if (now() - t_cmd_change < T_IS && started)
            violation(E_SETUP, $sformatf("command or address changed %0d ps before the clock", now() - t_cmd_change));

        if (cke && !started) begin
            started = 1'b1;
            t_start = now();
        end

        // CKE low is taken as a controller reset: the device must be
        // initialized again and refresh is owed again only after that
        if (!cke && mode_set) begin
            mode_set       = 1'b0;
            precharged_all = 1'b0;
            init_refreshes = 0;
            for (int i = 0; i < BANKS; i++)
                orphan[i] = bank_open[i];
        end

        // read word launched at this edge
        out_word = slot_valid[0];
        out_data = slot_data[0];
        for (int i = 0; i < 7; i++) begin
            slot_valid[i] = slot_valid[i + 1];
            slot_data[i]  = slot_data[i + 1];
        end
        slot_valid[7] = 1'b0;

        cmd = (cke && !cs_n) ? {1'b0, ras_n, cas_n, we_n} : CMD_NOP;
        b   = int'(ba);

        if (cmd != CMD_NOP) begin
            if (now() - t_start < T_POWERUP)
                violation(E_POWERUP, $sformatf("command %b %0d ps after the clock started", cmd, now() - t_start));
            if (cycle - mode_cycle < T_MRD_CK)
                violation(E_MRD, "command too soon after LOAD MODE");
            if (cmd != CMD_REFRESH && cmd != CMD_MODE)
                check_since(E_RFC, t_ref, T_RFC, "command after REFRESH");
        end

        case (cmd)
            CMD_ACTIVE: begin
                if (!mode_set)
                    violation(E_INIT, "ACTIVE before LOAD MODE");
                if (bank_open[b])
                    violation(E_BANK, $sformatf("ACTIVE to open bank %0d", b));
                check_since(E_RP, t_pre[b], T_RP, "ACTIVE after PRECHARGE");
                check_since(E_RC, t_act[b], T_RC, "ACTIVE after ACTIVE of the bank");
                check_since(E_RRD, t_any_act, T_RRD, "ACTIVE after ACTIVE of another bank");
                bank_open[b]   = 1'b1;
                row[b]    = a;
                t_act[b]  = now();
                t_any_act = now();
            end

            CMD_READ, CMD_WRITE: begin
                if (!bank_open[b])
                    violation(E_BANK, $sformatf("%s to closed bank %0d", cmd == CMD_READ ? "READ" : "WRITE", b));
                else
                    check_since(E_RCD, t_act[b], T_RCD, cmd == CMD_READ ? "READ after ACTIVE" : "WRITE after ACTIVE");
                if (a[10])
                    violation(E_UNSUPPORTED, "auto precharge");
                address = {row[b], ba, a[8:0]};
                if (cmd == CMD_WRITE) begin
                    if (now() - t_dq_change < T_IS)
                        violation(E_SETUP, $sformatf("write data changed %0d ps before the clock", now() - t_dq_change));
                    if (!dq_in_driven)
                        violation(E_BANK, "WRITE with DQ not driven");
                    value = peek(address);
                    for (int i = 0; i < 4; i++)
                        if (!dqm[i])
                            value[8 * i +: 8] = dq_in[8 * i +: 8];
                    if (bank_open[b]) begin
                        poke(address, value);
                        write_address = address;
                        write_data    = value;
                        write_count++;
                    end
                    t_write[b] = now();
                    edge_wrote = 1'b1;
                end else begin
                    if (dqm != 4'h0)
                        violation(E_UNSUPPORTED, "read with DQM set");
                    slot_valid[cas_latency - 2] = bank_open[b];
                    slot_data[cas_latency - 2]  = peek(address);
                end
            end

            CMD_PRECHARGE: begin
                if (a[10]) begin
                    for (int i = 0; i < BANKS; i++)
                        close_bank(i);
                    precharged_all = 1'b1;
                end else begin
                    close_bank(b);
                end
                t_any_pre = now();
            end

            CMD_REFRESH: begin
                for (int i = 0; i < BANKS; i++)
                    if (bank_open[i])
                        violation(E_BANK, $sformatf("REFRESH with bank %0d open", i));
                for (int i = 0; i < BANKS; i++)
                    check_since(E_RP, t_pre[i], T_RP, "REFRESH after PRECHARGE");
                check_since(E_RFC, t_ref, T_RFC, "REFRESH after REFRESH");
                if (!precharged_all)
                    violation(E_INIT, "REFRESH before the first PRECHARGE ALL");
                if (!mode_set)
                    init_refreshes++;
                refresh_row();
                t_ref = now();
            end

            CMD_MODE: begin
                for (int i = 0; i < BANKS; i++)
                    if (bank_open[i])
                        violation(E_BANK, "LOAD MODE with a bank open");
                if (init_refreshes < 2 && !mode_set)
                    violation(E_INIT, "LOAD MODE before two refreshes");
                check_since(E_RFC, t_ref, T_RFC, "LOAD MODE after REFRESH");
                if (a[2:0] != 3'b000 || a[3] || a[8:7] != 2'b00 || a[9])
                    violation(E_MODE, $sformatf("mode word %h: only burst length 1 is modelled", a));
                if (a[6:4] != 3'd2 && a[6:4] != 3'd3)
                    violation(E_MODE, $sformatf("CAS latency %0d", a[6:4]));
                cas_latency = int'(a[6:4]);
                if (!mode_set) begin
                    t_ref_base    = now();
                    refreshes     = 0;
                    rate_reported = 1'b0;
                end
                if (!initialized)
                    for (int r = 0; r < REF_ROWS; r++)
                        t_row_ref[r] = now();
                initialized = 1'b1;
                mode_set   = 1'b1;
                mode_cycle = cycle;
                t_mode     = now();
            end

            CMD_BURST_END:
                violation(E_UNSUPPORTED, "BURST TERMINATE");

            default: ;
        endcase

        check_refresh_rate();

        // data out: old word invalid after tOH, new word valid after tAC,
        // bus released tHZ after the last word's edge
        if (out_word) begin
            dq_out_driven <= #(T_LZ + read_delay) 1'b1;
            dq_out        <= #(T_OH + hold_delay + read_delay - read_narrow) ~out_data;
            dq_out        <= #(T_AC + valid_delay + read_delay + read_narrow) out_data;
        end else if (dq_out_driven) begin
            dq_out        <= #(T_OH + hold_delay + read_delay - read_narrow) ~dq_out;
            dq_out_driven <= #(T_HZ + read_delay + read_narrow) 1'b0;
        end
    end

endmodule
