// ----------------------------------------------------------------------------
// tb_link_test.sv : lane checkers and eye scan of one receive group
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_link_test;

    // ========================================================================
    // Clock, DUT
    // ========================================================================

    logic clk = 1'b0;
    always #3.6 clk = !clk;

    logic             rst_n = 1'b0;
    logic [31:0]      raw_word = '0;
    logic [7:0]       delay_load_n, delay_move, delay_down;
    logic [7:0][6:0]  lane_tap = '0;
    logic [7:0][5:0]  lane_offset;
    logic             tap_write, test_link;
    logic [2:0]       tap_write_lane;
    logic [6:0]       tap_write_value;
    logic             test_core = 1'b0;
    logic             req_toggle = 1'b0;
    logic [29:0]      req_fields = '0;
    logic             clear_toggle = 1'b0;
    logic             via_regs = 1'b0;
    logic [3:0]       regs_test;
    logic [2:0]       regs_req, regs_clear;
    logic [2:0][29:0] regs_fields;
    logic             ans_toggle, ans_ok;
    logic [31:0]      ans_data;
    logic [3:0]       status;
    logic [7:0]       train_load_n = '0, train_move = '0, train_down = '0;
    logic             trained = 1'b1;

    for (genvar l = 0; l < 8; l++) begin : offset
        assign lane_offset[l] = 6'(l);
    end

    // Training's idle controls hold every delay loaded, so a delay that
    // survives the test shows that the scan owns the lanes. A case drives
    // them as an unfinished sweep.
    link_rx_test dut (
        .clk_link         (clk),
        .rst_link_n_async (rst_n),
        .raw_word         (raw_word),
        .bit_load_n       (train_load_n),
        .bit_move         (train_move),
        .bit_down         (train_down),
        .delay_load_n     (delay_load_n),
        .delay_move       (delay_move),
        .delay_down       (delay_down),
        .lane_tap         (lane_tap),
        .lanes_trained    (trained),
        .lane_ok          (8'hA5),
        .lane_offset      (lane_offset),
        .tap_write        (tap_write),
        .tap_write_lane   (tap_write_lane),
        .tap_write_value  (tap_write_value),
        .test_link        (test_link),
        .test_core        (via_regs ? regs_test[0] : test_core),
        .req_toggle       (via_regs ? regs_req[0] : req_toggle),
        .req_fields       (via_regs ? regs_fields[0] : req_fields),
        .clear_toggle     (via_regs ? regs_clear[0] : clear_toggle),
        .ans_toggle       (ans_toggle),
        .ans_ok           (ans_ok),
        .ans_data         (ans_data),
        .status           (status)
    );

    always @(posedge clk)
        if (tap_write)
            lane_tap[tap_write_lane] <= tap_write_value;

    // ========================================================================
    // Register block on the core clock, group 0 is the DUT
    // ========================================================================

    logic clk_core = 1'b0;
    always #10.17 clk_core = !clk_core;

    logic        rst_core_n = 1'b0;
    logic        reg_req = 1'b0, reg_we = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack, reg_err;
    logic [31:0] reg_rdata;

    link_test_regs regs (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .reg_err      (reg_err),
        .clock_active (4'b1111),
        .test_core    (regs_test),
        .req_toggle   (regs_req),
        .req_fields   (regs_fields),
        .clear_toggle (regs_clear),
        .ans_toggle   ({regs_req[2:1], ans_toggle}),
        .ans_ok       ({2'b00, ans_ok}),
        .ans_data     ({64'd0, ans_data}),
        .test_status  ({8'd0, status}),
        .out_active   (1'b1)
    );

    task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic err);
        @(posedge clk_core);
        reg_req   <= 1'b1;
        reg_we    <= write;
        reg_addr  <= addr;
        reg_wdata <= wdata;
        @(posedge clk_core);
        reg_req <= 1'b0;
        while (!reg_ack)
            @(posedge clk_core);
        rdata = reg_rdata;
        err   = reg_err;
    endtask

    // ========================================================================
    // OUT group: frames loaded into the framer and the pattern's start
    // ========================================================================

    logic        out_rst_n = 1'b0;
    logic        out_test = 1'b0;
    logic [31:0] out_word;
    string       out_log = "";

    link_tx_group #(.BURST_FRAMES(16)) out_group (
        .clk_link         (clk),
        .rst_link_n_async (out_rst_n),
        .word             (out_word),
        .link_in_reset    (),
        .test_active      (),
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .phy_stop         (),
        .phy_reset        (),
        .test_hold        (out_test),
        .push             (1'b0),
        .push_index       (32'd0),
        .push_words       ('0),
        .group_fields     ('0),
        .core_index       (32'd0),
        .partner_heard    (1'b0),
        .partner_aligned  (1'b0),
        .status_bits      (),
        .burst_count      (),
        .drop_count       ()
    );

    // T training, A announcing idle frame, I other idle frame, P the
    // pattern's first word on the lanes
    logic pattern_was = 1'b0;

    always @(posedge clk) begin
        if (out_group.load)
            out_log = {out_log, out_group.next_type == link_pkg::TYPE_TRAINING ? "T" :
                                out_group.next_announce ? "A" :
                                out_group.next_type == link_pkg::TYPE_IDLE ? "I" : "D"};
        if (out_group.pattern_on && !pattern_was)
            out_log = {out_log, "P"};
        pattern_was = out_group.pattern_on;
    end

    // ========================================================================
    // Reference patterns, taps as listed in the specification
    // ========================================================================

    int taps_of [8][4] = '{'{6, 7, 0, 0}, '{1, 7, 0, 0}, '{3, 7, 0, 0}, '{4, 7, 0, 0},
                           '{1, 2, 3, 7}, '{4, 5, 6, 7}, '{1, 3, 5, 7}, '{2, 4, 6, 7}};

    // source of each lane: 0 to 7 a pattern, 8 stuck at 0, 9 stuck at 1,
    // 10 random bits
    int   source [8];
    bit   inverted [8];
    bit   history [8][7];
    int   flip_at [8];
    int   bits_sent [8];
    bit   bad_taps;

    function automatic bit pattern_bit(int lane_source, int lane);
        bit b = 1'b0;
        for (int i = 0; i < 4; i++)
            if (taps_of[lane_source][i] != 0)
                b ^= history[lane][taps_of[lane_source][i] - 1];
        return b;
    endfunction

    function automatic bit next_bit(int lane);
        bit b;
        int s = source[lane];
        if (bad_taps && s == 3)
            s = 2;
        if (s < 8)
            b = pattern_bit(s, lane);
        else if (s == 8)
            b = 1'b0;
        else if (s == 9)
            b = 1'b1;
        else
            b = 1'($urandom);
        for (int k = 6; k > 0; k--)
            history[lane][k] = history[lane][k - 1];
        history[lane][0] = b;
        return b;
    endfunction

    task automatic restore(input int lane);
        source[lane] = lane;
        for (int k = 0; k < 7; k++)
            history[lane][k] = 1'b1;
    endtask

    // ========================================================================
    // Delay line model and eye: a tap passes if it lies in an eye
    // ========================================================================

    int   tap_now [8];
    int   tap_seen [8][$];
    bit   move_was [8];
    bit   eye [8][128];
    int   latency;
    int   eye_shift;
    int   tap_top [8];

    always @(posedge clk) begin
        for (int l = 0; l < 8; l++) begin
            if (!delay_load_n[l])
                tap_now[l] = 0;
            else if (move_was[l] && !delay_move[l])
                tap_now[l] = delay_down[l] ? ((tap_now[l] > 0) ? tap_now[l] - 1 : 0)
                                           : ((tap_now[l] < 127) ? tap_now[l] + 1 : 127);
            move_was[l] = delay_move[l];
            if (tap_now[l] > tap_top[l])
                tap_top[l] = tap_now[l];
            tap_seen[l].push_back(tap_now[l]);
            if (tap_seen[l].size() > latency + 1)
                void'(tap_seen[l].pop_front());
        end
    end

    // Four bits a clock per lane, bit 3 first on the wire, with the tap of
    // latency clocks ago deciding whether the lane samples in its eye. A
    // planted error turns the first 0 at or after its position into a 1,
    // which can complete no run of seven zeros.
    always @(posedge clk) begin
        for (int l = 0; l < 8; l++) begin
            logic [3:0] nibble;
            int         seen;
            for (int b = 3; b >= 0; b--) begin
                nibble[b] = next_bit(l);
                bits_sent[l]++;
                if (flip_at[l] > 0 && bits_sent[l] >= flip_at[l] && !nibble[b]) begin
                    nibble[b]  = 1'b1;
                    flip_at[l] = -1;
                end
            end
            if (inverted[l])
                nibble = ~nibble;
            seen = tap_seen[l][0] + eye_shift;
            if (seen > 127)
                seen = 127;
            if (!eye[l][seen])
                nibble = nibble ^ 4'($urandom);
            raw_word[4*l +: 4] <= nibble;
        end
    end

    // ========================================================================
    // Requests, as the core side makes them
    // ========================================================================

    localparam logic [2:0] OP_LANE   = 3'd0;
    localparam logic [2:0] OP_ALIGN  = 3'd1;
    localparam logic [2:0] OP_RESULT = 3'd2;
    localparam logic [2:0] OP_TABLE  = 3'd3;
    localparam logic [2:0] OP_START  = 3'd4;

    task automatic request(input logic [2:0] op, input int index, input int dwell,
                           output logic [31:0] data, output logic ok);
        req_fields = {op, 7'(index), 20'(dwell)};
        @(posedge clk);
        req_toggle = !req_toggle;
        while (ans_toggle != req_toggle)
            @(posedge clk);
        @(posedge clk);
        data = ans_data;
        ok   = ans_ok;
    endtask

    int failures = 0;

    task automatic expect_equal(input string what, input longint got, input longint want);
        if (got != want) begin
            $display("FAIL %s: got %0d, expected %0d", what, got, want);
            failures++;
        end
    endtask

    bit lane_inverted;

    task automatic lane_state(input int lane, output int count, output int heard, output bit locked,
                              output bit lost);
        logic [31:0] data;
        logic        ok;
        request(OP_LANE, lane, 0, data, ok);
        count         = data[15:0];
        heard         = data[18:16];
        locked        = data[19];
        lost          = data[20];
        lane_inverted = data[21];
    endtask

    task automatic clear_lanes();
        clear_toggle = !clear_toggle;
        repeat (6) @(posedge clk);
    endtask

    task automatic enter_test();
        test_core = 1'b1;
        repeat (6) @(posedge clk);
    endtask

    task automatic leave_test();
        test_core = 1'b0;
        repeat (6) @(posedge clk);
    endtask

    // ========================================================================
    // Checker cases
    // ========================================================================

    task automatic case_own_patterns();
        int count, heard;
        bit locked, lost;
        for (int l = 0; l < 8; l++)
            source[l] = l;
        enter_test();
        repeat (2000) @(posedge clk);
        for (int l = 0; l < 8; l++) begin
            lane_state(l, count, heard, locked, lost);
            expect_equal($sformatf("lane %0d locked", l), locked, 1);
            expect_equal($sformatf("lane %0d heard", l), heard, l);
            expect_equal($sformatf("lane %0d count", l), count, 0);
            expect_equal($sformatf("lane %0d lost", l), lost, 0);
            expect_equal($sformatf("lane %0d inverted", l), lane_inverted, 0);
        end
        $display("own patterns: every lane locked to its own taps without an error");
    endtask

    // Lanes 2 and 5 swapped, every lane locks to the pattern it hears.
    task automatic case_swapped();
        int count, heard;
        bit locked, lost;
        leave_test();
        source[2] = 5;
        source[5] = 2;
        enter_test();
        repeat (2500) @(posedge clk);
        for (int l = 0; l < 8; l++) begin
            lane_state(l, count, heard, locked, lost);
            expect_equal($sformatf("swapped, lane %0d locked", l), locked, 1);
            expect_equal($sformatf("swapped, lane %0d heard", l), heard, source[l]);
            expect_equal($sformatf("swapped, lane %0d count", l), count, 0);
        end
        restore(2);
        restore(5);
        $display("swapped lanes: lanes 2 and 5 heard 5 and 2");
    endtask

    task automatic case_stuck();
        int count, heard;
        bit locked, lost;
        leave_test();
        source[1] = 8;
        source[6] = 9;
        enter_test();
        repeat (3000) @(posedge clk);
        lane_state(1, count, heard, locked, lost);
        expect_equal("stuck at 0, lane 1 locked", locked, 0);
        lane_state(6, count, heard, locked, lost);
        expect_equal("stuck at 1, lane 6 locked", locked, 0);
        lane_state(0, count, heard, locked, lost);
        expect_equal("beside the stuck lanes, lane 0 locked", locked, 1);
        restore(1);
        restore(6);
        $display("stuck lanes: stuck at 0 and stuck at 1 never lock");
    endtask

    // Lane 3 with its pair swapped at P and N, and lane 6 carrying lane 1's
    // pattern inverted: each locks to the pattern it hears, reported
    // inverted, and counts no error.
    task automatic case_inverted();
        int count, heard;
        bit locked, lost;
        leave_test();
        inverted[3] = 1'b1;
        inverted[6] = 1'b1;
        source[6]   = 1;
        enter_test();
        repeat (2500) @(posedge clk);
        for (int l = 0; l < 8; l++) begin
            lane_state(l, count, heard, locked, lost);
            expect_equal($sformatf("inverted, lane %0d locked", l), locked, 1);
            expect_equal($sformatf("inverted, lane %0d heard", l), heard, source[l]);
            expect_equal($sformatf("inverted, lane %0d inverted", l), lane_inverted, inverted[l]);
            expect_equal($sformatf("inverted, lane %0d count", l), count, 0);
        end
        inverted[3] = 1'b0;
        inverted[6] = 1'b0;
        restore(6);
        $display("inverted lanes: lane 3 locked to its own pattern and lane 6 to lane 1's, both inverted");
    endtask

    // One wrong bit, placed where it completes no run of seven zeros
    task automatic case_single_error();
        int count, heard;
        bit locked, lost;
        leave_test();
        enter_test();
        repeat (600) @(posedge clk);
        clear_lanes();
        for (int l = 0; l < 8; l++)
            flip_at[l] = bits_sent[l] + 400 + 13 * l;
        repeat (300) @(posedge clk);
        for (int l = 0; l < 8; l++) begin
            lane_state(l, count, heard, locked, lost);
            expect_equal($sformatf("single error, lane %0d count", l), count, (l < 4) ? 3 : 5);
            expect_equal($sformatf("single error, lane %0d locked", l), locked, 1);
        end
        $display("single bit error: three errors on lanes 0 to 3, five on lanes 4 to 7");
    endtask

    // Lane 4 gets a wrong bit about every 24, five errors a time and never
    // 16 clocks of errors in a row, until its count stops at 0xFFFF.
    task automatic case_saturation();
        int count, heard;
        bit locked, lost;
        clear_lanes();
        for (int i = 0; i < 14000; i++) begin
            flip_at[4] = bits_sent[4] + 4;
            repeat (6) @(posedge clk);
        end
        lane_state(4, count, heard, locked, lost);
        expect_equal("saturation, lane 4 locked", locked, 1);
        expect_equal("saturation, lane 4 count", count, 16'hFFFF);
        expect_equal("saturation, lane 4 lost", lost, 0);
        $display("saturation: lane 4 held 0xFFFF after some 70,000 errors");
    endtask

    task automatic case_lock_loss();
        int count, heard;
        bit locked, lost;
        clear_lanes();
        source[3] = 10;
        repeat (40) @(posedge clk);
        lane_state(3, count, heard, locked, lost);
        expect_equal("random bits, lane 3 lost", lost, 1);
        restore(3);
        repeat (600) @(posedge clk);
        lane_state(3, count, heard, locked, lost);
        expect_equal("pattern back, lane 3 locked again", locked, 1);
        expect_equal("pattern back, lane 3 lost kept", lost, 1);
        clear_lanes();
        lane_state(3, count, heard, locked, lost);
        expect_equal("cleared, lane 3 lost", lost, 0);
        expect_equal("cleared, lane 3 count", count, 0);
        $display("lock loss: lane 3 lost lock on random bits, locked again, flag held until cleared");
    endtask

    // ========================================================================
    // Scan cases
    // ========================================================================

    task automatic set_eye(input int lane, input int first_a, input int last_a, input int first_b,
                           input int last_b);
        for (int t = 0; t < 128; t++)
            eye[lane][t] = (t >= first_a && t <= last_a) || (t >= first_b && t <= last_b);
    endtask

    task automatic scan(input int lane, input int dwell, input int want_runs, input int want_first,
                        input int want_length, input int want_centre, input int want_final,
                        input bit want_cut);
        logic [31:0] data;
        logic        ok;
        request(OP_START, lane, dwell, data, ok);
        expect_equal($sformatf("scan of lane %0d accepted", lane), ok, 1);
        tap_top[lane] = 0;
        repeat (4) @(posedge clk);
        while (status[1])
            @(posedge clk);
        expect_equal("scan valid", status[2], 1);
        expect_equal("scan aborted", status[3], 0);
        request(OP_RESULT, 0, 0, data, ok);
        expect_equal("runs", data[31:24], want_runs);
        expect_equal("first tap", data[6:0], want_first);
        expect_equal("length", data[15:8], want_length);
        expect_equal("centre", data[22:16], want_centre);
        expect_equal("run cut by the range", data[23], want_cut);
        expect_equal("delay after the scan", tap_now[lane], want_final);
        expect_equal("last tap reached", tap_top[lane], 127);
        expect_equal("tap written back", lane_tap[lane], want_final);
        for (int t = 0; t < 128; t++) begin
            request(OP_TABLE, t, 0, data, ok);
            if (eye[lane][t])
                expect_equal($sformatf("table, passing tap %0d", t), data[15:0], 0);
            else if (data[15:0] == 0) begin
                $display("FAIL table, closed tap %0d counted no error", t);
                failures++;
            end
        end
        request(OP_ALIGN, lane, 0, data, ok);
        expect_equal("LANE_ALIGN tap", data[6:0], want_final);
        expect_equal("LANE_ALIGN eye bit", data[7], (8'hA5 >> lane) & 1);
        expect_equal("LANE_ALIGN offset", data[13:8], lane);
    endtask

    task automatic case_scans();
        int count, heard;
        bit locked, lost;
        logic [31:0] data;
        logic        ok;

        // two eyes of unequal length, the longer second
        set_eye(5, 10, 30, 80, 120);
        scan(5, 64, 2, 80, 41, 100, 100, 0);
        $display("scan: lane 5, eyes 10-30 and 80-120, longest 80 length 41 centre 100");

        // eyes at both ends: taps 0 and 127 pass
        set_eye(0, 0, 15, 100, 127);
        scan(0, 32, 2, 100, 28, 113, 113, 1);
        $display("scan: lane 0, eyes 0-15 and 100-127, longest 100 length 28 centre 113");

        // two eyes of equal length: the earlier wins
        set_eye(6, 20, 39, 90, 109);
        scan(6, 32, 2, 20, 20, 29, 29, 0);
        $display("scan: lane 6, equal eyes 20-39 and 90-109, earlier taken, centre 29");

        // no passing tap: the lane goes back to its tap before the scan
        lane_tap[7] = 7'd50;
        set_eye(7, 200, 200, 200, 200);
        scan(7, 16, 0, 0, 0, 0, 50, 0);
        $display("scan: lane 7 closed, left at its tap 50");

        // equal runs, the earlier cut by tap 0: the uncut one is taken
        set_eye(4, 0, 19, 50, 69);
        scan(4, 16, 2, 50, 20, 59, 59, 0);
        $display("scan: lane 4, equal runs 0-19 and 50-69, uncut 50-69 taken, centre 59");

        // a 64-tap eye from tap -4: two cut runs of 60, the earlier taken
        set_eye(3, 0, 59, 68, 127);
        scan(3, 16, 2, 0, 60, 29, 29, 1);
        $display("scan: lane 3, eye from tap -4, cut runs 0-59 and 68-127, 0-59 taken and shown cut");

        // the other lanes kept their lock through the scans
        repeat (300) @(posedge clk);
        for (int l = 1; l < 5; l++) begin
            lane_state(l, count, heard, locked, lost);
            expect_equal($sformatf("after the scans, lane %0d locked", l), locked, 1);
        end

        // a scan is refused outside test mode and while one runs
        request(OP_START, 1, 1000, data, ok);
        expect_equal("long scan accepted", ok, 1);
        request(OP_START, 2, 1000, data, ok);
        expect_equal("start while a scan runs refused", ok, 0);
        leave_test();
        expect_equal("leaving aborts the scan", status[3], 1);
        request(OP_START, 2, 1000, data, ok);
        expect_equal("start outside test mode refused", ok, 0);
    endtask

    // ========================================================================
    // Test entered in a training sweep
    // ========================================================================

    // Training has swept every lane to tap 125 and holds MOVE high when the
    // test starts, with lanes 2 and 6 swapped. Tap 125 and tap 0 are closed,
    // and each lane's eye lies around its tap in lane_tap, so the checkers
    // lock only if the lanes are returned to those taps.
    task automatic sweep_to(input int last);
        train_load_n = '0;
        repeat (2) @(posedge clk);
        train_load_n = '1;
        for (int t = 0; t < last; t++) begin
            train_move = '1;
            @(posedge clk);
            train_move = '0;
            @(posedge clk);
        end
        train_move = '1;
    endtask

    task automatic case_entry_in_sweep();
        int          count, heard;
        bit          locked, lost;
        logic [31:0] data;
        logic        ok;
        bit          eye_kept [8][128];
        logic [6:0]  tap_kept [8];

        eye_kept = eye;
        for (int l = 0; l < 8; l++) begin
            tap_kept[l] = lane_tap[l];
            lane_tap[l] = 7'(30 + 9 * l);
            set_eye(l, 10 + 9 * l, 50 + 9 * l, 200, 200);
        end
        source[2] = 6;
        source[6] = 2;
        trained   = 1'b0;

        // left in the restore: the controls return to training at once
        sweep_to(125);
        enter_test();
        repeat (40) @(posedge clk);
        expect_equal("in the restore, test mode in effect", status[0], 0);
        request(OP_START, 1, 16, data, ok);
        expect_equal("scan start in the restore", ok, 0);
        leave_test();
        expect_equal("restore left, delay move from training", delay_move, train_move);
        expect_equal("restore left, scan aborted", status[3], 0);

        sweep_to(125);
        enter_test();
        repeat (1500) @(posedge clk);
        expect_equal("after the restore, test mode in effect", status[0], 1);
        for (int l = 0; l < 8; l++) begin
            expect_equal($sformatf("entry in a sweep, lane %0d tap", l), tap_now[l], lane_tap[l]);
            lane_state(l, count, heard, locked, lost);
            expect_equal($sformatf("entry in a sweep, lane %0d locked", l), locked, 1);
            expect_equal($sformatf("entry in a sweep, lane %0d heard", l), heard, source[l]);
            expect_equal($sformatf("entry in a sweep, lane %0d count", l), count, 0);
            expect_equal($sformatf("entry in a sweep, lane %0d lost", l), lost, 0);
        end
        leave_test();

        train_move = '0;
        train_load_n = '0;
        trained    = 1'b1;
        restore(2);
        restore(6);
        eye = eye_kept;
        for (int l = 0; l < 8; l++)
            lane_tap[l] = tap_kept[l];
        $display("entry in a sweep: lanes back from tap 125 to their taps, lanes 2 and 6 heard 6 and 2");
    endtask

    // ========================================================================
    // Link-domain resets in test mode
    // ========================================================================

    localparam logic [7:0] LT_CTRL   = 8'h50;
    localparam logic [7:0] LT_STATUS = 8'h51;
    localparam logic [7:0] LT_SCAN   = 8'h53;
    localparam logic [7:0] LT_DWELL  = 8'h54;

    task automatic scan_through_regs(input int lane, input int dwell);
        logic [31:0] data;
        logic        err;
        reg_access(1'b1, LT_DWELL, 32'(dwell), data, err);
        reg_access(1'b1, LT_SCAN, 32'(lane), data, err);
        expect_equal($sformatf("LT_SCAN start of lane %0d", lane), err, 0);
    endtask

    // A scan of lane 2 is cut by a reset of the group's link domain. The
    // core side reports it aborted, every lane is back at tap 0, and the
    // group is in test mode again.
    task automatic case_reset_rx();
        logic [31:0] data;
        logic        err;

        // the register block takes the group over across a reset
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        via_regs = 1'b1;
        rst_n    = 1'b1;
        reg_access(1'b1, LT_CTRL, 32'h1, data, err);
        repeat (40) @(posedge clk);

        scan_through_regs(5, 16);
        repeat (40) @(posedge clk);
        do
            reg_access(1'b0, LT_STATUS, 0, data, err);
        while (data[2]);
        expect_equal("scan through the registers valid", data[3], 1);
        expect_equal("lane 5 at its centre before the reset", tap_now[5], 100);

        scan_through_regs(2, 20);
        repeat (700) @(posedge clk);
        reg_access(1'b0, LT_STATUS, 0, data, err);
        expect_equal("long scan running before the reset", data[2], 1);
        expect_equal("lane 2 away from tap 0 before the reset", tap_now[2] > 0, 1);

        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        repeat (40) @(posedge clk);

        for (int l = 0; l < 8; l++)
            expect_equal($sformatf("after the reset, lane %0d tap", l), tap_now[l], 0);
        reg_access(1'b0, LT_STATUS, 0, data, err);
        expect_equal("after the reset, test mode in effect", data[0], 1);
        expect_equal("after the reset, scan running", data[2], 0);
        expect_equal("after the reset, scan valid", data[3], 0);
        expect_equal("after the reset, scan aborted", data[4], 1);
        repeat (200) @(posedge clk);
        reg_access(1'b0, LT_STATUS, 0, data, err);
        expect_equal("aborted held", data[4], 1);

        scan_through_regs(5, 16);
        reg_access(1'b0, LT_STATUS, 0, data, err);
        expect_equal("next start clears aborted", data[4], 0);
        repeat (40) @(posedge clk);
        do
            reg_access(1'b0, LT_STATUS, 0, data, err);
        while (data[2]);
        expect_equal("scan after the reset valid", data[3], 1);
        $display("RX reset in a scan: aborted held by the core side, every lane at tap 0, test mode kept");
    endtask

    // Frames of the OUT group in its log from a point: training frames,
    // then exactly 32 announcing frames, then the pattern.
    task automatic expect_out_entry(input string what, input int want_training);
        int i = 0, trained = 0, announced = 0;
        while (i < out_log.len() && out_log[i] != "A") begin
            if (out_log[i] == "T")
                trained++;
            i++;
        end
        while (i < out_log.len() && out_log[i] == "A") begin
            announced++;
            i++;
        end
        while (i < out_log.len() && out_log[i] == "T")
            i++;
        if (trained < want_training) begin
            $display("FAIL %s: %0d training frames before the announcement, %0d expected", what, trained,
                     want_training);
            failures++;
        end
        expect_equal({what, ", announcing frames"}, announced, 32);
        expect_equal({what, ", pattern after them"}, i < out_log.len() && out_log[i] == "P", 1);
    endtask

    task automatic case_reset_out();
        out_rst_n = 1'b1;
        repeat (600) @(posedge clk);
        out_log  = "";
        out_test = 1'b1;
        repeat (600) @(posedge clk);
        expect_out_entry("OUT test entered", 0);
        $display("OUT entry: %s", out_log);

        out_log   = "";
        out_rst_n = 1'b0;
        repeat (3) @(posedge clk);
        out_rst_n = 1'b1;
        repeat (900) @(posedge clk);
        expect_out_entry("OUT reset in test mode", 16);
        $display("OUT reset in test mode: %s", out_log);
        out_test = 1'b0;
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        bad_taps = $test$plusargs("bad_taps");
        latency   = 3;
        eye_shift = 0;
        void'($value$plusargs("latency=%d", latency));
        void'($value$plusargs("eye_shift=%d", eye_shift));
        for (int l = 0; l < 8; l++) begin
            source[l]    = l;
            inverted[l]  = 1'b0;
            flip_at[l]   = -1;
            bits_sent[l] = 0;
            tap_now[l]   = 0;
            tap_top[l]   = 0;
            move_was[l]  = 1'b0;
            for (int k = 0; k < 7; k++)
                history[l][k] = 1'b1;
            for (int t = 0; t < 128; t++)
                eye[l][t] = 1'b1;
        end

        repeat (4) @(posedge clk);
        rst_n      = 1'b1;
        rst_core_n = 1'b1;
        repeat (4) @(posedge clk);

        case_own_patterns();
        case_swapped();
        case_stuck();
        case_inverted();
        case_single_error();
        case_saturation();
        case_lock_loss();
        case_scans();
        case_entry_in_sweep();
        case_reset_rx();
        case_reset_out();

        if (failures == 0)
            $display("tb_link_test PASSED");
        else
            $display("tb_link_test FAILED: %0d checks", failures);
        $finish;
    end

endmodule
