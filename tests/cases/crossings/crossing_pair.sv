// ----------------------------------------------------------------------------
// crossing_pair.sv : two clock domains for the crossing check
// ----------------------------------------------------------------------------

module crossing_pair (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic       rst_n,
    input  logic       step,
    output logic [3:0] q
);

    // ---- domain a ----------------------------------------------------------

    logic rst_a_n;

    cell_rstsync a_sync (
        .clk    (clk_a),
        .arst_n (rst_n),
        .rst_n  (rst_a_n)
    );

    logic [3:0] count, gray;
    logic [7:0] pattern, field;
    logic       toggle, armed, hold_b, level_seen;

    always_ff @(posedge clk_a or negedge rst_a_n)
        if (!rst_a_n) begin
            count   <= '0;
            gray    <= '0;
            pattern <= 8'h5a;
            field   <= '0;
            toggle  <= 1'b0;
            armed   <= 1'b0;
            hold_b  <= 1'b0;
        end else begin
            pattern <= {pattern[6:0], pattern[7] ^ pattern[5] ^ pattern[4] ^ pattern[3]};
            if (step) begin
                count <= count + 1'b1;
                gray  <= (count + 1'b1) ^ ((count + 1'b1) >> 1);
            end
            // the field settles a clock before its toggle moves
            if (step && !armed) begin
                field <= pattern;
                armed <= 1'b1;
            end else if (armed) begin
                toggle <= !toggle;
                armed  <= 1'b0;
            end
            hold_b <= step && level_seen;
        end

    // ---- domain b ----------------------------------------------------------

    logic rst_b_n;

    // domain a can hold domain b in reset
    cell_rstsync b_sync (
        .clk    (clk_b),
        .arst_n (rst_n & ~hold_b),
        .rst_n  (rst_b_n)
    );

    logic [3:0] count_seen;
    logic       toggle_seen, taken, level;
    logic [7:0] seen;

    cell_sync #(.WIDTH(4)) gray_sync (
        .clk   (clk_b),
        .rst_n (rst_b_n),
        .d     (gray),
        .q     (count_seen)
    );

    cell_sync toggle_sync (
        .clk   (clk_b),
        .rst_n (rst_b_n),
        .d     (toggle),
        .q     (toggle_seen)
    );

    always_ff @(posedge clk_b or negedge rst_b_n)
        if (!rst_b_n) begin
            taken <= 1'b0;
            seen  <= '0;
            level <= 1'b0;
        end else begin
            if (toggle_seen != taken) begin
                seen  <= field;
                taken <= toggle_seen;
            end
            level <= ^count_seen;
        end

    cell_sync level_sync (
        .clk   (clk_a),
        .rst_n (rst_a_n),
        .d     (level),
        .q     (level_seen)
    );

    // ---- divided copy of clk_a -----------------------------------------------

    // Its flops take domain a's flops straight, which is no crossing.
    logic clk_half, copy;

    cell_clkdiv2 divider (
        .clk_in  (clk_a),
        .rst_n   (rst_a_n),
        .clk_out (clk_half),
        .phase   ()
    );

    always_ff @(posedge clk_half)
        copy <= ^pattern;

`ifdef PLANTED_UNLISTED
    // a flop of domain a taken straight into domain b
    logic stray;

    always_ff @(posedge clk_b)
        stray <= pattern[2];

    assign q = {^seen ^ stray, ^count_seen, copy, level_seen};
`else
    assign q = {^seen, ^count_seen, copy, level_seen};
`endif

endmodule
