// ----------------------------------------------------------------------------
// shell_resets.sv : per-domain resets from button, locks and host
// ----------------------------------------------------------------------------

module shell_resets (
    input  logic       rst_btn_n,
    input  logic       lock_a,
    input  logic       lock_b,
    input  logic       lock_c,

    // RESET_CTRL bits, usb domain: 0 core, 1 lms, 2 TXA, 3 TXB, 4 RX, 5 OUT, 6 sdram
    input  logic [6:0] reset_request,

    input  logic       clk_core,
    input  logic       clk_sdram,
    input  logic       clk_usb,

    output logic       rst_core_n,
    output logic       rst_lms_n_async,
    output logic       rst_sdram_n,
    output logic       rst_usb_n,
    output logic       rst_txa_n_async,
    output logic       rst_txb_n_async,
    output logic       rst_rx_n_async,
    output logic       rst_out_n_async,

    // 1 while the domain is held, released by its own synchronizer
    output logic       core_in_reset,
    output logic       lms_in_reset,
    output logic       sdram_in_reset
);

    // ------------------------------------------------------------------------
    // Assert terms
    // ------------------------------------------------------------------------

    // Every term comes from a pin, a PLL lock or a usb-domain flop, so the
    // AND can only glitch towards reset while a term is already asserting.
    logic arst_core_n;
    logic arst_sdram_n;
    logic lms_check_n;

    assign arst_core_n     = rst_btn_n & lock_a & ~reset_request[0];
    assign arst_sdram_n    = rst_btn_n & lock_a & ~reset_request[6];

    assign rst_txa_n_async = rst_btn_n & ~reset_request[2];
    assign rst_txb_n_async = rst_btn_n & ~reset_request[3];
    assign rst_rx_n_async  = rst_btn_n & ~reset_request[4];
    assign rst_out_n_async = rst_btn_n & lock_b & ~reset_request[5];

    // ------------------------------------------------------------------------
    // Release synchronizers
    // ------------------------------------------------------------------------

    logic core_sync_n;

    cell_rstsync core_sync (
        .clk    (clk_core),
        .arst_n (arst_core_n),
        .rst_n  (core_sync_n)
    );

    // The core reset reaches about 30,000 flops, which fabric routing cannot
    // carry, so it rides a global through a DCC. The active-low level goes
    // in, which is low from power-up and passes whatever the DCC enable
    // latch starts at. The flow moves the LSR inverter into the slices.
    DCCA core_reset_buffer (
        .CLKI (core_sync_n),
        .CE   (1'b1),
        .CLKO (rst_core_n)
    );

    cell_rstsync sdram_sync (
        .clk    (clk_sdram),
        .arst_n (arst_sdram_n),
        .rst_n  (rst_sdram_n)
    );

    cell_rstsync usb_sync (
        .clk    (clk_usb),
        .arst_n (rst_btn_n & lock_c),
        .rst_n  (rst_usb_n)
    );

    // The host's lms request is taken into the core domain before it
    // asserts, so the lms flops clear just after a core edge and never in
    // the setup window of a core flop that reads them. A core reset
    // restarts the sample index the LMS schedule is anchored to, so it
    // resets the lms domain too.
    logic lms_request;

    cell_sync lms_request_sync (
        .clk   (clk_core),
        .rst_n (core_sync_n),
        .d     (reset_request[1]),
        .q     (lms_request)
    );

    assign rst_lms_n_async = arst_core_n & ~lms_request;

    // The core releases its own lms reset inside; this copy only reports it.
    cell_rstsync lms_sync (
        .clk    (clk_core),
        .arst_n (rst_lms_n_async),
        .rst_n  (lms_check_n)
    );

    assign core_in_reset  = ~core_sync_n;
    assign lms_in_reset   = ~lms_check_n;
    assign sdram_in_reset = ~rst_sdram_n;

endmodule
