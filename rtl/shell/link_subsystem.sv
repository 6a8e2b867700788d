// ----------------------------------------------------------------------------
// link_subsystem.sv : three receive link ports and the OUT port
// ----------------------------------------------------------------------------

module link_subsystem (
    input  logic                  clk_core,
    input  logic                  rst_core_n,
    input  logic                  clk_link,
    input  logic                  clk_link_shift,
    input  logic                  rst_txa_n_async,
    input  logic                  rst_txb_n_async,
    input  logic                  rst_rx_n_async,
    input  logic                  rst_out_n_async,
    output logic [3:0]            link_in_reset,

    input  logic                  txa_clk,
    input  logic [7:0]            txa_d,
    input  logic                  txb_clk,
    input  logic [7:0]            txb_d,
    input  logic                  rx_clk,
    input  logic [7:0]            rx_d,
    output logic                  out_clk,
    output logic [7:0]            out_d,

    input  logic [31:0]           rx_want_index,
    input  logic [2:0]            rx_take,
    output logic [2:0]            rx_frame_valid,
    output logic [2:0][7:0][31:0] rx_frame_words,
    output logic [2:0]            rx_group_up,

    input  logic                  out_push,
    input  logic [31:0]           out_index,
    input  logic [7:0][31:0]      out_words,

    output logic [3:0][7:0]       link_status_bits,
    output logic [3:0][31:0]      link_err_counts,
    output logic [2:0][7:0]       link_epoch,

    // link test, core side of each group's handshake
    input  logic [3:0]            test_core,
    input  logic [2:0]            test_req_toggle,
    input  logic [2:0][29:0]      test_req_fields,
    input  logic [2:0]            test_clear_toggle,
    output logic [2:0]            test_ans_toggle,
    output logic [2:0]            test_ans_ok,
    output logic [2:0][31:0]      test_ans_data,
    output logic [2:0][3:0]       test_status,
    output logic                  test_out_active
);

    logic [2:0]       pin_clk;
    logic [2:0][7:0]  pin_data;
    logic [2:0]       rst_async;
    logic [2:0][31:0] idle_fields;
    logic [2:0]       partner_heard, partner_aligned;

    assign pin_clk   = {rx_clk, txb_clk, txa_clk};
    assign pin_data  = {rx_d, txb_d, txa_d};
    assign rst_async = {rst_rx_n_async, rst_txb_n_async, rst_txa_n_async};

    // ------------------------------------------------------------------------
    // receive groups: TXA bank 7, TXB bank 2, RX bank 6
    // ------------------------------------------------------------------------

    // RX shares the left side with TXA and goes through the edge clock bridge
    // to reach ECLK1 and CLKDIV_L1 (see the pin and clock plan).
    for (genvar g = 0; g < 3; g++) begin : rx_group
        link_rx_port #(.BRIDGE(g == 2)) port (
            .pin_clk          (pin_clk[g]),
            .pin_data         (pin_data[g]),
            .rst_link_n_async (rst_async[g]),
            .link_in_reset    (link_in_reset[g]),
            .clk_core         (clk_core),
            .rst_core_n       (rst_core_n),
            .want_index       (rx_want_index),
            .take             (rx_take[g]),
            .frame_valid      (rx_frame_valid[g]),
            .frame_words      (rx_frame_words[g]),
            .group_up         (rx_group_up[g]),
            .idle_fields      (idle_fields[g]),
            .partner_heard    (partner_heard[g]),
            .partner_aligned  (partner_aligned[g]),
            .status_bits      (link_status_bits[g]),
            .err_counts       (link_err_counts[g]),
            .epoch            (link_epoch[g]),
            .test_core         (test_core[g]),
            .test_req_toggle   (test_req_toggle[g]),
            .test_req_fields   (test_req_fields[g]),
            .test_clear_toggle (test_clear_toggle[g]),
            .test_ans_toggle   (test_ans_toggle[g]),
            .test_ans_ok       (test_ans_ok[g]),
            .test_ans_data     (test_ans_data[g]),
            .test_status       (test_status[g])
        );
    end

    // ------------------------------------------------------------------------
    // OUT group, bank 3
    // ------------------------------------------------------------------------

    link_tx_port out_port (
        .clk_link         (clk_link),
        .clk_link_shift   (clk_link_shift),
        .rst_link_n_async (rst_out_n_async),
        .link_in_reset    (link_in_reset[3]),
        .pin_clk          (out_clk),
        .pin_data         (out_d),
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .push             (out_push),
        .push_index       (out_index),
        .push_words       (out_words),
        .group_fields     (idle_fields),
        .core_index       (rx_want_index),
        .partner_heard    (|partner_heard),
        .partner_aligned  (|(partner_heard & partner_aligned)),
        .status_bits      (link_status_bits[3]),
        .err_counts       (link_err_counts[3]),
        .test_core        (test_core[3]),
        .test_active      (test_out_active)
    );

endmodule
