// ----------------------------------------------------------------------------
// link_rx_port.sv : receive link port, PHY to core
// ----------------------------------------------------------------------------

module link_rx_port #(
    parameter bit BRIDGE = 1'b0
) (
    input  logic             pin_clk,
    input  logic [7:0]       pin_data,
    input  logic             rst_link_n_async,
    output logic             link_in_reset,

    input  logic             clk_core,
    input  logic             rst_core_n,
    input  logic [31:0]      want_index,
    input  logic             take,
    output logic             frame_valid,
    output logic [7:0][31:0] frame_words,
    output logic             group_up,

    output logic [31:0]      idle_fields,
    output logic             partner_heard,
    output logic             partner_aligned,

    output logic [7:0]       status_bits,
    output logic [31:0]      err_counts,
    output logic [7:0]       epoch,

    // link test
    input  logic             test_core,
    input  logic             test_req_toggle,
    input  logic [29:0]      test_req_fields,
    input  logic             test_clear_toggle,
    output logic             test_ans_toggle,
    output logic             test_ans_ok,
    output logic [31:0]      test_ans_data,
    output logic [3:0]       test_status
);

    logic        clk_link;
    logic [31:0] raw_word;
    logic [7:0]  delay_load_n, delay_move, delay_down, delay_limit;
    logic [7:0]  bit_load_n, bit_move, bit_down;
    logic [7:0]      lane_ok;
    logic [7:0][6:0] lane_tap;
    logic            lanes_trained;
    logic [7:0][5:0] lane_offset;
    logic            tap_write, test_link;
    logic [2:0]      tap_write_lane;
    logic [6:0]      tap_write_value;
    logic        phy_stop, phy_reset;
    logic [7:0]  idle_status;
    logic [15:0] idle_credit;

    link_rx_phy #(.BRIDGE(BRIDGE)) phy (
        .pin_clk      (pin_clk),
        .pin_data     (pin_data),
        .phy_stop     (phy_stop),
        .phy_reset    (phy_reset),
        .delay_load_n (delay_load_n),
        .delay_move   (delay_move),
        .delay_down   (delay_down),
        .delay_limit  (delay_limit),
        .clk_link     (clk_link),
        .raw_word     (raw_word)
    );

    link_rx_group group (
        .clk_link         (clk_link),
        .rst_link_n_async (rst_link_n_async),
        .raw_word         (raw_word),
        .delay_load_n     (bit_load_n),
        .delay_move       (bit_move),
        .delay_down       (bit_down),
        .link_in_reset    (link_in_reset),
        .test_link        (test_link),
        .lane_ok          (lane_ok),
        .lane_tap         (lane_tap),
        .lanes_trained    (lanes_trained),
        .lane_offset      (lane_offset),
        .tap_write        (tap_write),
        .tap_write_lane   (tap_write_lane),
        .tap_write_value  (tap_write_value),
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .phy_stop         (phy_stop),
        .phy_reset        (phy_reset),
        .test_hold        (test_core),
        .want_index       (want_index),
        .take             (take),
        .frame_valid      (frame_valid),
        .frame_words      (frame_words),
        .group_up         (group_up),
        .idle_status      (idle_status),
        .idle_epoch       (epoch),
        .idle_credit      (idle_credit),
        .partner_heard    (partner_heard),
        .partner_aligned  (partner_aligned),
        .status_bits      (status_bits),
        .retrain_count    (err_counts[31:16]),
        .crc_error_count  (err_counts[15:0])
    );

    link_rx_test test (
        .clk_link         (clk_link),
        .rst_link_n_async (rst_link_n_async),
        .raw_word         (raw_word),
        .bit_load_n       (bit_load_n),
        .bit_move         (bit_move),
        .bit_down         (bit_down),
        .delay_load_n     (delay_load_n),
        .delay_move       (delay_move),
        .delay_down       (delay_down),
        .lane_tap         (lane_tap),
        .lanes_trained    (lanes_trained),
        .lane_ok          (lane_ok),
        .lane_offset      (lane_offset),
        .tap_write        (tap_write),
        .tap_write_lane   (tap_write_lane),
        .tap_write_value  (tap_write_value),
        .test_link        (test_link),
        .test_core        (test_core),
        .req_toggle       (test_req_toggle),
        .req_fields       (test_req_fields),
        .clear_toggle     (test_clear_toggle),
        .ans_toggle       (test_ans_toggle),
        .ans_ok           (test_ans_ok),
        .ans_data         (test_ans_data),
        .status           (test_status)
    );

    assign idle_fields = {idle_status, epoch, idle_credit};

    logic unused;
    assign unused = ^delay_limit;

endmodule
