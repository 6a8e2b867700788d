// ----------------------------------------------------------------------------
// tb_link_bridge.sv : receive and OUT ports against a far-end stand-in
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_link_bridge;

    import link_pkg::*;

    // detect-to-down bounds in core cycles
    localparam int ERROR_TO_DOWN = 4;
    localparam int CLOCK_TO_DOWN = 40;

    // ------------------------------------------------------------------------
    // clocks
    // ------------------------------------------------------------------------

    logic clk_core = 1'b0;
    logic far_clk  = 1'b0;
    logic out_base = 1'b0;
    logic far_clock_run = 1'b1;

    real core_half = 1.0e3 / 49.152 / 2.0;
    real out_half  = 1.0e3 / 138.24 / 2.0;
    real far_half  = 1.0e3 / 138.24 / 2.0 * (1.0 - 60.0e-6);

    always #(core_half) clk_core = ~clk_core;
    always #(out_half)  out_base = ~out_base;
    always #(far_half)  far_clk  = far_clock_run ? ~far_clk : 1'b0;

    // ------------------------------------------------------------------------
    // resets
    // ------------------------------------------------------------------------

    logic rst_core_n = 1'b0;
    logic rst_rx_n   = 1'b0;
    logic rst_out_n  = 1'b0;
    logic rst_far_n  = 1'b0;

    // ------------------------------------------------------------------------
    // receive port under test, fed through the lane emulator
    // ------------------------------------------------------------------------

    logic        rx_stop, rx_phy_reset, rx_sclk;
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

    logic [31:0]      want_index;
    logic             take;
    logic             frame_valid;
    logic [7:0][31:0] frame_words;
    logic             group_up;
    logic [7:0]       idle_status, idle_epoch;
    logic [15:0]      idle_credit;
    logic             partner_heard, partner_aligned;
    logic [7:0]       rx_status;
    logic [15:0]      retrain_count, crc_error_count;
    logic             rx_in_reset;

    link_rx_group dut_rx (
        .clk_link         (rx_sclk),
        .rst_link_n_async (rst_rx_n),
        .raw_word         (raw_word),
        .delay_load_n     (delay_load_n),
        .delay_move       (delay_move),
        .delay_down       (delay_down),
        .link_in_reset    (rx_in_reset),
        .test_link        (1'b0),
        .lane_ok          (),
        .lane_tap         (),
        .lane_offset      (),
        .tap_write        (1'b0),
        .tap_write_lane   (3'd0),
        .tap_write_value  (7'd0),
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .phy_stop         (rx_stop),
        .phy_reset        (rx_phy_reset),
        .test_hold        (1'b0),
        .want_index       (want_index),
        .take             (take),
        .frame_valid      (frame_valid),
        .frame_words      (frame_words),
        .group_up         (group_up),
        .idle_status      (idle_status),
        .idle_epoch       (idle_epoch),
        .idle_credit      (idle_credit),
        .partner_heard    (partner_heard),
        .partner_aligned  (partner_aligned),
        .status_bits      (rx_status),
        .retrain_count    (retrain_count),
        .crc_error_count  (crc_error_count)
    );

    // ------------------------------------------------------------------------
    // OUT port under test
    // ------------------------------------------------------------------------

    logic             out_stop, out_phy_reset, out_sclk;
    logic [31:0]      out_word;
    logic             out_push;
    logic [31:0]      out_index;
    logic [7:0][31:0] out_words;
    logic [7:0]       out_status;
    logic [15:0]      burst_count, drop_count;
    logic             out_in_reset;

    ECLKSYNCB out_clock_gate (.ECLKI(out_base), .STOP(out_stop), .ECLKO(out_sclk));

    link_tx_group dut_out (
        .clk_link         (out_sclk),
        .rst_link_n_async (rst_out_n),
        .word             (out_word),
        .link_in_reset    (out_in_reset),
        .test_active      (),
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .phy_stop         (out_stop),
        .phy_reset        (out_phy_reset),
        .test_hold        (1'b0),
        .push             (out_push),
        .push_index       (out_index),
        .push_words       (out_words),
        .group_fields     ({32'd0, 32'd0, {idle_status, idle_epoch, idle_credit}}),
        .core_index       (want_index),
        .partner_heard    (partner_heard),
        .partner_aligned  (partner_aligned),
        .status_bits      (out_status),
        .burst_count      (burst_count),
        .drop_count       (drop_count)
    );

    // ------------------------------------------------------------------------
    // far end
    // ------------------------------------------------------------------------

    link_far_end #(.GROUP(0)) far (
        .tx_clk    (far_clk),
        .tx_rst_n  (rst_far_n),
        .tx_word   (far_word),
        .out_clk   (out_sclk),
        .out_rst_n (rst_far_n),
        .out_word  (out_word)
    );

    // ------------------------------------------------------------------------
    // core stand-in: sample index, takes and OUT pushes
    // ------------------------------------------------------------------------

    logic [31:0] n;
    logic [2:0]  phase;

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            n     <= '0;
            phase <= '0;
        end else begin
            phase <= phase + 3'd1;
            if (phase == 3'd7)
                n <= n + 32'd1;
        end

    assign want_index = n;
    assign take       = rst_core_n && phase == 3'd0 && !n[0];
    assign out_push   = rst_core_n && phase == 3'd0 && !n[0];
    assign out_index  = n;

    always_comb
        for (int s = 0; s < 4; s++) begin
            out_words[s]     = far.sample_word(n, s, 7);
            out_words[4 + s] = far.sample_word(n + 1, s, 7);
        end

    // ------------------------------------------------------------------------
    // checks
    // ------------------------------------------------------------------------

    int          errors = 0;
    int          present = 0;
    int          absent = 0;
    logic [31:0] taken_index;
    logic        taken = 1'b0;
    logic [31:0] last_present = '1;

    task automatic fail(input string what);
        errors++;
        if (errors <= 30)
            $display("FAIL %0t %s", $time, what);
    endtask

    always_ff @(posedge clk_core) begin
        taken       <= take;
        taken_index <= want_index;
        if (taken && rst_core_n) begin
            if (frame_valid) begin
                present++;
                for (int s = 0; s < 4; s++)
                    if (frame_words[s] !== far.sample_word(taken_index, s, 0) ||
                        frame_words[4 + s] !== far.sample_word(taken_index + 1, s, 0))
                        fail($sformatf("pair %0d stream %0d: wrong sample", taken_index, s));
                last_present <= taken_index;
            end else begin
                absent++;
            end
        end
        if (frame_valid && !taken)
            fail("frame_valid without a take");
    end

    // detect-to-down: link-side error to group_up low, counted in core cycles
    int   down_timer = -1;
    int   worst_error_to_down = 0;
    logic error_pending = 1'b0;

    always @(posedge rx_sclk)
        if (dut_rx.wstate == dut_rx.W_ERROR && !error_pending && group_up) begin
            error_pending = 1'b1;
            down_timer    = 0;
        end

    always @(posedge clk_core)
        if (error_pending) begin
            if (!group_up) begin
                if (down_timer > worst_error_to_down)
                    worst_error_to_down = down_timer;
                if (down_timer > ERROR_TO_DOWN)
                    fail($sformatf("group down %0d core cycles after the error", down_timer));
                error_pending = 1'b0;
            end else begin
                down_timer++;
            end
        end

    // ------------------------------------------------------------------------
    // protocol invariants: the epoch moves only after the far end echoed the
    // current one, and UP is entered only on a valid echo of the epoch
    // ------------------------------------------------------------------------

    logic [7:0] epoch_last = 8'd0;
    logic       up_in_epoch = 1'b1;
    int         epoch_moves = 0;
    int         epoch_kept = 0;

    always @(posedge clk_core) begin
        if (group_up)
            up_in_epoch = 1'b1;
        if (idle_epoch != epoch_last) begin
            if (!up_in_epoch)
                fail($sformatf("epoch moved from %0d to %0d without an echo", epoch_last, idle_epoch));
            epoch_moves++;
            epoch_last  = idle_epoch;
            up_in_epoch = 1'b0;
        end
    end

    always @(posedge rx_sclk)
        if (dut_rx.wstate == dut_rx.W_ALIGNED && dut_rx.ev_valid && dut_rx.ev_echo && !dut_rx.ev_bad)
            if (!far.active || far.echo != dut_rx.epoch_now)
                fail("port went up on an echo the far end had not made");

    // ------------------------------------------------------------------------
    // scenario tasks
    // ------------------------------------------------------------------------

    task automatic wait_up(input string what, input int limit_us);
        int waited;
        waited = 0;
        while (!group_up && waited < limit_us * 1000) begin
            @(posedge clk_core);
            waited += 20;
        end
        if (!group_up)
            fail($sformatf("%s: group not up after %0d us", what, limit_us));
        else
            $display("%0t: %s: group up (retrains %0d, crc %0d, epoch %0d, bursts %0d)",
                     $time, what, retrain_count, crc_error_count, idle_epoch, burst_count);
    endtask

    task automatic run_samples(input int count);
        repeat (count * 8) @(posedge clk_core);
    endtask

    // every pair present over a stretch of steady traffic
    task automatic check_steady(input string what, input int pairs);
        int p0, a0;
        p0 = present;
        a0 = absent;
        run_samples(2 * pairs);
        if (absent != a0)
            fail($sformatf("%s: %0d pairs absent in steady traffic", what, absent - a0));
        if (present - p0 < pairs - 1)
            fail($sformatf("%s: only %0d of %0d pairs present", what, present - p0, pairs));
    endtask

    task automatic expect_retrain(input string what, input int retrains_before, input int crc_before, input bit crc);
        wait_up(what, 400);
        if (retrain_count != retrains_before + 1)
            fail($sformatf("%s: %0d retrains, expected %0d", what, retrain_count, retrains_before + 1));
        if (crc && crc_error_count != crc_before + 1)
            fail($sformatf("%s: crc count %0d, expected %0d", what, crc_error_count, crc_before + 1));
        if (!crc && crc_error_count != crc_before)
            fail($sformatf("%s: crc count %0d, expected %0d", what, crc_error_count, crc_before));
    endtask

    task automatic wait_down(input string what, input int limit_ns);
        int waited;
        waited = 0;
        while (group_up && waited < limit_ns) begin
            @(posedge clk_core);
            waited += 20;
        end
        if (group_up)
            fail($sformatf("%s: group still up after %0d ns", what, limit_ns));
    endtask

    // ------------------------------------------------------------------------
    // scenario
    // ------------------------------------------------------------------------

    initial begin
        int r, c, cycles;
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

        wait_up("start", 400);
        run_samples(64);
        check_steady("start", 400);

        // corrupted data frame: CRC-8 error
        r = retrain_count; c = crc_error_count;
        far.corrupt_next_data = 1;
        wait_down("corrupt data", 2000);
        expect_retrain("corrupt data", r, c, 1);
        run_samples(64);
        check_steady("after corrupt data", 200);

        // corrupted idle frame: CRC-8 error on the idle
        r = retrain_count; c = crc_error_count;
        far.corrupt_next_idle = 1;
        wait_down("corrupt idle", 2000);
        expect_retrain("corrupt idle", r, c, 1);
        run_samples(64);
        check_steady("after corrupt idle", 200);

        // data frame lost on the wire: the sent count no longer matches
        r = retrain_count; c = crc_error_count;
        far.drop_next_data = 1;
        wait_down("drop", 2000);
        expect_retrain("drop", r, c, 0);
        run_samples(64);
        check_steady("after drop", 200);

        // data frame lost on the wire and no data after it: only the sent
        // count in the idle frames shows the loss
        r = retrain_count; c = crc_error_count;
        far.drop_next_data = 1;
        wait (far.drop_next_data == 0);
        far.stall_frames = 400;
        wait_down("drop then silence", 10000);
        if (far.stall_frames == 0)
            fail("drop then silence: the group went down only after data resumed");
        expect_retrain("drop then silence", r, c, 0);
        // the group can be up again before the far end's stall ends
        wait (far.stall_frames == 0);
        run_samples(64);
        check_steady("after drop then silence", 200);

        // data frame without credit: FIFO overflow
        r = retrain_count; c = crc_error_count;
        far.send_no_credit = 20;
        wait_down("no credit", 4000);
        expect_retrain("no credit", r, c, 0);
        far.send_no_credit = 0;
        far.credit_ok_always = 1'b1;
        run_samples(64);
        check_steady("after no credit", 200);

        // retrain before the echo: the echo idle itself is corrupted, and the
        // next alignment keeps the epoch
        r = retrain_count; c = crc_error_count;
        far.corrupt_next_data = 1;
        wait (dut_rx.wstate == dut_rx.W_ALIGNED && dut_rx.epoch_known);
        cycles = idle_epoch;
        far.corrupt_next_idle = 1;
        wait (dut_rx.wstate == dut_rx.W_ERROR);
        wait (dut_rx.wstate == dut_rx.W_ALIGNED && dut_rx.epoch_known);
        if (idle_epoch != 8'(cycles))
            fail($sformatf("retrain before the echo: epoch moved from %0d to %0d", cycles, idle_epoch));
        else
            epoch_kept++;
        wait_up("retrain before the echo", 400);
        run_samples(64);
        check_steady("after retrain before the echo", 200);

        // data frames ahead of the echo idle: their credit comes back with
        // the sent count
        far.data_before_echo = 16;
        far.corrupt_next_data = 1;
        wait_down("data ahead of the echo", 2000);
        wait_up("data ahead of the echo", 400);
        if (far.data_before_echo != 0)
            fail("data ahead of the echo: the far end did not send them");
        run_samples(64);
        check_steady("after data ahead of the echo", 200);

        // far-end reset, with its echo register holding the epoch the port
        // moves to next
        far.reset_echo = idle_epoch + 8'd1;
        rst_far_n <= 1'b0;
        #100;
        rst_far_n <= 1'b1;
        wait_down("far-end reset", 4000);
        wait_up("far-end reset", 400);
        run_samples(64);
        check_steady("after far-end reset", 200);

        // forwarded clock stopped for 5 us
        r = retrain_count; c = crc_error_count;
        @(posedge far_clk);
        far_clock_run = 1'b0;
        cycles = 0;
        while (group_up && cycles < 200) begin
            @(posedge clk_core);
            cycles++;
        end
        if (group_up || cycles > CLOCK_TO_DOWN)
            fail($sformatf("clock stop: group down after %0d core cycles", cycles));
        else
            $display("%0t: clock stop: group down after %0d core cycles", $time, cycles);
        #5000;
        far_clock_run = 1'b1;
        expect_retrain("clock stop", r, c, 0);
        run_samples(64);
        check_steady("after clock stop", 200);

        // core reset alone in mid-traffic: a new epoch
        r = idle_epoch;
        rst_core_n <= 1'b0;
        repeat (20) @(posedge clk_core);
        rst_core_n <= 1'b1;
        if (group_up)
            fail("core reset: group up in the first cycle after reset");
        wait_up("core reset", 400);
        if (idle_epoch == 8'(r))
            fail("core reset: the group kept its epoch");
        run_samples(64);
        check_steady("after core reset", 200);

        // receive link domain reset alone in mid-traffic
        r = retrain_count; c = crc_error_count;
        rst_rx_n <= 1'b0;
        #200;
        if (!rx_in_reset)
            fail("link reset: port does not report its reset");
        wait_down("link reset", 400);
        if (idle_credit != 16'd0)
            fail($sformatf("link reset: credit %0d sent while the link domain is in reset", idle_credit));
        // held past the far end's training burst, so the port has to ask for
        // another one
        #60us;
        if (idle_credit != 16'd0)
            fail($sformatf("link reset: credit %0d sent while the link domain is in reset", idle_credit));
        rst_rx_n <= 1'b1;
        expect_retrain("link reset", r, c, 0);
        run_samples(64);
        check_steady("after link reset", 200);

        // OUT domain reset alone: credits stop, then resume after training
        r = retrain_count;
        rst_out_n <= 1'b0;
        #2000;
        rst_out_n <= 1'b1;
        run_samples(2000);
        if (!group_up)
            wait_up("out reset", 400);
        run_samples(64);
        check_steady("after out reset", 200);

        $display("tb_link_bridge: present %0d, absent %0d, retrains %0d, crc %0d, bursts %0d",
                 present, absent, retrain_count, crc_error_count, burst_count);
        $display("tb_link_bridge: far end sent %0d frames (%0d data, %0d training), OUT frames %0d (%0d data, %0d idle, %0d bad)",
                 far.tx_frames, far.tx_data, far.tx_training, far.out_frames, far.out_data, far.out_idles, far.out_bad);
        $display("tb_link_bridge: worst error-to-down %0d core cycles, epoch moves %0d, kept %0d",
                 worst_error_to_down, epoch_moves, epoch_kept);
        if (!far.credit_ok_always)
            fail("far end sent a data frame without credit");
        if (far.out_data_bad != 0)
            fail($sformatf("%0d OUT data frames with wrong samples", far.out_data_bad));
        if (far.out_data < 1000)
            fail($sformatf("only %0d OUT data frames at the far end", far.out_data));
        if (errors != 0)
            $fatal(1, "tb_link_bridge FAILED with %0d errors", errors);
        $display("tb_link_bridge PASSED");
        $finish;
    end

    // +verbose prints the port states every 20 us
    initial
        if ($test$plusargs("verbose"))
            forever begin
                #20us;
                $display("%0t rx core: act %b q %0d phy %b/%b ack %b hold %0d", $time, dut_rx.clock_active,
                         dut_rx.quiet_cycles, dut_rx.phy_done, dut_rx.phy_busy, dut_rx.ack_seen, dut_rx.hold_count);
                $display("%0t rx: w%0d run %b up %b bit %b/%b ok %h word %b/%b/%b | out: run %b ack %b stop %b train %b | far: out %0d act %b echo %0d cr %0d sent %0d",
                         $time, dut_rx.wstate, dut_rx.running, group_up, dut_rx.bit_run, dut_rx.bit_done,
                         dut_rx.lane_ok, dut_rx.word_run, dut_rx.word_locked, dut_rx.word_failed,
                         dut_out.running, dut_out.ack, out_stop, dut_out.training,
                         far.out_state, far.active, far.echo, far.credit, far.sent);
            end

    initial begin
        #60ms;
        $fatal(1, "tb_link_bridge: time-out");
    end

endmodule
