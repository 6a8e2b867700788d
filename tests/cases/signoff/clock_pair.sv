// ----------------------------------------------------------------------------
// clock_pair.sv : core, divided and gated clocks for bound checks
// ----------------------------------------------------------------------------

module clock_pair (
    input  logic       ref_clk,
    input  logic       usb_clk,
    input  logic       rst_n,
    input  logic [3:0] d,
    output logic [3:0] q
);

    logic clk_core, clk_lms, clk_gated;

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

    // ---- core registers ----------------------------------------------------

    logic [7:0] core_data, core_back, core_late;
    logic       gate_enable, gate_flop;

    always_ff @(posedge clk_core) begin
        core_data <= {core_data[3:0], d};
        gate_flop <= d[0] ^ core_data[7];
    end

    // Each crossing bit passes three kept LUT buffers, so its shortest
    // path clears the hold bound with the assumed lag.
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_late
        logic [3:0] stage;
        assign stage[0] = core_data[bit_index];
        for (genvar level = 0; level < 3; level++) begin : g_level
            (* keep *) LUT4 #(.INIT(16'haaaa)) buffer (
                .A (stage[level]), .B (1'b0), .C (1'b0), .D (1'b0), .Z (stage[level + 1])
            );
        end
        assign core_late[bit_index] = stage[3];
    end

`ifdef PLANTED_FAULTS
    // enable through logic, not straight from a flop
    assign gate_enable = gate_flop ^ d[1];
`else
    assign gate_enable = gate_flop;
`endif

    cell_clkgate gate (
        .clk_in  (clk_core),
        .enable  (gate_enable),
        .clk_out (clk_gated)
    );

    // ---- lms registers -----------------------------------------------------

    logic [7:0] lms_data;

    always_ff @(posedge clk_lms)
        lms_data <= core_late + 8'd1;

`ifdef PLANTED_FAULTS
    // core flop straight into an lms flop
    logic lms_direct;

    always_ff @(posedge clk_lms)
        lms_direct <= core_data[0];
`endif

    always_ff @(posedge clk_core)
        core_back <= lms_data ^ core_data;

    // ---- gated registers ---------------------------------------------------

    logic [3:0] gated_data;

    always_ff @(posedge clk_gated)
        gated_data <= core_late[3:0] ^ core_late[7:4];

`ifdef PLANTED_FAULTS
    assign q = gated_data ^ {3'd0, lms_direct} ^ core_back[3:0];
`else
    assign q = gated_data ^ core_back[3:0];
`endif

endmodule

// ECP5 LUT, declared here because cells_bb.v leaves it out
(* blackbox *)
module LUT4 #(
    parameter logic [15:0] INIT = 16'h0000
) (
    input  logic A,
    input  logic B,
    input  logic C,
    input  logic D,
    output logic Z
);
endmodule
