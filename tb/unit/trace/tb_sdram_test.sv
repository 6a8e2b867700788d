// ----------------------------------------------------------------------------
// tb_sdram_test.sv : memory test patterns, refusals and capture phase scan
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

// Plusargs that break the bench on purpose, each of which must fail it:
// +no_fault (no fault planted), +bad_reference (the expected PRBS off by
// one bit), +force_parked (the engine steps with the controller not
// parked), +no_reinit (the initialization after a step withheld),
// +ignore_capture (the engine told that no capture is armed and no trace
// is held), +early_power_up (the controller starts its power-up wait while
// the engine steps the phase back after an sdram reset).
module tb_sdram_test;

    localparam int     SOURCES    = 32;
    localparam longint SDRAM_HALF = 4069;
    localparam real    STEP_PS    = 254.3;

    // ========================================================================
    // Clocks: core, SDRAM and the shifted copy that the phase steps move
    // ========================================================================

    logic   clk_core = 1'b0, clk_sdram = 1'b0, clk_shift = 1'b0, clk_usb = 1'b0;
    longint shift_offset = 3_052 - 200;
    int     pll_step = 0;
    real    pending_ps = 0.0;

    always begin
        #10172 clk_core = 1'b1;
        #10173 clk_core = 1'b0;
    end

    always #(SDRAM_HALF) clk_sdram = ~clk_sdram;

    always begin
        #8333 clk_usb = 1'b1;
        #8334 clk_usb = 1'b0;
    end

    // A step moves the next rising edge, as the PLL does: later lengthens
    // the low half before it, earlier shortens it.
    initial begin
        longint extra;
        #1;
        #(shift_offset);
        forever begin
            extra      = longint'(pending_ps);
            pending_ps = pending_ps - real'(extra);
            #(SDRAM_HALF + extra);
            clk_shift = 1'b1;
            #(SDRAM_HALF);
            clk_shift = 1'b0;
        end
    end

    logic rst_core_n = 1'b0, rst_sdram_n = 1'b0, rst_usb_n = 1'b0;

    // ========================================================================
    // Design, board with planted faults, SDRAM
    // ========================================================================

    logic                     src_valid = 1'b0;
    logic [31:0]              src_index = '0;
    logic [SOURCES-1:0][31:0] src_words;
    logic                     reg_req = 1'b0, mt_req = 1'b0, reg_we = 1'b0;
    logic [15:0]              reg_addr = '0;
    logic [31:0]              reg_wdata = '0;
    logic                     trace_ack, trace_err, mt_ack, mt_err;
    logic [31:0]              trace_rdata, mt_rdata;
    logic                     blk_start = 1'b0;
    logic [15:0]              blk_addr = '0, blk_count = '0;
    logic                     blk_answer, blk_ok;
    logic                     ro_valid, ro_aborted;
    logic [31:0]              ro_data;
    logic                     phase_dir, phase_step, phase_load;

    logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;

    always_comb
        for (int s = 0; s < SOURCES; s++)
            src_words[s] = src_index ^ 32'(s);

    trace_subsystem #(
        .SOURCES     (SOURCES),
        .BUFFER_BITS (24)
    ) dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .src_valid       (src_valid),
        .src_index       (src_index),
        .src_words       (src_words),
        .bypass          (4'h0),
        .link_up         (3'h7),
        .trig_in         (1'b0),
        .trig_out        (),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr[3:0]),
        .reg_wdata       (reg_wdata),
        .reg_ack         (trace_ack),
        .reg_rdata       (trace_rdata),
        .reg_err         (trace_err),
        .mt_req          (mt_req),
        .mt_addr         (reg_addr[4:0]),
        .mt_ack          (mt_ack),
        .mt_rdata        (mt_rdata),
        .mt_err          (mt_err),
        .clk_sdram       (clk_sdram),
        .clk_sdram_shift (clk_shift),
        .rst_sdram_n     (rst_sdram_n),
        .phase_dir       (phase_dir),
        .phase_step      (phase_step),
        .phase_load      (phase_load),
        .clk_usb         (clk_usb),
        .rst_usb_n       (rst_usb_n),
        .blk_start       (blk_start),
        .blk_addr        (blk_addr),
        .blk_count       (blk_count),
        .blk_answer      (blk_answer),
        .blk_ok          (blk_ok),
        .ro_valid        (ro_valid),
        .ro_data         (ro_data),
        .ro_ready        (1'b1),
        .ro_aborted      (ro_aborted),
        .sdram_clk       (sdram_clk),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_ba        (sdram_ba),
        .sdram_a         (sdram_a),
        .sdram_dqm       (sdram_dqm),
        .sdram_dq        (sdram_dq)
    );

    // faults: A11 and A12 shorted (wired AND), BA1 stuck low, DQ bits stuck
    logic        short_a11_a12 = 1'b0, stuck_ba1 = 1'b0;
    logic [31:0] stuck_high = '0, stuck_low = '0;
    logic [12:0] board_a;
    logic [1:0]  board_ba;
    logic [31:0] board_dq_out;

    assign board_a      = short_a11_a12 ? {{2{sdram_a[12] & sdram_a[11]}}, sdram_a[10:0]} : sdram_a;
    assign board_ba     = stuck_ba1 ? {1'b0, sdram_ba[0]} : sdram_ba;
    assign board_dq_out = (dut.phy.dq_out_q | stuck_high) & ~stuck_low;

    sdram_board board (
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (board_ba),
        .sdram_a     (board_a),
        .sdram_dqm   (sdram_dqm),
        .fpga_dq     (board_dq_out),
        .fpga_dq_oe  (dut.phy.dq_oe_q),
        .sdram_dq    (sdram_dq)
    );

    // ========================================================================
    // Checking
    // ========================================================================

    int errors = 0;
    bit bad_reference, force_parked, no_reinit, no_fault, ignore_capture, early_power_up;

    task automatic fail(input string what);
        errors++;
        if (errors <= 40)
            $display("FAIL %0t ps %s", $time, what);
    endtask

    task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
        if (got !== want)
            fail($sformatf("%s: %h, expected %h", what, got, want));
    endtask

    // ------------------------------------------------------------------------
    // PLL: CLKOS2 follows PHASESTEP falls, one eighth of a VCO cycle each
    // ------------------------------------------------------------------------

    real last_fall = -1.0e12, last_precharge_all = -1.0e12, cke_rise = -1.0e12;
    int  mode_count = 0, refresh_count = 0, precharge_all_count = 0;
    int  quiet_errors = 0, step_falls = 0;

    // A bank left open by an sdram reset stays open in the SDRAM until the
    // next initialization, and a step is legal then with CKE low.
    always @(negedge phase_step) begin
        pll_step   = phase_dir ? pll_step - 1 : pll_step + 1;
        pending_ps = pending_ps + (phase_dir ? -STEP_PS : STEP_PS);
        last_fall  = $realtime;
        step_falls++;
        if (!phase_load)
            fail("PHASELOADREG low");
        if (!dut.unit.ctrl.parked) begin
            quiet_errors++;
            fail("phase step with the controller not parked");
        end
        for (int b = 0; b < 4; b++)
            if (board.model.bank_open[b] && (sdram_cke || dut.unit.ctrl.cke)) begin
                quiet_errors++;
                fail($sformatf("phase step with bank %0d open", b));
            end
    end

    // No command from a step's fall until 72 cycles after it (low half and
    // settling), and the initialization commands counted.
    always @(posedge sdram_clk)
        if (sdram_cke && !sdram_cs_n && {sdram_ras_n, sdram_cas_n, sdram_we_n} != 3'b111) begin
            if ($realtime - last_fall < 72.0 * 2.0 * SDRAM_HALF) begin
                quiet_errors++;
                fail($sformatf("command %b %0.0f ps after a phase step", {sdram_ras_n, sdram_cas_n, sdram_we_n},
                               $realtime - last_fall));
            end
            case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
                3'b000: mode_count++;
                3'b001: refresh_count++;
                3'b010: if (sdram_a[10]) begin
                    precharge_all_count++;
                    last_precharge_all = $realtime;
                end
                default: ;
            endcase
        end

    always @(posedge sdram_cke)
        cke_rise = $realtime;

    // ------------------------------------------------------------------------
    // register access
    // ------------------------------------------------------------------------

    localparam logic [4:0] MT_CTRL        = 5'h00;
    localparam logic [4:0] MT_PATTERNS    = 5'h01;
    localparam logic [4:0] MT_BASE        = 5'h02;
    localparam logic [4:0] MT_LENGTH      = 5'h03;
    localparam logic [4:0] MT_STATUS      = 5'h04;
    localparam logic [4:0] MT_FAIL_ADDR   = 5'h05;
    localparam logic [4:0] MT_FAIL_EXPECT = 5'h06;
    localparam logic [4:0] MT_FAIL_READ   = 5'h07;
    localparam logic [4:0] MT_ERR_MASK    = 5'h08;
    localparam logic [4:0] MT_ERR_COUNT   = 5'h09;
    localparam logic [4:0] MT_WORDS       = 5'h0A;
    localparam logic [4:0] MT_CYCLES      = 5'h0B;
    localparam logic [4:0] MT_PHASE       = 5'h0C;
    localparam logic [4:0] MT_SCAN_LENGTH = 5'h0D;
    localparam logic [4:0] MT_SCAN_RESULT = 5'h0E;
    localparam logic [4:0] MT_STEP        = 5'h10;

    localparam logic [3:0] TRACE_CTRL     = 4'h0;
    localparam logic [3:0] TRACE_STATUS   = 4'h1;
    localparam logic [3:0] TRACE_HELD     = 4'hD;

    logic [31:0] rdata;
    logic        rerr;

    task automatic access(input logic memory_test, input logic we, input logic [4:0] addr, input logic [31:0] wdata);
        int waited;
        @(posedge clk_core);
        #1;
        if (memory_test) mt_req = 1'b1; else reg_req = 1'b1;
        reg_we    = we;
        reg_addr  = 16'(addr);
        reg_wdata = wdata;
        @(posedge clk_core);
        #1;
        mt_req  = 1'b0;
        reg_req = 1'b0;
        waited  = 0;
        while (!(memory_test ? mt_ack : trace_ack)) begin
            @(posedge clk_core);
            #1;
            if (++waited > 4096)
                $fatal(1, "no register answer");
        end
        rdata = memory_test ? mt_rdata : trace_rdata;
        rerr  = memory_test ? mt_err : trace_err;
    endtask

    task automatic mt_write(input logic [4:0] addr, input logic [31:0] wdata, input logic want_err);
        access(1'b1, 1'b1, addr, wdata);
        if (rerr !== want_err)
            fail($sformatf("MT write %h = %h: status %0d, expected %0d", addr, wdata, rerr, want_err));
    endtask

    task automatic mt_read(input logic [4:0] addr, output logic [31:0] value);
        access(1'b1, 1'b0, addr, '0);
        if (rerr)
            fail($sformatf("MT read %h refused", addr));
        value = rdata;
    endtask

    task automatic trace_write(input logic [3:0] addr, input logic [31:0] wdata, input logic want_err);
        access(1'b0, 1'b1, 5'(addr), wdata);
        if (rerr !== want_err)
            fail($sformatf("trace write %h = %h: status %0d, expected %0d", addr, wdata, rerr, want_err));
    endtask

    task automatic trace_read(input logic [3:0] addr, output logic [31:0] value);
        access(1'b0, 1'b0, 5'(addr), '0);
        value = rdata;
    endtask

    // waits for MT_STATUS bit done (1) or scan done (5)
    task automatic wait_done(input int bit_index, input int limit_us);
        logic [31:0] status;
        for (int i = 0; i < limit_us; i++) begin
            mt_read(MT_STATUS, status);
            if (status[bit_index])
                return;
            #1_000_000;
        end
        fail($sformatf("MT_STATUS bit %0d not set within %0d us", bit_index, limit_us));
    endtask

    task automatic block_read(input logic [15:0] addr, input logic [15:0] count, output logic ok,
                              output logic [31:0] words [$]);
        words.delete();
        @(posedge clk_usb);
        #1;
        blk_start = 1'b1;
        blk_addr  = addr;
        blk_count = count;
        @(posedge clk_usb);
        #1;
        blk_start = 1'b0;
        while (!blk_answer)
            @(posedge clk_usb);
        ok = blk_ok;
        if (ok)
            while (words.size() < int'(count)) begin
                @(posedge clk_usb);
                if (ro_valid)
                    words.push_back(ro_data);
            end
    endtask

    // ------------------------------------------------------------------------
    // reference: patterns and faults worked out word by word
    // ------------------------------------------------------------------------

    // the PRBS bit by bit, x^31 + x^28 + 1 from 0x7FFFFFFF, first bit in
    // bit 31 of each word
    function automatic void prbs_words(input int count, ref logic [31:0] out [$]);
        logic [30:0] lfsr;
        logic        b;
        out.delete();
        lfsr = 31'h7FFF_FFFF;
        for (int w = 0; w < count; w++) begin
            logic [31:0] word;
            for (int i = 0; i < 32; i++) begin
                b    = lfsr[30] ^ lfsr[27];
                lfsr = {lfsr[29:0], b};
                word[31 - i] = b;
            end
            out.push_back(word);
        end
        if (bad_reference && count > 3)
            out[3][0] = !out[3][0];
    endfunction

    function automatic logic [23:0] physical(input logic [23:0] address);
        logic [23:0] p;
        p = address;
        if (short_a11_a12)
            {p[23], p[22]} = {2{p[23] & p[22]}};
        if (stuck_ba1)
            p[10] = 1'b0;
        return p;
    endfunction

    int          ref_count, ref_words;
    logic [31:0] ref_mask, ref_expect, ref_read;
    logic [23:0] ref_addr;
    logic [2:0]  ref_pattern;

    // one pass written then read, as the engine does
    task automatic reference_pass(input int p, input int v, input logic [23:0] base, input int length);
        logic [31:0] memory [int unsigned];
        logic [23:0] offsets [$];
        logic [31:0] data [$];
        logic [31:0] prbs [$];
        if (p == 0) begin
            offsets.push_back(0);
            for (int i = 0; (1 << i) < length; i++)
                offsets.push_back(24'(1 << i));
        end else begin
            for (int i = 0; i < length; i++)
                offsets.push_back(24'(i));
        end
        if (p == 3)
            prbs_words(length, prbs);
        foreach (offsets[i]) begin
            logic [23:0] address;
            address = base + offsets[i];
            case (p)
                0:       data.push_back(32'(offsets[i]));
                1:       data.push_back({8'h0, address} ^ {32{v[0]}});
                2:       data.push_back((32'h1 << (i % 32)) ^ {32{v[0]}});
                default: data.push_back(prbs[i]);
            endcase
        end
        foreach (offsets[i])
            memory[32'(physical(base + offsets[i]))] = (data[i] | stuck_high) & ~stuck_low;
        foreach (offsets[i]) begin
            logic [31:0] got;
            got = memory[32'(physical(base + offsets[i]))];
            if (got != data[i]) begin
                if (ref_count == 0) begin
                    ref_addr    = base + offsets[i];
                    ref_pattern = 3'(p);
                    ref_expect  = data[i];
                    ref_read    = got;
                end
                ref_count++;
                ref_mask |= got ^ data[i];
            end
        end
        ref_words += 2 * offsets.size();
    endtask

    task automatic reference_test(input logic [3:0] patterns, input logic [23:0] base, input int length);
        ref_count = 0; ref_words = 0; ref_mask = '0; ref_expect = '0; ref_read = '0;
        ref_addr = '0; ref_pattern = '0;
        for (int p = 0; p < 4; p++)
            if (patterns[p])
                for (int v = 0; v < ((p == 1 || p == 2) ? 2 : 1); v++)
                    reference_pass(p, v, base, length);
    endtask

    // ------------------------------------------------------------------------
    // a test run against the reference
    // ------------------------------------------------------------------------

    task automatic run_test(input string name, input logic [3:0] patterns, input logic [23:0] base,
                            input int length, input logic want_fail);
        logic [31:0] status, value, words, cycles;
        mt_write(MT_PATTERNS, 32'(patterns), 1'b0);
        mt_write(MT_BASE, 32'(base), 1'b0);
        mt_write(MT_LENGTH, 32'(length), 1'b0);
        mt_write(MT_CTRL, 32'h1, 1'b0);
        wait_done(1, 20_000);
        reference_test(patterns, base, length);

        mt_read(MT_STATUS, status);
        expect_equal({name, " MT_STATUS"}, status & 32'hFF, {29'h0, ref_count != 0, 1'b1, 1'b0});
        mt_read(MT_ERR_COUNT, value);
        expect_equal({name, " MT_ERR_COUNT"}, value, 32'(ref_count));
        mt_read(MT_ERR_MASK, value);
        expect_equal({name, " MT_ERR_MASK"}, value, ref_mask);
        mt_read(MT_FAIL_ADDR, value);
        expect_equal({name, " MT_FAIL_ADDR"}, value, {5'h0, ref_pattern, ref_addr});
        mt_read(MT_FAIL_EXPECT, value);
        expect_equal({name, " MT_FAIL_EXPECT"}, value, ref_expect);
        mt_read(MT_FAIL_READ, value);
        expect_equal({name, " MT_FAIL_READ"}, value, ref_read);
        mt_read(MT_WORDS, words);
        expect_equal({name, " MT_WORDS"}, words, 32'(ref_words));
        mt_read(MT_CYCLES, cycles);
        if (cycles < words)
            fail($sformatf("%s: %0d cycles for %0d words", name, cycles, words));
        if (want_fail && ref_count == 0)
            fail($sformatf("%s: the planted fault is not found", name));
        if (!want_fail && ref_count != 0)
            fail($sformatf("%s: %0d failing reads on a good memory", name, ref_count));
        $display("%s: %0d failing reads, mask %h, first at %h (pattern %0d) read %h expected %h, %0d words in %0d cycles (%.3f words a cycle)",
                 name, ref_count, ref_mask, ref_addr, ref_pattern, ref_read, ref_expect, words, cycles,
                 real'(words) / real'(cycles));
    endtask

    // ------------------------------------------------------------------------
    // scan against the window of the model's arithmetic
    // ------------------------------------------------------------------------

    // The word of SDRAM edge n is valid at the capture flop from clk_delay
    // + tAC + valid_delay after FPGA clock edge n to clk_delay + tOH +
    // hold_delay after edge n + 1, and the flop takes it at edge n + 1
    // plus the shift.
    task automatic expected_map(output logic [15:0] map);
        real low, high, at;
        low  = real'(board.clk_delay + board.model.T_AC + board.model.valid_delay) - 2.0 * SDRAM_HALF;
        high = real'(board.clk_delay + board.model.T_OH + board.model.hold_delay);
        for (int j = 0; j < 16; j++) begin
            at = real'(shift_offset) + STEP_PS * real'(j - 5);
            map[j] = at > low + 50.0 && at < high - 50.0;
            if ((at > low - 50.0 && at < low + 50.0) || (at > high - 50.0 && at < high + 50.0))
                fail($sformatf("step %0d within 50 ps of a window edge, choose other delays", j - 5));
        end
    endtask

    task automatic run_scan(input string name, input int step_before);
        logic [31:0] status, result, value, sum;
        logic [15:0] map;
        int          modes, best_first, best_length, run_first, run_length, runs;
        expected_map(map);
        modes = mode_count;
        mt_write(MT_CTRL, 32'h2, 1'b0);
        wait_done(5, 20_000);
        mt_read(MT_STATUS, status);
        expect_equal({name, " step after the scan"}, 32'(signed'(status[15:8])), 32'(step_before));
        if (pll_step != step_before)
            fail($sformatf("%s: PLL at step %0d after the scan, expected %0d", name, pll_step, step_before));
        if (mode_count != modes + 1)
            fail($sformatf("%s: %0d mode register writes during the scan, expected 1 after it",
                           name, mode_count - modes));

        best_first = 0; best_length = 0; run_length = 0; runs = 0; run_first = 0;
        for (int j = 0; j < 16; j++)
            if (map[j]) begin
                if (run_length == 0) begin
                    run_first = j;
                    runs++;
                end
                run_length++;
                if (run_length > best_length) begin
                    best_length = run_length;
                    best_first  = run_first;
                end
            end else begin
                run_length = 0;
            end

        mt_read(MT_SCAN_RESULT, result);
        expect_equal({name, " MT_SCAN_RESULT"}, result,
                     {3'(runs), best_length == 0 ? 4'd0 : 4'(best_first + (best_length - 1) / 2),
                      4'(best_first), 5'(best_length), map});
        sum = 0;
        for (int j = 0; j < 16; j++) begin
            mt_read(MT_STEP + 5'(j), value);
            sum += value;
            if ((value == 0) != map[j])
                fail($sformatf("%s: step %0d counts %0d failing reads, expected %s", name, j - 5, value,
                               map[j] ? "none" : "some"));
        end
        mt_read(MT_ERR_COUNT, value);
        expect_equal({name, " MT_ERR_COUNT against the steps"}, value, sum);
        $display("%s: passing steps %b (bit j for step j - 5), longest run from step %0d, %0d long, centre step %0d",
                 name, map, best_first - 5, best_length, best_first - 5 + (best_length - 1) / 2);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    logic        ok;
    logic [31:0] value, status;
    logic [31:0] words [$];

    initial begin
        bad_reference = $test$plusargs("bad_reference");
        force_parked  = $test$plusargs("force_parked");
        no_reinit     = $test$plusargs("no_reinit");
        no_fault      = $test$plusargs("no_fault");
        ignore_capture = $test$plusargs("ignore_capture");
        early_power_up = $test$plusargs("early_power_up");
        if (ignore_capture) begin
            force dut.unit.test.capture_busy = 1'b0;
            force dut.unit.test.trace_held   = 1'b0;
        end
        board.clk_delay = 4_000;
        board.cmd_delay = 4_400;
        board.model.valid_delay = 1_000;
        board.model.hold_delay  = -400;
        if (force_parked) begin
            force dut.unit.test.parked = 1'b1;
            force dut.unit.ctrl.hold   = 1'b0;
        end
        if (no_reinit)
            force dut.unit.ctrl.reinit = 1'b0;

        repeat (10) @(posedge clk_core);
        rst_core_n  = 1'b1;
        rst_sdram_n = 1'b1;
        rst_usb_n   = 1'b1;
        while (!dut.unit.ctrl.ready)
            @(posedge clk_core);

        // --------------------------------------------------------------------
        // every pattern on a good memory, then each on its planted fault
        // --------------------------------------------------------------------

        run_test("good, all patterns", 4'hF, 24'h00_0100, 3000, 1'b0);

        short_a11_a12 = !no_fault;
        run_test("walk, A11 and A12 shorted", 4'h1, 24'h0, 1 << 24, 1'b1);
        short_a11_a12 = 1'b0;

        stuck_ba1 = !no_fault;
        run_test("walk, BA1 stuck low", 4'h1, 24'h0, 1 << 24, 1'b1);
        run_test("address in address, BA1 stuck low", 4'h2, 24'h00_2000, 4096, 1'b1);
        stuck_ba1 = 1'b0;

        stuck_low = no_fault ? '0 : 32'h0002_0000;
        run_test("data bus walk, DQ17 stuck low", 4'h4, 24'h00_0040, 1000, 1'b1);
        stuck_low  = '0;
        stuck_high = no_fault ? '0 : 32'h0000_0008;
        run_test("PRBS, DQ3 stuck high", 4'h8, 24'h00_0800, 1000, 1'b1);
        stuck_high = '0;

        // --------------------------------------------------------------------
        // refusals and the held trace
        // --------------------------------------------------------------------

        mt_write(MT_LENGTH, 32'h0, 1'b1);
        mt_write(MT_LENGTH, 32'h100_0001, 1'b1);
        mt_write(MT_SCAN_LENGTH, 32'h0, 1'b1);
        mt_write(MT_PHASE, 32'hFA, 1'b1);
        mt_write(MT_PHASE, 32'd11, 1'b1);
        mt_write(MT_STATUS, 32'h0, 1'b1);
        access(1'b1, 1'b0, 5'h0F, 0);
        if (!rerr)
            fail("reserved MT address answered");
        mt_write(MT_BASE, 32'hFF_FF00, 1'b0);
        mt_write(MT_LENGTH, 32'h101, 1'b0);
        mt_write(MT_CTRL, 32'h1, 1'b1);

        // the scan range takes MT_SCAN_LENGTH (1,024 here), not MT_LENGTH
        mt_write(MT_LENGTH, 32'h100, 1'b0);
        mt_read(MT_SCAN_LENGTH, value);
        expect_equal("MT_SCAN_LENGTH before the range checks", value, 32'd1024);
        mt_write(MT_CTRL, 32'h2, 1'b1);
        mt_write(MT_SCAN_LENGTH, 32'h100, 1'b0);
        mt_write(MT_BASE, 32'hFF_FF01, 1'b0);
        mt_write(MT_CTRL, 32'h2, 1'b1);
        mt_write(MT_BASE, 32'hFF_FF00, 1'b0);
        mt_write(MT_CTRL, 32'h2, 1'b0);
        mt_write(MT_CTRL, 32'h4, 1'b0);
        wait_done(5, 2000);
        mt_read(MT_STATUS, status);
        expect_equal("MT_STATUS after a scan to the last word, aborted", status & 32'h3B, 32'h28);
        mt_write(MT_SCAN_LENGTH, 32'd1024, 1'b0);
        run_test("address walk to the last word", 4'h1, 24'hFF_FF00, 256, 1'b0);
        mt_write(MT_PATTERNS, 32'h0, 1'b0);
        mt_write(MT_LENGTH, 32'h10, 1'b0);
        mt_write(MT_CTRL, 32'h1, 1'b1);
        mt_write(MT_PATTERNS, 32'hF, 1'b0);
        mt_write(MT_CTRL, 32'h3, 1'b1);

        // capture armed: start, scan and phase refused
        trace_write(TRACE_CTRL, 32'h1, 1'b0);
        repeat (20) @(posedge clk_core);
        mt_write(MT_CTRL, 32'h1, 1'b1);
        mt_write(MT_CTRL, 32'h2, 1'b1);
        mt_write(MT_PHASE, 32'h1, 1'b1);
        mt_read(MT_STATUS, status);
        if (status[0] || status[4])
            fail("a test started beside an armed capture");

        // samples held after a stop: refused unless discarded
        for (int i = 0; i < 40; i++) begin
            @(posedge clk_core);
            #1;
            src_valid = (i % 8) == 0;
            src_index = src_index + 32'(src_valid);
        end
        src_valid = 1'b0;
        trace_write(TRACE_CTRL, 32'h4, 1'b0);
        repeat (200) @(posedge clk_core);
        trace_read(TRACE_STATUS, status);
        trace_read(TRACE_HELD, value);
        if (status[2:0] != 3'd6 || value == 0)
            fail($sformatf("no held trace to refuse on: state %0d, %0d held", status[2:0], value));
        mt_write(MT_BASE, 32'h0, 1'b0);
        mt_write(MT_LENGTH, 32'd16384, 1'b0);
        mt_write(MT_PATTERNS, 32'h2, 1'b0);
        mt_write(MT_CTRL, 32'h1, 1'b1);
        mt_write(MT_CTRL, 32'h9, 1'b0);
        trace_read(TRACE_STATUS, status);
        trace_read(TRACE_HELD, value);
        expect_equal("TRACE_STATUS state after the discard", 32'(status[2:0]), 0);
        expect_equal("TRACE_HELD after the discard", value, 0);

        // test running: arm, block read, start, phase and base refused
        trace_write(TRACE_CTRL, 32'h1, 1'b1);
        block_read(16'h0, 16'd4, ok, words);
        if (ok)
            fail("block read served while a test runs");
        mt_write(MT_CTRL, 32'h1, 1'b1);
        mt_write(MT_PHASE, 32'h0, 1'b1);
        mt_write(MT_BASE, 32'h0, 1'b1);
        mt_read(MT_STATUS, status);
        if (!status[0])
            fail("test not running after the refusals");
        mt_write(MT_CTRL, 32'h4, 1'b0);
        wait_done(1, 1000);
        mt_read(MT_STATUS, status);
        expect_equal("MT_STATUS after an abort", status & 32'hF, 32'hA);

        // after the test: a block read returns what it left, and a capture arms
        run_test("address in address, 512 words", 4'h2, 24'h0, 512, 1'b0);
        block_read(16'h1, 16'd8, ok, words);
        if (!ok)
            fail("block read refused after a test");
        foreach (words[i])
            expect_equal($sformatf("block read word %0d after the test", i), words[i], ~(32'h100 + 32'(i)));
        trace_read(TRACE_HELD, value);
        expect_equal("TRACE_HELD after a test", value, 0);
        trace_write(TRACE_CTRL, 32'h1, 1'b0);
        repeat (100) @(posedge clk_core);
        trace_read(TRACE_STATUS, status);
        expect_equal("capture state after an arm following a test", 32'(status[2:0]), 2);
        trace_write(TRACE_CTRL, 32'h4, 1'b0);
        repeat (200) @(posedge clk_core);

        // --------------------------------------------------------------------
        // phase register: step, initialization, range
        // --------------------------------------------------------------------

        begin
            int modes, refreshes, precharges;
            modes = mode_count; refreshes = refresh_count; precharges = precharge_all_count;
            mt_write(MT_PHASE, 32'd3, 1'b0);
            mt_read(MT_STATUS, status);
            expect_equal("step in effect after MT_PHASE 3", 32'(signed'(status[15:8])), 3);
            if (pll_step != 3)
                fail($sformatf("PLL at step %0d after MT_PHASE 3", pll_step));
            if (mode_count != modes + 1 || precharge_all_count != precharges + 1 || refresh_count < refreshes + 8)
                fail($sformatf("MT_PHASE write: %0d mode, %0d precharge all, %0d refreshes",
                               mode_count - modes, precharge_all_count - precharges, refresh_count - refreshes));
            mt_read(MT_PHASE, value);
            expect_equal("MT_PHASE read", value, 32'(3));
            mt_write(MT_PHASE, 32'hFB, 1'b0);
            mt_read(MT_STATUS, status);
            expect_equal("step in effect after MT_PHASE -5", 32'(signed'(status[15:8])), -5);
            mt_write(MT_PHASE, 32'd0, 1'b0);
            run_test("address in address at the step before", 4'h2, 24'h10, 700, 1'b0);
        end

        // --------------------------------------------------------------------
        // scans: nominal window, moved and narrowed window, abort
        // --------------------------------------------------------------------

        mt_write(MT_SCAN_LENGTH, 32'd256, 1'b0);
        mt_write(MT_BASE, 32'h3000, 1'b0);
        run_scan("scan, nominal board", 0);

        mt_write(MT_PHASE, 32'd2, 1'b0);
        board.model.valid_delay = 1_000 + 1_200;
        board.model.hold_delay  = -400 - 1_550;
        run_scan("scan, later and narrower window", 2);

        mt_write(MT_CTRL, 32'h2, 1'b0);
        #40_000_000;
        mt_write(MT_CTRL, 32'h4, 1'b0);
        wait_done(5, 2000);
        mt_read(MT_STATUS, status);
        expect_equal("MT_STATUS after a scan abort", status & 32'h3B, 32'h28);
        expect_equal("step after an aborted scan", 32'(signed'(status[15:8])), 2);
        if (pll_step != 2)
            fail($sformatf("PLL at step %0d after an aborted scan", pll_step));

        board.model.valid_delay = 1_000;
        board.model.hold_delay  = -400;
        mt_write(MT_PHASE, 32'd0, 1'b0);
        run_test("good, all patterns after the scans", 4'hF, 24'h00_5000, 2000, 1'b0);

        // --------------------------------------------------------------------
        // sdram reset in a scan at step +10 on the narrow window of steps 3
        // to 6: back to MT_PHASE, then the power-up initialization
        // --------------------------------------------------------------------

        begin
            int  cut_step, falls, modes;
            real released;
            board.model.valid_delay = 1_000 + 1_200;
            board.model.hold_delay  = -400 - 1_550;
            mt_write(MT_PHASE, 32'd4, 1'b0);
            mt_write(MT_BASE, 32'h3000, 1'b0);
            mt_write(MT_CTRL, 32'h2, 1'b0);
            while (!(pll_step == 10 && dut.unit.test.reading))
                @(posedge clk_shift);
            repeat (40) @(posedge clk_shift);
            cut_step = pll_step;
            if (early_power_up) begin
                force dut.unit.ctrl.hold   = 1'b0;
                force dut.unit.test.parked = 1'b1;
            end
            #1;
            rst_sdram_n = 1'b0;
            repeat (4) @(posedge clk_core);
            #1;
            rst_sdram_n = 1'b1;
            released = $realtime;
            falls = step_falls;
            modes = mode_count;

            // a write in the restore is refused like one in a test
            while (!dut.unit.capture_core_n)
                @(posedge clk_core);
            mt_write(MT_BASE, 32'h3000, 1'b1);
            if (!dut.unit.test.active)
                fail("sdram reset: restore over before the MT_BASE write was answered");

            while (!dut.unit.ctrl.ready)
                @(posedge clk_core);
            if (early_power_up) begin
                release dut.unit.ctrl.hold;
                release dut.unit.test.parked;
            end

            $display("sdram reset at step %0d: %0d steps back, last %0.0f ns after the reset, CKE %0.0f ns after it, PRECHARGE ALL %0.3f us after CKE",
                     cut_step, step_falls - falls, (last_fall - released) / 1.0e3, (cke_rise - released) / 1.0e3,
                     (last_precharge_all - cke_rise) / 1.0e6);
            if (pll_step != 4)
                fail($sformatf("sdram reset: PLL at step %0d, expected MT_PHASE 4", pll_step));
            if (step_falls - falls != cut_step - 4)
                fail($sformatf("sdram reset: %0d steps back from step %0d, expected %0d", step_falls - falls,
                               cut_step, cut_step - 4));
            if (last_fall < released || last_fall > cke_rise)
                fail($sformatf("sdram reset: last step %0.0f ps after the reset, CKE up %0.0f ps after it",
                               last_fall - released, cke_rise - released));
            if (cke_rise < released || last_precharge_all - cke_rise < real'(board.model.T_POWERUP))
                fail($sformatf("sdram reset: PRECHARGE ALL %0.0f ps after CKE rose, expected the power-up wait",
                               last_precharge_all - cke_rise));
            if (mode_count != modes + 1)
                fail($sformatf("sdram reset: %0d mode register writes, expected 1", mode_count - modes));
            mt_read(MT_STATUS, status);
            expect_equal("MT_STATUS after the sdram reset", status, 32'h0000_0400);
            mt_read(MT_PHASE, value);
            expect_equal("MT_PHASE after the sdram reset", value, 32'd4);
            run_test("good, all patterns after the sdram reset", 4'hF, 24'h00_6000, 2000, 1'b0);
            board.model.valid_delay = 1_000;
            board.model.hold_delay  = -400;
            mt_write(MT_PHASE, 32'd0, 1'b0);
        end

        // --------------------------------------------------------------------
        // core reset in a test: arm and start refused until it ends
        // --------------------------------------------------------------------

        mt_write(MT_PATTERNS, 32'h2, 1'b0);
        mt_write(MT_BASE, 32'h0, 1'b0);
        mt_write(MT_LENGTH, 32'd8192, 1'b0);
        mt_write(MT_CTRL, 32'h1, 1'b0);
        repeat (20) @(posedge clk_core);
        #1;
        rst_core_n = 1'b0;
        repeat (4) @(posedge clk_core);
        #1;
        rst_core_n = 1'b1;

        // an arm in the first cycle the unit answers again
        do begin
            @(posedge clk_core);
            #1;
        end while (!dut.unit.capture_core_n);
        reg_req   = 1'b1;
        reg_we    = 1'b1;
        reg_addr  = 16'(TRACE_CTRL);
        reg_wdata = 32'h1;
        @(posedge clk_core);
        #1;
        reg_req = 1'b0;
        while (!trace_ack) begin
            @(posedge clk_core);
            #1;
        end
        if (!trace_err)
            fail("arm in the first cycle after a core reset: status 0, expected 1");

        trace_write(TRACE_CTRL, 32'h1, 1'b1);
        mt_write(MT_CTRL, 32'h1, 1'b1);
        mt_read(MT_STATUS, status);
        if (!status[0])
            fail("test not running after the core reset");
        wait_done(1, 2000);
        mt_read(MT_STATUS, status);
        expect_equal("MT_STATUS after the test the core reset left", status & 32'hF, 32'h2);
        trace_write(TRACE_CTRL, 32'h1, 1'b0);
        repeat (100) @(posedge clk_core);
        trace_read(TRACE_STATUS, status);
        expect_equal("capture state after an arm following the test", 32'(status[2:0]), 2);
        trace_write(TRACE_CTRL, 32'h4, 1'b0);
        repeat (200) @(posedge clk_core);

        // --------------------------------------------------------------------
        // end
        // --------------------------------------------------------------------

        board.model.final_check();
        if (board.model.errors != 0)
            fail($sformatf("%0d SDRAM model violations", board.model.errors));
        if (quiet_errors != 0)
            fail($sformatf("%0d commands or open banks at phase steps", quiet_errors));

        if (errors == 0)
            $display("tb_sdram_test PASSED");
        else
            $display("tb_sdram_test FAILED: %0d errors", errors);
        if (errors != 0)
            $fatal(1, "%0d errors", errors);
        $finish;
    end

    initial begin
        #4_000_000_000;
        $fatal(1, "tb_sdram_test: time-out");
    end

endmodule
