// ----------------------------------------------------------------------------
// tb_link_idle_test.sv : idle status bits of a receive group in test mode
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_link_idle_test;

    import link_pkg::*;

    // test period and time-outs in core clocks
    localparam int TEST_CLOCKS = 120;
    localparam int HUNT_LIMIT  = 4000;
    localparam int STATE_LIMIT = 20000;

    // ------------------------------------------------------------------------
    // clocks
    // ------------------------------------------------------------------------

    logic clk_core = 1'b0;
    logic far_clk  = 1'b0;
    logic out_base = 1'b0;

    real core_half = 1.0e3 / 49.152 / 2.0;
    real out_half  = 1.0e3 / 138.24 / 2.0;
    real far_half  = 1.0e3 / 138.24 / 2.0 * (1.0 - 60.0e-6);

    always #(core_half) clk_core = ~clk_core;
    always #(out_half)  out_base = ~out_base;
    always #(far_half)  far_clk  = ~far_clk;

    // ------------------------------------------------------------------------
    // resets and test mode
    // ------------------------------------------------------------------------

    logic rst_core_n = 1'b0;
    logic rst_rx_n   = 1'b0;
    logic rst_out_n  = 1'b0;
    logic rst_far_n  = 1'b0;

    // test mode from a core register, as from LT_CTRL
    logic test_request = 1'b0;
    logic test_hold    = 1'b0;

    always_ff @(posedge clk_core)
        test_hold <= test_request;

    // ------------------------------------------------------------------------
    // receive group under test, fed through the lane emulator
    // ------------------------------------------------------------------------

    logic        rx_stop, rx_sclk, test_link;
    logic [31:0] far_word, raw_word;
    logic [7:0]  delay_load_n, delay_move, delay_down;

    ECLKSYNCB rx_clock_gate (.ECLKI(far_clk), .STOP(rx_stop), .ECLKO(rx_sclk));

    link_lane_emu lanes (
        .clk          (far_clk),
        .tx_word      (far_word),
        .delay_load_n (delay_load_n),
        .delay_move   (delay_move),
        .delay_down   (delay_down),
        .raw_word     (raw_word)
    );

    // test mode reaches the link domain through two flops, as in the port
    cell_sync test_sync (
        .clk   (rx_sclk),
        .rst_n (rst_rx_n),
        .d     (test_hold),
        .q     (test_link)
    );

    logic [31:0]      n;
    logic             take;
    logic             group_up;
    logic [7:0]       idle_status, idle_epoch, rx_status;
    logic [15:0]      idle_credit;
    logic             partner_heard, partner_aligned;

    link_rx_group dut_rx (
        .clk_link         (rx_sclk),
        .rst_link_n_async (rst_rx_n),
        .raw_word         (raw_word),
        .delay_load_n     (delay_load_n),
        .delay_move       (delay_move),
        .delay_down       (delay_down),
        .link_in_reset    (),
        .test_link        (test_link),
        .lane_ok          (),
        .lane_tap         (),
        .lanes_trained    (),
        .lane_offset      (),
        .tap_write        (1'b0),
        .tap_write_lane   (3'd0),
        .tap_write_value  (7'd0),
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .phy_stop         (rx_stop),
        .phy_reset        (),
        .test_hold        (test_hold),
        .want_index       (n),
        .take             (take),
        .frame_valid      (),
        .frame_words      (),
        .group_up         (group_up),
        .idle_status      (idle_status),
        .idle_epoch       (idle_epoch),
        .idle_credit      (idle_credit),
        .partner_heard    (partner_heard),
        .partner_aligned  (partner_aligned),
        .status_bits      (rx_status),
        .retrain_count    (),
        .crc_error_count  ()
    );

    // ------------------------------------------------------------------------
    // OUT group, carrying the idle status to the far end
    // ------------------------------------------------------------------------

    logic             out_stop, out_sclk;
    logic [31:0]      out_word;
    logic             out_push;
    logic [7:0][31:0] out_words;

    ECLKSYNCB out_clock_gate (.ECLKI(out_base), .STOP(out_stop), .ECLKO(out_sclk));

    link_tx_group dut_out (
        .clk_link         (out_sclk),
        .rst_link_n_async (rst_out_n),
        .word             (out_word),
        .link_in_reset    (),
        .test_active      (),
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .phy_stop         (out_stop),
        .phy_reset        (),
        .test_hold        (1'b0),
        .push             (out_push),
        .push_index       (n),
        .push_words       (out_words),
        .group_fields     ({32'd0, 32'd0, {idle_status, idle_epoch, idle_credit}}),
        .core_index       (n),
        .partner_heard    (partner_heard),
        .partner_aligned  (partner_aligned),
        .status_bits      (),
        .burst_count      (),
        .drop_count       ()
    );

    // ------------------------------------------------------------------------
    // far end and core stand-in
    // ------------------------------------------------------------------------

    link_far_end #(.GROUP(0)) far (
        .tx_clk    (far_clk),
        .tx_rst_n  (rst_far_n),
        .tx_word   (far_word),
        .out_clk   (out_sclk),
        .out_rst_n (rst_far_n),
        .out_word  (out_word)
    );

    logic [2:0] phase;

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            n     <= '0;
            phase <= '0;
        end else begin
            phase <= phase + 3'd1;
            if (phase == 3'd7)
                n <= n + 32'd1;
        end

    assign take     = rst_core_n && phase == 3'd0 && !n[0];
    assign out_push = rst_core_n && phase == 3'd0 && !n[0];

    always_comb
        for (int s = 0; s < 4; s++) begin
            out_words[s]     = far.sample_word(n, s, 7);
            out_words[4 + s] = far.sample_word(n + 1, s, 7);
        end

    // ========================================================================
    // Checks
    // ========================================================================

    int errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 30)
            $display("FAIL %0t %s", $time, what);
    endtask

    // ------------------------------------------------------------------------
    // training on the wire, for the state at each entry
    // ------------------------------------------------------------------------

    int training_age = 1000;

    always @(posedge far_clk)
        if (far_word == TRAINING_PAYLOAD)
            training_age = 0;
        else if (training_age < 1000)
            training_age++;

    // ------------------------------------------------------------------------
    // status on every core clock
    // ------------------------------------------------------------------------

    typedef enum int {ENTRY_HUNT, ENTRY_ALIGNED, ENTRY_UP, ENTRY_RESTART} entry_t;

    function automatic string entry_name(entry_t value);
        case (value)
            ENTRY_HUNT:    return "hunt";
            ENTRY_ALIGNED: return "aligned";
            ENTRY_UP:      return "up";
            default:       return "restart";
        endcase
    endfunction

    int unsigned core_clock = 0;
    int          checked = 0;
    int          checked_in_test [4] = '{0, 0, 0, 0};
    int          entries [4] = '{0, 0, 0, 0};
    int          broken [4] = '{0, 0, 0, 0};
    int          hunt_entries_in_burst = 0;
    int          periods = 0;
    int          exits_hunted = 0;
    int          exits_cut = 0;
    entry_t      entry = ENTRY_RESTART;
    logic        test_was = 1'b0;
    logic        test_seen = 1'b0;
    logic        test_cleared = 1'b0;
    logic        exit_pending = 1'b0;
    logic [7:0]  status_was = 8'h01;
    logic [7:0]  bits_was = 8'h00;

    // Sampled at the falling edge, where the value matches what the OUT
    // group's snapshot register takes at the next rising edge.
    always @(negedge clk_core) begin
        core_clock++;
        if (rst_core_n) begin
            checked++;

            // entry: the port's state in the clock before test_hold rose
            if (test_hold && !test_was) begin
                periods++;
                if (!status_was[0])
                    entry = ENTRY_HUNT;
                else if (status_was[1])
                    entry = ENTRY_UP;
                else if (bits_was[0])
                    entry = ENTRY_ALIGNED;
                else
                    entry = ENTRY_RESTART;
                entries[entry]++;
                if (entry == ENTRY_HUNT && training_age < 18)
                    hunt_entries_in_burst++;
                if (exit_pending)
                    exits_cut++;
                test_seen    = 1'b0;
                test_cleared = 1'b0;
                exit_pending = 1'b1;
            end

            // the rules
            if (idle_status[2] && (!idle_status[0] || idle_status[1]))
                broken[entry]++;
            if (idle_status[2] && !idle_status[0])
                fail($sformatf("clock %0d: test bit set, aligned bit clear (status %b, entered from %s)",
                               core_clock, idle_status[2:0], entry_name(entry)));
            if (idle_status[2] && idle_status[1])
                fail($sformatf("clock %0d: test bit set, group up (status %b, entered from %s)",
                               core_clock, idle_status[2:0], entry_name(entry)));

            if (test_hold) begin
                checked_in_test[entry]++;
                if (idle_status[2])
                    test_seen = 1'b1;
            end

            // exit: the request must have been made, must clear, and the
            // port must then hunt
            if (!test_hold && test_was && !test_seen)
                fail($sformatf("clock %0d: test period entered from %s never set the test bit",
                               core_clock, entry_name(entry)));
            if (!test_hold && !idle_status[2])
                test_cleared = 1'b1;
            if (exit_pending && !test_hold && test_cleared && status_was[0] && !idle_status[0]) begin
                exits_hunted++;
                exit_pending = 1'b0;
            end

            test_was   = test_hold;
            status_was = idle_status;
            bits_was   = rx_status;
        end
    end

    // ------------------------------------------------------------------------
    // idle OUT frames as the far end receives them
    // ------------------------------------------------------------------------

    int far_idles = 0;
    int far_test_idles = 0;

    always @(posedge out_sclk)
        if (rst_far_n && far.d_done && !far.d_training && far.d_crc8_ok && far.d_crc16_ok &&
            far.d_frame_type == TYPE_IDLE) begin
            logic [7:0] status;
            status = far.d_payload[0][31:24];
            far_idles++;
            if (status[2]) begin
                far_test_idles++;
                if (!status[0])
                    fail($sformatf("idle OUT frame with the test bit and without the aligned bit (status %b)",
                                   status[2:0]));
                if (status[1])
                    fail($sformatf("idle OUT frame with the test bit and the up bit (status %b)", status[2:0]));
            end
        end

    // ========================================================================
    // Scenario
    // ========================================================================

    // Every wait and request is made at the falling edge, so test_hold
    // rises at the next rising edge.
    task automatic wait_level(input string what, input int index, input logic level, input int limit);
        int waited;
        waited = 0;
        while (idle_status[index] !== level && waited < limit) begin
            @(negedge clk_core);
            waited++;
        end
        if (idle_status[index] !== level)
            fail($sformatf("%s: status bit %0d not %b after %0d core clocks", what, index, level, limit));
    endtask

    task automatic wait_aligned(input string what);
        int waited;
        waited = 0;
        while (!(rx_status[0] && !group_up) && waited < STATE_LIMIT) begin
            @(negedge clk_core);
            waited++;
        end
        if (!(rx_status[0] && !group_up))
            fail($sformatf("%s: port not aligned after %0d core clocks", what, STATE_LIMIT));
    endtask

    // With quiet set the test lasts until no training has reached the port
    // for 1,000 link clocks. The far end does not restart a burst that is
    // still running when the aligned bit falls, so an exit into the tail of
    // one waits for the next repeat, 4,096 frames later.
    task automatic test_period(input int clocks, input bit quiet);
        int waited;
        test_request = 1'b1;
        repeat (clocks) @(negedge clk_core);
        waited = 0;
        while (quiet && training_age < 1000 && waited < STATE_LIMIT) begin
            @(negedge clk_core);
            waited++;
        end
        test_request = 1'b0;
        @(negedge clk_core);
    endtask

    task automatic report(input string what);
        $display("%0t: %s: status %b, epoch %0d, hunt entries %0d (%0d with training arriving), aligned %0d, up %0d",
                 $time, what, idle_status[2:0], idle_epoch, entries[ENTRY_HUNT], hunt_entries_in_burst,
                 entries[ENTRY_ALIGNED], entries[ENTRY_UP]);
    endtask

    initial begin
        int hunt_offsets [$];
        int skipped;
        $timeformat(-6, 3, " us", 0);

        // lanes: up to two clocks of skew and a fraction of a bit each
        for (int l = 0; l < 8; l++)
            lanes.lane_offset_ps[l] = (l * 37 % 11) * 1808 / 2 + (l * 613) % 1808;

        repeat (3) @(posedge clk_core);
        rst_far_n <= 1'b1;
        repeat (5) @(posedge clk_core);
        rst_out_n <= 1'b1;
        rst_rx_n  <= 1'b1;
        repeat (3) @(posedge clk_core);
        rst_core_n <= 1'b1;

        wait_level("start", 1, 1'b1, STATE_LIMIT);
        report("start");

        // up, at several phases of the sample tick
        for (int offset = 0; offset < 8; offset += 3) begin
            while (phase != 3'(offset))
                @(negedge clk_core);
            test_period(TEST_CLOCKS, 1'b1);
            wait_level("exit from up", 0, 1'b0, HUNT_LIMIT);
            wait_level("exit from up", 1, 1'b1, STATE_LIMIT);
        end
        report("up");

        // aligned, waiting for the echo
        test_period(TEST_CLOCKS, 1'b1);
        for (int offset = 0; offset < 16; offset = 2 * offset + 1) begin
            wait_aligned("exit");
            repeat (offset) @(negedge clk_core);
            test_period(TEST_CLOCKS, 1'b1);
        end
        report("aligned");

        // Back into test 1 to 16 clocks after an exit, across the start of
        // the hunt. The start moves against the core clock with the link
        // clock's phase, so the sweep is repeated.
        for (int round = 0; round < 4; round++)
            for (int offset = 0; offset < 16; offset++) begin
                repeat (offset) @(negedge clk_core);
                test_period(TEST_CLOCKS, round == 3 && offset == 15);
            end
        report("re-entry");

        // Hunt: every clock of the first 96 after the fall of the aligned
        // bit, then a coarser step. Each exit's hunt is the next entry's.
        for (int offset = 0; offset < 96; offset++)
            hunt_offsets.push_back(offset);
        for (int offset = 96; offset < 1200; offset += 37)
            hunt_offsets.push_back(offset);
        skipped = 0;
        foreach (hunt_offsets[i]) begin
            wait_level("hunt", 0, 1'b0, HUNT_LIMIT);
            repeat (hunt_offsets[i]) @(negedge clk_core);
            if (idle_status[0])
                skipped++;
            test_period(TEST_CLOCKS, i == hunt_offsets.size() - 1);
        end
        $display("%0t: hunt: %0d offsets, %0d found the port no longer hunting", $time, hunt_offsets.size(), skipped);
        report("hunt");

        // the last exit trains again
        wait_level("last exit", 0, 1'b0, HUNT_LIMIT);
        wait_level("last exit", 1, 1'b1, STATE_LIMIT);
        repeat (200) @(negedge clk_core);
        if (idle_status[2:0] != 3'b011)
            fail($sformatf("after the tests: status %b, expected 011", idle_status[2:0]));

        // totals
        $display("tb_link_idle_test: %0d core clocks checked, %0d in test (hunt %0d, aligned %0d, up %0d, restart %0d)",
                 checked, checked_in_test.sum(), checked_in_test[ENTRY_HUNT], checked_in_test[ENTRY_ALIGNED],
                 checked_in_test[ENTRY_UP], checked_in_test[ENTRY_RESTART]);
        $display("tb_link_idle_test: clocks breaking a rule by entry: hunt %0d, aligned %0d, up %0d, restart %0d",
                 broken[ENTRY_HUNT], broken[ENTRY_ALIGNED], broken[ENTRY_UP], broken[ENTRY_RESTART]);
        $display("tb_link_idle_test: %0d test periods, %0d exits hunted, %0d entered again before the hunt",
                 periods, exits_hunted, exits_cut);
        $display("tb_link_idle_test: far end heard %0d idle frames, %0d with the test bit", far_idles, far_test_idles);
        if (checked_in_test[ENTRY_HUNT] == 0 || hunt_entries_in_burst == 0)
            fail("no test entered while the port hunted with training arriving");
        if (entries[ENTRY_ALIGNED] == 0)
            fail("no test entered while the port was aligned");
        if (entries[ENTRY_UP] == 0)
            fail("no test entered while the group was up");
        if (exits_hunted + exits_cut != periods)
            fail($sformatf("%0d of %0d test exits hunted, %0d entered again first", exits_hunted, periods, exits_cut));
        if (far_test_idles == 0)
            fail("the far end never heard the test bit");
        if (errors != 0) begin
            $display("tb_link_idle_test FAILED with %0d errors", errors);
            $fatal(1);
        end
        $display("tb_link_idle_test PASSED");
        $finish;
    end

    initial begin
        #20ms;
        $display("tb_link_idle_test FAILED: time-out");
        $fatal(1);
    end

endmodule
