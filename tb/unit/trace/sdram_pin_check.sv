// ----------------------------------------------------------------------------
// sdram_pin_check.sv : controller on its pins for a placed build
// ----------------------------------------------------------------------------

// Placed with the SDRAM pins of the board and PLL A, to show that every
// SDRAM pin gets its register in its own I/O logic and to time the paths
// between those registers and the controller. A counter writes rows and
// reads them back; the read words are folded into one LED.
module sdram_pin_check (
    input  logic        ref_clk,
    input  logic        usb_clk,
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq,
    output logic        led
);

    logic clk_core, clk_sdram, clk_shift, clk_link, clk_link_shift, clk_usb;
    logic lock_a, lock_b, lock_c, rst_n;

    shell_clocks clocks (
        .ref_clk         (ref_clk),
        .usb_clk         (usb_clk),
        .clk_core        (clk_core),
        .clk_sdram       (clk_sdram),
        .clk_sdram_shift (clk_shift),
        .lock_a          (lock_a),
        .phase_dir       (1'b0),
        .phase_step      (1'b1),
        .phase_load      (1'b1),
        .clk_link        (clk_link),
        .clk_link_shift  (clk_link_shift),
        .lock_b          (lock_b),
        .clk_usb         (clk_usb),
        .lock_c          (lock_c)
    );

    cell_rstsync reset_sync (
        .clk    (clk_shift),
        .arst_n (lock_a),
        .rst_n  (rst_n)
    );

    // ------------------------------------------------------------------------
    // controller and pins
    // ------------------------------------------------------------------------

    logic        ready, idle, wr_ack, wr_pull, rd_ack, rd_valid;
    logic        wr_req, rd_req;
    logic [23:0] address;
    logic [31:0] rd_data, pattern;
    logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
    logic [1:0]  ba;
    logic [12:0] a;
    logic [3:0]  dqm;
    logic [31:0] dq_out, dq_in;

    sdram_ctrl ctrl (
        .clk      (clk_shift),
        .rst_n    (rst_n),
        .ready    (ready),
        .idle     (idle),
        .wr_req   (wr_req),
        .wr_addr  (address),
        .wr_len   (10'd512),
        .wr_ack   (wr_ack),
        .wr_pull  (wr_pull),
        .wr_data  (pattern),
        .rd_req   (rd_req),
        .rd_addr  (address),
        .rd_len   (10'd512),
        .rd_ack   (rd_ack),
        .rd_valid (rd_valid),
        .rd_data  (rd_data),
        .test_own   (1'b0),
        .test_req   (1'b0),
        .test_write (1'b0),
        .test_addr  (24'h0),
        .test_len   (10'h0),
        .test_ack   (),
        .test_data  (32'h0),
        .hold     (1'b0),
        .reinit   (1'b0),
        .parked   (),
        .cke      (cke),
        .cs_n     (cs_n),
        .ras_n    (ras_n),
        .cas_n    (cas_n),
        .we_n     (we_n),
        .ba       (ba),
        .a        (a),
        .dqm      (dqm),
        .dq_out   (dq_out),
        .dq_oe    (dq_oe),
        .dq_in    (dq_in)
    );

    sdram_phy phy (
        .clk_sdram   (clk_sdram),
        .clk_shift   (clk_shift),
        .cke         (cke),
        .cs_n        (cs_n),
        .ras_n       (ras_n),
        .cas_n       (cas_n),
        .we_n        (we_n),
        .ba          (ba),
        .a           (a),
        .dqm         (dqm),
        .dq_out      (dq_out),
        .dq_oe       (dq_oe),
        .dq_in       (dq_in),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq)
    );

    // ------------------------------------------------------------------------
    // traffic: alternate row writes and reads
    // ------------------------------------------------------------------------

    logic writing;

    assign wr_req = ready && writing;
    assign rd_req = ready && !writing;

    always_ff @(posedge clk_shift or negedge rst_n)
        if (!rst_n) begin
            writing <= 1'b1;
            address <= '0;
            pattern <= '0;
            led     <= 1'b0;
        end else begin
            if (wr_pull)
                pattern <= pattern + 32'h0103_0507;
            if (wr_ack || rd_ack)
                writing <= !writing;
            if (rd_ack)
                address <= address + 24'd512;
            if (rd_valid)
                led <= led ^ (^rd_data);
        end

    logic unused;
    assign unused = ^{clk_core, clk_link, clk_link_shift, clk_usb, lock_b, lock_c, idle};

endmodule
