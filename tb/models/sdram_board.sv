// ----------------------------------------------------------------------------
// sdram_board.sv : board traces between the FPGA pins and the SDRAM
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

// Every delay is set by the testbench before the first clock. Outputs
// leave the FPGA's I/O registers at the clock edge, so clock-to-out and
// trace delay are lumped here.
module sdram_board (
    input  logic        sdram_clk,
    input  logic        sdram_cke,
    input  logic        sdram_cs_n,
    input  logic        sdram_ras_n,
    input  logic        sdram_cas_n,
    input  logic        sdram_we_n,
    input  logic [1:0]  sdram_ba,
    input  logic [12:0] sdram_a,
    input  logic [3:0]  sdram_dqm,
    // the FPGA's DQ register and drive enable, as the pads see them
    input  logic [31:0] fpga_dq,
    input  logic        fpga_dq_oe,
    inout  wire  [31:0] sdram_dq
);

    longint clk_delay = 4_000;
    longint cmd_delay = 4_400;

    logic        clk_m, cke_m, cs_n_m, ras_n_m, cas_n_m, we_n_m;
    logic [1:0]  ba_m;
    logic [12:0] a_m;
    logic [3:0]  dqm_m;
    logic [31:0] dq_m;
    logic        dq_oe_m;
    logic [31:0] dq_out;
    logic        dq_out_driven;

    initial begin
        clk_m   = 1'b0;
        cke_m   = 1'b0;
        {cs_n_m, ras_n_m, cas_n_m, we_n_m} = 4'b1111;
        ba_m    = '0;
        a_m     = '0;
        dqm_m   = '1;
        dq_m    = '0;
        dq_oe_m = 1'b0;
    end

    always @(sdram_clk)   clk_m   <= #(clk_delay) sdram_clk;
    always @(sdram_cke)   cke_m   <= #(cmd_delay) sdram_cke;
    always @(sdram_cs_n)  cs_n_m  <= #(cmd_delay) sdram_cs_n;
    always @(sdram_ras_n) ras_n_m <= #(cmd_delay) sdram_ras_n;
    always @(sdram_cas_n) cas_n_m <= #(cmd_delay) sdram_cas_n;
    always @(sdram_we_n)  we_n_m  <= #(cmd_delay) sdram_we_n;
    always @(sdram_ba)    ba_m    <= #(cmd_delay) sdram_ba;
    always @(sdram_a)     a_m     <= #(cmd_delay) sdram_a;
    always @(sdram_dqm)   dqm_m   <= #(cmd_delay) sdram_dqm;
    always @(fpga_dq)     dq_m    <= #(cmd_delay) fpga_dq;
    always @(fpga_dq_oe)  dq_oe_m <= #(cmd_delay) fpga_dq_oe;

    sdram_model model (
        .clk           (clk_m),
        .cke           (cke_m),
        .cs_n          (cs_n_m),
        .ras_n         (ras_n_m),
        .cas_n         (cas_n_m),
        .we_n          (we_n_m),
        .ba            (ba_m),
        .a             (a_m),
        .dqm           (dqm_m),
        .dq_in         (dq_m),
        .dq_in_driven  (dq_oe_m),
        .dq_out        (dq_out),
        .dq_out_driven (dq_out_driven)
    );

    assign sdram_dq = dq_out_driven ? dq_out : 'z;

endmodule
