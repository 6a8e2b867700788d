// ----------------------------------------------------------------------------
// tb_link_phy.sv : link subsystem at the pins with the far-end models
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_link_phy;

    import tb_link_pkg::*;

    // ------------------------------------------------------------------------
    // clocks: core, and PLL B's two OUT edge clocks a quarter period apart
    // ------------------------------------------------------------------------

    logic clk_core = 1'b0;
    logic clk_link = 1'b0;
    logic clk_link_shift = 1'b0;

    localparam real ECLK_PS = 2.0 * BIT_PS;

    always #(CORE_PS / 2.0) clk_core = ~clk_core;

    initial begin
        #(1000.0);
        forever begin
            clk_link = 1'b1;
            #(ECLK_PS / 4.0) clk_link_shift = 1'b1;
            #(ECLK_PS / 4.0) clk_link = 1'b0;
            #(ECLK_PS / 4.0) clk_link_shift = 1'b0;
            #(ECLK_PS / 4.0);
        end
    end

    // ------------------------------------------------------------------------
    // resets
    // ------------------------------------------------------------------------

    logic rst_core_n = 1'b0;
    logic rst_link_n = 1'b0;
    logic far_rst_n  = 1'b0;

    // ------------------------------------------------------------------------
    // far end
    // ------------------------------------------------------------------------

    logic [31:0] n;
    logic        txa_clk, txb_clk, rx_clk, out_clk;
    logic [7:0]  txa_d, txb_d, rx_d, out_d;

    int          far_idles;
    frame_t      far_idle_frame;
    logic        far_aligned;
    logic [31:0] far_core_index;

    far_tx #(.GROUP(GROUP_TXA)) far_txa (
        .rst_n(far_rst_n), .core_index(n), .partner_idles(far_idles), .partner_frame(far_idle_frame),
        .partner_aligned(far_aligned), .lane_clk(txa_clk), .lane_d(txa_d)
    );

    far_tx #(.GROUP(GROUP_TXB)) far_txb (
        .rst_n(far_rst_n), .core_index(n), .partner_idles(far_idles), .partner_frame(far_idle_frame),
        .partner_aligned(far_aligned), .lane_clk(txb_clk), .lane_d(txb_d)
    );

    far_tx #(.GROUP(GROUP_RX)) far_rxg (
        .rst_n(far_rst_n), .core_index(n), .partner_idles(far_idles), .partner_frame(far_idle_frame),
        .partner_aligned(far_aligned), .lane_clk(rx_clk), .lane_d(rx_d)
    );

    far_rx far_out (
        .rst_n(far_rst_n), .out_clk(out_clk), .out_d(out_d), .segment(0), .gaps_allowed(1'b1),
        .idle_count(far_idles), .idle_frame_q(far_idle_frame), .aligned(far_aligned),
        .core_index_latest(far_core_index)
    );

    // ------------------------------------------------------------------------
    // link subsystem
    // ------------------------------------------------------------------------

    logic [2:0]            rx_take;
    logic [2:0]            rx_frame_valid;
    logic [2:0][7:0][31:0] rx_frame_words;
    logic [2:0]            rx_group_up;
    logic                  out_push;
    logic [7:0][31:0]      out_words;
    logic [3:0][7:0]       link_status_bits;
    logic [3:0][31:0]      link_err_counts;
    logic [2:0][7:0]       link_epoch;
    logic [3:0]            link_in_reset;

    link_subsystem links (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .clk_link         (clk_link),
        .clk_link_shift   (clk_link_shift),
        .rst_txa_n_async  (rst_link_n),
        .rst_txb_n_async  (rst_link_n),
        .rst_rx_n_async   (rst_link_n),
        .rst_out_n_async  (rst_link_n),
        .link_in_reset    (link_in_reset),
        .txa_clk          (txa_clk),
        .txa_d            (txa_d),
        .txb_clk          (txb_clk),
        .txb_d            (txb_d),
        .rx_clk           (rx_clk),
        .rx_d             (rx_d),
        .out_clk          (out_clk),
        .out_d            (out_d),
        .rx_want_index    (n),
        .rx_take          (rx_take),
        .rx_frame_valid   (rx_frame_valid),
        .rx_frame_words   (rx_frame_words),
        .rx_group_up      (rx_group_up),
        .out_push         (out_push),
        .out_index        (n),
        .out_words        (out_words),
        .link_status_bits (link_status_bits),
        .link_err_counts  (link_err_counts),
        .link_epoch        (link_epoch),
        .test_core         (4'd0),
        .test_req_toggle   (3'd0),
        .test_req_fields   ('0),
        .test_clear_toggle (3'd0),
        .test_ans_toggle   (),
        .test_ans_ok       (),
        .test_ans_data     (),
        .test_status       (),
        .test_out_active   ()
    );

    // ------------------------------------------------------------------------
    // core stand-in
    // ------------------------------------------------------------------------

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

    assign rx_take  = {3{rst_core_n && phase == 3'd0 && !n[0]}};
    assign out_push = rst_core_n && phase == 3'd0 && !n[0];

    always_comb
        for (int w = 0; w < 8; w++)
            out_words[w] = {n[15:0] + 16'(w / 4), 16'(w)};

    // ------------------------------------------------------------------------
    // checks: every present pair against the stimulus files
    // ------------------------------------------------------------------------

    int          present [3];
    int          absent [3];
    int          errors = 0;
    logic        taken = 1'b0;
    logic [31:0] taken_index;

    task automatic fail(input string what);
        errors++;
        if (errors <= 30)
            $display("FAIL %0t %s", $time, what);
    endtask

    function automatic logic [31:0] expected(input int g, input logic [31:0] index, input int s);
        case (g)
            0:       return far_txa.stream_word(index, s);
            1:       return far_txb.stream_word(index, s);
            default: return far_rxg.stream_word(index, s);
        endcase
    endfunction

    always_ff @(posedge clk_core) begin
        taken       <= rx_take[0];
        taken_index <= n;
        if (taken)
            for (int g = 0; g < 3; g++)
                if (rx_frame_valid[g]) begin
                    present[g]++;
                    for (int s = 0; s < 4; s++)
                        if (rx_frame_words[g][s] !== expected(g, taken_index, s) ||
                            rx_frame_words[g][4 + s] !== expected(g, taken_index + 1, s))
                            fail($sformatf("group %0d pair %0d stream %0d: wrong sample", g, taken_index, s));
                end else begin
                    absent[g]++;
                end
    end

    // ------------------------------------------------------------------------
    // injected link errors: the group goes down within 16 samples
    // ------------------------------------------------------------------------

    localparam int DOWN_LIMIT = 128;

    int worst_down [3];
    int down_timer [3];

    initial
        foreach (worst_down[g]) begin
            worst_down[g] = 0;
            down_timer[g] = -1;
        end

    // the far-end models record the core index of each injected link error
    logic [31:0] last_error [3] = '{32'd0, 32'd0, 32'd0};

    always @(posedge clk_core) begin
        logic [31:0] at [3];
        bit          pending [3];
        at[0] = far_txa.error_index; pending[0] = far_txa.error_pending;
        at[1] = far_txb.error_index; pending[1] = far_txb.error_pending;
        at[2] = far_rxg.error_index; pending[2] = far_rxg.error_pending;
        for (int g = 0; g < 3; g++) begin
            if (pending[g] && at[g] != last_error[g]) begin
                last_error[g] = at[g];
                if (rx_group_up[g])
                    down_timer[g] = 0;
            end
            if (down_timer[g] >= 0) begin
                if (!rx_group_up[g]) begin
                    if (down_timer[g] > worst_down[g])
                        worst_down[g] = down_timer[g];
                    down_timer[g] = -1;
                end else if (down_timer[g] > DOWN_LIMIT) begin
                    fail($sformatf("group %0d still up %0d core cycles after an injected error", g, down_timer[g]));
                    down_timer[g] = -1;
                end else begin
                    down_timer[g]++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // run
    // ------------------------------------------------------------------------

    initial begin
        int samples, up_wait;
        bit inject;
        int min_retrains [3];
        int min_crc [3];
        string text;
        samples = 2500;
        void'($value$plusargs("samples=%d", samples));
        inject = $value$plusargs("inject=%s", text);
        min_retrains = '{0, 0, 0};
        min_crc      = '{0, 0, 0};
        if ($value$plusargs("min_retrains=%s", text))
            void'($sscanf(text, "%d,%d,%d", min_retrains[0], min_retrains[1], min_retrains[2]));
        if ($value$plusargs("min_crc=%s", text))
            void'($sscanf(text, "%d,%d,%d", min_crc[0], min_crc[1], min_crc[2]));
        $timeformat(-6, 3, " us", 0);
        foreach (present[g]) begin
            present[g] = 0;
            absent[g]  = 0;
        end

        #20000 far_rst_n = 1'b1;
        #20000 rst_link_n = 1'b1;
        #20000 rst_core_n = 1'b1;

        up_wait = 0;
        while (rx_group_up != 3'b111 && up_wait < 400) begin
            #1us;
            up_wait++;
        end
        if (rx_group_up != 3'b111)
            fail($sformatf("groups up %b after %0d us", rx_group_up, up_wait));
        else
            $display("%0t: all receive groups up, epochs %0d %0d %0d", $time,
                     link_epoch[0], link_epoch[1], link_epoch[2]);
        for (int g = 0; g < 3; g++) begin
            present[g] = 0;
            absent[g]  = 0;
        end

        while (n < samples) #1us;

        far_out.report();
        for (int g = 0; g < 3; g++) begin
            $display("group %0d: %0d pairs present, %0d absent, status %02x, retrains %0d, crc %0d, worst error-to-down %0d core cycles",
                     g, present[g], absent[g], link_status_bits[g], link_err_counts[g][31:16],
                     link_err_counts[g][15:0], worst_down[g]);
            if (!rx_group_up[g])
                fail($sformatf("group %0d down at the end", g));
            if (!inject && absent[g] > 40)
                fail($sformatf("group %0d: %0d pairs absent after the groups came up", g, absent[g]));
            if (!inject && link_err_counts[g] != 0)
                fail($sformatf("group %0d: error counts %08x on a clean link", g, link_err_counts[g]));
            if (inject && link_err_counts[g][31:16] < 16'(min_retrains[g]))
                fail($sformatf("group %0d: %0d retrains, at least %0d expected", g,
                               link_err_counts[g][31:16], min_retrains[g]));
            if (inject && link_err_counts[g][15:0] < 16'(min_crc[g]))
                fail($sformatf("group %0d: %0d CRC errors, at least %0d expected", g,
                               link_err_counts[g][15:0], min_crc[g]));
        end
        if (far_out.data_frames < samples / 4)
            fail($sformatf("only %0d OUT data frames at the far end", far_out.data_frames));
        if (error_count != 0)
            fail($sformatf("%0d errors from the far-end models", error_count));
        if (errors != 0)
            $fatal(1, "tb_link_phy FAILED with %0d errors", errors);
        $display("tb_link_phy PASSED");
        $finish;
    end

    initial begin
        #3ms;
        $fatal(1, "tb_link_phy: time-out");
    end

endmodule
