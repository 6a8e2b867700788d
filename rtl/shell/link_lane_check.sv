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

    // group's search schedule: next try, and the clocks judged
    input  logic        try_next,
    input  logic        try_judged,

    output logic [2:0]  errors,
    output logic        locked,
    output logic        lost,
    output logic [2:0]  heard,
    output logic        heard_inverted,
    output logic [15:0] count,
    output logic        count_full
);

    // ------------------------------------------------------------------------
    // checks of the four new bits
    // ------------------------------------------------------------------------

    // Every tap set holds tap 7, so only taps 1 to 6 are in the mask. Every
    // tap set has an even count, so the inverted pattern fails each plain
    // check: its check is the plain one with the sense inverted, and seven
    // ones in a row take the place of seven zeros.
    logic [6:0]  history;
    logic [10:0] bits;
    logic [5:0]  mask;
    logic        inverted;
    logic [3:0]  check_error;

    assign bits = {history, nibble};

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            history     <= '0;
            check_error <= '0;
        end else begin
            history <= bits[6:0];
            for (int i = 0; i < 4; i++)
                check_error[i] <= (bits[i] ^ bits[i + 7] ^ ^(mask & bits[i + 1 +: 6]) ^ inverted) ||
                                  bits[i + 1 +: 7] == {7{inverted}};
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

    // Each tap set is tried plain, then inverted. The run counts clean
    // clocks while searching and clocks with errors while locked. A new try
    // reaches any_error two clocks after it is set, which the group's
    // schedule leaves unjudged.
    logic [2:0] tap_set, set_after;
    logic       inverted_after;
    logic [4:0] run;
    logic       lock_now, loss_now;

    always_comb
        if (hold) begin
            set_after      = heard;
            inverted_after = heard_inverted;
        end else if (restart || locked) begin
            set_after      = 3'(LANE);
            inverted_after = 1'b0;
        end else begin
            set_after      = inverted ? tap_set + 3'd1 : tap_set;
            inverted_after = !inverted;
        end

    assign lock_now = !locked && try_judged && !any_error && run == 5'd15;
    assign loss_now = locked && any_error && run == 5'd15;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tap_set        <= 3'(LANE);
            mask           <= LANE_TAPS[7 * LANE +: 6];
            inverted       <= 1'b0;
            run            <= '0;
            locked         <= 1'b0;
            heard          <= 3'(LANE);
            heard_inverted <= 1'b0;
        end else if (hold || restart || (enable && (loss_now || (try_next && !locked && !lock_now)))) begin
            tap_set  <= set_after;
            mask     <= LANE_TAPS[7 * set_after +: 6];
            inverted <= inverted_after;
            run      <= '0;
            locked   <= 1'b0;
        end else if (enable) begin
            if (lock_now) begin
                locked         <= 1'b1;
                heard          <= tap_set;
                heard_inverted <= inverted;
                run            <= '0;
            end else if (!locked) begin
                run <= (!try_judged || any_error) ? 5'd0 : run + 5'd1;
            end else begin
                run <= any_error ? run + 5'd1 : 5'd0;
            end
        end

    // ------------------------------------------------------------------------
    // error count and lock-lost flag
    // ------------------------------------------------------------------------

    // The count wraps past 0xFFFF with count_full set, and is read as
    // 0xFFFF from then on, which keeps the saturation out of every lane.
    // Its clear is synchronous, so it takes the flops' set-reset pin
    // instead of a gate per bit. The group holds clear high in reset.
    logic [16:0] count_sum;

    assign count_sum = {1'b0, count} + {14'd0, errors};

    always_ff @(posedge clk)
        if (clear)
            count <= '0;
        else if (enable && !hold && locked)
            count <= count_sum[15:0];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            count_full <= 1'b0;
            lost       <= 1'b0;
        end else if (clear) begin
            count_full <= 1'b0;
            lost       <= 1'b0;
        end else if (enable && !hold && locked) begin
            if (count_sum[16])
                count_full <= 1'b1;
            if (loss_now)
                lost <= 1'b1;
        end

endmodule
