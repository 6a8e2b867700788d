// ----------------------------------------------------------------------------
// shell_clocks.sv : PLLs for core, SDRAM, OUT link and USB
// ----------------------------------------------------------------------------

module shell_clocks (
    input  logic ref_clk,
    input  logic usb_clk,

    output logic clk_core,
    output logic clk_sdram,
    output logic clk_sdram_shift,
    output logic lock_a,
    input  logic phase_dir,
    input  logic phase_step,
    input  logic phase_load,

    output logic clk_link,
    output logic clk_link_shift,
    output logic lock_b,

    output logic clk_usb,
    output logic lock_c
);

    // ------------------------------------------------------------------------
    // PLL A: core and SDRAM
    // ------------------------------------------------------------------------

    // VCO 491.52 MHz. Feedback from the SDRAM clock tree so its pin timing
    // is referred to the reference. The shifted copy lags by 1.5 VCO cycles
    // (3.05 ns, 135 degrees) to capture SDRAM read data.
    //
    // The phase select is tied to CLKOS2, code 01 in the device's dynamic
    // phase adjustment (00 CLKOS, 01 CLKOS2, 10 CLKOS3, 11 CLKOP), so the
    // read capture scan can never step the core clock or the feedback.
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* FREQUENCY_PIN_CLKI = "30.72" *)
    (* FREQUENCY_PIN_CLKOP = "122.88" *)
    (* FREQUENCY_PIN_CLKOS = "49.152" *)
    (* FREQUENCY_PIN_CLKOS2 = "122.88" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("ENABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (4),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (4),
        .CLKOP_CPHASE    (1),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (10),
        .CLKOS_CPHASE    (1),
        .CLKOS_FPHASE    (0),
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS2_DIV      (4),
        .CLKOS2_CPHASE   (2),
        .CLKOS2_FPHASE   (4)
    ) pll_a (
        .CLKI         (ref_clk),
        .CLKFB        (clk_sdram),
        .CLKOP        (clk_sdram),
        .CLKOS        (clk_core),
        .CLKOS2       (clk_sdram_shift),
        .CLKOS3       (),
        .LOCK         (lock_a),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b1),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (phase_dir),
        .PHASESTEP    (phase_step),
        .PHASELOADREG (phase_load),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0)
    );

    // ------------------------------------------------------------------------
    // PLL B: OUT link edge clocks
    // ------------------------------------------------------------------------

    logic link_feedback;

    // Only the lower-right and upper-right PLLs reach the right-side ECLKs,
    // and the upper-right one serves USB. Its reference comes over fabric
    // from the bank 0 pin. Internal feedback, because the OUT data leave
    // with their own forwarded clock and the absolute phase is free. The
    // shifted copy lags by half a VCO cycle (90 degrees) and drives the
    // forwarded clock lane, which centres its edges on the data bits.
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    (* FREQUENCY_PIN_CLKI = "30.72" *)
    (* FREQUENCY_PIN_CLKOP = "276.48" *)
    (* FREQUENCY_PIN_CLKOS = "276.48" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (9),
        .FEEDBK_PATH     ("INT_OP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (2),
        .CLKOP_CPHASE    (1),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (2),
        .CLKOS_CPHASE    (1),
        .CLKOS_FPHASE    (4)
    ) pll_b (
        .CLKI         (ref_clk),
        .CLKFB        (link_feedback),
        .CLKOP        (clk_link),
        .CLKOS        (clk_link_shift),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (lock_b),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (link_feedback),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0)
    );

    // ------------------------------------------------------------------------
    // PLL C: USB bridge clock
    // ------------------------------------------------------------------------

    // Unity gain with feedback through the global tree, so the bridge pins
    // see the clock without its insertion delay.
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* FREQUENCY_PIN_CLKI = "60" *)
    (* FREQUENCY_PIN_CLKOP = "60" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (1),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (10),
        .CLKOP_CPHASE    (4),
        .CLKOP_FPHASE    (0)
    ) pll_c (
        .CLKI         (usb_clk),
        .CLKFB        (clk_usb),
        .CLKOP        (clk_usb),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (lock_c),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0)
    );

endmodule
