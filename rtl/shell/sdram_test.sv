// ----------------------------------------------------------------------------
// sdram_test.sv : SDRAM memory test and read capture phase scan
// ----------------------------------------------------------------------------

module sdram_test #(
    parameter int STEP_GAP = 16,
    parameter int SETTLE   = 64
) (
    // core side; rst_unit_n is low while either side of the crossing is
    // in reset
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        rst_unit_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [4:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_err,
    input  logic        capture_busy,
    input  logic        trace_held,
    output logic        test_busy,
    output logic        discard,

    // sdram side; rst_sd_n is the sdram domain's own reset, rst_link_n
    // the crossing's reset bridged into clk_sd
    input  logic        clk_sd,
    input  logic        rst_sd_n,
    input  logic        rst_link_n,
    input  logic        grant,
    input  logic        ctrl_idle,
    output logic        active,
    output logic        own,
    output logic        test_req,
    output logic        test_write,
    output logic [23:0] test_addr,
    output logic [9:0]  test_len,
    input  logic        test_ack,
    output logic [31:0] test_data,
    input  logic        wr_pull,
    input  logic        rd_valid,
    input  logic [31:0] rd_data,
    output logic        hold,
    output logic        reinit,
    input  logic        parked,

    // PLL A dynamic phase adjustment, clk_sd
    output logic        phase_dir,
    output logic        phase_step,
    output logic        phase_load
);

    localparam logic [4:0] R_CTRL        = 5'h00;
    localparam logic [4:0] R_PATTERNS    = 5'h01;
    localparam logic [4:0] R_BASE        = 5'h02;
    localparam logic [4:0] R_LENGTH      = 5'h03;
    localparam logic [4:0] R_STATUS      = 5'h04;
    localparam logic [4:0] R_FAIL_ADDR   = 5'h05;
    localparam logic [4:0] R_FAIL_EXPECT = 5'h06;
    localparam logic [4:0] R_FAIL_READ   = 5'h07;
    localparam logic [4:0] R_ERR_MASK    = 5'h08;
    localparam logic [4:0] R_ERR_COUNT   = 5'h09;
    localparam logic [4:0] R_WORDS       = 5'h0A;
    localparam logic [4:0] R_CYCLES      = 5'h0B;
    localparam logic [4:0] R_PHASE       = 5'h0C;
    localparam logic [4:0] R_SCAN_LENGTH = 5'h0D;
    localparam logic [4:0] R_SCAN_RESULT = 5'h0E;

    localparam logic signed [7:0] STEP_FIRST = -8'sd5;
    localparam logic signed [7:0] STEP_LAST  = 8'sd10;
    localparam int                FULL       = 1 << 24;

    // 32 steps of x^31 + x^28 + 1, first bit in bit 31; the last 31 bits
    // of a word are the state for the next
    function automatic logic [31:0] prbs_word(input logic [30:0] state);
        logic [30:0] s;
        logic [31:0] w;
        s = state;
        w = '0;
        for (int i = 0; i < 32; i++) begin
            w = {w[30:0], s[30] ^ s[27]};
            s = {s[29:0], s[30] ^ s[27]};
        end
        return w;
    endfunction

    localparam logic [31:0] PRBS_FIRST = prbs_word(31'h7FFF_FFFF);

    // ========================================================================
    // Core side
    // ========================================================================

    typedef enum logic [1:0] {
        C_IDLE,
        C_ISSUE,
        C_WAIT,
        C_ANSWER
    } cstate_t;

    cstate_t     cstate;
    logic        req_toggle, ack_toggle, ack_seen, busy_seen, busy_valid, busy_level;
    logic        f_we, f_capture_busy, f_trace_held;
    logic [4:0]  f_addr;
    logic [24:0] f_wdata;
    logic        resp_err, resp_discard;
    logic [31:0] resp_rdata;
    logic        unit_down, local_answer, local_err, writable;

    assign unit_down = !rst_unit_n;

    assign writable = reg_addr == R_CTRL || reg_addr == R_PATTERNS || reg_addr == R_BASE ||
                      reg_addr == R_LENGTH || reg_addr == R_PHASE || reg_addr == R_SCAN_LENGTH;

    // MT_CTRL reads and every refusal known here are answered at once
    assign local_err    = unit_down || reg_addr == 5'h0F || (reg_we && !writable);
    assign local_answer = local_err || (!reg_we && reg_addr == R_CTRL);

    cell_sync ack_sync (
        .clk   (clk_core),
        .rst_n (rst_unit_n),
        .d     (ack_toggle),
        .q     (ack_seen)
    );

    cell_sync busy_sync (
        .clk   (clk_core),
        .rst_n (rst_unit_n),
        .d     (busy_level),
        .q     (busy_seen)
    );

    assign test_busy = busy_seen || !busy_valid;

    always_ff @(posedge clk_core or negedge rst_unit_n)
        if (!rst_unit_n)
            req_toggle <= 1'b0;
        else if (cstate == C_ISSUE)
            req_toggle <= !req_toggle;

    // The answer is taken one cycle after its toggle is seen, so the busy
    // level, which rises with the toggle, has crossed before the host can
    // send an arm.
    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            cstate         <= C_IDLE;
            f_we           <= 1'b0;
            f_addr         <= '0;
            f_wdata        <= '0;
            f_capture_busy <= 1'b0;
            f_trace_held   <= 1'b0;
            reg_ack        <= 1'b0;
            reg_err        <= 1'b0;
            reg_rdata      <= '0;
            discard        <= 1'b0;
        end else begin
            reg_ack <= 1'b0;
            discard <= 1'b0;

            case (cstate)
                C_IDLE:
                    if (reg_req) begin
                        if (local_answer) begin
                            reg_ack   <= 1'b1;
                            reg_err   <= local_err;
                            reg_rdata <= '0;
                        end else begin
                            f_we           <= reg_we;
                            f_addr         <= reg_addr;
                            f_wdata        <= reg_wdata[24:0];
                            f_capture_busy <= capture_busy;
                            f_trace_held   <= trace_held;
                            cstate         <= C_ISSUE;
                        end
                    end

                C_ISSUE:
                    cstate <= C_WAIT;

                C_WAIT:
                    if (unit_down) begin
                        reg_ack   <= 1'b1;
                        reg_err   <= 1'b1;
                        reg_rdata <= '0;
                        cstate    <= C_IDLE;
                    end else if (ack_seen == req_toggle) begin
                        cstate <= C_ANSWER;
                    end

                default: begin
                    reg_ack   <= 1'b1;
                    reg_err   <= resp_err || unit_down;
                    reg_rdata <= unit_down ? 32'h0 : resp_rdata;
                    discard   <= resp_discard && !resp_err && !unit_down;
                    cstate    <= C_IDLE;
                end
            endcase
        end

    // ========================================================================
    // sdram side: request decode
    // ========================================================================

    typedef enum logic [3:0] {
        E_IDLE,
        E_GRANT,
        E_HOLD,
        E_STEP,
        E_SETTLE,
        E_REINIT,
        E_REWAIT,
        E_RESUME,
        E_PASS,
        E_SIZE,
        E_ROOM,
        E_LIMIT,
        E_REQUEST,
        E_DRAIN,
        E_NEXT,
        E_END
    } estate_t;

    estate_t            estate;
    logic               req_seen, answer_step, waiting;
    logic               new_req, decode_err, start_ok;
    logic               start_test, start_scan, start_phase, do_abort, cfg_write;
    logic               move_done;
    logic               cmd_test, cmd_scan, cmd_phase, cmd_abort;
    logic [31:0]        read_word;

    // configuration, sdram reset
    logic [3:0]         cfg_patterns;
    logic [23:0]        cfg_base;
    logic [24:0]        cfg_length;
    logic [15:0]        cfg_scan_length;
    // The step and its register start at zero from configuration and have
    // no reset, like the PLL's phase.
    /* verilator lint_off PROCASSINIT */
    logic signed [7:0]  cfg_phase = '0;
    logic signed [7:0]  step_now = '0;
    /* verilator lint_on PROCASSINIT */

    // results
    logic               st_running, st_done, st_failed, st_aborted, st_scanning, st_scan_done;
    logic [23:0]        fail_addr;
    logic [2:0]         fail_pattern;
    logic [31:0]        fail_expect, fail_read, err_mask, err_count, words, cycles;
    logic [31:0]        scan_result;
    logic [15:0]        step_valid;
    logic [15:0]        step_table [16];

    cell_sync req_sync (
        .clk   (clk_sd),
        .rst_n (rst_link_n),
        .d     (req_toggle),
        .q     (req_seen)
    );

    assign new_req = req_seen != ack_toggle && !answer_step && !waiting;

    // range checks on the held fields
    logic        range_ok, length_ok, scan_range_ok, phase_ok, scan_length_ok;
    logic [24:0] range_end, scan_end;

    assign range_end      = 25'(cfg_base) + cfg_length;
    assign scan_end       = 25'(cfg_base) + 25'(cfg_scan_length);
    assign length_ok      = f_wdata[24:0] != '0 && f_wdata[24:0] <= 25'(FULL);
    assign phase_ok       = $signed(f_wdata[7:0]) >= STEP_FIRST && $signed(f_wdata[7:0]) <= STEP_LAST;
    assign scan_length_ok = f_wdata[15:0] != '0;

    // the range checks settle a cycle after a write, long before the next
    // request can arrive
    always_ff @(posedge clk_sd or negedge rst_sd_n)
        if (!rst_sd_n) begin
            range_ok      <= 1'b1;
            scan_range_ok <= 1'b1;
        end else begin
            range_ok      <= range_end <= 25'(FULL) && cfg_patterns != '0;
            scan_range_ok <= scan_end <= 25'(FULL);
        end

    // A start needs an idle engine, no capture armed or running, no held
    // trace unless it is discarded, and a range inside the SDRAM.
    assign start_ok = !active && !f_capture_busy && (!f_trace_held || f_wdata[3]) &&
                      !(f_wdata[0] && f_wdata[1]) &&
                      (f_wdata[0] ? range_ok : scan_range_ok);

    always_comb begin
        decode_err = 1'b0;
        if (f_we)
            case (f_addr)
                R_CTRL:        decode_err = !f_wdata[2] && (f_wdata[0] || f_wdata[1]) && !start_ok;
                R_PATTERNS,
                R_BASE:        decode_err = active;
                R_LENGTH:      decode_err = active || !length_ok;
                R_PHASE:       decode_err = active || f_capture_busy || !phase_ok;
                R_SCAN_LENGTH: decode_err = active || !scan_length_ok;
                default:       decode_err = 1'b1;
            endcase
    end

    assign cfg_write   = new_req && f_we && !decode_err;
    assign start_test  = cfg_write && f_addr == R_CTRL && !f_wdata[2] && f_wdata[0];
    assign start_scan  = cfg_write && f_addr == R_CTRL && !f_wdata[2] && f_wdata[1];
    assign do_abort    = cfg_write && f_addr == R_CTRL && f_wdata[2];
    assign start_phase = cfg_write && f_addr == R_PHASE;

    always_comb
        case (f_addr)
            R_PATTERNS:    read_word = 32'(cfg_patterns);
            R_BASE:        read_word = 32'(cfg_base);
            R_LENGTH:      read_word = 32'(cfg_length);
            R_STATUS:      read_word = {16'h0, step_now, 2'b00, st_scan_done, st_scanning,
                                        st_aborted, st_failed, st_done, st_running};
            R_FAIL_ADDR:   read_word = {5'h0, fail_pattern, fail_addr};
            R_FAIL_EXPECT: read_word = fail_expect;
            R_FAIL_READ:   read_word = fail_read;
            R_ERR_MASK:    read_word = err_mask;
            R_ERR_COUNT:   read_word = err_count;
            R_WORDS:       read_word = words;
            R_CYCLES:      read_word = cycles;
            R_PHASE:       read_word = 32'(cfg_phase);
            R_SCAN_LENGTH: read_word = 32'(cfg_scan_length);
            R_SCAN_RESULT: read_word = scan_result;
            default:       read_word = f_addr[4] && step_valid[f_addr[3:0]] ? 32'(step_table[f_addr[3:0]]) : 32'h0;
        endcase

    // A phase write is answered once the step and the initialization are
    // done; every other request in the cycle after its decode.
    always_ff @(posedge clk_sd or negedge rst_link_n)
        if (!rst_link_n) begin
            ack_toggle   <= 1'b0;
            answer_step  <= 1'b0;
            waiting      <= 1'b0;
            resp_err     <= 1'b0;
            resp_discard <= 1'b0;
            resp_rdata   <= '0;
        end else begin
            answer_step <= 1'b0;
            if (answer_step)
                ack_toggle <= !ack_toggle;

            if (new_req) begin
                resp_err     <= decode_err;
                resp_discard <= f_we && f_addr == R_CTRL && (start_test || start_scan) && f_wdata[3];
                resp_rdata   <= f_we ? 32'h0 : read_word;
                if (start_phase)
                    waiting <= 1'b1;
                else
                    answer_step <= 1'b1;
            end

            if (waiting && move_done) begin
                waiting     <= 1'b0;
                answer_step <= 1'b1;
            end
        end

    always_ff @(posedge clk_sd or negedge rst_sd_n)
        if (!rst_sd_n) begin
            cfg_patterns    <= 4'hF;
            cfg_base        <= '0;
            cfg_length      <= 25'(FULL);
            cfg_scan_length <= 16'd1024;
        end else if (cfg_write)
            case (f_addr)
                R_PATTERNS:    cfg_patterns    <= f_wdata[3:0];
                R_BASE:        cfg_base        <= f_wdata[23:0];
                R_LENGTH:      cfg_length      <= f_wdata[24:0];
                R_SCAN_LENGTH: cfg_scan_length <= f_wdata[15:0];
                default: ;
            endcase

    // the engine takes its commands a cycle after the decode
    always_ff @(posedge clk_sd or negedge rst_sd_n)
        if (!rst_sd_n) begin
            cmd_test  <= 1'b0;
            cmd_scan  <= 1'b0;
            cmd_phase <= 1'b0;
            cmd_abort <= 1'b0;
        end else begin
            cmd_test  <= start_test;
            cmd_scan  <= start_scan;
            cmd_phase <= start_phase;
            cmd_abort <= do_abort;
        end

    // MT_PHASE follows the PLL, which an sdram reset does not touch
    always_ff @(posedge clk_sd)
        if (start_phase)
            cfg_phase <= $signed(f_wdata[7:0]);

    // ========================================================================
    // sdram side: engine
    // ========================================================================

    typedef enum logic [1:0] {
        K_TEST,
        K_SCAN,
        K_PHASE,
        K_RESTORE
    } kind_t;

    kind_t              kind;
    logic               abort_seen, returning, want_reinit;
    logic signed [7:0]  target, step_before;
    logic [3:0]         scan_index;
    logic [3:0]         gap;
    logic [5:0]         settle;
    logic               step_fall, step_rise;

    // the pass: pattern, walking zero or inverse, read or write
    logic [1:0]         pattern;
    logic               variant, reading;
    logic [3:0]         mask_run;
    logic [24:0]        length_run;
    logic               walk, last_pass, step_over;
    logic [24:0]        offset, next_walk;
    logic [23:0]        burst_addr;
    logic [24:0]        remain;
    logic               last_burst;
    logic [9:0]         row_room;

    // data generator, one word ahead of the bus
    logic [31:0]        gen;
    logic [23:0]        gen_offset;
    logic               gen_advance;

    // checker
    logic               check_valid, check_fail;
    logic [31:0]        check_read, check_expect;
    logic [23:0]        check_offset;
    logic [15:0]        step_fails;

    // scan runs
    logic [15:0]        pass_map;
    logic [3:0]         run_start, best_start;
    logic [4:0]         run_length, best_length;
    logic [2:0]         runs;

    function automatic logic [1:0] first_pattern(input logic [3:0] mask, input logic [2:0] from);
        first_pattern = 2'd0;
        for (int p = 3; p >= 0; p--)
            if (mask[p] && 3'(p) >= from)
                first_pattern = 2'(p);
    endfunction

    function automatic logic any_pattern(input logic [3:0] mask, input logic [2:0] from);
        any_pattern = 1'b0;
        for (int p = 0; p < 4; p++)
            if (mask[p] && 3'(p) >= from)
                any_pattern = 1'b1;
    endfunction

    function automatic logic [31:0] first_word(input logic [1:0] p, input logic v, input logic [23:0] base);
        case (p)
            2'd0:    return 32'h0;
            2'd1:    return {8'h0, base} ^ {32{v}};
            2'd2:    return 32'h1 ^ {32{v}};
            default: return PRBS_FIRST;
        endcase
    endfunction

    assign walk       = pattern == 2'd0;
    assign last_pass  = reading && !((pattern == 2'd1 || pattern == 2'd2) && !variant) &&
                        !any_pattern(mask_run, 3'(pattern) + 3'd1);
    assign step_over  = estate == E_NEXT && kind == K_SCAN && !abort_seen && last_pass;
    assign next_walk  = offset == '0 ? 25'd1 : offset << 1;
    assign test_write = !reading;
    assign test_addr  = burst_addr;
    assign test_data  = gen;
    assign phase_load = 1'b1;

    // Every sdram reset ends in a restore: the controller is held before
    // its power-up wait while the PLL steps back to MT_PHASE, because the
    // reset can cut a scan or a phase move at another step. Requests to the
    // engine are refused meanwhile, but the core is not told busy, because
    // an arm waits for the initialization anyway.
    always_ff @(posedge clk_sd or negedge rst_sd_n)
        if (!rst_sd_n) begin
            estate       <= E_HOLD;
            active       <= 1'b1;
            busy_level   <= 1'b0;
            kind         <= K_RESTORE;
            abort_seen   <= 1'b0;
            returning    <= 1'b0;
            want_reinit  <= 1'b0;
            target       <= '0;
            step_before  <= '0;
            scan_index   <= '0;
            gap          <= '0;
            settle       <= '0;
            step_fall    <= 1'b0;
            step_rise    <= 1'b0;
            phase_dir    <= 1'b0;
            own          <= 1'b0;
            hold         <= 1'b1;
            reinit       <= 1'b0;
            test_req     <= 1'b0;
            test_len     <= '0;
            pattern      <= '0;
            variant      <= 1'b0;
            reading      <= 1'b0;
            mask_run     <= '0;
            length_run   <= '0;
            offset       <= '0;
            burst_addr   <= '0;
            remain       <= '0;
            last_burst   <= 1'b0;
            row_room     <= '0;
            move_done    <= 1'b0;
            st_running   <= 1'b0;
            st_done      <= 1'b0;
            st_failed    <= 1'b0;
            st_aborted   <= 1'b0;
            st_scanning  <= 1'b0;
            st_scan_done <= 1'b0;
            cycles       <= '0;
            scan_result  <= '0;
            pass_map     <= '0;
            run_start    <= '0;
            run_length   <= '0;
            best_start   <= '0;
            best_length  <= '0;
            runs         <= '0;
        end else begin
            step_fall <= 1'b0;
            step_rise <= 1'b0;
            reinit    <= 1'b0;
            move_done <= 1'b0;

            if (cmd_abort && (kind == K_TEST || kind == K_SCAN))
                abort_seen <= active;
            if ((st_running || st_scanning) && cycles != '1)
                cycles <= cycles + 1'b1;

            case (estate)

                // results are cleared at a start
                E_IDLE:
                    if (cmd_test || cmd_scan || cmd_phase) begin
                        if (cmd_test)
                            kind <= K_TEST;
                        else if (cmd_scan)
                            kind <= K_SCAN;
                        else
                            kind <= K_PHASE;
                        abort_seen <= 1'b0;
                        returning  <= 1'b0;
                        active     <= 1'b1;
                        busy_level <= 1'b1;
                        estate     <= E_GRANT;
                        if (!cmd_phase) begin
                            st_running   <= cmd_test;
                            st_scanning  <= cmd_scan;
                            st_done      <= 1'b0;
                            st_failed    <= 1'b0;
                            st_aborted   <= 1'b0;
                            st_scan_done <= 1'b0;
                            cycles       <= '0;
                            scan_result  <= '0;
                            pass_map     <= '0;
                            run_start    <= '0;
                            run_length   <= '0;
                            best_start   <= '0;
                            best_length  <= '0;
                            runs         <= '0;
                        end
                        mask_run   <= cmd_scan ? 4'b1100 : cfg_patterns;
                        length_run <= cmd_scan ? 25'(cfg_scan_length) : cfg_length;
                    end

                E_GRANT:
                    if (grant) begin
                        own <= 1'b1;
                        case (kind)
                            K_PHASE: begin
                                target      <= cfg_phase;
                                want_reinit <= 1'b1;
                                estate      <= E_HOLD;
                            end
                            K_SCAN: begin
                                step_before <= step_now;
                                scan_index  <= '0;
                                target      <= STEP_FIRST;
                                want_reinit <= 1'b0;
                                estate      <= E_HOLD;
                            end
                            default:
                                estate <= E_PASS;
                        endcase
                        pattern <= first_pattern(mask_run, 3'd0);
                        variant <= 1'b0;
                        reading <= 1'b0;
                    end

                // ------------------------------------------------------------
                // phase move: controller parked, one step every STEP_GAP
                // ------------------------------------------------------------

                E_HOLD: begin
                    hold <= 1'b1;
                    gap  <= '0;
                    if (kind == K_RESTORE)
                        target <= cfg_phase;
                    if (hold && parked)
                        estate <= E_STEP;
                end

                // PHASEDIR settles three cycles before PHASESTEP falls, and
                // PHASESTEP stays low and high for eight cycles each
                E_STEP: begin
                    gap <= gap + 1'b1;
                    if (gap == 4'd0) begin
                        phase_dir <= target < step_now;
                        if (target == step_now) begin
                            settle <= '0;
                            estate <= E_SETTLE;
                        end
                    end
                    if (gap == 4'd2)
                        step_fall <= 1'b1;
                    if (gap == 4'd10)
                        step_rise <= 1'b1;
                    if (32'(gap) == STEP_GAP - 1)
                        gap <= '0;
                end

                E_SETTLE: begin
                    settle <= settle + 1'b1;
                    if (32'(settle) == SETTLE - 1)
                        if (want_reinit)
                            estate <= E_REINIT;
                        else
                            estate <= E_RESUME;
                end

                E_REINIT: begin
                    reinit <= !reinit;
                    if (reinit)
                        estate <= E_REWAIT;
                end

                E_REWAIT:
                    if (parked)
                        estate <= E_RESUME;

                E_RESUME: begin
                    hold <= 1'b0;
                    if (kind == K_PHASE || kind == K_RESTORE || returning)
                        estate <= E_END;
                    else
                        estate <= E_PASS;
                end

                // ------------------------------------------------------------
                // passes: the whole range written, then read and checked
                // ------------------------------------------------------------

                E_PASS: begin
                    offset <= '0;
                    estate <= E_SIZE;
                end

                E_SIZE: begin
                    burst_addr <= cfg_base + offset[23:0];
                    remain     <= length_run - offset;
                    estate     <= E_ROOM;
                end

                E_ROOM: begin
                    row_room <= 10'd512 - 10'(burst_addr[8:0]);
                    estate   <= E_LIMIT;
                end

                E_LIMIT:
                    if (abort_seen) begin
                        estate <= E_DRAIN;
                    end else begin
                        test_len   <= walk ? 10'd1 : (remain < 25'(row_room)) ? remain[9:0] : row_room;
                        last_burst <= walk ? next_walk >= length_run : remain <= 25'(row_room);
                        test_req   <= 1'b1;
                        estate     <= E_REQUEST;
                    end

                E_REQUEST:
                    if (test_ack) begin
                        test_req <= 1'b0;
                        offset   <= walk ? next_walk : offset + 25'(test_len);
                        if (last_burst)
                            estate <= E_DRAIN;
                        else
                            estate <= E_SIZE;
                    end

                E_DRAIN:
                    if (ctrl_idle && !check_valid && !rd_valid)
                        estate <= E_NEXT;

                // next pass, next step or the end
                E_NEXT:
                    if (abort_seen && kind == K_TEST) begin
                        estate <= E_END;
                    end else if (!abort_seen && !reading) begin
                        reading <= 1'b1;
                        estate  <= E_PASS;
                    end else if (!abort_seen && (pattern == 2'd1 || pattern == 2'd2) && !variant) begin
                        variant <= 1'b1;
                        reading <= 1'b0;
                        estate  <= E_PASS;
                    end else if (!abort_seen && any_pattern(mask_run, 3'(pattern) + 3'd1)) begin
                        pattern <= first_pattern(mask_run, 3'(pattern) + 3'd1);
                        variant <= 1'b0;
                        reading <= 1'b0;
                        estate  <= E_PASS;
                    end else if (kind == K_TEST) begin
                        estate <= E_END;
                    end else begin
                        // a scan step is over: its result, then the next
                        // step or the way back with the SDRAM initialized
                        if (!abort_seen) begin
                            pass_map[scan_index] <= step_fails == '0;
                            if (step_fails == '0) begin
                                if (run_length == '0) begin
                                    run_start <= scan_index;
                                    if (runs != '1)
                                        runs <= runs + 1'b1;
                                end
                                run_length <= run_length + 1'b1;
                                if (run_length + 1'b1 > best_length) begin
                                    best_length <= run_length + 1'b1;
                                    best_start  <= run_length == '0 ? scan_index : run_start;
                                end
                            end else begin
                                run_length <= '0;
                            end
                        end
                        pattern <= first_pattern(mask_run, 3'd0);
                        variant <= 1'b0;
                        reading <= 1'b0;
                        estate  <= E_HOLD;
                        if (abort_seen || scan_index == 4'd15) begin
                            target      <= step_before;
                            want_reinit <= 1'b1;
                            returning   <= 1'b1;
                        end else begin
                            scan_index <= scan_index + 1'b1;
                            target     <= target + 8'sd1;
                        end
                    end

                default: begin
                    own         <= 1'b0;
                    hold        <= 1'b0;
                    move_done   <= kind == K_PHASE;
                    st_running  <= 1'b0;
                    st_scanning <= 1'b0;
                    if (kind == K_TEST || kind == K_SCAN) begin
                        st_failed  <= err_count != '0;
                        st_aborted <= abort_seen;
                    end
                    if (kind == K_TEST)
                        st_done <= 1'b1;
                    if (kind == K_SCAN) begin
                        st_scan_done <= 1'b1;
                        scan_result  <= {runs, best_length == '0 ? 4'd0 : best_start + 4'((best_length - 1'b1) >> 1),
                                         best_start, best_length, pass_map};
                    end
                    active     <= 1'b0;
                    busy_level <= 1'b0;
                    estate     <= E_IDLE;
                end

            endcase
        end

    // ------------------------------------------------------------------------
    // phase step pins and the step in effect
    // ------------------------------------------------------------------------

    // PHASESTEP is idle high and steps CLKOS2 on its fall. The count has no
    // reset, so it follows the PLL through an sdram reset.
    always_ff @(posedge clk_sd or negedge rst_sd_n)
        if (!rst_sd_n)
            phase_step <= 1'b1;
        else if (step_fall)
            phase_step <= 1'b0;
        else if (step_rise)
            phase_step <= 1'b1;

    always_ff @(posedge clk_sd)
        if (step_fall)
            step_now <= phase_dir ? step_now - 8'sd1 : step_now + 8'sd1;

    // ------------------------------------------------------------------------
    // data generator
    // ------------------------------------------------------------------------

    assign gen_advance = own && (reading ? rd_valid : wr_pull);

    always_ff @(posedge clk_sd or negedge rst_sd_n)
        if (!rst_sd_n) begin
            gen        <= '0;
            gen_offset <= '0;
        end else if (estate == E_PASS) begin
            gen        <= first_word(pattern, variant, cfg_base);
            gen_offset <= '0;
        end else if (gen_advance) begin
            case (pattern)
                2'd0:    gen <= gen == '0 ? 32'h1 : gen << 1;
                2'd1:    gen <= variant ? gen - 32'h1 : gen + 32'h1;
                2'd2:    gen <= {gen[30:0], gen[31]};
                default: gen <= prbs_word(gen[30:0]);
            endcase
            gen_offset <= walk ? (gen_offset == '0 ? 24'h1 : gen_offset << 1) : gen_offset + 24'h1;
        end

    // ------------------------------------------------------------------------
    // checker: compare registered, counts and first failure a cycle later
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_sd or negedge rst_sd_n)
        if (!rst_sd_n) begin
            check_valid  <= 1'b0;
            check_fail   <= 1'b0;
            check_read   <= '0;
            check_expect <= '0;
            check_offset <= '0;
        end else begin
            check_valid  <= own && reading && rd_valid;
            check_fail   <= own && reading && rd_valid && rd_data != gen;
            check_read   <= rd_data;
            check_expect <= gen;
            check_offset <= gen_offset;
        end

    logic have_first;

    always_ff @(posedge clk_sd or negedge rst_sd_n)
        if (!rst_sd_n) begin
            have_first   <= 1'b0;
            fail_addr    <= '0;
            fail_pattern <= '0;
            fail_expect  <= '0;
            fail_read    <= '0;
            err_mask     <= '0;
            err_count    <= '0;
            words        <= '0;
            step_fails   <= '0;
        end else if (estate == E_IDLE && (cmd_test || cmd_scan)) begin
            have_first   <= 1'b0;
            fail_addr    <= '0;
            fail_pattern <= '0;
            fail_expect  <= '0;
            fail_read    <= '0;
            err_mask     <= '0;
            err_count    <= '0;
            words        <= '0;
            step_fails   <= '0;
        end else begin
            if ((own && !reading && wr_pull) || check_valid)
                words <= words + 32'd1;
            if (estate == E_HOLD)
                step_fails <= '0;
            if (check_valid)
                err_mask <= err_mask | (check_read ^ check_expect);
            if (check_fail) begin
                if (err_count != '1)
                    err_count <= err_count + 32'd1;
                if (step_fails != '1)
                    step_fails <= step_fails + 16'd1;
                if (!have_first) begin
                    have_first   <= 1'b1;
                    fail_addr    <= cfg_base + check_offset;
                    fail_pattern <= 3'(pattern);
                    fail_expect  <= check_expect;
                    fail_read    <= check_read;
                end
            end
        end

    // ------------------------------------------------------------------------
    // step table, one word per scan step
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_sd)
        if (step_over)
            step_table[scan_index] <= step_fails;

    always_ff @(posedge clk_sd or negedge rst_sd_n)
        if (!rst_sd_n)
            step_valid <= '0;
        else if (estate == E_IDLE && (cmd_test || cmd_scan))
            step_valid <= '0;
        else if (step_over)
            step_valid[scan_index] <= 1'b1;

    // ========================================================================
    // Core side: busy level after a reset
    // ========================================================================

    // The busy level is taken as set until its synchronizer has sampled
    // the sdram side twice, so an arm in the first cycles after a core
    // reset cannot slip past a test that runs on.
    logic [1:0] busy_age;

    always_ff @(posedge clk_core or negedge rst_unit_n)
        if (!rst_unit_n)
            busy_age <= '0;
        else
            busy_age <= {busy_age[0], 1'b1};

    assign busy_valid = busy_age[1];

    logic unused;
    assign unused = ^reg_wdata[31:25];

endmodule
