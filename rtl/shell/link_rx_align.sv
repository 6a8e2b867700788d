// ----------------------------------------------------------------------------
// link_rx_align.sv : bit slip, frame phase and lane deskew
// ----------------------------------------------------------------------------

module link_rx_align #(
    parameter int CONFIRM        = 4,
    parameter int VERIFY_FRAMES  = 2,
    parameter int TIMEOUT_FRAMES = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic [31:0] raw_word,

    output logic [31:0] word,
    output logic        word_first,
    output logic        locked,
    output logic        failed,
    output logic [7:0][5:0] lane_offset
);

    // Each lane looks for the training nibble 1100 at its four bit offsets.
    // The offset and the frame phase (clock modulo 9) at which it recurs
    // CONFIRM times give the lane's bit slip and frame phase. The lanes are
    // then delayed by 0 to 8 clocks so that their word 0 coincide, choosing
    // the common phase that needs the smallest delay, and VERIFY_FRAMES
    // whole training frames must decode before the group counts as locked.

    typedef enum logic [1:0] {S_SEARCH, S_DESKEW, S_VERIFY, S_LOCKED} state_t;

    state_t      state;
    logic [3:0]  phase;
    logic [31:0] prev_word;
    logic [3:0]  history [8][9];

    logic [7:0][1:0] lane_slip;
    logic [7:0][3:0] lane_phase;
    logic [7:0][2:0] lane_hits;
    logic [7:0]      lane_found;
    logic [7:0][3:0] lane_delay;

    logic [3:0]  frame_phase;
    logic [3:0]  candidate;
    logic [3:0]  best_phase, best_span;
    logic [3:0]  verify_count;
    logic [3:0]  verify_position;
    logic        verify_good;
    logic [7:0]  timeout;

    // bits by which alignment holds each lane back: four a clock of deskew
    // and 3 - slip within the word
    always_comb
        for (int l = 0; l < 8; l++)
            lane_offset[l] = 6'({lane_delay[l], 2'b00}) + 6'(2'd3 - lane_slip[l]);

    function automatic logic [3:0] mod9_diff(input logic [3:0] a, input logic [3:0] b);
        return (a >= b) ? a - b : a + 4'd9 - b;
    endfunction

    // ------------------------------------------------------------------------
    // frame phase counter and slip window
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            phase     <= '0;
            prev_word <= '0;
        end else begin
            phase     <= (phase == 4'd8) ? 4'd0 : phase + 4'd1;
            prev_word <= raw_word;
        end

    logic [7:0][3:0] slip_nibble;
    logic [7:0]      match_any;
    logic [7:0][1:0] match_slip;

    always_comb
        for (int l = 0; l < 8; l++) begin
            logic [7:0] window;
            window         = {prev_word[4*l +: 4], raw_word[4*l +: 4]};
            slip_nibble[l] = window[7 - lane_slip[l] -: 4];
            match_any[l]   = 1'b0;
            match_slip[l]  = 2'd0;
            for (int s = 3; s >= 0; s--)
                if (window[7 - s -: 4] == 4'b1100) begin
                    match_any[l]  = 1'b1;
                    match_slip[l] = 2'(s);
                end
        end

    // every lane found, a clock after the last one
    logic all_found;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            all_found <= 1'b0;
        else
            all_found <= (lane_found == 8'hFF) && (state == S_SEARCH) && run;

    // The search works on the matches a clock later, with the phase they
    // were found at and their compare against the lane's phase and slip
    // made in the same clock. A lane seeded in the previous clock has a stale
    // compare and treats a match as a new seed; training shows each lane's
    // 1100 once per frame, so that never happens on a clean stream.
    logic [7:0]      match_any_q;
    logic [7:0][1:0] match_slip_q;
    logic [3:0]      match_phase;
    logic [7:0]      match_same, phase_same, lane_seeded;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            match_any_q  <= '0;
            match_slip_q <= '0;
            match_phase  <= '0;
            match_same   <= '0;
            phase_same   <= '0;
        end else begin
            match_any_q  <= match_any;
            match_slip_q <= match_slip;
            match_phase  <= phase;
            for (int l = 0; l < 8; l++) begin
                phase_same[l] <= (phase == lane_phase[l]);
                match_same[l] <= (phase == lane_phase[l]) && (match_slip[l] == lane_slip[l]);
            end
        end

    // Hits and found flags live only in the search; leaving it clears them.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            lane_slip   <= '0;
            lane_phase  <= '0;
            lane_hits   <= '0;
            lane_found  <= '0;
            lane_seeded <= '0;
        end else if (!run || state != S_SEARCH) begin
            lane_hits   <= '0;
            lane_found  <= '0;
            lane_seeded <= '0;
        end else begin
            for (int l = 0; l < 8; l++) begin
                lane_seeded[l] <= 1'b0;
                if (!lane_found[l]) begin
                    if (match_any_q[l]) begin
                        if (lane_hits[l] != 3'd0 && match_same[l] && !lane_seeded[l]) begin
                            lane_hits[l] <= lane_hits[l] + 3'd1;
                            if (lane_hits[l] == 3'(CONFIRM - 1))
                                lane_found[l] <= 1'b1;
                        end else begin
                            lane_phase[l]  <= match_phase;
                            lane_slip[l]   <= match_slip_q[l];
                            lane_hits[l]   <= 3'd1;
                            lane_seeded[l] <= 1'b1;
                        end
                    end else if (phase_same[l] && !lane_seeded[l]) begin
                        lane_hits[l] <= 3'd0;
                    end
                end
            end
        end

    // ------------------------------------------------------------------------
    // deskew delay lines
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int l = 0; l < 8; l++) begin
            history[l][0] <= slip_nibble[l];
            for (int k = 1; k < 9; k++)
                history[l][k] <= history[l][k - 1];
        end
    end

    // A nibble matched at phase p is in history[l][d] when the counter reads
    // p + 1 + d, so word 0 of the deskewed group is selected at frame_phase.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            word       <= '0;
            word_first <= 1'b0;
        end else begin
            for (int l = 0; l < 8; l++)
                word[4*l +: 4] <= history[l][lane_delay[l]];
            word_first <= (state == S_VERIFY || state == S_LOCKED) && (phase == frame_phase);
        end

    logic first_q, header_q, payload_q;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            first_q   <= 1'b0;
            header_q  <= 1'b0;
            payload_q <= 1'b0;
        end else begin
            first_q   <= word_first;
            header_q  <= (word == 32'hCCCC_CCCC);
            payload_q <= (word == 32'hAAAA_AAAA);
        end

    // The deskew search runs one lane per clock through four stages (select,
    // subtract, largest, best): for each candidate phase of word 0 the
    // largest delay any lane would need, then, once the best candidate has
    // settled, the delays for it. It takes under 90 clocks, ten frames,
    // inside the training burst.
    logic       issuing, deskew_set;
    logic [2:0] deskew_lane;
    logic [1:0] drain;
    logic [3:0] span;

    logic       a_valid, a_first, a_last, a_set;
    logic [2:0] a_lane;
    logic [3:0] a_candidate, need_from, need_phase;

    logic       b_valid, b_first, b_last, b_set;
    logic [2:0] b_lane;
    logic [3:0] b_candidate, lane_need;

    logic       c_done, c_set_done;
    logic [3:0] c_candidate;

    // ------------------------------------------------------------------------
    // search, deskew, verify
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state           <= S_SEARCH;
            lane_delay      <= '0;
            frame_phase     <= '0;
            candidate       <= '0;
            span            <= '0;
            issuing         <= 1'b0;
            deskew_set      <= 1'b0;
            deskew_lane     <= '0;
            drain           <= '0;
            a_valid         <= 1'b0;
            a_first         <= 1'b0;
            a_last          <= 1'b0;
            a_set           <= 1'b0;
            a_lane          <= '0;
            a_candidate     <= '0;
            need_from       <= '0;
            need_phase      <= '0;
            b_valid         <= 1'b0;
            b_first         <= 1'b0;
            b_last          <= 1'b0;
            b_set           <= 1'b0;
            b_lane          <= '0;
            b_candidate     <= '0;
            lane_need       <= '0;
            c_done          <= 1'b0;
            c_set_done      <= 1'b0;
            c_candidate     <= '0;
            best_phase      <= '0;
            best_span       <= '0;
            verify_count    <= '0;
            verify_position <= '0;
            verify_good     <= 1'b0;
            timeout         <= '0;
            locked          <= 1'b0;
            failed          <= 1'b0;
        end else if (!run) begin
            state      <= S_SEARCH;
            timeout    <= '0;
            locked     <= 1'b0;
            failed     <= 1'b0;
            issuing    <= 1'b0;
            a_valid    <= 1'b0;
            b_valid    <= 1'b0;
            c_done     <= 1'b0;
            c_set_done <= 1'b0;
        end else begin
            if (phase == 4'd0 && state != S_LOCKED && !failed) begin
                timeout <= timeout + 8'd1;
                if (timeout == 8'(TIMEOUT_FRAMES))
                    failed <= 1'b1;
            end

            case (state)
                S_SEARCH: begin
                    if (all_found) begin
                        state       <= S_DESKEW;
                        candidate   <= 4'd0;
                        best_span   <= 4'd15;
                        issuing     <= 1'b1;
                        deskew_set  <= 1'b0;
                        deskew_lane <= 3'd0;
                        drain       <= 2'd0;
                    end
                end

                S_DESKEW: begin
                    // select
                    a_valid     <= issuing;
                    a_first     <= (deskew_lane == 3'd0);
                    a_last      <= (deskew_lane == 3'd7);
                    a_set       <= deskew_set;
                    a_lane      <= deskew_lane;
                    a_candidate <= candidate;
                    need_from   <= deskew_set ? best_phase : candidate;
                    need_phase  <= lane_phase[deskew_lane];
                    if (issuing) begin
                        deskew_lane <= deskew_lane + 3'd1;
                        if (deskew_lane == 3'd7) begin
                            candidate <= candidate + 4'd1;
                            if (deskew_set || candidate == 4'd8) begin
                                issuing <= 1'b0;
                                drain   <= 2'd0;
                            end
                        end
                    end else if (!deskew_set) begin
                        // the last candidate reaches best_phase three
                        // clocks after its last lane was selected
                        drain <= drain + 2'd1;
                        if (drain == 2'd3) begin
                            deskew_set <= 1'b1;
                            issuing    <= 1'b1;
                        end
                    end

                    // subtract
                    b_valid     <= a_valid;
                    b_first     <= a_first;
                    b_last      <= a_last;
                    b_set       <= a_set;
                    b_lane      <= a_lane;
                    b_candidate <= a_candidate;
                    lane_need   <= mod9_diff(need_from, need_phase);

                    // largest delay of this candidate, or the lane's delay
                    c_done      <= b_valid && !b_set && b_last;
                    c_set_done  <= b_valid && b_set && b_last;
                    c_candidate <= b_candidate;
                    if (b_valid && b_set)
                        lane_delay[b_lane] <= lane_need;
                    else if (b_valid)
                        span <= (b_first || lane_need > span) ? lane_need : span;

                    // best candidate: the first with the smallest delay
                    if (c_done && span < best_span) begin
                        best_span  <= span;
                        best_phase <= c_candidate;
                    end

                    if (c_set_done) begin
                        frame_phase     <= (best_phase == 4'd8) ? 4'd0 : best_phase + 4'd1;
                        verify_count    <= '0;
                        verify_position <= '0;
                        c_set_done      <= 1'b0;
                        state           <= S_VERIFY;
                    end
                end

                S_VERIFY: begin
                    // whole training frames on the deskewed word, judged a
                    // clock after it
                    if (first_q) begin
                        verify_position <= 4'd1;
                        verify_good     <= header_q;
                    end else if (verify_position != 4'd0) begin
                        verify_position <= (verify_position == 4'd8) ? 4'd0 : verify_position + 4'd1;
                        verify_good     <= verify_good && payload_q;
                        if (verify_position == 4'd8) begin
                            if (verify_good && payload_q) begin
                                verify_count <= verify_count + 4'd1;
                                if (verify_count + 4'd1 == 4'(VERIFY_FRAMES)) begin
                                    state  <= S_LOCKED;
                                    locked <= 1'b1;
                                end
                            end else begin
                                state <= S_SEARCH;
                            end
                        end
                    end
                end

                S_LOCKED: ;

                default: state <= S_SEARCH;
            endcase
        end

endmodule
