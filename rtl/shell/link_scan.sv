// ----------------------------------------------------------------------------
// link_scan.sv : eye scan of one receive lane over its delay taps
// ----------------------------------------------------------------------------

module link_scan #(
    parameter int SETTLE = 10
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test,
    input  logic            clear,

    input  logic            start,
    input  logic [2:0]      start_lane,
    input  logic [19:0]     start_dwell,
    input  logic [6:0]      start_tap,

    // lanes back to their taps after an interrupted training
    input  logic            restore,
    input  logic [7:0][6:0] restore_tap,
    output logic            restoring,
    output logic            restored,

    input  logic [7:0][2:0] lane_errors,

    output logic [7:0]      delay_load_n,
    output logic [7:0]      delay_move,
    output logic [7:0]      delay_down,

    output logic [7:0]      check_hold,
    output logic [7:0]      check_restart,
    output logic            tap_write,
    output logic [2:0]      tap_write_lane,
    output logic [6:0]      tap_write_value,

    output logic            running,
    output logic            valid,
    output logic            aborted,
    output logic [31:0]     result,

    input  logic            table_read,
    input  logic [6:0]      table_tap,
    output logic [15:0]     table_count
);

    typedef enum logic [3:0] {
        S_IDLE, S_LOAD, S_SETTLE, S_COUNT, S_STORE, S_RUNS, S_BEST, S_MOVE,
        S_CENTRE, S_RETURN, S_RETURN_MOVE, S_DONE,
        S_RESTORE_LOAD, S_RESTORE_STEP, S_RESTORE_MOVE, S_RESTORE_SETTLE
    } state_t;

    state_t      state;
    logic [2:0]  lane;
    logic [6:0]  tap;
    logic [6:0]  tap_before;
    logic [19:0] dwell;
    logic [19:0] dwell_left;
    logic [3:0]  settle_left;
    logic [2:0]  lane_error;
    logic [15:0] total;
    logic        total_full;
    logic [16:0] total_sum;
    logic        pass;

    logic [6:0]  run_start, best_start;
    logic [7:0]  run_length, best_length;
    logic [7:0]  runs;
    logic [6:0]  target;
    logic        best_cut, run_cut;

    // a run is cut when it touches tap 0 or tap 127
    assign run_cut = (run_start == 7'd0) || (tap == 7'd127);

    // SETTLE covers the input cell's latency, the checker's pipeline and the
    // seven bits of history a check needs, so no word of the tap before is
    // counted.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            lane_error <= '0;
        else
            lane_error <= lane_errors[lane];

    assign total_sum = {1'b0, total} + {14'd0, lane_error};

    // The total wraps with total_full set, and the table takes 0xFFFF then.
    always_ff @(posedge clk)
        if (state == S_SETTLE)
            total <= '0;
        else if (state == S_COUNT)
            total <= total_sum[15:0];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            total_full <= 1'b0;
        else if (state == S_SETTLE)
            total_full <= 1'b0;
        else if (state == S_COUNT && total_sum[16])
            total_full <= 1'b1;

    // ------------------------------------------------------------------------
    // tap steps, counts and passing runs
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state           <= S_IDLE;
            lane            <= '0;
            tap             <= '0;
            tap_before      <= '0;
            dwell           <= '0;
            dwell_left      <= '0;
            settle_left     <= '0;
            pass            <= 1'b0;
            run_start       <= '0;
            run_length      <= '0;
            best_start      <= '0;
            best_length     <= '0;
            best_cut        <= 1'b0;
            runs            <= '0;
            target          <= '0;
            delay_load_n    <= '1;
            delay_move      <= '0;
            delay_down      <= '0;
            check_hold      <= '0;
            check_restart   <= '0;
            tap_write       <= 1'b0;
            tap_write_lane  <= '0;
            tap_write_value <= '0;
            running         <= 1'b0;
            valid           <= 1'b0;
            aborted         <= 1'b0;
            result          <= '0;
            restoring       <= 1'b0;
            restored        <= 1'b0;
        end else if ((running || restoring) && !test) begin
            // leaving test mode ends the scan; training reloads every lane
            state         <= S_IDLE;
            delay_load_n  <= '1;
            delay_move    <= '0;
            check_hold    <= '0;
            check_restart <= '0;
            running       <= 1'b0;
            restoring     <= 1'b0;
            aborted       <= aborted || running;
        end else begin
            check_restart <= '0;
            tap_write     <= 1'b0;
            restored      <= 1'b0;
            if (clear) begin
                valid   <= 1'b0;
                aborted <= 1'b0;
                result  <= '0;
            end

            case (state)
                S_IDLE:
                    if (restore) begin
                        tap          <= '0;
                        restoring    <= 1'b1;
                        check_hold   <= '1;
                        delay_load_n <= '0;
                        delay_down   <= '0;
                        state        <= S_RESTORE_LOAD;
                    end else if (start) begin
                        lane                     <= start_lane;
                        dwell                    <= start_dwell;
                        tap_before               <= start_tap;
                        tap                      <= '0;
                        run_length               <= '0;
                        best_start               <= '0;
                        best_length              <= '0;
                        best_cut                 <= 1'b0;
                        runs                     <= '0;
                        running                  <= 1'b1;
                        valid                    <= 1'b0;
                        aborted                  <= 1'b0;
                        check_hold[start_lane]   <= 1'b1;
                        delay_load_n[start_lane] <= 1'b0;
                        delay_down               <= '0;
                        state                    <= S_LOAD;
                    end

                S_LOAD: begin
                    delay_load_n <= '1;
                    settle_left  <= 4'(SETTLE - 1);
                    state        <= S_SETTLE;
                end

                S_SETTLE: begin
                    settle_left <= settle_left - 4'd1;
                    dwell_left  <= dwell - 20'd1;
                    if (settle_left == 4'd0)
                        state <= S_COUNT;
                end

                S_COUNT: begin
                    dwell_left <= dwell_left - 20'd1;
                    if (dwell_left == 20'd0)
                        state <= S_STORE;
                end

                S_STORE: begin
                    pass  <= (total == 16'd0) && !total_full;
                    state <= S_RUNS;
                end

                S_RUNS: begin
                    if (pass) begin
                        run_length <= run_length + 8'd1;
                        if (run_length == 8'd0) begin
                            run_start <= tap;
                            runs      <= (runs == 8'hFF) ? runs : runs + 8'd1;
                        end
                    end else begin
                        run_length <= '0;
                    end
                    state <= S_BEST;
                end

                // A run of equal length displaces only a cut one, and only
                // while it is uncut itself, so the earlier run wins any
                // other tie.
                S_BEST: begin
                    if (run_length > best_length ||
                        (run_length == best_length && run_length != 8'd0 && best_cut && !run_cut)) begin
                        best_start  <= run_start;
                        best_length <= run_length;
                        best_cut    <= run_cut;
                    end
                    if (tap == 7'd127) begin
                        state <= S_CENTRE;
                    end else begin
                        delay_move[lane] <= 1'b1;
                        state            <= S_MOVE;
                    end
                end

                S_MOVE: begin
                    delay_move  <= '0;
                    tap         <= tap + 7'd1;
                    settle_left <= 4'(SETTLE - 1);
                    state       <= S_SETTLE;
                end

                S_CENTRE: begin
                    target <= (best_length != 8'd0) ? best_start + 7'((best_length - 8'd1) >> 1) : tap_before;
                    result <= {runs,
                               best_cut, (best_length != 8'd0) ? best_start + 7'((best_length - 8'd1) >> 1) : 7'd0,
                               best_length,
                               1'b0, best_start};
                    delay_down[lane] <= 1'b1;
                    state            <= S_RETURN;
                end

                // one tap down per two clocks, from tap 127 to the target
                S_RETURN:
                    if (tap == target) begin
                        state <= S_DONE;
                    end else begin
                        delay_move[lane] <= 1'b1;
                        state            <= S_RETURN_MOVE;
                    end

                S_RETURN_MOVE: begin
                    delay_move <= '0;
                    tap        <= tap - 7'd1;
                    state      <= S_RETURN;
                end

                S_DONE: begin
                    delay_down          <= '0;
                    check_hold          <= '0;
                    check_restart[lane] <= 1'b1;
                    tap_write           <= 1'b1;
                    tap_write_lane      <= lane;
                    tap_write_value     <= target;
                    running             <= 1'b0;
                    valid               <= 1'b1;
                    state               <= S_IDLE;
                end

                // every lane from tap 0 up to its tap, a tap per two clocks
                S_RESTORE_LOAD: begin
                    delay_load_n <= '1;
                    state        <= S_RESTORE_STEP;
                end

                S_RESTORE_STEP: begin
                    for (int l = 0; l < 8; l++)
                        delay_move[l] <= (tap < restore_tap[l]);
                    settle_left <= 4'(SETTLE - 1);
                    state       <= S_RESTORE_MOVE;
                end

                S_RESTORE_MOVE: begin
                    delay_move <= '0;
                    tap        <= tap + 7'd1;
                    if (delay_move == 8'd0)
                        state <= S_RESTORE_SETTLE;
                    else
                        state <= S_RESTORE_STEP;
                end

                S_RESTORE_SETTLE: begin
                    settle_left <= settle_left - 4'd1;
                    if (settle_left == 4'd0) begin
                        check_hold <= '0;
                        restoring  <= 1'b0;
                        restored   <= 1'b1;
                        state      <= S_IDLE;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end

    // ------------------------------------------------------------------------
    // count of every tap
    // ------------------------------------------------------------------------

    // The table is read only while no scan runs, so its ports never meet
    // on an address, and its EBR output goes to a flop with no logic
    // between, because the EBR's clock to output takes most of a period.
    (* no_rw_check, ram_style = "block" *)
    logic [15:0] counts [128];

    always_ff @(posedge clk)
        if (state == S_STORE)
            counts[tap] <= total | {16{total_full}};

    always_ff @(posedge clk)
        if (table_read)
            table_count <= counts[table_tap];

endmodule
