// ----------------------------------------------------------------------------
// link_rx_test.sv : lane checkers, eye scan and register answers of a group
// ----------------------------------------------------------------------------

module link_rx_test #(
    parameter int SETTLE = 10
) (
    input  logic            clk_link,
    input  logic            rst_link_n_async,
    input  logic [31:0]     raw_word,

    // delay lines: training's controls in, the PHY's out
    input  logic [7:0]      bit_load_n,
    input  logic [7:0]      bit_move,
    input  logic [7:0]      bit_down,
    output logic [7:0]      delay_load_n,
    output logic [7:0]      delay_move,
    output logic [7:0]      delay_down,

    input  logic [7:0][6:0] lane_tap,
    input  logic            lanes_trained,
    input  logic [7:0]      lane_ok,
    input  logic [7:0][5:0] lane_offset,
    output logic            tap_write,
    output logic [2:0]      tap_write_lane,
    output logic [6:0]      tap_write_value,
    output logic            test_link,

    // core domain requests, held until answered
    input  logic            test_core,
    input  logic            req_toggle,
    input  logic [29:0]     req_fields,
    input  logic            clear_toggle,

    // link domain answers and status
    output logic            ans_toggle,
    output logic            ans_ok,
    output logic [31:0]     ans_data,
    output logic [3:0]      status
);

    localparam logic [2:0] OP_LANE   = 3'd0;
    localparam logic [2:0] OP_ALIGN  = 3'd1;
    localparam logic [2:0] OP_RESULT = 3'd2;
    localparam logic [2:0] OP_TABLE  = 3'd3;
    localparam logic [2:0] OP_START  = 3'd4;

    logic rst_n;

    cell_rstsync reset_sync (
        .clk    (clk_link),
        .arst_n (rst_link_n_async),
        .rst_n  (rst_n)
    );

    // ------------------------------------------------------------------------
    // core requests
    // ------------------------------------------------------------------------

    logic req_seen, clear_seen;

    cell_sync #(.WIDTH(3)) ctrl_sync (
        .clk   (clk_link),
        .rst_n (rst_n),
        .d     ({test_core, req_toggle, clear_toggle}),
        .q     ({test_link, req_seen, clear_seen})
    );

    // clear_lanes is high in reset, for the checkers' synchronous clears
    logic test_was, clear_taken, entry, clear_lanes;

    always_ff @(posedge clk_link or negedge rst_n)
        if (!rst_n) begin
            test_was    <= 1'b0;
            clear_taken <= 1'b0;
            entry       <= 1'b0;
            clear_lanes <= 1'b1;
        end else begin
            test_was    <= test_link;
            clear_taken <= clear_seen;
            entry       <= test_link && !test_was;
            clear_lanes <= (test_link && !test_was) || (clear_seen != clear_taken);
        end

    // ------------------------------------------------------------------------
    // lane checkers
    // ------------------------------------------------------------------------

    logic [7:0]       check_hold, check_restart;
    logic [7:0][2:0]  lane_errors;
    logic [7:0]       lane_locked, lane_lost, lane_inverted;
    logic [7:0][2:0]  lane_heard;
    logic [7:0][15:0] lane_count;
    logic [7:0]       lane_full;
    logic [4:0]       try_clock;
    logic             restoring, restored, test_ready;

    // A test entered before training finished its sweep finds the lanes at
    // the sweep's tap, so the scan engine first returns them to the taps
    // in lane_tap. Requests see the test only once that is done.
    assign test_ready = test_link && test_was && !restoring;

    // Unlocked lanes take the next try together every 32 clocks, and the
    // first two clocks of a try are not judged.
    always_ff @(posedge clk_link or negedge rst_n)
        if (!rst_n)
            try_clock <= '0;
        else
            try_clock <= (entry || restored) ? 5'd0 : try_clock + 5'd1;

    for (genvar l = 0; l < 8; l++) begin : lane
        link_lane_check #(.LANE(l)) check (
            .clk            (clk_link),
            .rst_n          (rst_n),
            .nibble         (raw_word[4*l +: 4]),
            .enable         (test_link),
            .restart        (entry || restored || check_restart[l]),
            .clear          (clear_lanes),
            .hold           (check_hold[l]),
            .try_next       (try_clock == 5'd31),
            .try_judged     (try_clock >= 5'd2),
            .errors         (lane_errors[l]),
            .locked         (lane_locked[l]),
            .lost           (lane_lost[l]),
            .heard          (lane_heard[l]),
            .heard_inverted (lane_inverted[l]),
            .count          (lane_count[l]),
            .count_full     (lane_full[l])
        );
    end

    // ------------------------------------------------------------------------
    // requests: capture, table read, answer
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {A_IDLE, A_FETCH, A_READ, A_ANSWER} astate_t;

    astate_t     astate;
    logic [1:0]  wake;
    logic [2:0]  op;
    logic [6:0]  index;
    logic [19:0] dwell;
    logic        scan_start, start_ok;
    logic        scan_running, scan_valid, scan_aborted;
    logic [31:0] scan_result;
    logic [15:0] table_count, table_word;
    logic [21:0] fetched;

    // The fields settle a core clock before the toggle moves and are taken
    // in the clock after it is seen.
    always_ff @(posedge clk_link or negedge rst_n)
        if (!rst_n) begin
            astate     <= A_IDLE;
            wake       <= '0;
            op         <= '0;
            index      <= '0;
            dwell      <= '0;
            scan_start <= 1'b0;
            start_ok   <= 1'b0;
            fetched    <= '0;
            table_word <= '0;
            ans_toggle <= 1'b0;
            ans_ok     <= 1'b0;
            ans_data   <= '0;
        end else begin
            scan_start <= 1'b0;
            if (wake != 2'd3)
                wake <= wake + 2'd1;

            // A request seen after a reset was sent before it and is
            // answered as refused, never executed: its held fields may be a
            // scan start that the reset has just ended.
            case (astate)
                A_IDLE:
                    if (wake != 2'd3) begin
                        if (wake == 2'd2) begin
                            ans_toggle <= req_seen;
                            ans_ok     <= 1'b0;
                            ans_data   <= '0;
                        end
                    end else if (req_seen != ans_toggle) begin
                        op     <= req_fields[29:27];
                        index  <= req_fields[26:20];
                        dwell  <= req_fields[19:0];
                        astate <= A_FETCH;
                    end

                A_FETCH: begin
                    if (op == OP_ALIGN)
                        fetched <= {8'd0, lane_offset[index[2:0]], lane_ok[index[2:0]], lane_tap[index[2:0]]};
                    else
                        fetched <= {lane_inverted[index[2:0]], lane_lost[index[2:0]], lane_locked[index[2:0]],
                                    lane_heard[index[2:0]], lane_count[index[2:0]] | {16{lane_full[index[2:0]]}}};
                    scan_start <= (op == OP_START) && test_ready && !scan_running;
                    start_ok   <= test_ready && !scan_running;
                    astate     <= A_READ;
                end

                A_READ: begin
                    table_word <= table_count;
                    astate     <= A_ANSWER;
                end

                default: begin
                    case (op)
                        OP_LANE, OP_ALIGN: ans_data <= {10'd0, fetched};
                        OP_RESULT:         ans_data <= scan_result;
                        OP_TABLE:          ans_data <= {16'd0, table_word};
                        default:           ans_data <= '0;
                    endcase
                    ans_ok     <= (op == OP_START) ? start_ok : !(op == OP_TABLE && scan_running);
                    ans_toggle <= req_seen;
                    astate     <= A_IDLE;
                end
            endcase
        end

    // ------------------------------------------------------------------------
    // scan engine and delay control
    // ------------------------------------------------------------------------

    logic [7:0] scan_load_n, scan_move, scan_down;

    link_scan #(.SETTLE(SETTLE)) scan (
        .clk             (clk_link),
        .rst_n           (rst_n),
        .test            (test_link),
        .clear           (entry),
        .start           (scan_start),
        .start_lane      (index[2:0]),
        .start_dwell     (dwell),
        .start_tap       (lane_tap[index[2:0]]),
        .restore         (test_link && !test_was && !lanes_trained),
        .restore_tap     (lane_tap),
        .restoring       (restoring),
        .restored        (restored),
        .lane_errors     (lane_errors),
        .delay_load_n    (scan_load_n),
        .delay_move      (scan_move),
        .delay_down      (scan_down),
        .check_hold      (check_hold),
        .check_restart   (check_restart),
        .tap_write       (tap_write),
        .tap_write_lane  (tap_write_lane),
        .tap_write_value (tap_write_value),
        .running         (scan_running),
        .valid           (scan_valid),
        .aborted         (scan_aborted),
        .result          (scan_result),
        .table_read      (astate == A_FETCH && op == OP_TABLE && !scan_running),
        .table_tap       (index),
        .table_count     (table_count)
    );

    // In test mode the scan owns the delays, and an idle scan leaves them
    // alone, so a port held for the test keeps its lanes where training put
    // them or the restore returned them.
    assign delay_load_n = test_link ? scan_load_n : bit_load_n;
    assign delay_move   = test_link ? scan_move : bit_move;
    assign delay_down   = test_link ? scan_down : bit_down;

    always_ff @(posedge clk_link or negedge rst_n)
        if (!rst_n)
            status <= '0;
        else
            status <= {scan_aborted, scan_valid, scan_running, test_ready};

endmodule
