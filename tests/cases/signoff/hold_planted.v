// ----------------------------------------------------------------------------
// hold_planted.v : capture clock delayed through fabric LUTs
// ----------------------------------------------------------------------------

module hold_planted (
    input  wire clk,
    input  wire d,
    output wire q_late_capture,
    output wire q_late_launch
);

    // late copy of clk, four LUT buffers kept apart
    wire [4:0] chain;

    assign chain[0] = clk;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_delay
            (* keep *) LUT4 #(.INIT(16'haaaa)) buffer (
                .A (chain[i]), .B (1'b0), .C (1'b0), .D (1'b0), .Z (chain[i + 1])
            );
        end
    endgenerate

    wire clk_late = chain[4];

    // The late clock captures what the early one launched one flop away,
    // so the data beat the capture edge: a hold violation.
    reg early_launch, late_capture;

    always @(posedge clk)      early_launch <= d;
    always @(posedge clk_late) late_capture <= early_launch;

    // The mirror path launches late and captures early, which has more
    // hold margin than a path inside one clock.
    reg late_launch, early_capture;

    always @(posedge clk_late) late_launch   <= d;
    always @(posedge clk)      early_capture <= late_launch;

    assign q_late_capture = late_capture;
    assign q_late_launch  = early_capture;

endmodule
