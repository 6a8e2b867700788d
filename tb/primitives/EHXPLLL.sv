// ----------------------------------------------------------------------------
// EHXPLLL.sv : behavioral ECP5 PLL for simulation
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // ==========================================================================
  // Static configuration
  // ==========================================================================
  // The output selected by FEEDBK_PATH is phase aligned to CLKI. USERCLOCK
  // feedback is taken as a zero-delay copy of CLKOP, which is what the
  // insertion-delay cancelling loop reaches in hardware.
  localparam integer FB_SEL =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;

  // Icarus takes no array-valued parameter, so the per-output settings are
  // read through functions.
  function automatic integer output_div(input integer k);
    case (k)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic integer output_cphase(input integer k);
    case (k)
      0:       return CLKOP_CPHASE;
      1:       return CLKOS_CPHASE;
      2:       return CLKOS2_CPHASE;
      default: return CLKOS3_CPHASE;
    endcase
  endfunction

  function automatic integer output_fphase(input integer k);
    case (k)
      0:       return CLKOP_FPHASE;
      1:       return CLKOS_FPHASE;
      2:       return CLKOS2_FPHASE;
      default: return CLKOS3_FPHASE;
    endcase
  endfunction

  localparam [3:0] ENABLE = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                             CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};

  localparam integer LOCK_CYCLES  = 32;
  localparam integer LOCK_EXTRA   = 16;
  localparam real    LOSS_FACTOR  = 4.0;

  initial begin
    if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "CLKOS" && FEEDBK_PATH != "CLKOS2" &&
        FEEDBK_PATH != "CLKOS3" && FEEDBK_PATH != "INT_OP" && FEEDBK_PATH != "INT_OS" &&
        FEEDBK_PATH != "INT_OS2" && FEEDBK_PATH != "INT_OS3" && FEEDBK_PATH != "USERCLOCK")
      $fatal(1, "EHXPLLL %m: FEEDBK_PATH %s not modelled", FEEDBK_PATH);
    if (CLKI_DIV < 1 || CLKFB_DIV < 1 || CLKOP_DIV < 1 || CLKOS_DIV < 1 ||
        CLKOS2_DIV < 1 || CLKOS3_DIV < 1)
      $fatal(1, "EHXPLLL %m: divider below 1");
  end

  // ==========================================================================
  // Reference tracking and lock
  // ==========================================================================
  // A second-order loop follows the CLKI edges: ref_phase is the filtered
  // time of reference edge ref_count, ref_period the filtered period. Output
  // edges are placed at fixed positions on that reference time line, so the
  // outputs stay phase locked to CLKI and input jitter is filtered.
  real    ref_last      = 0.0;
  real    ref_phase     = 0.0;
  real    ref_period    = 0.0;
  longint ref_count     = 0;
  logic   running       = 1'b0;
  logic   lock_q        = 1'b0;
  logic   relocking     = 1'b0;

  localparam real GAIN_PHASE  = 1.0 / 8.0;
  localparam real GAIN_PERIOD = 1.0 / 128.0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      ref_count = 0;
      running   = 1'b0;
      lock_q    = 1'b0;
    end else begin
      real error;
      if (ref_count == 0) begin
        ref_phase = $realtime;
      end else if (ref_count == 1) begin
        ref_period = $realtime - ref_phase;
        ref_phase  = $realtime;
      end else begin
        ref_phase  = ref_phase + ref_period;
        error      = $realtime - ref_phase;
        ref_phase  = ref_phase + GAIN_PHASE * error;
        ref_period = ref_period + GAIN_PERIOD * error;
      end
      ref_last  = $realtime;
      ref_count = ref_count + 1;
      if (ref_count == LOCK_CYCLES)
        running = 1'b1;
      if (ref_count == LOCK_CYCLES + LOCK_EXTRA && !relocking)
        lock_q = 1'b1;
    end
  end

  // loss of reference
  always begin
    #(running ? ref_period : 10000.0);
    if (running && ($realtime - ref_last) > LOSS_FACTOR * ref_period) begin
      running   = 1'b0;
      lock_q    = 1'b0;
      ref_count = 0;
    end
  end

  // ==========================================================================
  // Dynamic phase adjustment
  // ==========================================================================
  // PHASESEL codes 00 CLKOS, 01 CLKOS2, 10 CLKOS3 and 11 CLKOP. A falling
  // PHASESTEP moves the selected output by one eighth of a VCO cycle, later
  // with PHASEDIR 0 and earlier with PHASEDIR 1. A falling PHASELOADREG
  // returns the selected output to its static phase. Select and direction
  // must be steady 5 ns before the falling edge and PHASESTEP high 5 ns.
  //
  // A step on the feedback output is corrected by the loop, so that output
  // stays on CLKI and every other output moves the opposite way. The move
  // is spread over the first half of the relock time with LOCK low, and
  // LOCK returns after the relock time (+pll_relock_cycles=<n>, reference
  // cycles). The outputs keep running meanwhile, as the VCO does.
  localparam real STEP_SETUP_PS = 5000.0;
  localparam real STEP_HIGH_PS  = 5000.0;
  localparam real LOAD_HIGH_PS  = 10000.0;

  integer relock_cycles = 64;
  initial void'($value$plusargs("pll_relock_cycles=%d", relock_cycles));

  function automatic integer selected_output(input logic [1:0] code);
    return (code + 1) % 4;
  endfunction

  // dynamic offset of each output in eighths of a VCO cycle, and the
  // loop's correction of every output after a feedback step
  integer phase_steps [4] = '{0, 0, 0, 0};
  real    loop_shift      = 0.0;
  integer relock_count    = 0;
  integer reset_count     = 0;

  real select_changed = -1.0e9;
  real step_rise      = -1.0e9;
  real load_rise      = -1.0e9;

  // edge lists, because Verilator takes a plain list as combinational logic
  always @(posedge PHASESEL1 or negedge PHASESEL1 or posedge PHASESEL0 or negedge PHASESEL0 or
           posedge PHASEDIR or negedge PHASEDIR)
    select_changed = $realtime;
  always @(posedge PHASESTEP) step_rise = $realtime;
  always @(posedge PHASELOADREG) load_rise = $realtime;

  task automatic check_controls(input string what, input real high_since, input real high_min);
    if (DPHASE_SOURCE != "ENABLED")
      return;
    if ($realtime - select_changed < STEP_SETUP_PS)
      $error("EHXPLLL %m: PHASESEL or PHASEDIR changed %0.0f ps before the %s fall",
             $realtime - select_changed, what);
    if ($realtime - high_since < high_min)
      $error("EHXPLLL %m: %s high for %0.0f ps only", what, $realtime - high_since);
  endtask

  task automatic relock(input integer delta);
    integer ticket, epoch;
    relock_count++;
    ticket    = relock_count;
    epoch     = reset_count;
    relocking = 1'b1;
    lock_q    = 1'b0;
    for (int i = 0; i < 8; i++) begin
      #((running ? ref_period : 32552.0) * relock_cycles / 16.0);
      if (epoch != reset_count) return;
      loop_shift = loop_shift - delta / 64.0;
    end
    #((running ? ref_period : 32552.0) * relock_cycles / 2.0);
    if (ticket == relock_count && epoch == reset_count) begin
      relocking = 1'b0;
      if (running && ref_count >= LOCK_CYCLES + LOCK_EXTRA)
        lock_q = 1'b1;
    end
  endtask

  always @(negedge PHASESTEP) begin
    integer k, delta;
    check_controls("PHASESTEP", step_rise, STEP_HIGH_PS);
    if (DPHASE_SOURCE == "ENABLED") begin
      k     = selected_output({PHASESEL1, PHASESEL0});
      delta = PHASEDIR ? -1 : 1;
      phase_steps[k] = phase_steps[k] + delta;
      if (k == FB_SEL)
        fork relock(delta); join_none
    end
  end

  // a PLL reset restores the static phases
  always @(posedge RST) begin
    phase_steps = '{0, 0, 0, 0};
    loop_shift  = 0.0;
    reset_count++;
    relocking   = 1'b0;
  end

  always @(negedge PHASELOADREG) begin
    integer k, delta;
    check_controls("PHASELOADREG", load_rise, LOAD_HIGH_PS);
    if (DPHASE_SOURCE == "ENABLED") begin
      k     = selected_output({PHASESEL1, PHASESEL0});
      delta = -phase_steps[k];
      phase_steps[k] = 0;
      if (k == FB_SEL && delta != 0)
        fork relock(delta); join_none
    end
  end

  // ==========================================================================
  // Output dividers
  // ==========================================================================
  // One VCO cycle in reference cycles.
  localparam real VCO_IN_REF = 1.0 * CLKI_DIV / (1.0 * CLKFB_DIV * output_div(FB_SEL));

  // Delay of output k after CLKI, in VCO cycles. After a step on the
  // feedback output the loop shift cancels that step on every output.
  function automatic real offset_cycles(input integer k);
    offset_cycles = (output_cphase(k) - output_cphase(FB_SEL)) + (output_fphase(k) - output_fphase(FB_SEL)) / 8.0
                    + phase_steps[k] / 8.0 + loop_shift;
  endfunction

  // time of a position on the reference time line, in reference cycles
  // counted from the edge at which the outputs started
  function automatic real position_time(input real position, input longint start);
    position_time = ref_phase + (position - (ref_count - 1 - start)) * ref_period;
  endfunction

  // A zero delay is skipped rather than taken as #0, because Verilator does
  // not propagate a change made after a #0 until the next time slot.
  logic [3:0] clk_q = 4'b0000;

  for (genvar k = 0; k < 4; k++) begin : g_out
    longint edge_number;
    longint start;
    real    half;
    real    at;
    always begin
      clk_q[k] = 1'b0;
      while (!running || !ENABLE[k])
        @(running);
      start       = ref_count - 1;
      half        = output_div(k) * VCO_IN_REF / 2.0;
      edge_number = 0;
      while (running) begin
        at = position_time(edge_number * half + offset_cycles(k) * VCO_IN_REF, start);
        if (at - $realtime >= 0.5) #(at - $realtime);
        if (!running) break;
        if (at >= $realtime - 0.5) clk_q[k] = (edge_number % 2 == 0);
        edge_number++;
      end
    end
  end

  assign CLKOP    = clk_q[0];
  assign CLKOS    = clk_q[1];
  assign CLKOS2   = clk_q[2];
  assign CLKOS3   = clk_q[3];
  assign LOCK     = lock_q;
  assign INTLOCK  = lock_q;
  assign REFCLK   = CLKI;
  assign CLKINTFB = clk_q[FB_SEL];

endmodule
