// ----------------------------------------------------------------------------
// global_order.v : ten global clocks, two with fabric loads last
// ----------------------------------------------------------------------------

// nextpnr inserts the buffers of the eight plain clocks itself and holds
// them ahead of the two DCCA cells below, whose nets reach a LUT and an LSR
// pin, so without scripts/global_order.py both nets are left unrouted.
module global_order (
    input  wire [7:0] clk,
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       en,
    input  wire       d,
    output wire       q
);

    wire [9:0] parity;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_domain
            reg [5:0] shift;
            always @(posedge clk[i])
                shift <= {shift[4:0], d};
            assign parity[i] = ^shift;
        end
    endgenerate

    wire gclk_a, gclk_b;

    DCCA buf_a (.CLKI(clk_a), .CE(en), .CLKO(gclk_a));
    DCCA buf_b (.CLKI(clk_b), .CE(1'b1), .CLKO(gclk_b));

    // a LUT load on one buffered clock, an LSR load on the other
    reg [5:0] shift_a, shift_b;

    always @(posedge gclk_a)
        shift_a <= {shift_a[4:0], d ^ gclk_a};

    always @(posedge clk[0])
        if (gclk_b)
            shift_b <= 6'd0;
        else
            shift_b <= {shift_b[4:0], d};

    assign parity[8] = ^shift_a;
    assign parity[9] = ^shift_b;
    assign q         = ^parity;

endmodule
