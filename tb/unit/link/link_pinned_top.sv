// ----------------------------------------------------------------------------
// link_pinned_top.sv : link subsystem on its pins, for placement and timing
// ----------------------------------------------------------------------------

// The four link ports on the pins of the plan, with both PLLs they need and
// a core stand-in that consumes every frame, so the I/O cells, edge clocks
// and dividers are placed as in the full design.
module link_pinned_top (
    input  logic       ref_clk,
    input  logic       rst_btn_n,
    input  logic       txa_clk,
    input  logic [7:0] txa_d,
    input  logic       txb_clk,
    input  logic [7:0] txb_d,
    input  logic       rx_clk,
    input  logic [7:0] rx_d,
    output logic       out_clk,
    output logic [7:0] out_d,
    output logic [3:0] led
);

    // ------------------------------------------------------------------------
    // clocks
    // ------------------------------------------------------------------------

    logic clk_sdram, clk_core, lock_a;
    logic clk_link, clk_link_shift, link_feedback, lock_b;

    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (4),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (4),
        .CLKOP_CPHASE (1),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (10),
        .CLKOS_CPHASE (1),
        .CLKOS_FPHASE (0)
    ) pll_a (
        .CLKI (ref_clk), .CLKFB (clk_sdram), .CLKOP (clk_sdram), .CLKOS (clk_core),
        .CLKOS2 (), .CLKOS3 (), .LOCK (lock_a), .INTLOCK (), .REFCLK (), .CLKINTFB (),
        .RST (1'b0), .STDBY (1'b0), .PHASESEL0 (1'b0), .PHASESEL1 (1'b0), .PHASEDIR (1'b1),
        .PHASESTEP (1'b1), .PHASELOADREG (1'b1), .PLLWAKESYNC (1'b0),
        .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0)
    );

    // CLKOS lags CLKOP by half a VCO period: a quarter of the edge clock
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (9),
        .FEEDBK_PATH  ("INT_OP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (2),
        .CLKOP_CPHASE (1),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (2),
        .CLKOS_CPHASE (1),
        .CLKOS_FPHASE (4)
    ) pll_b (
        .CLKI (ref_clk), .CLKFB (link_feedback), .CLKOP (clk_link), .CLKOS (clk_link_shift),
        .CLKOS2 (), .CLKOS3 (), .LOCK (lock_b), .INTLOCK (), .REFCLK (), .CLKINTFB (link_feedback),
        .RST (1'b0), .STDBY (1'b0), .PHASESEL0 (1'b0), .PHASESEL1 (1'b0), .PHASEDIR (1'b1),
        .PHASESTEP (1'b1), .PHASELOADREG (1'b1), .PLLWAKESYNC (1'b0),
        .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0)
    );

    logic rst_core_n;

    cell_rstsync core_reset (.clk(clk_core), .arst_n(rst_btn_n && lock_a), .rst_n(rst_core_n));

    // ------------------------------------------------------------------------
    // link subsystem
    // ------------------------------------------------------------------------

    logic [31:0]           n;
    logic [2:0]            phase;
    logic [2:0]            rx_take;
    logic [2:0]            rx_frame_valid;
    logic [2:0][7:0][31:0] rx_frame_words;
    logic [2:0]            rx_group_up;
    logic                  out_push;
    logic [7:0][31:0]      out_words;
    logic [3:0][7:0]       link_status_bits;
    logic [3:0][31:0]      link_err_counts;
    logic [2:0][7:0]       link_epoch;
    logic [3:0]            link_in_reset;

    link_subsystem links (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .clk_link         (clk_link),
        .clk_link_shift   (clk_link_shift),
        .rst_txa_n_async  (rst_btn_n),
        .rst_txb_n_async  (rst_btn_n),
        .rst_rx_n_async   (rst_btn_n),
        .rst_out_n_async  (rst_btn_n && lock_b),
        .link_in_reset    (link_in_reset),
        .txa_clk          (txa_clk),
        .txa_d            (txa_d),
        .txb_clk          (txb_clk),
        .txb_d            (txb_d),
        .rx_clk           (rx_clk),
        .rx_d             (rx_d),
        .out_clk          (out_clk),
        .out_d            (out_d),
        .rx_want_index    (n),
        .rx_take          (rx_take),
        .rx_frame_valid   (rx_frame_valid),
        .rx_frame_words   (rx_frame_words),
        .rx_group_up      (rx_group_up),
        .out_push         (out_push),
        .out_index        (n),
        .out_words        (out_words),
        .link_status_bits (link_status_bits),
        .link_err_counts  (link_err_counts),
        .link_epoch        (link_epoch),
        .test_core         (4'd0),
        .test_req_toggle   (3'd0),
        .test_req_fields   ('0),
        .test_clear_toggle (3'd0),
        .test_ans_toggle   (),
        .test_ans_ok       (),
        .test_ans_data     (),
        .test_status       (),
        .test_out_active   ()
    );

    // ------------------------------------------------------------------------
    // core stand-in
    // ------------------------------------------------------------------------

    logic [31:0] folded, fold_now;
    logic [3:0]  led_q;

    always_comb begin
        fold_now = '0;
        for (int g = 0; g < 3; g++)
            for (int w = 0; w < 8; w++)
                fold_now = fold_now ^ (rx_frame_valid[g] ? rx_frame_words[g][w] : 32'd0);
    end

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            n      <= '0;
            phase  <= '0;
            folded <= '0;
            led_q  <= '0;
        end else begin
            phase <= phase + 3'd1;
            if (phase == 3'd7)
                n <= n + 32'd1;
            folded <= folded ^ fold_now;
            led_q <= {^folded, ^link_status_bits, ^link_err_counts, ^{link_epoch, link_in_reset, rx_group_up}};
        end

    assign rx_take  = {3{phase == 3'd0 && !n[0]}};
    assign out_push = (phase == 3'd0) && !n[0];
    assign led      = led_q;

    always_comb
        for (int w = 0; w < 8; w++)
            out_words[w] = {n[15:0] ^ folded[15:0], 13'd0, 3'(w)};

endmodule
