// ----------------------------------------------------------------------------
// alavus_top.sv : FPGA top level of the PIM canceller prototype
// ----------------------------------------------------------------------------

module alavus_top (
    input  logic        ref_clk,
    input  logic        rst_btn_n,

    // LVDS link groups, true side of each pair
    input  logic        txa_clk,
    input  logic [7:0]  txa_d,
    input  logic        txb_clk,
    input  logic [7:0]  txb_d,
    input  logic        rx_clk,
    input  logic [7:0]  rx_d,
    output logic        out_clk,
    output logic [7:0]  out_d,

    // trace SDRAM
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

    // USB FIFO bridge
    input  logic        usb_clk,
    inout  wire  [7:0]  usb_d,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,
    output logic        usb_siwu_n,

    input  logic        trig_in,
    output logic        trig_out,
    output logic [3:0]  led
);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clk_core;
    logic clk_sdram;
    logic clk_sdram_shift;
    logic clk_link;
    logic clk_link_shift;
    logic clk_usb;
    logic lock_a;
    logic lock_b;
    logic lock_c;
    logic phase_dir;
    logic phase_step;
    logic phase_load;

    shell_clocks clocks (
        .ref_clk         (ref_clk),
        .usb_clk         (usb_clk),
        .clk_core        (clk_core),
        .clk_sdram       (clk_sdram),
        .clk_sdram_shift (clk_sdram_shift),
        .lock_a          (lock_a),
        .phase_dir       (phase_dir),
        .phase_step      (phase_step),
        .phase_load      (phase_load),
        .clk_link        (clk_link),
        .clk_link_shift  (clk_link_shift),
        .lock_b          (lock_b),
        .clk_usb         (clk_usb),
        .lock_c          (lock_c)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic [6:0] reset_request;
    logic [6:0] reset_status;
    logic       rst_core_n;
    logic       rst_lms_n_async;
    logic       rst_sdram_n;
    logic       rst_usb_n;
    logic       rst_txa_n_async;
    logic       rst_txb_n_async;
    logic       rst_rx_n_async;
    logic       rst_out_n_async;
    logic       core_in_reset;
    logic       lms_in_reset;
    logic       sdram_in_reset;
    logic [3:0] link_in_reset;

    shell_resets resets (
        .rst_btn_n       (rst_btn_n),
        .lock_a          (lock_a),
        .lock_b          (lock_b),
        .lock_c          (lock_c),
        .reset_request   (reset_request),
        .clk_core        (clk_core),
        .clk_sdram       (clk_sdram),
        .clk_usb         (clk_usb),
        .rst_core_n      (rst_core_n),
        .rst_lms_n_async (rst_lms_n_async),
        .rst_sdram_n     (rst_sdram_n),
        .rst_usb_n       (rst_usb_n),
        .rst_txa_n_async (rst_txa_n_async),
        .rst_txb_n_async (rst_txb_n_async),
        .rst_rx_n_async  (rst_rx_n_async),
        .rst_out_n_async (rst_out_n_async),
        .core_in_reset   (core_in_reset),
        .lms_in_reset    (lms_in_reset),
        .sdram_in_reset  (sdram_in_reset)
    );

    assign reset_status = {sdram_in_reset, link_in_reset, lms_in_reset, core_in_reset};

    // ------------------------------------------------------------------------
    // Links
    // ------------------------------------------------------------------------

    logic [31:0]            rx_want_index;
    logic [2:0]             rx_take;
    logic [2:0]             rx_frame_valid;
    logic [2:0][7:0][31:0]  rx_frame_words;
    logic [2:0]             rx_group_up;
    logic                   out_push;
    logic [31:0]            out_index;
    logic [7:0][31:0]       out_words;
    logic [3:0][7:0]        link_status_bits;
    logic [3:0][31:0]       link_err_counts;
    logic [2:0][7:0]        link_epoch;
    logic [3:0]             test_core;
    logic [2:0]             test_req_toggle;
    logic [2:0][29:0]       test_req_fields;
    logic [2:0]             test_clear_toggle;
    logic [2:0]             test_ans_toggle;
    logic [2:0]             test_ans_ok;
    logic [2:0][31:0]       test_ans_data;
    logic [2:0][3:0]        test_status;
    logic                   test_out_active;

    link_subsystem links (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .clk_link         (clk_link),
        .clk_link_shift   (clk_link_shift),
        .rst_txa_n_async  (rst_txa_n_async),
        .rst_txb_n_async  (rst_txb_n_async),
        .rst_rx_n_async   (rst_rx_n_async),
        .rst_out_n_async  (rst_out_n_async),
        .link_in_reset    (link_in_reset),
        .txa_clk          (txa_clk),
        .txa_d            (txa_d),
        .txb_clk          (txb_clk),
        .txb_d            (txb_d),
        .rx_clk           (rx_clk),
        .rx_d             (rx_d),
        .out_clk          (out_clk),
        .out_d            (out_d),
        .rx_want_index    (rx_want_index),
        .rx_take          (rx_take),
        .rx_frame_valid   (rx_frame_valid),
        .rx_frame_words   (rx_frame_words),
        .rx_group_up      (rx_group_up),
        .out_push         (out_push),
        .out_index        (out_index),
        .out_words        (out_words),
        .link_status_bits (link_status_bits),
        .link_err_counts  (link_err_counts),
        .link_epoch        (link_epoch),
        .test_core         (test_core),
        .test_req_toggle   (test_req_toggle),
        .test_req_fields   (test_req_fields),
        .test_clear_toggle (test_clear_toggle),
        .test_ans_toggle   (test_ans_toggle),
        .test_ans_ok       (test_ans_ok),
        .test_ans_data     (test_ans_data),
        .test_status       (test_status),
        .test_out_active   (test_out_active)
    );

    // ------------------------------------------------------------------------
    // Canceller core
    // ------------------------------------------------------------------------

    logic        reg_req;
    logic        reg_we;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        reg_err;
    logic        core_ack;
    logic [31:0] core_rdata;
    logic        core_err;
    logic        trace_ack;
    logic [31:0] trace_rdata;
    logic        trace_err;
    logic        trace_sel;
    logic        test_ack;
    logic [31:0] test_rdata;
    logic        test_err;
    logic        test_sel;
    logic        mt_ack;
    logic [31:0] mt_rdata;
    logic        mt_err;
    logic        mt_sel;

    logic              trace_valid;
    logic [31:0]       trace_index;
    logic [31:0][31:0] trace_words;
    logic [3:0]        trace_bypass;

    // Trace registers 0x0040 to 0x004F answer from the shell. The address
    // is held from one request to the next, so it also steers the answer.
    // Link test registers 0x0050 to 0x009F likewise.
    assign trace_sel = reg_addr[15:4] == 12'h004;
    assign test_sel  = reg_addr[15:8] == 8'h00 && reg_addr[7:0] >= 8'h50 && reg_addr[7:0] <= 8'h9F;
    assign mt_sel    = reg_addr[15:5] == 11'h005;
    assign reg_ack   = core_ack | trace_ack | test_ack | mt_ack;
    assign reg_rdata = trace_sel ? trace_rdata : test_sel ? test_rdata : mt_sel ? mt_rdata : core_rdata;
    assign reg_err   = trace_sel ? trace_err : test_sel ? test_err : mt_sel ? mt_err : core_err;

    pim_core core (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .rst_lms_n_async  (rst_lms_n_async),
        .rx_want_index    (rx_want_index),
        .rx_take          (rx_take),
        .rx_frame_valid   (rx_frame_valid),
        .rx_frame_words   (rx_frame_words),
        .rx_group_up      (rx_group_up),
        .out_push         (out_push),
        .out_index        (out_index),
        .out_words        (out_words),
        .trace_valid      (trace_valid),
        .trace_index      (trace_index),
        .trace_words      (trace_words),
        .trace_bypass     (trace_bypass),
        .reg_req          (reg_req && !trace_sel && !test_sel && !mt_sel),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (core_ack),
        .reg_rdata        (core_rdata),
        .reg_err          (core_err),
        .link_status_bits (link_status_bits),
        .link_err_counts  (link_err_counts),
        .link_epoch       (link_epoch)
    );

    // ------------------------------------------------------------------------
    // Link test registers
    // ------------------------------------------------------------------------

    logic [3:0] test_clock_active;

    assign test_clock_active = {1'b1, link_status_bits[2][3], link_status_bits[1][3], link_status_bits[0][3]};

    link_test_regs link_test (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .reg_req      (reg_req && test_sel),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr[7:0]),
        .reg_wdata    (reg_wdata),
        .reg_ack      (test_ack),
        .reg_rdata    (test_rdata),
        .reg_err      (test_err),
        .clock_active (test_clock_active),
        .test_core    (test_core),
        .req_toggle   (test_req_toggle),
        .req_fields   (test_req_fields),
        .clear_toggle (test_clear_toggle),
        .ans_toggle   (test_ans_toggle),
        .ans_ok       (test_ans_ok),
        .ans_data     (test_ans_data),
        .test_status  (test_status),
        .out_active   (test_out_active)
    );

    // ------------------------------------------------------------------------
    // Host bridge
    // ------------------------------------------------------------------------

    logic [7:0]  usb_d_out;
    logic        usb_d_oe;
    logic        blk_start;
    logic [15:0] blk_addr;
    logic [15:0] blk_count;
    logic        blk_answer;
    logic        blk_ok;
    logic        ro_valid;
    logic [31:0] ro_data;
    logic        ro_ready;

    host_bridge host (
        .clk_usb       (clk_usb),
        .rst_usb_n     (rst_usb_n),
        .usb_d_in      (usb_d),
        .usb_d_out     (usb_d_out),
        .usb_d_oe      (usb_d_oe),
        .usb_rxf_n     (usb_rxf_n),
        .usb_txe_n     (usb_txe_n),
        .usb_rd_n      (usb_rd_n),
        .usb_wr_n      (usb_wr_n),
        .usb_oe_n      (usb_oe_n),
        .usb_siwu_n    (usb_siwu_n),
        .reset_request (reset_request),
        .reset_status  (reset_status),
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .reg_err       (reg_err),
        .blk_start     (blk_start),
        .blk_addr      (blk_addr),
        .blk_count     (blk_count),
        .blk_answer    (blk_answer),
        .blk_ok        (blk_ok),
        .ro_valid      (ro_valid),
        .ro_data       (ro_data),
        .ro_ready      (ro_ready)
    );

    assign usb_d = usb_d_oe ? usb_d_out : 'z;

    // ------------------------------------------------------------------------
    // Trace capture and SDRAM
    // ------------------------------------------------------------------------

    trace_subsystem #(
        .SOURCES     (32),
        .BUFFER_BITS (24)
    ) trace (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .src_valid       (trace_valid),
        .src_index       (trace_index),
        .src_words       (trace_words),
        .bypass          (trace_bypass),
        .link_up         (rx_group_up),
        .trig_in         (trig_in),
        .trig_out        (trig_out),
        .reg_req         (reg_req && trace_sel),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr[3:0]),
        .reg_wdata       (reg_wdata),
        .reg_ack         (trace_ack),
        .reg_rdata       (trace_rdata),
        .reg_err         (trace_err),
        .mt_req          (reg_req && mt_sel),
        .mt_addr         (reg_addr[4:0]),
        .mt_ack          (mt_ack),
        .mt_rdata        (mt_rdata),
        .mt_err          (mt_err),
        .clk_sdram       (clk_sdram),
        .clk_sdram_shift (clk_sdram_shift),
        .rst_sdram_n     (rst_sdram_n),
        .phase_dir       (phase_dir),
        .phase_step      (phase_step),
        .phase_load      (phase_load),
        .clk_usb         (clk_usb),
        .rst_usb_n       (rst_usb_n),
        .blk_start       (blk_start),
        .blk_addr        (blk_addr),
        .blk_count       (blk_count),
        .blk_answer      (blk_answer),
        .blk_ok          (blk_ok),
        .ro_valid        (ro_valid),
        .ro_data         (ro_data),
        .ro_ready        (ro_ready),
        .ro_aborted      (),
        .sdram_clk       (sdram_clk),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_ba        (sdram_ba),
        .sdram_a         (sdram_a),
        .sdram_dqm       (sdram_dqm),
        .sdram_dq        (sdram_dq)
    );

    // ------------------------------------------------------------------------
    // LEDs
    // ------------------------------------------------------------------------

    // link status bits are in the core domain: bit 0 aligned, bit 1 up
    assign led[0] = lock_a & lock_b;
    assign led[1] = lock_c;
    assign led[2] = link_status_bits[0][1] & link_status_bits[1][1] & link_status_bits[2][1];
    assign led[3] = link_status_bits[3][0];

endmodule
