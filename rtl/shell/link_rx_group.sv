// ----------------------------------------------------------------------------
// link_rx_group.sv : receive group alignment, speed bridge and relock
// ----------------------------------------------------------------------------

module link_rx_group
    import link_pkg::*;
#(
    parameter int FIFO_BITS      = 4,
    parameter int ACTIVITY_LIMIT = 32,
    parameter int TIMEOUT_FRAMES = 64
) (
    // link domain
    input  logic                clk_link,
    input  logic                rst_link_n_async,
    input  logic [31:0]         raw_word,
    output logic [7:0]          delay_load_n,
    output logic [7:0]          delay_move,
    output logic [7:0]          delay_down,
    output logic                link_in_reset,

    // link test: lanes held as trained, scan taps written back
    input  logic                test_link,
    output logic [7:0]          lane_ok,
    output logic [7:0][6:0]     lane_tap,
    output logic                lanes_trained,
    output logic [7:0][5:0]     lane_offset,
    input  logic                tap_write,
    input  logic [2:0]          tap_write_lane,
    input  logic [6:0]          tap_write_value,

    // core domain
    input  logic                clk_core,
    input  logic                rst_core_n,
    output logic                phy_stop,
    output logic                phy_reset,
    input  logic                test_hold,

    input  logic [31:0]         want_index,
    input  logic                take,
    output logic                frame_valid,
    output logic [7:0][31:0]    frame_words,
    output logic                group_up,

    output logic [7:0]          idle_status,
    output logic [7:0]          idle_epoch,
    output logic [15:0]         idle_credit,
    output logic                partner_heard,
    output logic                partner_aligned,

    output logic [7:0]          status_bits,
    output logic [15:0]         retrain_count,
    output logic [15:0]         crc_error_count
);

    localparam int DEPTH = 1 << FIFO_BITS;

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

    // ------------------------------------------------------------------------
    // clock activity, counted in the core domain
    // ------------------------------------------------------------------------

    // Free running and never reset, so a port held in reset still shows its
    // clock as active.
    logic [3:0] activity_count = 4'd0;

    always_ff @(posedge clk_link)
        activity_count <= activity_count + 4'd1;

    // ------------------------------------------------------------------------
    // core requests
    // ------------------------------------------------------------------------

    logic       run_req, epoch_ready;
    logic [7:0] epoch;
    logic       run_seen, epoch_ready_seen;
    logic [7:0] epoch_seen;

    cell_sync #(.WIDTH(2)) run_sync (
        .clk   (clk_link),
        .rst_n (rst_link_n),
        .d     ({run_req, epoch_ready}),
        .q     ({run_seen, epoch_ready_seen})
    );

    cell_sync #(.WIDTH(8)) epoch_sync (
        .clk   (clk_link),
        .rst_n (rst_link_n),
        .d     (epoch),
        .q     (epoch_seen)
    );

    // ------------------------------------------------------------------------
    // bit and word alignment
    // ------------------------------------------------------------------------

    logic            bit_run, bit_done;
    logic            word_run, word_locked, word_failed;
    logic [31:0]     word;
    logic            word_first;

    link_rx_bitalign bitalign (
        .clk          (clk_link),
        .rst_n        (rst_link_n),
        .run          (bit_run),
        .raw_word     (raw_word),
        .delay_load_n (delay_load_n),
        .delay_move   (delay_move),
        .delay_down   (delay_down),
        .done            (bit_done),
        .lane_ok         (lane_ok),
        .lane_tap        (lane_tap),
        .tap_write       (tap_write),
        .tap_write_lane  (tap_write_lane),
        .tap_write_value (tap_write_value)
    );

    // every lane at its tap in lane_tap
    assign lanes_trained = bit_done;

    link_rx_align #(.TIMEOUT_FRAMES(TIMEOUT_FRAMES)) align (
        .clk        (clk_link),
        .rst_n      (rst_link_n),
        .run        (word_run),
        .raw_word   (raw_word),
        .word       (word),
        .word_first (word_first),
        .locked      (word_locked),
        .failed      (word_failed),
        .lane_offset (lane_offset)
    );

    // ------------------------------------------------------------------------
    // deframer
    // ------------------------------------------------------------------------

    logic [1:0]  payload_type, frame_type;
    logic [21:0] last_index, frame_index;
    logic [31:0] last_p0;
    logic        payload_valid;
    logic [2:0]  payload_slot;
    logic [31:0] payload_word;
    logic        frame_done, frame_training, frame_crc8_ok, frame_crc16_ok;
    logic [31:0] frame_p0;

    // one register between the aligner and the deframer, for placement
    logic [31:0] deframer_word;
    logic        deframer_first, deframer_enable;

    always_ff @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n) begin
            deframer_word   <= '0;
            deframer_first  <= 1'b0;
            deframer_enable <= 1'b0;
        end else begin
            deframer_word   <= word;
            deframer_first  <= word_first;
            deframer_enable <= word_locked;
        end

    link_deframer deframer (
        .clk            (clk_link),
        .rst_n          (rst_link_n),
        .enable         (deframer_enable),
        .word           (deframer_word),
        .word_first     (deframer_first),
        .last_index     (last_index),
        .last_p0        (last_p0),
        .payload_valid  (payload_valid),
        .payload_type   (payload_type),
        .payload_slot   (payload_slot),
        .payload_word   (payload_word),
        .frame_done     (frame_done),
        .frame_type     (frame_type),
        .frame_index    (frame_index),
        .frame_training (frame_training),
        .frame_crc8_ok  (frame_crc8_ok),
        .frame_crc16_ok (frame_crc16_ok),
        .frame_p0       (frame_p0)
    );

    // ------------------------------------------------------------------------
    // frame end: class and fields from the deframer's registered outputs
    // ------------------------------------------------------------------------


    logic [15:0] base;
    logic [15:0] sent_expected;
    logic [21:0] expect_index;
    logic        expect_valid;
    logic        index_ok, sent_ok, echo_ok;
    logic        frame_room;
    logic        w_full;
    logic        epoch_known;
    logic [7:0]  epoch_now;

    // The deframer shows the frame's header and P0 a clock ahead of
    // frame_done, so the compares against the expected index, sent count and
    // epoch are registered there and are ready with it.
    always_ff @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n) begin
            index_ok <= 1'b1;
            sent_ok  <= 1'b0;
            echo_ok  <= 1'b0;
        end else begin
            index_ok <= !expect_valid || last_index == expect_index;
            sent_ok  <= (last_p0[15:0] == sent_expected);
            echo_ok  <= epoch_known && last_p0[25] && last_p0[23:16] == epoch_now;
        end

    // Frame end events, registered a clock after frame_done: errors in any
    // state, errors that count only when up, the echo, and acceptance of a
    // data frame. The state takes them a clock later, still two clocks ahead
    // of the next frame's first payload word.
    logic end_crc_error, end_header_error, end_idle, end_data;

    assign end_crc_error    = !frame_training && (!frame_crc8_ok || (frame_type == TYPE_IDLE && !frame_crc16_ok));
    assign end_header_error = !frame_training && frame_crc8_ok && frame_type[1];
    assign end_idle         = !frame_training && frame_crc8_ok && frame_type == TYPE_IDLE && frame_crc16_ok;
    assign end_data         = !frame_training && frame_crc8_ok && frame_type == TYPE_DATA;

    logic        ev_valid, ev_bad, ev_crc, ev_up_error, ev_idle, ev_echo, ev_accept;
    logic [7:0]  ev_status;
    logic [15:0] ev_sent;
    logic [21:0] ev_index;

    always_ff @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n) begin
            ev_valid    <= 1'b0;
            ev_bad      <= 1'b0;
            ev_crc      <= 1'b0;
            ev_up_error <= 1'b0;
            ev_idle     <= 1'b0;
            ev_echo     <= 1'b0;
            ev_accept   <= 1'b0;
            ev_status   <= '0;
            ev_sent     <= '0;
            ev_index    <= '0;
        end else begin
            ev_valid    <= frame_done;
            ev_bad      <= end_crc_error || end_header_error;
            ev_crc      <= end_crc_error;
            // a data frame lost on the link shows in the sent count
            ev_up_error <= frame_training || (end_idle && (!echo_ok || !sent_ok)) ||
                           (end_data && !(frame_room && index_ok));
            ev_idle     <= end_idle;
            ev_echo     <= end_idle && echo_ok;
            ev_accept   <= end_data && frame_room && index_ok;
            ev_status   <= frame_p0[31:24];
            ev_sent     <= frame_p0[15:0];
            ev_index    <= frame_index;
        end

    // ------------------------------------------------------------------------
    // write side state
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {W_HOLD, W_HUNT, W_ALIGNED, W_UP, W_ERROR} wstate_t;

    wstate_t     wstate;
    logic        ack;
    logic        crc_cause;
    logic        far_valid;
    logic        far_aligned;
    logic [FIFO_BITS:0] w_level;
    logic        w_commit;
    logic [7:0]  w_word_we;

    always_ff @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n) begin
            wstate        <= W_HOLD;
            ack           <= 1'b0;
            crc_cause     <= 1'b0;
            epoch_known   <= 1'b0;
            epoch_now     <= '0;
            bit_run       <= 1'b0;
            word_run      <= 1'b0;
        end else if ((!run_seen || test_link) && wstate != W_HOLD) begin
            // A test takes the port at once, in the clock the delays pass to
            // the scan, so training never reloads a delay in the test.
            wstate    <= W_HOLD;
            ack       <= 1'b0;
            bit_run   <= 1'b0;
            word_run  <= 1'b0;
        end else begin
            case (wstate)
                W_HOLD:
                    if (run_seen && !test_link) begin
                        wstate       <= W_HUNT;
                        ack          <= 1'b1;
                        epoch_known  <= 1'b0;
                        bit_run      <= 1'b1;
                        word_run     <= 1'b0;
                    end

                W_HUNT: begin
                    // a failed scan or word search starts the scan again
                    bit_run <= 1'b1;
                    if (bit_done && !word_run) begin
                        if (lane_ok == 8'hFF)
                            word_run <= 1'b1;
                        else
                            bit_run <= 1'b0;
                    end
                    if (word_run && word_failed) begin
                        word_run <= 1'b0;
                        bit_run  <= 1'b0;
                    end
                    if (word_run && word_locked)
                        wstate <= W_ALIGNED;
                end

                W_ALIGNED: begin
                    // The core moves the epoch on once the group is aligned;
                    // echoes count only against that new epoch.
                    if (epoch_ready_seen && !epoch_known) begin
                        epoch_known <= 1'b1;
                        epoch_now   <= epoch_seen;
                    end
                    if (ev_valid) begin
                        if (ev_bad) begin
                            wstate    <= W_ERROR;
                            crc_cause <= ev_crc;
                        end else if (ev_echo) begin
                            // Data frames ahead of the echo never reach the
                            // FIFO; the far end's sent count on the echo
                            // frame returns their credit.
                            wstate <= W_UP;
                        end
                    end
                end

                W_UP:
                    if (ev_valid && (ev_bad || ev_up_error)) begin
                        wstate    <= W_ERROR;
                        crc_cause <= ev_crc;
                    end

                W_ERROR: begin
                    ack      <= 1'b0;
                    bit_run  <= 1'b0;
                    word_run <= 1'b0;
                end

                default: wstate <= W_HOLD;
            endcase
        end

    // the far end's status from every good idle frame while aligned
    always_ff @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n) begin
            far_valid   <= 1'b0;
            far_aligned <= 1'b0;
        end else if (!run_seen || wstate == W_HOLD) begin
            far_valid   <= 1'b0;
        end else if (ev_valid && ev_idle && (wstate == W_ALIGNED || wstate == W_UP)) begin
            far_valid   <= 1'b1;
            far_aligned <= ev_status[0];
        end

    // Room is judged when the first payload word arrives and can only grow
    // while the frame lasts. It is registered with this clock's commit
    // already counted, so it is never late.
    logic not_full, up_state;

    always_ff @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n) begin
            not_full   <= 1'b0;
            frame_room <= 1'b0;
        end else begin
            not_full <= !(w_level == (FIFO_BITS + 1)'(DEPTH) ||
                          (w_commit && w_level == (FIFO_BITS + 1)'(DEPTH - 1)));
            if (payload_valid && payload_slot == 3'd0)
                frame_room <= not_full;
        end

    assign up_state = (wstate == W_UP);

    always_comb
        for (int b = 0; b < 8; b++)
            w_word_we[b] = payload_valid && payload_slot == 3'(b) && up_state && payload_type == TYPE_DATA &&
                           ((b == 0) ? not_full : frame_room);

    // committed with the frame end event, a clock before the next frame's
    // first payload word is written
    assign w_commit = ev_valid && (wstate == W_UP) && ev_accept;

    // Counts behind the checks: the sent count taken on the echo frame, then
    // one more for every data frame accepted, and the index expected next.
    always_ff @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n) begin
            base          <= '0;
            sent_expected <= '0;
            expect_index  <= '0;
            expect_valid  <= 1'b0;
        end else if (wstate == W_HOLD) begin
            expect_valid <= 1'b0;
        end else if (ev_valid && wstate == W_ALIGNED && !ev_bad && ev_echo) begin
            base          <= ev_sent;
            sent_expected <= ev_sent;
        end else if (w_commit) begin
            sent_expected <= sent_expected + 16'd1;
            expect_index  <= ev_index + 22'd2;
            expect_valid  <= 1'b1;
        end

    // ========================================================================
    // Frame FIFO
    // ========================================================================

    logic                   r_clear, r_valid, r_pop;
    logic [21:0]            r_index;
    logic [7:0][31:0]       r_words;

    link_frame_fifo #(.DEPTH_BITS(FIFO_BITS), .INDEX_WIDTH(22)) fifo (
        .clk_w      (clk_link),
        .rst_w_n    (rst_link_n),
        .w_clear    (wstate == W_HOLD),
        .w_word_we  (w_word_we),
        .w_words    ({8{payload_word}}),
        .w_index_we (w_commit),
        .w_index    (ev_index),
        .w_commit   (w_commit),
        .w_full     (w_full),
        .w_level    (w_level),
        .clk_r      (clk_core),
        .rst_r_n    (rst_core_n),
        .r_clear    (r_clear),
        .r_valid    (r_valid),
        .r_index    (r_index),
        .r_words    (r_words),
        .r_pop      (r_pop)
    );

    // ========================================================================
    // Core domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // link state seen from the core
    // ------------------------------------------------------------------------

    logic aligned_link, up_link, hunting_link, reached_link;
    logic ack_seen, aligned_seen, up_seen, hunting_seen, crc_cause_seen, reached_seen;
    logic far_valid_seen, far_aligned_seen;

    // decoded into registers, so the synchronizers never see a glitch
    always_ff @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n) begin
            aligned_link <= 1'b0;
            up_link      <= 1'b0;
            hunting_link <= 1'b0;
            reached_link <= 1'b0;
        end else begin
            aligned_link <= (wstate == W_ALIGNED) || (wstate == W_UP);
            up_link      <= (wstate == W_UP);
            hunting_link <= (wstate == W_HUNT);
            reached_link <= (wstate == W_UP) || (reached_link && wstate != W_HOLD);
        end

    // reached_link stays set from UP until the port is held, so an up
    // period too short for up_ok still marks the epoch as echoed
    cell_sync #(.WIDTH(8)) state_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     ({ack, aligned_link, up_link, hunting_link, crc_cause, far_valid, far_aligned, reached_link}),
        .q     ({ack_seen, aligned_seen, up_seen, hunting_seen, crc_cause_seen, far_valid_seen, far_aligned_seen,
                 reached_seen})
    );

    // base is written with the step to UP and then held; the core uses it
    // only once up has been seen for three clocks
    logic [15:0] base_seen;

    cell_sync #(.WIDTH(16)) base_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (base),
        .q     (base_seen)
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

    // Bit 3 changes every eight link clocks, slower than the core clock
    // samples it.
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

    always_ff @(posedge clk_core or negedge rst_phy_n)
        if (!rst_phy_n)
            phy_needed <= 1'b1;
        else if (phy_start)
            phy_needed <= 1'b0;
        else if (!clock_active)
            phy_needed <= 1'b1;

    assign phy_start = phy_needed && clock_active && !phy_busy;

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
    // group control
    // ------------------------------------------------------------------------

    // The epoch and its echo flag are kept over a core reset, so a restarted
    // core never reuses an epoch the far end may hold.
    logic [7:0] epoch_count = 8'd0;
    logic       echoed      = 1'b1;

    logic        running;
    logic [2:0]  hold_count;
    logic [1:0]  ack_age;
    logic [1:0]  up_age;
    logic [1:0]  aligned_age;
    logic [15:0] popped;
    logic        ack_ok, up_ok, aligned_ok, down_event;

    assign epoch   = epoch_count;
    assign run_req = running;
    assign ack_ok  = running && ack_seen && ack_age == 2'd3;
    assign up_ok   = ack_ok && up_seen && up_age == 2'd3;

    assign aligned_ok = ack_ok && aligned_seen && aligned_age == 2'd3;
    assign down_event = running && ((ack_age != 2'd0 && !ack_seen) || !clock_active);

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            running     <= 1'b0;
            hold_count  <= '0;
            ack_age     <= '0;
            up_age      <= '0;
            aligned_age <= '0;
        end else begin
            ack_age     <= (running && ack_seen)     ? ((ack_age == 2'd3)     ? ack_age     : ack_age + 2'd1)     : 2'd0;
            up_age      <= (running && up_seen)      ? ((up_age == 2'd3)      ? up_age      : up_age + 2'd1)      : 2'd0;
            aligned_age <= (running && aligned_seen) ? ((aligned_age == 2'd3) ? aligned_age : aligned_age + 2'd1) : 2'd0;
            if (!running) begin
                hold_count <= (hold_count == 3'd7) ? hold_count : hold_count + 3'd1;
                if (hold_count == 3'd7 && !ack_seen && clock_active && phy_done && !test_hold)
                    running <= 1'b1;
            end else if (down_event || test_hold) begin
                running    <= 1'b0;
                hold_count <= '0;
            end
        end

    // Each alignment restarts the credit at 16. It also moves the epoch on,
    // but only if the far end echoed the current one, so its echo is always
    // this epoch or the one before. The epoch bits lead epoch_ready by a
    // clock, so the link side latches a settled value.
    logic epoch_moved;

    always_ff @(posedge clk_core)
        if (aligned_ok && !epoch_moved && !down_event && echoed) begin
            epoch_count <= epoch_count + 8'd1;
            echoed      <= 1'b0;
        end else if (running && reached_seen) begin
            echoed <= 1'b1;
        end

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            epoch_moved <= 1'b0;
            epoch_ready <= 1'b0;
        end else if (!running || down_event) begin
            epoch_moved <= 1'b0;
            epoch_ready <= 1'b0;
        end else begin
            if (aligned_ok)
                epoch_moved <= 1'b1;
            epoch_ready <= epoch_moved;
        end

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            retrain_count   <= '0;
            crc_error_count <= '0;
        end else if (down_event) begin
            retrain_count <= retrain_count + 16'd1;
            if (crc_cause_seen && !ack_seen)
                crc_error_count <= crc_error_count + 16'd1;
        end

    // ------------------------------------------------------------------------
    // read side: drop stale frames, take the head at its tick
    // ------------------------------------------------------------------------

    logic [21:0] index_diff;
    logic        head_old, head_now, take_hit;

    assign r_clear    = !running;
    assign index_diff = r_index - want_index[21:0];
    assign head_old   = r_valid && index_diff[21];
    assign head_now   = r_valid && index_diff == 22'd0;
    assign take_hit   = take && ack_ok && head_now;
    assign r_pop      = ack_ok && (head_old || take_hit);

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            frame_valid <= 1'b0;
            frame_words <= '0;
            popped      <= '0;
        end else begin
            frame_valid <= take_hit && up_ok;
            // only a matching head is copied, so a never-written FIFO entry
            // cannot reach the core
            if (take_hit)
                frame_words <= r_words;
            if (!running)
                popped <= '0;
            else if (r_pop)
                popped <= popped + 16'd1;
        end

    assign group_up = up_ok;

    // ------------------------------------------------------------------------
    // idle frame fields and status
    // ------------------------------------------------------------------------

    // Bit 0 drops only while the port hunts with its run acknowledged. A
    // port held in reset, waiting to restart or without its clock reports
    // aligned, so the far end's burst, which answers the fall, is never
    // spent while the port cannot receive it. running falls a clock after
    // test_hold rises, so bits 0 and 1 take test_hold directly: a frame
    // built in that clock must not show a test with the port hunting or up.
    logic hunt_ok;

    assign hunt_ok         = ack_ok && hunting_seen;
    assign idle_status     = {5'b0, test_hold, up_ok && !test_hold, !hunt_ok || test_hold};
    assign idle_epoch      = epoch_count;
    // no credit before the epoch of this alignment is out, nor while the
    // write side is held or in reset
    assign idle_credit     = (ack_ok && epoch_ready) ? 16'(DEPTH) + (up_ok ? base_seen : 16'd0) + popped : 16'd0;
    assign partner_heard   = aligned_ok && far_valid_seen;
    assign partner_aligned = far_aligned_seen;

    assign status_bits = {4'b0, clock_active, running && hunting_seen, up_ok, aligned_ok};

    logic unused;
    assign unused = ^{w_full, ev_status, last_p0, frame_p0, want_index[31:22]};

endmodule
