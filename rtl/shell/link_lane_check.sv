// ----------------------------------------------------------------------------
// link_lane_check.sv : test pattern checker of one receive lane
// ----------------------------------------------------------------------------

module link_lane_check
    import link_test_pkg::*;
#(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  nibble,
    input  logic        enable,
    input  logic        restart,
    input  logic        clear,
    input  logic        hold,

    output logic [2:0]  errors,
    output logic        locked,
    output logic        lost,
    output logic [2:0]  heard,
    output logic [15:0] count
);

    // ------------------------------------------------------------------------
    // checks of the four new bits
    // ------------------------------------------------------------------------

    logic [6:0]  history;
    logic [10:0] bits;
    logic [6:0]  taps;
    logic [3:0]  check_error;

    assign bits = {history, nibble};

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            history     <= '0;
            check_error <= '0;
        end else begin
            history <= bits[6:0];
            for (int i = 0; i < 4; i++)
                check_error[i] <= (bits[i] ^ ^(taps & bits[i + 1 +: 7])) || bits[i + 1 +: 7] == 7'd0;
        end

    logic       any_error;
    logic [2:0] error_sum;

    always_comb begin
        error_sum = '0;
        for (int i = 0; i < 4; i++)
            error_sum += 3'(check_error[i]);
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            errors    <= '0;
            any_error <= 1'b0;
        end else begin
            errors    <= error_sum;
            any_error <= (check_error != 4'd0);
        end

    // ------------------------------------------------------------------------
    // search, lock and loss
    // ------------------------------------------------------------------------

    // A new tap set reaches any_error two clocks after it is set, so the
    // first two clocks of each try are not judged.
    logic [2:0] tap_set;
    logic [4:0] try_clock;
    logic [4:0] clean_run;
    logic [4:0] error_run;
    logic [2:0] next_set;

    assign taps     = LANE_TAPS[tap_set];
    assign next_set = tap_set + 3'd1;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tap_set   <= 3'(LANE);
            try_clock <= '0;
            clean_run <= '0;
            error_run <= '0;
            locked    <= 1'b0;
            heard     <= 3'(LANE);
        end else if (hold) begin
            tap_set   <= heard;
            try_clock <= '0;
            clean_run <= '0;
            error_run <= '0;
            locked    <= 1'b0;
        end else if (restart) begin
            tap_set   <= 3'(LANE);
            try_clock <= '0;
            clean_run <= '0;
            error_run <= '0;
            locked    <= 1'b0;
        end else if (enable) begin
            if (!locked) begin
                try_clock <= try_clock + 5'd1;
                if (try_clock < 5'd2 || any_error)
                    clean_run <= '0;
                else
                    clean_run <= clean_run + 5'd1;
                if (clean_run == 5'd15 && try_clock >= 5'd2 && !any_error) begin
                    locked    <= 1'b1;
                    heard     <= tap_set;
                    error_run <= '0;
                end else if (try_clock == 5'd31) begin
                    tap_set   <= next_set;
                    clean_run <= '0;
                end
            end else begin
                error_run <= any_error ? error_run + 5'd1 : 5'd0;
                if (any_error && error_run == 5'd15) begin
                    locked    <= 1'b0;
                    tap_set   <= 3'(LANE);
                    try_clock <= '0;
                    clean_run <= '0;
                end
            end
        end

    // ------------------------------------------------------------------------
    // error count and lock-lost flag
    // ------------------------------------------------------------------------

    logic [16:0] count_sum;

    assign count_sum = {1'b0, count} + {14'd0, errors};

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            count <= '0;
            lost  <= 1'b0;
        end else if (clear) begin
            count <= '0;
            lost  <= 1'b0;
        end else if (enable && !hold && locked) begin
            count <= count_sum[16] ? 16'hFFFF : count_sum[15:0];
            if (any_error && error_run == 5'd15)
                lost <= 1'b1;
        end

endmodule
