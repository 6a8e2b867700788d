// ----------------------------------------------------------------------------
// lms_slice.sv : LMS engine between core registers, real clocks
// ----------------------------------------------------------------------------

module lms_slice (
    input  logic ref_clk,
    input  logic usb_clk,
    input  logic rst_n,
    input  logic din,
    output logic dout
);

    logic clk_core, clk_lms;

    shell_clocks clocks (
        .ref_clk         (ref_clk),
        .usb_clk         (usb_clk),
        .clk_core        (clk_core),
        .clk_sdram       (),
        .clk_sdram_shift (),
        .lock_a          (),
        .clk_link        (),
        .clk_link_shift  (),
        .lock_b          (),
        .clk_usb         (),
        .lock_c          ()
    );

    cell_clkdiv2 divider (
        .clk_in  (clk_core),
        .rst_n   (rst_n),
        .clk_out (clk_lms),
        .phase   ()
    );

    // ---- core registers driving every engine input ------------------------

    localparam int IN_BITS  = 209;
    localparam int OUT_BITS = 55;

    logic [IN_BITS-1:0]  core_in;
    logic [OUT_BITS-1:0] engine_out, core_out;

    always_ff @(posedge clk_core) begin
        core_in  <= {core_in[IN_BITS-2:0], din ^ core_in[IN_BITS-1]};
        core_out <= engine_out;
        dout     <= ^core_out;
    end

    pim_lms engine (
        .clk_lms    (clk_lms),
        .rst_lms_n  (rst_n),
        .u_we       (core_in[0]),
        .u_waddr    (core_in[8:1]),
        .u_wdata    (core_in[116:9]),
        .r_we       (core_in[117]),
        .r_waddr    (core_in[124:118]),
        .r_wdata    (core_in[156:125]),
        .u_fill     (core_in[163:157]),
        .r_fill     (core_in[170:164]),
        .start      (core_in[171]),
        .bank       (core_in[172]),
        .mu         (core_in[188:173]),
        .offset_c   (core_in[208:189]),
        .done       (engine_out[0]),
        .delta_we   (engine_out[1]),
        .delta_addr (engine_out[6:2]),
        .delta_data (engine_out[54:7])
    );

endmodule
