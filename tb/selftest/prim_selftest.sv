// ----------------------------------------------------------------------------
// prim_selftest.sv : checks of the ECP5 primitive models
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module prim_selftest;

  integer errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end else begin
      $display("ok   %s", what);
    end
  endtask

  // ==========================================================================
  // Reference clock, 30.72 MHz
  // ==========================================================================
  logic ref_clk = 1'b0;
  real  ref_half = 1.0e12 / 30.72e6 / 2.0;
  real  ref_next = 0.0;

  always begin
    ref_next = ref_next + ref_half;
    #(ref_next - $realtime) ref_clk = ~ref_clk;
  end

  // ==========================================================================
  // PLL A: core 49.152, sdram 122.88 and a 90 degree copy
  // ==========================================================================
  logic core_clk, sdram_clk, sdram_clk_90, lock_a;

  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(8), .CLKOP_DIV(10), .CLKOS_DIV(4), .CLKOS2_DIV(4),
    .CLKOP_CPHASE(9), .CLKOS_CPHASE(3), .CLKOS2_CPHASE(4),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED")
  ) pll_a (
    .CLKI(ref_clk), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(sdram_clk), .CLKOS2(sdram_clk_90), .CLKOS3(), .LOCK(lock_a),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // ==========================================================================
  // PLL B: link eclk 276.48 and a quarter-bit shifted copy
  // ==========================================================================
  logic eclk, eclk_shift, lock_b;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(9), .CLKOP_DIV(2), .CLKOS_DIV(2),
    .CLKOP_CPHASE(1), .CLKOS_CPHASE(1), .CLKOS_FPHASE(4), .CLKOS_ENABLE("ENABLED")
  ) pll_b (
    .CLKI(ref_clk), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk), .CLKOS(eclk_shift), .CLKOS2(), .CLKOS3(), .LOCK(lock_b),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // ==========================================================================
  // PLL C: jittered 60 MHz in, clean copy out, phase locked
  // ==========================================================================
  logic usb_in = 1'b0, usb_out, lock_c;
  real  usb_ideal = 0.0, usb_rise = 0.0, usb_ideal_rise = 0.0;
  real  offset_sum = 0.0, offset_max = 0.0;
  integer offset_count = 0;

  always begin
    real edge_at;
    usb_ideal = usb_ideal + 1.0e12 / 60.0e6 / 2.0;
    edge_at   = usb_ideal + real'($urandom_range(600)) - 300.0;
    if (!usb_in) usb_ideal_rise = usb_ideal;
    #(edge_at - $realtime) usb_in = ~usb_in;
  end

  always @(posedge usb_in) usb_rise = $realtime;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(10), .CLKOP_CPHASE(4), .FEEDBK_PATH("CLKOP")
  ) pll_c (
    .CLKI(usb_in), .CLKFB(usb_out), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(usb_out), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_c),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // offset of each output edge from the ideal input edge
  always @(posedge usb_out) if (measuring) begin
    real offset;
    offset = $realtime - usb_ideal_rise;
    if (offset > 8333.0) offset = offset - 16666.667;
    if (offset < -8333.0) offset = offset + 16666.667;
    offset_sum = offset_sum + offset;
    if (offset > offset_max) offset_max = offset;
    if (-offset > offset_max) offset_max = -offset;
    offset_count++;
  end

  // frequency and phase measurement
  function automatic real measure_period(input real first, input real last, input integer count);
    measure_period = (last - first) / count;
  endfunction

  real core_first, core_last, sdram_first, sdram_last, eclk_first, eclk_last;
  real sdram_rise, sdram_90_rise, eclk_rise, eclk_shift_rise;
  integer core_edges = 0, sdram_edges = 0, eclk_edges = 0;
  bit measuring = 1'b0;

  always @(posedge core_clk) if (measuring) begin
    if (core_edges == 0) core_first = $realtime;
    core_last = $realtime;
    core_edges++;
  end

  always @(posedge sdram_clk) begin
    sdram_rise = $realtime;
    if (measuring) begin
      if (sdram_edges == 0) sdram_first = $realtime;
      sdram_last = $realtime;
      sdram_edges++;
    end
  end

  always @(posedge sdram_clk_90) sdram_90_rise = $realtime;

  always @(posedge eclk) begin
    eclk_rise = $realtime;
    if (measuring) begin
      if (eclk_edges == 0) eclk_first = $realtime;
      eclk_last = $realtime;
      eclk_edges++;
    end
  end

  always @(posedge eclk_shift) eclk_shift_rise = $realtime;

  // ==========================================================================
  // PLL D: dynamic phase steps, PLL A's VCO and four 122.88 MHz outputs
  // ==========================================================================
  // PLL E has the same settings and controls with the steps disabled.
  localparam real OUT_PS  = 1.0e12 / 122.88e6;
  localparam real STEP_PS = OUT_PS / 4.0 / 8.0;

  logic [1:0] step_select = 2'b00;
  logic       step_dir = 1'b0, step_pulse = 1'b0, step_load = 1'b0;
  logic [3:0] step_clk, fixed_clk;
  logic       lock_d, lock_e;
  real        step_rise [4];
  real        fixed_rise [4];
  real        ref_rise = 0.0;
  integer     lock_d_drops = 0;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(4), .CLKOS_DIV(4), .CLKOS2_DIV(4), .CLKOS3_DIV(4),
    .CLKOP_CPHASE(1), .CLKOS_CPHASE(1), .CLKOS2_CPHASE(2), .CLKOS2_FPHASE(4), .CLKOS3_CPHASE(3),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED")
  ) pll_d (
    .CLKI(ref_clk), .CLKFB(step_clk[0]), .PHASESEL1(step_select[1]), .PHASESEL0(step_select[0]),
    .PHASEDIR(step_dir), .PHASESTEP(step_pulse), .PHASELOADREG(step_load), .STDBY(1'b0),
    .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0), .CLKOP(step_clk[0]), .CLKOS(step_clk[1]), .CLKOS2(step_clk[2]),
    .CLKOS3(step_clk[3]), .LOCK(lock_d), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(4), .CLKOS_DIV(4), .CLKOS2_DIV(4), .CLKOS3_DIV(4),
    .CLKOP_CPHASE(1), .CLKOS_CPHASE(1), .CLKOS2_CPHASE(2), .CLKOS2_FPHASE(4), .CLKOS3_CPHASE(3),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("DISABLED")
  ) pll_e (
    .CLKI(ref_clk), .CLKFB(fixed_clk[0]), .PHASESEL1(step_select[1]), .PHASESEL0(step_select[0]),
    .PHASEDIR(step_dir), .PHASESTEP(step_pulse), .PHASELOADREG(step_load), .STDBY(1'b0),
    .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0), .CLKOP(fixed_clk[0]), .CLKOS(fixed_clk[1]), .CLKOS2(fixed_clk[2]),
    .CLKOS3(fixed_clk[3]), .LOCK(lock_e), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  always @(posedge ref_clk) ref_rise = $realtime;
  always @(negedge lock_d) lock_d_drops++;

  for (genvar k = 0; k < 4; k++) begin : g_step_probe
    always @(posedge step_clk[k]) step_rise[k] = $realtime;
    always @(posedge fixed_clk[k]) fixed_rise[k] = $realtime;
  end

  // phase of each output after the latest CLKI rise, within one period
  function automatic real wrap_phase(input real t);
    real w;
    w = t - OUT_PS * $floor(t / OUT_PS);
    if (w > OUT_PS / 2.0) w = w - OUT_PS;
    return w;
  endfunction

  task automatic output_phases(output real stepped [4], output real fixed [4]);
    #200000;
    @(posedge ref_clk);
    #(OUT_PS * 1.5);
    for (int k = 0; k < 4; k++) begin
      stepped[k] = wrap_phase(step_rise[k] - ref_rise);
      fixed[k]   = wrap_phase(fixed_rise[k] - ref_rise);
    end
  endtask

  // One step or phase reload on PHASESEL code, then the move of every
  // output checked against the expected eighths of a VCO cycle.
  task automatic phase_step_case(input logic [1:0] code, input logic direction, input bit load,
                                 input integer expect_steps [4], input bit expect_relock,
                                 input string what);
    real    initial_phase [4], final_phase [4], fixed_initial [4], fixed_final [4];
    real    moved [4];
    integer drops;
    bit     ok, lock_back;
    string  figures;

    output_phases(initial_phase, fixed_initial);
    drops = lock_d_drops;
    step_select = code;
    step_dir    = direction;
    #10000;
    if (load) begin
      step_load = 1'b1;
      #15000 step_load = 1'b0;
    end else begin
      step_pulse = 1'b1;
      #10000 step_pulse = 1'b0;
    end
    #100000;
    lock_back = 1'b1;
    if (expect_relock) begin
      lock_back = 1'b0;
      for (int i = 0; i < 400 && !lock_back; i++) #10000 lock_back = lock_d;
    end
    output_phases(final_phase, fixed_final);

    ok = lock_back && (lock_d_drops - drops == (expect_relock ? 1 : 0));
    figures = "";
    for (int k = 0; k < 4; k++) begin
      moved[k] = wrap_phase(final_phase[k] - initial_phase[k]);
      figures = {figures, $sformatf(" %0.1f", moved[k])};
      if (moved[k] - expect_steps[k] * STEP_PS > 2.0 || moved[k] - expect_steps[k] * STEP_PS < -2.0)
        ok = 1'b0;
      if (wrap_phase(fixed_final[k] - fixed_initial[k]) > 2.0 ||
          wrap_phase(fixed_final[k] - fixed_initial[k]) < -2.0)
        ok = 1'b0;
    end
    check(ok, $sformatf("PLL PHASESEL %b %s: OP OS OS2 OS3 moved%s ps, expected %0d %0d %0d %0d steps of %0.1f ps, LOCK drops %0d, locked %0d, disabled twin steady",
                        code, what, figures, expect_steps[0], expect_steps[1], expect_steps[2],
                        expect_steps[3], STEP_PS, lock_d_drops - drops, lock_d));
  endtask

  // ==========================================================================
  // Link loopback: ODDRX2F -> DELAYF -> IDDRX2F
  // ==========================================================================
  logic eclk_sync, sclk, sclk_rx, serial, serial_delayed;
  logic link_rst = 1'b1;
  logic [3:0] tx_word = 4'b0000;
  logic [3:0] rx_word;
  logic align = 1'b0;
  logic loadn = 1'b1, move = 1'b0, direction = 1'b0;
  logic cflag;

  ECLKSYNCB eclk_buffer (.ECLKI(eclk), .STOP(1'b0), .ECLKO(eclk_sync));
  CLKDIVF   divider     (.CLKI(eclk_sync), .RST(link_rst), .ALIGNWD(1'b0), .CDIVX(sclk));

  ODDRX2F serializer (
    .SCLK(sclk), .ECLK(eclk_sync), .RST(link_rst),
    .D0(tx_word[0]), .D1(tx_word[1]), .D2(tx_word[2]), .D3(tx_word[3]), .Q(serial)
  );

  DELAYF #(.DEL_VALUE(0)) delay (
    .A(serial), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(serial_delayed),
    .CFLAG(cflag)
  );

  // receive side clocked by the shifted eclk, so data is sampled mid-bit
  logic eclk_rx_sync;
  ECLKSYNCB eclk_rx_buffer (.ECLKI(eclk_shift), .STOP(1'b0), .ECLKO(eclk_rx_sync));
  CLKDIVF   divider_rx     (.CLKI(eclk_rx_sync), .RST(link_rst), .ALIGNWD(1'b0), .CDIVX(sclk_rx));

  IDDRX2F deserializer (
    .D(serial_delayed), .SCLK(sclk_rx), .ECLK(eclk_rx_sync), .RST(link_rst), .ALIGNWD(align),
    .Q0(rx_word[0]), .Q1(rx_word[1]), .Q2(rx_word[2]), .Q3(rx_word[3])
  );

  // Transmit a 64-bit period (a 63-bit maximal sequence and one zero), four
  // bits per sclk, first bit in D0. Every 64-bit window is unique.
  logic bit_stream [0:63];
  integer tx_pos = 0;

  initial begin
    logic [5:0] state;
    state = 6'h01;
    for (int i = 0; i < 63; i++) begin
      bit_stream[i] = state[0];
      state = {state[4:0], state[5] ^ state[4]};
    end
    bit_stream[63] = 1'b0;
  end

  always @(posedge sclk) begin
    for (int b = 0; b < 4; b++)
      tx_word[b] <= bit_stream[(tx_pos + b) % 64];
    tx_pos <= (tx_pos + 4) % 64;
  end

  // received stream, Q0 taken as the first bit of each word
  logic rx_bits [$];
  integer rx_count = 0;
  always @(posedge sclk_rx) begin
    for (int b = 0; b < 4; b++) rx_bits.push_back(rx_word[b]);
    rx_count = rx_count + 4;
    while (rx_bits.size() > 256) void'(rx_bits.pop_front());
  end

  // Phase c of the received stream: received bit j is sequence bit j + c
  // (mod 64). Returns -1 when the last 64 bits match no offset.
  function automatic integer stream_phase();
    integer n;
    n = rx_bits.size();
    if (n < 64) return -1;
    for (int offset = 0; offset < 64; offset++) begin
      bit match = 1'b1;
      for (int i = 0; i < 64 && match; i++)
        if (rx_bits[n - 64 + i] !== bit_stream[(offset + i) % 64]) match = 1'b0;
      if (match) return ((offset - (rx_count - 64)) % 64 + 64) % 64;
    end
    return -1;
  endfunction

  // ==========================================================================
  // DELAYF step and flag
  // ==========================================================================
  logic probe_in = 1'b0, probe_out, probe_cflag;
  logic probe_loadn = 1'b1, probe_move = 1'b0, probe_direction = 1'b0;

  DELAYF #(.DEL_VALUE(0)) probe_delay (
    .A(probe_in), .LOADN(probe_loadn), .MOVE(probe_move), .DIRECTION(probe_direction),
    .Z(probe_out), .CFLAG(probe_cflag)
  );

  task automatic probe_move_pulse();
    #1000 probe_move = 1'b1;
    #1000 probe_move = 1'b0;
  endtask

  task automatic measure_probe(output real delay_ps);
    real t0;
    #5000;
    probe_in = ~probe_in;
    t0 = $realtime;
    @(probe_out);
    delay_ps = $realtime - t0;
  endtask

  // ==========================================================================
  // DCCA gating
  // ==========================================================================
  logic gate_enable = 1'b1, gated;
  integer gated_edges = 0, core_edges_gate = 0;
  real gated_high_start;
  real min_high = 1.0e9;

  DCCA gate (.CLKI(core_clk), .CE(gate_enable), .CLKO(gated));

  always @(posedge gated) begin gated_edges++; gated_high_start = $realtime; end
  always @(negedge gated)
    if ($realtime - gated_high_start < min_high)
      min_high = $realtime - gated_high_start;
  always @(posedge core_clk) core_edges_gate++;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    real p, delay_ps, d0;
    integer phase0, phase1;

    wait (lock_a && lock_b && lock_c);
    #100000;
    measuring = 1'b1;
    #5000000;
    measuring = 1'b0;

    check(offset_sum / offset_count > -30.0 && offset_sum / offset_count < 30.0 && offset_max < 400.0,
          $sformatf("PLL tracks a jittered input: mean offset %0.1f ps, worst %0.1f ps over %0d edges",
                    offset_sum / offset_count, offset_max, offset_count));
    p = measure_period(core_first, core_last, core_edges - 1);
    check(p > 20344.9 && p < 20345.1, $sformatf("core period %0.3f ps (49.152 MHz)", p));
    p = measure_period(sdram_first, sdram_last, sdram_edges - 1);
    check(p > 8138.0 && p < 8138.1, $sformatf("sdram period %0.3f ps (122.88 MHz)", p));
    p = measure_period(eclk_first, eclk_last, eclk_edges - 1);
    check(p > 3616.8 && p < 3617.0, $sformatf("eclk period %0.3f ps (276.48 MHz)", p));

    @(posedge sdram_clk_90);
    #1;
    d0 = sdram_90_rise - sdram_rise;
    check(d0 > 2033.0 && d0 < 2036.0, $sformatf("sdram copy lags %0.1f ps (one VCO cycle)", d0));
    @(posedge eclk_shift);
    #1;
    d0 = eclk_shift_rise - eclk_rise;
    check(d0 > 903.0 && d0 < 906.0, $sformatf("eclk copy lags %0.1f ps (half VCO cycle)", d0));

    // DELAYF
    measure_probe(delay_ps);
    check(delay_ps < 1.0, $sformatf("DELAYF tap 0 delay %0.1f ps", delay_ps));
    for (int i = 0; i < 10; i++) probe_move_pulse();
    measure_probe(delay_ps);
    check(delay_ps > 249.0 && delay_ps < 251.0, $sformatf("DELAYF tap 10 delay %0.1f ps", delay_ps));
    for (int i = 0; i < 130; i++) probe_move_pulse();
    measure_probe(delay_ps);
    check(delay_ps > 3174.0 && delay_ps < 3176.0 && probe_cflag,
          $sformatf("DELAYF saturates at tap 127 (%0.1f ps), CFLAG %0d", delay_ps, probe_cflag));
    probe_direction = 1'b1;
    #1000;
    check(!probe_cflag, "DELAYF CFLAG clear when moving down from 127");
    probe_move_pulse();
    measure_probe(delay_ps);
    check(delay_ps > 3149.0 && delay_ps < 3151.0, $sformatf("DELAYF steps down (%0.1f ps)", delay_ps));
    probe_loadn = 1'b0;
    #1000 probe_loadn = 1'b1;
    measure_probe(delay_ps);
    check(delay_ps < 1.0 && probe_cflag, "DELAYF LOADN reloads tap 0, CFLAG at bottom moving down");

    // link loopback, in order and one bit per ALIGNWD pulse
    link_rst = 1'b0;
    repeat (200) @(posedge sclk_rx);
    phase0 = stream_phase();
    check(phase0 >= 0, $sformatf("loopback stream received in order, Q0 first (phase %0d)", phase0));
    for (int s = 0; s < 4; s++) begin
      @(posedge sclk_rx) align <= 1'b1;
      @(posedge sclk_rx) align <= 1'b0;
      repeat (40) @(posedge sclk_rx);
      phase1 = stream_phase();
      check(phase1 >= 0 && (phase1 - phase0 + 64) % 4 == 1,
            $sformatf("ALIGNWD slip %0d moves the word one bit later: phase %0d -> %0d", s, phase0, phase1));
      phase0 = phase1;
    end

    // Capture window: at tap t the data edges lie 904 - 25 t ps before the
    // sampling edges, so the 225 ps setup and hold corrupt taps 28 to 45.
    begin
      integer first_bad, last_bad, bad_taps;
      string  taps;
      first_bad = -1;
      last_bad  = -1;
      bad_taps  = 0;
      direction = 1'b0;
      for (int t = 0; t <= 60; t++) begin
        repeat (24) @(posedge sclk_rx);
        if (stream_phase() < 0) begin
          if (first_bad < 0) first_bad = t;
          last_bad = t;
          bad_taps++;
        end
        #1000 move = 1'b1;
        #1000 move = 1'b0;
      end
      check(first_bad == 28 && last_bad == 45 && bad_taps == 18,
            $sformatf("IDDRX2F setup/hold window: taps %0d to %0d corrupt (%0d taps), 28 to 45 expected",
                      first_bad, last_bad, bad_taps));
    end

    // PLL dynamic phase steps
    wait (lock_d && lock_e);
    phase_step_case(2'b00, 1'b0, 1'b0, '{0, 1, 0, 0}, 1'b0, "step later");
    phase_step_case(2'b01, 1'b0, 1'b0, '{0, 0, 1, 0}, 1'b0, "step later");
    phase_step_case(2'b10, 1'b0, 1'b0, '{0, 0, 0, 1}, 1'b0, "step later");
    phase_step_case(2'b01, 1'b1, 1'b0, '{0, 0, -1, 0}, 1'b0, "step earlier");
    phase_step_case(2'b00, 1'b0, 1'b1, '{0, -1, 0, 0}, 1'b0, "PHASELOADREG");
    phase_step_case(2'b11, 1'b0, 1'b0, '{0, -1, -1, -1}, 1'b1, "feedback step later");

    // +pll_bad_step: select changed 1 ns before the step, which the model
    // must refuse with an error
    if ($test$plusargs("pll_bad_step")) begin
      step_select = 2'b01;
      step_pulse  = 1'b1;
      #9000 step_select = 2'b10;
      #1000 step_pulse  = 1'b0;
      #1000;
    end

    // DCCA
    gate_enable = 1'b0;
    #200000;
    begin
      integer edges_before;
      edges_before = gated_edges;
      #200000;
      check(gated_edges == edges_before, "DCCA output stops with CE low");
    end
    gate_enable = 1'b1;
    #200000;
    check(min_high > 10000.0, $sformatf("DCCA no runt high pulse (min %0.1f ps)", min_high));

    if (errors == 0) $display("PRIM SELFTEST PASSED");
    else $display("PRIM SELFTEST FAILED: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000000;
    $display("PRIM SELFTEST FAILED: time-out");
    $finish;
  end

endmodule
