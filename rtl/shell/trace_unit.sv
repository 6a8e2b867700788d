// ----------------------------------------------------------------------------
// trace_unit.sv : trace capture, FIFOs and SDRAM controller logic
// ----------------------------------------------------------------------------

module trace_unit #(
    parameter int SOURCES        = 32,
    parameter int BUFFER_BITS    = 24,
    parameter int TRACE_BITS     = 9,
    parameter int READOUT_BITS   = 9,
    parameter int T_INIT         = 24576,
    parameter int T_RCD          = 3,
    parameter int T_RP           = 3,
    parameter int T_RAS          = 6,
    parameter int T_RC           = 8,
    parameter int T_WR           = 2,
    parameter int T_RFC          = 9,
    parameter int T_MRD          = 2,
    parameter int REFRESH_PERIOD = 936,
    parameter int READ_LATENCY   = 6
) (
    // core domain
    input  logic                     clk_core,
    input  logic                     rst_core_n,
    input  logic                     src_valid,
    input  logic [31:0]              src_index,
    input  logic [SOURCES-1:0][31:0] src_words,
    input  logic [3:0]               bypass,
    input  logic [2:0]               link_up,
    input  logic                     trig_in,
    output logic                     trig_out,
    input  logic                     reg_req,
    input  logic                     reg_we,
    input  logic [3:0]               reg_addr,
    input  logic [31:0]              reg_wdata,
    output logic                     reg_ack,
    output logic [31:0]              reg_rdata,
    output logic                     reg_err,
    input  logic                     mt_req,
    input  logic [4:0]               mt_addr,
    output logic                     mt_ack,
    output logic [31:0]              mt_rdata,
    output logic                     mt_err,

    // sdram domain, all on the shifted clock
    input  logic                     clk_shift,
    input  logic                     rst_sdram_n,
    output logic                     phase_dir,
    output logic                     phase_step,
    output logic                     phase_load,

    // usb domain
    input  logic                     clk_usb,
    input  logic                     rst_usb_n,
    input  logic                     blk_start,
    input  logic [15:0]              blk_addr,
    input  logic [15:0]              blk_count,
    output logic                     blk_answer,
    output logic                     blk_ok,
    output logic                     ro_valid,
    output logic [31:0]              ro_data,
    input  logic                     ro_ready,
    output logic                     ro_aborted,

    // to the I/O registers, clk_shift
    output logic                     cke,
    output logic                     cs_n,
    output logic                     ras_n,
    output logic                     cas_n,
    output logic                     we_n,
    output logic [1:0]               ba,
    output logic [12:0]              a,
    output logic [3:0]               dqm,
    output logic [31:0]              dq_out,
    output logic                     dq_oe,
    input  logic [31:0]              dq_in
);

    // ========================================================================
    // Resets
    // ========================================================================

    // The controller has the sdram reset alone, so it keeps refreshing the
    // trace through a core or usb reset. Each crossing is reset whenever
    // either of its domains is, asserted in both at once and released by
    // each clock's own synchronizer.
    logic rst_sd_n, capture_core_n, capture_sd_n, readout_sd_n, readout_usb_n;

    cell_rstsync sdram_sync (
        .clk    (clk_shift),
        .arst_n (rst_sdram_n),
        .rst_n  (rst_sd_n)
    );

    cell_rstsync capture_core_sync (
        .clk    (clk_core),
        .arst_n (rst_core_n & rst_sdram_n),
        .rst_n  (capture_core_n)
    );

    cell_rstsync capture_sd_sync (
        .clk    (clk_shift),
        .arst_n (rst_core_n & rst_sdram_n),
        .rst_n  (capture_sd_n)
    );

    cell_rstsync readout_sd_sync (
        .clk    (clk_shift),
        .arst_n (rst_sdram_n & rst_usb_n),
        .rst_n  (readout_sd_n)
    );

    cell_rstsync readout_usb_sync (
        .clk    (clk_usb),
        .arst_n (rst_sdram_n & rst_usb_n),
        .rst_n  (readout_usb_n)
    );

    // ========================================================================
    // Core side and trace FIFO
    // ========================================================================

    logic                  fifo_push, fifo_full;
    logic [63:0]           fifo_data;
    logic                  arm_req, end_req, arm_ack, end_ack;
    logic [15:0]           end_words;
    logic [4:0]            size_run;
    logic                  trace_valid, trace_pop;
    logic                  test_busy, discard, capture_busy, trace_held;
    logic [63:0]           trace_data;
    logic [TRACE_BITS:0]   trace_level, trace_w_level;

    trace_capture #(
        .SOURCES     (SOURCES),
        .BUFFER_BITS (BUFFER_BITS)
    ) capture (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .rst_unit_n  (capture_core_n),
        .src_valid   (src_valid),
        .src_index   (src_index),
        .src_words   (src_words),
        .bypass      (bypass),
        .link_up     (link_up),
        .trig_in     (trig_in),
        .trig_out    (trig_out),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .reg_err     (reg_err),
        .fifo_push   (fifo_push),
        .fifo_data   (fifo_data),
        .fifo_full   (fifo_full),
        .arm_req     (arm_req),
        .end_req     (end_req),
        .end_words   (end_words),
        .size_run    (size_run),
        .arm_ack     (arm_ack),
        .end_ack     (end_ack),
        .test_busy   (test_busy),
        .discard     (discard),
        .capture_busy (capture_busy),
        .trace_held  (trace_held)
    );

    trace_afifo #(.WIDTH(64), .DEPTH_BITS(TRACE_BITS)) trace_fifo (
        .clk_w   (clk_core),
        .rst_w_n (capture_core_n),
        .w_push  (fifo_push),
        .w_data  (fifo_data),
        .w_full  (fifo_full),
        .w_level (trace_w_level),
        .clk_r   (clk_shift),
        .rst_r_n (capture_sd_n),
        .r_valid (trace_valid),
        .r_data  (trace_data),
        .r_pop   (trace_pop),
        .r_level (trace_level)
    );

    // ========================================================================
    // sdram side
    // ========================================================================

    logic        ctrl_ready, ctrl_idle;
    logic        wr_req, wr_ack, wr_pull;
    logic [23:0] wr_addr;
    logic [9:0]  wr_len;
    logic [31:0] wr_data;
    logic        rd_req, rd_ack, rd_valid;
    logic [23:0] rd_addr;
    logic [9:0]  rd_len;
    logic [31:0] rd_data;
    logic        capturing, arm_pending, reader_idle;
    logic        test_active, test_own, test_req, test_write, test_ack;
    logic [23:0] test_addr;
    logic [9:0]  test_len;
    logic [31:0] test_data;
    logic        hold, reinit, parked;

    trace_writer #(
        .BUFFER_BITS (BUFFER_BITS),
        .FIFO_BITS   (TRACE_BITS)
    ) writer (
        .clk         (clk_shift),
        .rst_n       (capture_sd_n),
        .ctrl_ready  (ctrl_ready && !test_own),
        .reader_idle (reader_idle),
        .arm_req     (arm_req),
        .end_req     (end_req),
        .end_words   (end_words),
        .buffer_size (size_run),
        .arm_ack     (arm_ack),
        .end_ack     (end_ack),
        .capturing   (capturing),
        .arm_pending (arm_pending),
        .r_data      (trace_data),
        .r_level     (trace_level),
        .r_pop       (trace_pop),
        .wr_req      (wr_req),
        .wr_addr     (wr_addr),
        .wr_len      (wr_len),
        .wr_ack      (wr_ack),
        .wr_pull     (wr_pull),
        .wr_data     (wr_data)
    );

    trace_readout #(.FIFO_BITS(READOUT_BITS)) readout (
        .clk_sd       (clk_shift),
        .rst_sd_n     (readout_sd_n),
        .capture_idle (!capturing && !arm_pending && !test_active),
        .ctrl_idle    (ctrl_idle),
        .reader_idle  (reader_idle),
        .rd_req       (rd_req),
        .rd_addr      (rd_addr),
        .rd_len       (rd_len),
        .rd_ack       (rd_ack),
        .rd_valid     (rd_valid),
        .rd_data      (rd_data),
        .clk_usb      (clk_usb),
        .rst_usb_n    (rst_usb_n),
        .rst_unit_n   (readout_usb_n),
        .blk_start    (blk_start),
        .blk_addr     (blk_addr),
        .blk_count    (blk_count),
        .blk_answer   (blk_answer),
        .blk_ok       (blk_ok),
        .ro_valid     (ro_valid),
        .ro_data      (ro_data),
        .ro_ready     (ro_ready),
        .ro_aborted   (ro_aborted)
    );

    sdram_ctrl #(
        .T_INIT         (T_INIT),
        .T_RCD          (T_RCD),
        .T_RP           (T_RP),
        .T_RAS          (T_RAS),
        .T_RC           (T_RC),
        .T_WR           (T_WR),
        .T_RFC          (T_RFC),
        .T_MRD          (T_MRD),
        .REFRESH_PERIOD (REFRESH_PERIOD),
        .READ_LATENCY   (READ_LATENCY)
    ) ctrl (
        .clk      (clk_shift),
        .rst_n    (rst_sd_n),
        .ready    (ctrl_ready),
        .idle     (ctrl_idle),
        .wr_req   (wr_req),
        .wr_addr  (wr_addr),
        .wr_len   (wr_len),
        .wr_ack   (wr_ack),
        .wr_pull  (wr_pull),
        .wr_data  (wr_data),
        .rd_req   (rd_req),
        .rd_addr  (rd_addr),
        .rd_len   (rd_len),
        .rd_ack   (rd_ack),
        .rd_valid (rd_valid),
        .rd_data  (rd_data),
        .test_own   (test_own),
        .test_req   (test_req),
        .test_write (test_write),
        .test_addr  (test_addr),
        .test_len   (test_len),
        .test_ack   (test_ack),
        .test_data  (test_data),
        .hold     (hold),
        .reinit   (reinit),
        .parked   (parked),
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

    // ========================================================================
    // Memory test
    // ========================================================================

    // The engine takes the controller only with no capture armed or
    // running, no block read and nothing in flight.
    sdram_test test (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .rst_unit_n   (capture_core_n),
        .reg_req      (mt_req),
        .reg_we       (reg_we),
        .reg_addr     (mt_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (mt_ack),
        .reg_rdata    (mt_rdata),
        .reg_err      (mt_err),
        .capture_busy (capture_busy),
        .trace_held   (trace_held),
        .test_busy    (test_busy),
        .discard      (discard),
        .clk_sd       (clk_shift),
        .rst_sd_n     (rst_sd_n),
        .rst_link_n   (capture_sd_n),
        .grant        (!capturing && !arm_pending && reader_idle && ctrl_idle),
        .ctrl_idle    (ctrl_idle),
        .active       (test_active),
        .own          (test_own),
        .test_req     (test_req),
        .test_write   (test_write),
        .test_addr    (test_addr),
        .test_len     (test_len),
        .test_ack     (test_ack),
        .test_data    (test_data),
        .wr_pull      (wr_pull),
        .rd_valid     (rd_valid),
        .rd_data      (rd_data),
        .hold         (hold),
        .reinit       (reinit),
        .parked       (parked),
        .phase_dir    (phase_dir),
        .phase_step   (phase_step),
        .phase_load   (phase_load)
    );

    logic unused;
    assign unused = ^{trace_valid, trace_w_level};

endmodule
