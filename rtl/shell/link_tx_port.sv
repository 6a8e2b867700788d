// ----------------------------------------------------------------------------
// link_tx_port.sv : OUT link port, core to PHY
// ----------------------------------------------------------------------------

module link_tx_port (
    input  logic             clk_link,
    input  logic             clk_link_shift,
    input  logic             rst_link_n_async,
    output logic             link_in_reset,
    output logic             pin_clk,
    output logic [7:0]       pin_data,

    input  logic             clk_core,
    input  logic             rst_core_n,
    input  logic             push,
    input  logic [31:0]      push_index,
    input  logic [7:0][31:0] push_words,
    input  logic [2:0][31:0] group_fields,
    input  logic [31:0]      core_index,
    input  logic             partner_heard,
    input  logic             partner_aligned,

    output logic [7:0]       status_bits,
    output logic [31:0]      err_counts,

    input  logic             test_core,
    output logic             test_active
);

    logic        clk_sys;
    logic        phy_stop, phy_reset;
    logic [31:0] word;

    link_tx_phy phy (
        .clk_link       (clk_link),
        .clk_link_shift (clk_link_shift),
        .phy_stop       (phy_stop),
        .phy_reset      (phy_reset),
        .word           (word),
        .clk_sys        (clk_sys),
        .pin_clk        (pin_clk),
        .pin_data       (pin_data)
    );

    link_tx_group group (
        .clk_link         (clk_sys),
        .rst_link_n_async (rst_link_n_async),
        .word             (word),
        .link_in_reset    (link_in_reset),
        .test_active      (test_active),
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .phy_stop         (phy_stop),
        .phy_reset        (phy_reset),
        .test_hold        (test_core),
        .push             (push),
        .push_index       (push_index),
        .push_words       (push_words),
        .group_fields     (group_fields),
        .core_index       (core_index),
        .partner_heard    (partner_heard),
        .partner_aligned  (partner_aligned),
        .status_bits      (status_bits),
        .burst_count      (err_counts[31:16]),
        .drop_count       (err_counts[15:0])
    );

endmodule
