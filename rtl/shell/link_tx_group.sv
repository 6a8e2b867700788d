// ----------------------------------------------------------------------------
// link_tx_group.sv : OUT speed bridge, idle fields and training
// ----------------------------------------------------------------------------

module link_tx_group
    import link_pkg::*;
    import link_test_pkg::*;
#(
    parameter int FIFO_BITS      = 2,
    parameter int BURST_FRAMES   = 256,
    parameter int REPEAT_FRAMES  = 4096,
    parameter int ACTIVITY_LIMIT = 32
) (
    // link domain
    input  logic               clk_link,
    input  logic               rst_link_n_async,
    output logic [31:0]        word,
    output logic               link_in_reset,
    output logic               test_active,

    // core domain
    input  logic               clk_core,
    input  logic               rst_core_n,
    output logic               phy_stop,
    output logic               phy_reset,
    input  logic               test_hold,

    input  logic               push,
    input  logic [31:0]        push_index,
    input  logic [7:0][31:0]   push_words,

    input  logic [2:0][31:0]   group_fields,
    input  logic [31:0]        core_index,
    input  logic               partner_heard,
    input  logic               partner_aligned,

    output logic [7:0]         status_bits,
    output logic [15:0]        burst_count,
    output logic [15:0]        drop_count
);

    // ========================================================================
    // Link domain
    // ========================================================================

    logic rst_link_n;

    cell_rstsync link_reset_sync (
        .clk    (clk_link),
        .arst_n (rst_link_n_async),
        .rst_n  (rst_link_n)
    );

    // RESET_STATUS copy. The host's synchronizer is far from the bank, and
    // a flop of its own keeps that load off the group's reset net.
    always_ff @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n)
            link_in_reset <= 1'b1;
        else
            link_in_reset <= 1'b0;

    logic [3:0] activity_count = 4'd0;

    always_ff @(posedge clk_link)
        activity_count <= activity_count + 4'd1;

    // ------------------------------------------------------------------------
    // core requests and held idle fields
    // ------------------------------------------------------------------------

    logic         run_req, run_seen;
    logic         snap_toggle, snap_toggle_seen, snap_toggle_late, snap_taken;
    logic [129:0] snap_fields, snap_fields_seen, snap_link;

    cell_sync #(.WIDTH(2)) request_sync (
        .clk   (clk_link),
        .rst_n (rst_link_n),
        .d     ({run_req, snap_toggle}),
        .q     ({run_seen, snap_toggle_seen})
    );

    // The fields change only before their toggle flips, and the toggle gets
    // one stage more, so the fields are settled when it is seen.
    cell_sync #(.WIDTH(130)) fields_sync (
        .clk   (clk_link),
        .rst_n (rst_link_n),
        .d     (snap_fields),
        .q     (snap_fields_seen)
    );

    always_ff @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n) begin
            snap_toggle_late <= 1'b0;
            snap_taken       <= 1'b0;
            snap_link        <= '0;
        end else begin
            snap_toggle_late <= snap_toggle_seen;
            if (snap_toggle_late != snap_taken) begin
                snap_link  <= snap_fields_seen;
                snap_taken <= snap_toggle_late;
            end
        end

    logic link_partner_heard, link_partner_aligned;

    assign link_partner_heard   = snap_link[129];
    assign link_partner_aligned = snap_link[128];

    // ------------------------------------------------------------------------
    // run handshake
    // ------------------------------------------------------------------------

    logic ack;

    always_ff @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n)
            ack <= 1'b0;
        else
            ack <= run_seen;

    // ------------------------------------------------------------------------
    // frame choice
    // ------------------------------------------------------------------------

    // Training goes out in bursts: after reset, when the partner reports that
    // its receiver lost alignment, and again every REPEAT_FRAMES frames while
    // the partner is unheard or still not aligned. Idle and data frames go
    // between bursts so the partner can report its state.

    logic                   load;
    logic [1:0]             next_type;
    logic [21:0]            next_index;
    logic [7:0][31:0]       next_payload;
    logic [8:0]             burst_left;
    logic [12:0]            repeat_timer;
    logic                   partner_was_aligned;
    logic                   training;

    logic                   r_valid, r_pop;
    logic [21:0]            r_index;
    logic [7:0][31:0]       r_words;


    // The partner's last reported status is kept while it is unheard, so a
    // partner that comes back not aligned counts as a change.
    logic frames_hold;

    always_ff @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n) begin
            burst_left          <= 9'(BURST_FRAMES);
            training            <= 1'b1;
            repeat_timer        <= '0;
            partner_was_aligned <= 1'b0;
        end else if (frames_hold) begin
            burst_left          <= 9'(BURST_FRAMES);
            training            <= 1'b1;
            repeat_timer        <= '0;
            partner_was_aligned <= 1'b0;
        end else if (load) begin
            if (link_partner_heard)
                partner_was_aligned <= link_partner_aligned;
            if (training) begin
                burst_left <= burst_left - 9'd1;
                training   <= (burst_left != 9'd1);
            end
            if (link_partner_heard && link_partner_aligned) begin
                repeat_timer <= '0;
            end else if (link_partner_heard && partner_was_aligned && !training) begin
                burst_left   <= 9'(BURST_FRAMES);
                training     <= 1'b1;
                repeat_timer <= '0;
            end else if (repeat_timer == 13'(REPEAT_FRAMES - 1)) begin
                repeat_timer <= '0;
                if (!training) begin
                    burst_left <= 9'(BURST_FRAMES);
                    training   <= 1'b1;
                end
            end else begin
                repeat_timer <= repeat_timer + 13'd1;
            end
        end

    // The FIFO head is copied every clock, and the kind of the next frame is
    // settled a clock before the framer takes it, so the framer loads from
    // registers only. A frame popped here is the one in the copy.
    logic             head_valid;
    logic [21:0]      head_index;
    logic [7:0][31:0] head_words;
    logic [3:0]       slot;
    logic             choose;
    logic             announce, next_announce;

    always_ff @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n) begin
            slot       <= '0;
            head_valid <= 1'b0;
            head_index <= '0;
            head_words <= '0;
            next_type  <= TYPE_TRAINING;
            next_announce <= 1'b0;
        end else begin
            slot       <= load ? 4'd1 : slot + 4'd1;
            head_valid <= ack && r_valid && !r_pop;
            head_index <= r_index;
            head_words <= r_words;
            if (choose) begin
                next_type     <= announce ? TYPE_IDLE :
                                 training ? TYPE_TRAINING : head_valid ? TYPE_DATA : TYPE_IDLE;
                next_announce <= announce;
            end
        end

    assign choose = (slot == 4'd8);

    always_comb begin
        next_index   = head_index;
        next_payload = head_words;
        if (next_type != TYPE_DATA) begin
            next_payload    = '0;
            next_payload[0] = snap_link[31:0];
            next_payload[1] = snap_link[63:32];
            next_payload[2] = snap_link[95:64];
            next_payload[3] = snap_link[127:96];
            next_payload[4] = {31'd0, next_announce};
        end
    end

    // frames queued during a burst are stale when it ends
    assign r_pop = choose && head_valid;

    logic [31:0] framer_word;
    logic        framer_first;

    link_framer framer (
        .clk          (clk_link),
        .rst_n        (rst_link_n),
        .load         (load),
        .next_type    (next_type),
        .next_index   (next_index),
        .next_payload (next_payload),
        .word         (framer_word),
        .word_first   (framer_first)
    );

    // ------------------------------------------------------------------------
    // link test: announcement, pattern and restart
    // ------------------------------------------------------------------------

    // After the 32nd announced frame is chosen, its header is the second
    // framer_first to come, and the header after it leaves nine clocks
    // later. The pattern takes that frame's place, and the frames built
    // meanwhile are training frames, held from a burst's start.

    typedef enum logic [2:0] {T_OFF, T_ANNOUNCE, T_DRAIN, T_PATTERN, T_RESTART, T_RESUME} tstate_t;

    tstate_t         tstate;
    logic            test_link;
    logic [5:0]      announce_left;
    logic [1:0]      headers_left;
    logic [3:0]      switch_count;
    logic            switch_armed;
    logic            pattern_on;
    logic [7:0][6:0] pattern_state;
    logic [31:0]     pattern_word;

    cell_sync test_sync (
        .clk   (clk_link),
        .rst_n (rst_link_n),
        .d     (test_hold),
        .q     (test_link)
    );

    // A burst that is due goes out first, and the 32 announced frames start
    // again after it, because the far end stops its check when it aligns
    // on training frames. After a link-domain reset that is the reset's own
    // burst, which the far end needs after the PHY restart.
    assign announce    = (tstate == T_ANNOUNCE) && !training;
    assign frames_hold = (tstate == T_DRAIN) || (tstate == T_PATTERN) || (tstate == T_RESTART);

    always_ff @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n) begin
            tstate        <= T_OFF;
            announce_left <= '0;
            headers_left  <= '0;
            switch_count  <= '0;
            switch_armed  <= 1'b0;
            pattern_on    <= 1'b0;
            test_active   <= 1'b0;
        end else begin
            test_active <= (tstate != T_OFF);
            if (switch_armed) begin
                switch_count <= switch_count - 4'd1;
                if (switch_count == 4'd0) begin
                    switch_armed <= 1'b0;
                    pattern_on   <= !pattern_on;
                end
            end

            case (tstate)
                T_OFF:
                    if (test_link) begin
                        announce_left <= 6'd32;
                        tstate        <= T_ANNOUNCE;
                    end

                T_ANNOUNCE:
                    if (!test_link) begin
                        tstate <= T_RESTART;
                    end else if (training) begin
                        announce_left <= 6'd32;
                    end else if (choose) begin
                        announce_left <= announce_left - 6'd1;
                        if (announce_left == 6'd1) begin
                            headers_left <= 2'd2;
                            tstate       <= T_DRAIN;
                        end
                    end

                T_DRAIN:
                    if (framer_first && headers_left != 2'd0) begin
                        headers_left <= headers_left - 2'd1;
                        if (headers_left == 2'd1) begin
                            switch_count <= 4'd7;
                            switch_armed <= 1'b1;
                            tstate       <= T_PATTERN;
                        end
                    end

                T_PATTERN:
                    if (!test_link && !switch_armed && pattern_on)
                        tstate <= T_RESTART;

                T_RESTART:
                    tstate <= T_RESUME;

                default:
                    // back to frames at the next frame's header
                    if (!pattern_on) begin
                        tstate <= T_OFF;
                    end else if (framer_first && !switch_armed) begin
                        switch_count <= 4'd7;
                        switch_armed <= 1'b1;
                    end
            endcase
        end

    always_ff @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n) begin
            pattern_state <= '0;
            pattern_word  <= '0;
        end else begin
            for (int l = 0; l < 8; l++) begin
                logic [6:0] from;
                logic [3:0] nibble;
                from   = pattern_on ? pattern_state[l] : 7'h7F;
                nibble = pattern_nibble(from, LANE_TAPS[7 * l +: 7]);
                pattern_word[4*l +: 4] <= nibble;
                pattern_state[l]       <= {from[2:0], nibble};
            end
        end

    assign word = pattern_on ? pattern_word : framer_word;

    // ========================================================================
    // Frame FIFO, core to link
    // ========================================================================

    logic                 w_full, w_ok;
    logic [FIFO_BITS:0]   w_level;
    logic                 running;

    link_frame_fifo #(.DEPTH_BITS(FIFO_BITS), .INDEX_WIDTH(22), .BLOCK_RAM(0)) fifo (
        .clk_w      (clk_core),
        .rst_w_n    (rst_core_n),
        .w_clear    (!running),
        .w_word_we  ({8{push && w_ok}}),
        .w_words    (push_words),
        .w_index_we (push && w_ok),
        .w_index    (push_index[21:0]),
        .w_commit   (push && w_ok),
        .w_full     (w_full),
        .w_level    (w_level),
        .clk_r      (clk_link),
        .rst_r_n    (rst_link_n),
        .r_clear    (!ack),
        .r_valid    (r_valid),
        .r_index    (r_index),
        .r_words    (r_words),
        .r_pop      (r_pop)
    );

    // ========================================================================
    // Core domain
    // ========================================================================

    logic ack_seen, training_seen, snap_ack_seen;

    cell_sync #(.WIDTH(3)) state_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     ({ack, training, snap_taken}),
        .q     ({ack_seen, training_seen, snap_ack_seen})
    );

    // ------------------------------------------------------------------------
    // PHY start and clock activity
    // ------------------------------------------------------------------------

    logic       rst_phy_n;
    logic       phy_start, phy_busy, phy_done, phy_needed;
    logic       activity_seen;
    logic [1:0] activity_edge;
    logic [5:0] quiet_cycles;
    logic       clock_active;

    cell_rstsync phy_reset_sync (
        .clk    (clk_core),
        .arst_n (rst_link_n_async),
        .rst_n  (rst_phy_n)
    );

    cell_sync activity_sync (
        .clk   (clk_core),
        .rst_n (rst_phy_n),
        .d     (activity_count[3]),
        .q     (activity_seen)
    );

    always_ff @(posedge clk_core or negedge rst_phy_n)
        if (!rst_phy_n) begin
            activity_edge <= '0;
            quiet_cycles  <= 6'(ACTIVITY_LIMIT);
        end else begin
            activity_edge <= {activity_edge[0], activity_seen};
            if (phy_busy || activity_edge[1] != activity_edge[0])
                quiet_cycles <= '0;
            else if (quiet_cycles != 6'(ACTIVITY_LIMIT))
                quiet_cycles <= quiet_cycles + 6'd1;
        end

    assign clock_active = (quiet_cycles != 6'(ACTIVITY_LIMIT));

    // The OUT edge clock comes from PLL B, so the sequence runs once after
    // the port reset, whose terms include the PLL lock.
    always_ff @(posedge clk_core or negedge rst_phy_n)
        if (!rst_phy_n)
            phy_needed <= 1'b1;
        else if (phy_start)
            phy_needed <= 1'b0;

    assign phy_start = phy_needed;

    link_phy_start phy_seq (
        .clk       (clk_core),
        .rst_n     (rst_phy_n),
        .start     (phy_start),
        .phy_stop  (phy_stop),
        .phy_reset (phy_reset),
        .busy      (phy_busy),
        .done      (phy_done)
    );

    // ------------------------------------------------------------------------
    // run handshake and pushes
    // ------------------------------------------------------------------------

    logic [2:0] hold_count;
    logic [1:0] ack_age;

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            running    <= 1'b0;
            hold_count <= '0;
            ack_age    <= '0;
        end else begin
            ack_age <= (running && ack_seen) ? ((ack_age == 2'd3) ? ack_age : ack_age + 2'd1) : 2'd0;
            if (!running) begin
                hold_count <= (hold_count == 3'd7) ? hold_count : hold_count + 3'd1;
                if (hold_count == 3'd7 && !ack_seen && phy_done && !test_hold)
                    running <= 1'b1;
            end else if ((ack_age != 2'd0 && !ack_seen) || test_hold) begin
                running    <= 1'b0;
                hold_count <= '0;
            end
        end

    assign run_req = running;
    assign w_ok    = running && ack_age == 2'd3 && !w_full;

    // ------------------------------------------------------------------------
    // held idle fields
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            snap_toggle <= 1'b0;
            snap_fields <= '0;
        end else if (snap_ack_seen == snap_toggle) begin
            snap_fields <= {partner_heard, partner_aligned, core_index,
                            group_fields[2], group_fields[1], group_fields[0]};
            snap_toggle <= !snap_toggle;
        end

    // ------------------------------------------------------------------------
    // status and counters
    // ------------------------------------------------------------------------

    logic training_was;

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            training_was <= 1'b0;
            burst_count  <= '0;
            drop_count   <= '0;
        end else begin
            training_was <= training_seen;
            if (training_seen && !training_was)
                burst_count <= burst_count + 16'd1;
            if (push && !w_ok)
                drop_count <= drop_count + 16'd1;
        end

    assign status_bits = {4'b0, clock_active, training_seen, running && ack_age == 2'd3,
                          partner_heard && partner_aligned};

    logic unused;
    assign unused = ^{w_level, framer_first, push_index[31:22]};

endmodule
