// ----------------------------------------------------------------------------
// link_rx_bitalign.sv : per-lane input delay scan on training frames
// ----------------------------------------------------------------------------

module link_rx_bitalign #(
    parameter int SETTLE   = 4,
    parameter int WINDOW   = 4,
    parameter int HALF_EYE = 36,
    parameter int MIN_RUN  = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic [31:0] raw_word,

    output logic [7:0]  delay_load_n,
    output logic [7:0]  delay_move,
    output logic [7:0]  delay_down,

    output logic        done,
    output logic [7:0]  lane_ok,
    output logic [7:0][6:0] lane_tap,

    // a scan's final tap, written while the port is held
    input  logic        tap_write,
    input  logic [2:0]  tap_write_lane,
    input  logic [6:0]  tap_write_value
);

    // The scan waits for training, then sweeps the delay of every lane over
    // all 128 taps together. At each tap a lane is classed by the training
    // payload it samples: 1010 at an even bit offset, 0101 at an odd one,
    // anything mixed near a data edge. Each lane returns to the middle of
    // its longest clean run. A run cut by either end of the sweep is centred
    // half an eye (HALF_EYE taps of 25 ps) from its inner edge.
    //
    // The run bookkeeping takes one lane per clock in three stages (read,
    // compare, write) while the next tap settles and is observed, which the
    // ten clocks of a tap step allow.

    typedef enum logic [3:0] {
        S_IDLE, S_LOAD, S_DETECT, S_SETTLE, S_OBSERVE, S_STEP, S_MOVE,
        S_FINISH, S_CENTRE, S_RETURN, S_DONE
    } state_t;

    localparam logic [1:0] CLASS_NONE = 2'd0;
    localparam logic [1:0] CLASS_EVEN = 2'd1;
    localparam logic [1:0] CLASS_ODD  = 2'd2;

    state_t     state;
    logic [6:0] tap;
    logic [3:0] count;
    logic [1:0] step;

    // ------------------------------------------------------------------------
    // lane patterns in the current word
    // ------------------------------------------------------------------------

    logic [7:0] lane_even, lane_odd;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            lane_even <= '0;
            lane_odd  <= '0;
        end else
            for (int l = 0; l < 8; l++) begin
                lane_even[l] <= (raw_word[4*l +: 4] == 4'b1010);
                lane_odd[l]  <= (raw_word[4*l +: 4] == 4'b0101);
            end

    // ------------------------------------------------------------------------
    // training detection: most lanes show the payload pattern in at least
    // six words of nine, in two frames running
    // ------------------------------------------------------------------------

    // five or more lanes of eight, as a table so that it maps to plain LUTs
    function automatic logic [255:0] five_of_eight();
        int total;
        for (int v = 0; v < 256; v++) begin
            total = 0;
            for (int i = 0; i < 8; i++)
                total += (v >> i) & 1;
            five_of_eight[v] = (total >= 5);
        end
    endfunction

    localparam logic [255:0] FIVE_OF_EIGHT = five_of_eight();

    logic [7:0][3:0] pattern_count;
    logic [7:0]      lane_trained;
    logic            enough_lanes;
    logic [1:0]      detect_hits;

    // both taken a clock apart after the window closes, and judged at its
    // second clock
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            lane_trained <= '0;
            enough_lanes <= 1'b0;
        end else begin
            for (int l = 0; l < 8; l++)
                lane_trained[l] <= (pattern_count[l] >= 4'd6);
            enough_lanes <= FIVE_OF_EIGHT[lane_trained];
        end


    // ------------------------------------------------------------------------
    // per-lane classes at the observed tap
    // ------------------------------------------------------------------------

    logic [7:0]      seen_even, seen_odd;
    logic [7:0][1:0] class_q;
    logic [6:0]      class_tap;

    // ------------------------------------------------------------------------
    // run bookkeeping
    // ------------------------------------------------------------------------

    logic [7:0][1:0] run_class;
    logic [7:0][6:0] run_start;
    logic [7:0][7:0] run_length;
    logic [7:0][6:0] best_start;
    logic [7:0][7:0] best_length;

    logic       engine_busy;
    logic [2:0] lane;

    // read stage
    logic       read_valid;
    logic [2:0] read_lane;
    logic [1:0] read_class, read_prev;
    logic [7:0] read_length, read_best;
    logic [6:0] read_start, read_tap;

    // compare stage
    logic [7:0] write_select;
    logic [1:0] write_class;
    logic       write_keep, write_best;
    logic [7:0] write_length;
    logic [6:0] write_start;
    logic       clear_runs;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_valid   <= 1'b0;
            read_lane    <= '0;
            read_class   <= '0;
            read_prev    <= '0;
            read_length  <= '0;
            read_best    <= '0;
            read_start   <= '0;
            read_tap     <= '0;
            write_select <= '0;
            write_class  <= '0;
            write_keep   <= 1'b0;
            write_best   <= 1'b0;
            write_length <= '0;
            write_start  <= '0;
            clear_runs   <= 1'b0;
        end else begin
            read_valid  <= engine_busy;
            read_lane   <= lane;
            read_class  <= class_q[lane];
            read_prev   <= run_class[lane];
            read_length <= run_length[lane];
            read_best   <= best_length[lane];
            read_start  <= run_start[lane];
            read_tap    <= class_tap;

            write_select <= read_valid ? 8'(1) << read_lane : 8'd0;
            write_class  <= read_class;
            write_keep   <= (read_class != CLASS_NONE);
            if (read_class != CLASS_NONE && read_class == read_prev && read_length != 8'd0) begin
                write_length <= read_length + 8'd1;
                write_start  <= read_start;
                write_best   <= (read_length >= read_best);
            end else begin
                write_length <= 8'd1;
                write_start  <= read_tap;
                write_best   <= (read_class != CLASS_NONE) && (read_best == 8'd0);
            end

            // the engine is idle for a whole frame after the load
            clear_runs <= (state == S_LOAD);
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            run_class   <= '0;
            run_start   <= '0;
            run_length  <= '0;
            best_start  <= '0;
            best_length <= '0;
        end else if (clear_runs) begin
            run_class   <= '0;
            run_length  <= '0;
            best_length <= '0;
        end else begin
            for (int l = 0; l < 8; l++)
                if (write_select[l]) begin
                    run_class[l]  <= write_class;
                    run_length[l] <= write_keep ? write_length : 8'd0;
                    if (write_keep)
                        run_start[l] <= write_start;
                    if (write_best) begin
                        best_start[l]  <= write_start;
                        best_length[l] <= write_length;
                    end
                end
        end

    // ------------------------------------------------------------------------
    // centre of the best run: select, find its end, form the candidates,
    // choose
    // ------------------------------------------------------------------------

    logic [6:0] centre_start;
    logic [7:0] centre_length, centre_last;
    logic       centre_left, centre_right;
    logic [6:0] centre_inner, centre_outer, centre_middle;

    // ------------------------------------------------------------------------
    // return to the centre
    // ------------------------------------------------------------------------

    logic [7:0] lanes_above;

    // ------------------------------------------------------------------------
    // sweep
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state         <= S_IDLE;
            tap           <= '0;
            count         <= '0;
            step          <= '0;
            seen_even     <= '0;
            seen_odd      <= '0;
            class_q       <= '0;
            class_tap     <= '0;
            pattern_count <= '0;
            detect_hits   <= '0;
            engine_busy   <= 1'b0;
            lane          <= '0;
            centre_start  <= '0;
            centre_length <= '0;
            centre_last   <= '0;
            centre_left   <= 1'b0;
            centre_right  <= 1'b0;
            centre_inner  <= '0;
            centre_outer  <= '0;
            centre_middle <= '0;
            lanes_above   <= '0;
            delay_load_n  <= '0;
            delay_move    <= '0;
            delay_down    <= '0;
            done          <= 1'b0;
            lane_ok       <= '0;
            lane_tap      <= '0;
        end else if (!run) begin
            state        <= S_IDLE;
            delay_load_n <= '0;
            delay_move   <= '0;
            engine_busy  <= 1'b0;
            done         <= 1'b0;
            if (tap_write)
                lane_tap[tap_write_lane] <= tap_write_value;
        end else begin
            if (engine_busy) begin
                lane        <= lane + 3'd1;
                engine_busy <= (lane != 3'd7);
            end

            case (state)
                S_IDLE: begin
                    state        <= S_LOAD;
                    delay_load_n <= '0;
                end

                S_LOAD: begin
                    delay_load_n  <= '1;
                    delay_down    <= '0;
                    delay_move    <= '0;
                    tap           <= '0;
                    done          <= 1'b0;
                    count         <= '0;
                    pattern_count <= '0;
                    detect_hits   <= '0;
                    state         <= S_DETECT;
                end

                S_DETECT: begin
                    count <= (count == 4'd8) ? 4'd0 : count + 4'd1;
                    for (int l = 0; l < 8; l++)
                        pattern_count[l] <= (count == 4'd8) ? 4'd0 :
                                            pattern_count[l] + 4'(lane_even[l] || lane_odd[l]);
                    if (count == 4'd1) begin
                        if (enough_lanes) begin
                            detect_hits <= detect_hits + 2'd1;
                            if (detect_hits == 2'd1) begin
                                state <= S_SETTLE;
                                count <= '0;
                            end
                        end else begin
                            detect_hits <= '0;
                        end
                    end
                end

                S_SETTLE: begin
                    count     <= count + 4'd1;
                    seen_even <= '0;
                    seen_odd  <= '0;
                    if (count == 4'(SETTLE - 1)) begin
                        count <= '0;
                        state <= S_OBSERVE;
                    end
                end

                S_OBSERVE: begin
                    count     <= count + 4'd1;
                    seen_even <= seen_even | lane_even;
                    seen_odd  <= seen_odd | lane_odd;
                    if (count == 4'(WINDOW - 1)) begin
                        count <= '0;
                        state <= S_STEP;
                    end
                end

                S_STEP: begin
                    for (int l = 0; l < 8; l++)
                        class_q[l] <= (seen_even[l] && !seen_odd[l]) ? CLASS_EVEN :
                                      (seen_odd[l] && !seen_even[l]) ? CLASS_ODD : CLASS_NONE;
                    class_tap   <= tap;
                    engine_busy <= 1'b1;
                    lane        <= '0;
                    if (tap == 7'd127) begin
                        state <= S_FINISH;
                    end else begin
                        delay_move <= '1;
                        state      <= S_MOVE;
                    end
                end

                S_MOVE: begin
                    delay_move <= '0;
                    tap        <= tap + 7'd1;
                    state      <= S_SETTLE;
                end

                S_FINISH:
                    if (!engine_busy && !read_valid && write_select == 8'd0) begin
                        lane  <= '0;
                        step  <= '0;
                        state <= S_CENTRE;
                    end

                S_CENTRE: begin
                    step <= step + 2'd1;
                    case (step)
                        2'd0: begin
                            centre_start  <= best_start[lane];
                            centre_length <= best_length[lane];
                        end
                        2'd1:
                            centre_last <= {1'b0, centre_start} + centre_length - 8'd1;
                        2'd2: begin
                            centre_left   <= (centre_start == 7'd0) && (centre_last != 8'd127);
                            centre_right  <= (centre_last == 8'd127) && (centre_start != 7'd0);
                            centre_inner  <= (centre_last >= 8'(HALF_EYE)) ? 7'(centre_last - 8'(HALF_EYE)) : 7'd0;
                            centre_outer  <= ({1'b0, centre_start} + 8'(HALF_EYE) <= 8'd127) ?
                                             7'(centre_start + 7'(HALF_EYE)) : 7'd127;
                            centre_middle <= 7'(({1'b0, centre_start} + centre_last) >> 1);
                        end
                        default: begin
                            lane_tap[lane] <= centre_left  ? centre_inner :
                                              centre_right ? centre_outer : centre_middle;
                            lane_ok[lane]  <= (centre_length >= 8'(MIN_RUN)) && (centre_length != 8'd128);
                            lane           <= lane + 3'd1;
                            if (lane == 3'd7) begin
                                delay_down <= '1;
                                state      <= S_RETURN;
                            end
                        end
                    endcase
                end

                S_RETURN: begin
                    // one tap down per three clocks for every lane above its
                    // centre: compare, move, release
                    step <= (step == 2'd2) ? 2'd0 : step + 2'd1;
                    case (step)
                        2'd0:
                            for (int l = 0; l < 8; l++)
                                lanes_above[l] <= (tap > lane_tap[l]);
                        2'd1: begin
                            delay_move <= lanes_above;
                            if (lanes_above == 8'd0)
                                state <= S_DONE;
                        end
                        default: begin
                            delay_move <= '0;
                            tap        <= tap - 7'd1;
                        end
                    endcase
                end

                S_DONE: begin
                    delay_move <= '0;
                    done       <= 1'b1;
                end

                default: state <= S_IDLE;
            endcase
        end

endmodule
