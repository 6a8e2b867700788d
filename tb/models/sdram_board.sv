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

    // ========================================================================
    // Board faults
    // ========================================================================
    // Set by plusargs, or by a test through these variables (the read
    // figures through model.read_delay and model.read_narrow) before the
    // first clock.
    //
    //   +sdram_read_delay_ps=<n>    extra delay of DQ from SDRAM to FPGA
    //   +sdram_read_narrow_ps=<n>   DQ invalid n ps longer at each end
    //   +sdram_stuck_dq=<bit>,<v>   DQ bit stuck at v in both directions
    //   +sdram_short_a11_a12=and|or A11 and A12 shorted, wired-AND or -OR
    //   +sdram_ba1=low|high|ba0     BA1 stuck low or high, or shorted to
    //                               BA0 (wired-AND)
    int     stuck_bit     = -1;
    logic   stuck_value   = 1'b0;
    string  short_a11_a12 = "";
    string  ba1_fault     = "";

    initial begin
        string text;
        void'($value$plusargs("sdram_read_delay_ps=%d", model.read_delay));
        void'($value$plusargs("sdram_read_narrow_ps=%d", model.read_narrow));
        if ($value$plusargs("sdram_stuck_dq=%s", text)) begin
            int value;
            if ($sscanf(text, "%d,%d", stuck_bit, value) != 2 || stuck_bit < 0 || stuck_bit > 31 ||
                value < 0 || value > 1)
                $fatal(1, "sdram_board: +sdram_stuck_dq=%s, expected <bit 0..31>,<0|1>", text);
            stuck_value = 1'(value);
        end
        void'($value$plusargs("sdram_short_a11_a12=%s", short_a11_a12));
        void'($value$plusargs("sdram_ba1=%s", ba1_fault));
        if (short_a11_a12 != "" && short_a11_a12 != "and" && short_a11_a12 != "or")
            $fatal(1, "sdram_board: +sdram_short_a11_a12=%s, expected and or or", short_a11_a12);
        if (ba1_fault != "" && ba1_fault != "low" && ba1_fault != "high" && ba1_fault != "ba0")
            $fatal(1, "sdram_board: +sdram_ba1=%s, expected low, high or ba0", ba1_fault);
        #0;
        if (model.read_delay != 0 || model.read_narrow != 0 || stuck_bit >= 0 ||
            short_a11_a12 != "" || ba1_fault != "")
            $display("sdram_board %m: read delay %0d ps, narrowing %0d ps, stuck DQ %0d at %0d, A11-A12 short '%s', BA1 fault '%s'",
                     model.read_delay, model.read_narrow, stuck_bit, stuck_value, short_a11_a12,
                     ba1_fault);
    end

    function automatic logic [12:0] board_address(input logic [12:0] a);
        if (short_a11_a12 == "and")
            a[12:11] = {2{a[11] & a[12]}};
        else if (short_a11_a12 == "or")
            a[12:11] = {2{a[11] | a[12]}};
        return a;
    endfunction

    function automatic logic [1:0] board_bank(input logic [1:0] ba);
        if (ba1_fault == "low")
            ba[1] = 1'b0;
        else if (ba1_fault == "high")
            ba[1] = 1'b1;
        else if (ba1_fault == "ba0")
            ba = {2{ba[0] & ba[1]}};
        return ba;
    endfunction

    function automatic logic [31:0] board_data(input logic [31:0] dq);
        if (stuck_bit >= 0)
            dq[stuck_bit] = stuck_value;
        return dq;
    endfunction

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
    always @(sdram_ba)    ba_m    <= #(cmd_delay) board_bank(sdram_ba);
    always @(sdram_a)     a_m     <= #(cmd_delay) board_address(sdram_a);
    always @(sdram_dqm)   dqm_m   <= #(cmd_delay) sdram_dqm;
    always @(fpga_dq)     dq_m    <= #(cmd_delay) board_data(fpga_dq);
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

    // A stuck bit is driven only while the FPGA does not drive DQ, because
    // the FPGA's side of a write is taken from its register above.
    for (genvar i = 0; i < 32; i++) begin : g_dq
        assign sdram_dq[i] = (stuck_bit == i) ? (fpga_dq_oe ? 1'bz : stuck_value)
                           : (dq_out_driven ? dq_out[i] : 1'bz);
    end

endmodule
