// ----------------------------------------------------------------------------
// ODDRX1F.sv : behavioral model of the ECP5 ODDRX1F
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

// D0 and D1 are taken at the rising edge of SCLK; D0 is sent in the high
// half and D1 in the low half that follows.
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  logic SCLK,
    input  logic RST,
    input  logic D0,
    input  logic D1,
    output logic Q
);

    logic first = 1'b0, second = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end

    assign Q = SCLK ? first : second;

endmodule
