// ----------------------------------------------------------------------------
// trace_tap.sv : sample hold and word pick for one branch
// ----------------------------------------------------------------------------

module trace_tap #(
    parameter int WORDS = 8,
    parameter int GROUP = 0,
    parameter int SW    = 5
) (
    input  logic                   clk_core,
    input  logic                   take,
    input  logic [WORDS-1:0][31:0] words,
    input  logic [SW-1:0]          pick_first,
    input  logic [SW-1:0]          pick_second,
    output logic [31:0]            first,
    output logic [31:0]            second
);

    localparam int LW = $clog2(WORDS);

    logic [WORDS-1:0][31:0] held;

    always_ff @(posedge clk_core)
        if (take)
            held <= words;

    // a word of another group reads as zero, so the groups are ORed
    always_comb begin
        first  = '0;
        second = '0;
        if (32'(pick_first[SW-1:LW]) == 32'(GROUP))
            first = held[pick_first[LW-1:0]];
        if (32'(pick_second[SW-1:LW]) == 32'(GROUP))
            second = held[pick_second[LW-1:0]];
    end

endmodule
