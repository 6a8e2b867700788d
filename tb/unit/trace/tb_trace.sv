// ----------------------------------------------------------------------------
// tb_trace.sv : trace capture, SDRAM and readout at full rate
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_trace;

    localparam int SOURCES     = 32;
    localparam int BUFFER_BITS = 12;
    localparam int BUFFER      = 1 << BUFFER_BITS;

    // ========================================================================
    // Clocks and corner
    // ========================================================================

    // sdram 122.88 MHz, core 49.152 MHz (both from PLL A), usb 60 MHz
    localparam longint SDRAM_HALF = 4069;

    logic   clk_core = 1'b0, clk_sdram = 1'b0, clk_shift = 1'b0, clk_usb = 1'b0;
    longint shift_offset;
    string  corner;

    always begin
        #10172 clk_core = 1'b1;
        #10173 clk_core = 1'b0;
    end

    always #(SDRAM_HALF) clk_sdram = ~clk_sdram;

    initial begin
        #1;
        #(shift_offset);
        forever #(SDRAM_HALF) clk_shift = ~clk_shift;
    end

    always begin
        #8333 clk_usb = 1'b1;
        #8334 clk_usb = 1'b0;
    end

    logic rst_core_n = 1'b0, rst_sdram_n = 1'b0, rst_usb_n = 1'b0;

    // ========================================================================
    // Design, board and SDRAM
    // ========================================================================

    logic                     src_valid = 1'b0;
    logic [31:0]              src_index = '0;
    logic [SOURCES-1:0][31:0] src_words;
    logic [3:0]               bypass = '0;
    logic [2:0]               link_up = '1;
    logic                     trig_in = 1'b0;
    logic                     trig_out;
    logic                     reg_req = 1'b0, reg_we = 1'b0;
    logic [3:0]               reg_addr = '0;
    logic [31:0]              reg_wdata = '0;
    logic                     reg_ack, reg_err;
    logic [31:0]              reg_rdata;
    logic                     blk_start = 1'b0;
    logic [15:0]              blk_addr = '0, blk_count = '0;
    logic                     blk_answer, blk_ok;
    logic                     ro_valid, ro_ready = 1'b0, ro_aborted;
    logic [31:0]              ro_data;

    logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;

    trace_subsystem #(
        .SOURCES     (SOURCES),
        .BUFFER_BITS (BUFFER_BITS)
    ) dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .src_valid       (src_valid),
        .src_index       (src_index),
        .src_words       (src_words),
        .bypass          (bypass),
        .link_up         (link_up),
        .trig_in         (trig_in),
        .trig_out        (trig_out),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .reg_err         (reg_err),
        .mt_req          (1'b0),
        .mt_addr         (5'h0),
        .mt_ack          (),
        .mt_rdata        (),
        .mt_err          (),
        .clk_sdram       (clk_sdram),
        .clk_sdram_shift (clk_shift),
        .rst_sdram_n     (rst_sdram_n),
        .phase_dir       (),
        .phase_step      (),
        .phase_load      (),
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
        .ro_aborted      (ro_aborted),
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

    sdram_board board (
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .fpga_dq     (dut.phy.dq_out_q),
        .fpga_dq_oe  (dut.phy.dq_oe_q),
        .sdram_dq    (sdram_dq)
    );

    // ========================================================================
    // Checking
    // ========================================================================

    int errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 30)
            $display("FAIL %0t ps %s", $time, what);
    endtask

    // Trace words carry their sample index and source, so a lost, doubled
    // or reordered word is seen wherever it lands.
    function automatic logic [31:0] word_of(input int source, input logic [31:0] index);
        logic [31:0] h;
        h = index * 32'h9E37_79B1 ^ 32'(source) * 32'h85EB_CA6B;
        h = h ^ (h >> 15);
        return {index[19:0], 5'(source), h[6:0]};
    endfunction

    // ========================================================================
    // Core: sample counter and sources, restarted by a core reset
    // ========================================================================

    logic [2:0] phase = '0;

    always_comb
        for (int s = 0; s < SOURCES; s++)
            src_words[s] = word_of(s, src_index);

    always @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            phase     <= 3'd7;
            src_valid <= 1'b0;
            src_index <= 32'hFFFF_FFFF;
        end else begin
            phase     <= phase + 3'd1;
            src_valid <= phase == 3'd7;
            if (phase == 3'd7)
                src_index <= src_index + 32'd1;
        end

    // index of the first sample at or after a trigger request
    logic        trig_wanted = 1'b0;
    logic [31:0] trig_seen_index;

    always @(posedge clk_core)
        if (src_valid && trig_wanted) begin
            trig_seen_index <= src_index;
            trig_wanted     <= 1'b0;
        end

    task automatic wait_samples(input int count);
        repeat (count * 8) @(posedge clk_core);
    endtask

    // returns just after the core edge that takes a sample, so an event
    // raised now reaches the design, through its synchronizer if any,
    // before the next sample
    task automatic after_sample();
        @(posedge clk_core);
        while (!src_valid)
            @(posedge clk_core);
        #1;
    endtask

    // ========================================================================
    // Register access, core domain
    // ========================================================================

    localparam logic [3:0] R_CTRL        = 4'h0;
    localparam logic [3:0] R_STATUS      = 4'h1;
    localparam logic [3:0] R_STREAMS     = 4'h2;
    localparam logic [3:0] R_SELECT0     = 4'h3;
    localparam logic [3:0] R_SELECT1     = 4'h4;
    localparam logic [3:0] R_TRIG_MASK   = 4'h5;
    localparam logic [3:0] R_POST        = 4'h6;
    localparam logic [3:0] R_TRIG_INDEX  = 4'h7;
    localparam logic [3:0] R_TRIG_ADDR   = 4'h8;
    localparam logic [3:0] R_START_INDEX = 4'h9;
    localparam logic [3:0] R_START_ADDR  = 4'hA;
    localparam logic [3:0] R_END_INDEX   = 4'hB;
    localparam logic [3:0] R_END_ADDR    = 4'hC;
    localparam logic [3:0] R_HELD        = 4'hD;
    localparam logic [3:0] R_LOST        = 4'hE;

    localparam int ST_IDLE = 0, ST_PRE = 2, ST_STOPPED = 6;

    logic [31:0] rdata;
    logic        rerr;

    // the request is raised right after a core edge, so a call made in
    // the first cycle after a reset is served in that cycle
    task automatic reg_access(input logic we, input logic [3:0] addr, input logic [31:0] wdata);
        #1;
        reg_req   = 1'b1;
        reg_we    = we;
        reg_addr  = addr;
        reg_wdata = wdata;
        if (we && addr == R_CTRL && wdata[1])
            trig_wanted = 1'b1;
        @(posedge clk_core);
        #1;
        reg_req = 1'b0;
        while (!reg_ack)
            @(posedge clk_core);
        rdata = reg_rdata;
        rerr  = reg_err;
        @(posedge clk_core);
    endtask

    task automatic reg_write(input logic [3:0] addr, input logic [31:0] wdata);
        reg_access(1'b1, addr, wdata);
        if (rerr)
            fail($sformatf("register write %h = %h refused", addr, wdata));
    endtask

    task automatic reg_read(input logic [3:0] addr, output logic [31:0] value);
        reg_access(1'b0, addr, '0);
        if (rerr)
            fail($sformatf("register read %h refused", addr));
        value = rdata;
    endtask

    task automatic wait_state(input int wanted, input int limit_samples);
        logic [31:0] status;
        for (int i = 0; i < limit_samples; i++) begin
            reg_read(R_STATUS, status);
            if (int'(status[2:0]) == wanted)
                return;
            wait_samples(1);
        end
        fail($sformatf("state %0d not reached", wanted));
    endtask

    // ========================================================================
    // Scoreboard of every word written to the SDRAM
    // ========================================================================

    logic        sb_active = 1'b0;
    logic        sb_first;
    logic [31:0] sb_index0;
    longint      sb_words;
    int          sb_streams;
    int          sb_select [10];
    longint      sb_t_first, sb_t_last;

    always @(board.model.write_count) begin
        if (sb_active) begin : score
            logic [31:0] expected;
            int          position;
            longint      sample;
            if (sb_first) begin
                sb_first   = 1'b0;
                sb_index0  = {12'h0, board.model.write_data[31:12]};
                sb_t_first = $time;
            end
            sample   = sb_words / sb_streams;
            position = int'(sb_words % sb_streams);
            expected = word_of(sb_select[position], sb_index0 + 32'(sample));
            if (board.model.write_data !== expected)
                fail($sformatf("SDRAM write %0d: %h, expected %h", sb_words, board.model.write_data, expected));
            if (board.model.write_address !== 24'(sb_words % BUFFER))
                fail($sformatf("SDRAM write %0d at %h, expected %h", sb_words, board.model.write_address,
                               sb_words % BUFFER));
            sb_words++;
            sb_t_last = $time;
        end
    end

    // ========================================================================
    // Block reads, usb domain
    // ========================================================================

    logic [31:0] block_words [$];
    logic        block_ok;
    int          ready_gap = 1;

    task automatic block_read(input logic [15:0] addr, input logic [15:0] count, input int stop_after);
        int got;
        block_words.delete();
        @(posedge clk_usb);
        #1;
        blk_start = 1'b1;
        blk_addr  = addr;
        blk_count = count;
        @(posedge clk_usb);
        #1;
        blk_start = 1'b0;
        while (!blk_answer)
            @(posedge clk_usb);
        block_ok = blk_ok;
        got = 0;
        if (blk_ok)
            while (got < int'(count) && got < stop_after) begin
                #1;
                ro_ready = ($urandom % ready_gap) == 0;
                @(posedge clk_usb);
                if (ro_valid && ro_ready) begin
                    block_words.push_back(ro_data);
                    got++;
                end
            end
        #1;
        ro_ready = 1'b0;
    endtask

    // ========================================================================
    // One capture: set up, arm, stop, check registers and content
    // ========================================================================

    int          cfg_streams;
    int          cfg_select [10];
    logic [31:0] cfg_post;
    int          corrupt_at = -1;

    task automatic configure(input int streams, input int seed, input logic [31:0] post, input logic [2:0] mask);
        logic [31:0] select0, select1;
        cfg_streams = streams;
        cfg_post    = post;
        for (int i = 0; i < 10; i++)
            cfg_select[i] = (seed + 7 * i + i * i) % SOURCES;
        select0 = '0;
        select1 = '0;
        for (int i = 0; i < 6; i++)
            select0[5 * i +: 5] = 5'(cfg_select[i]);
        for (int i = 0; i < 4; i++)
            select1[5 * i +: 5] = 5'(cfg_select[6 + i]);
        reg_write(R_STREAMS, 32'(streams));
        reg_write(R_SELECT0, select0);
        reg_write(R_SELECT1, select1);
        reg_write(R_POST, post);
        reg_write(R_TRIG_MASK, 32'(mask));
    endtask

    task automatic arm();
        sb_active  = 1'b0;
        reg_write(R_CTRL, 32'h1);
        wait_state(ST_PRE, 4000);
        sb_words   = 0;
        sb_first   = 1'b1;
        sb_streams = cfg_streams;
        for (int i = 0; i < 10; i++)
            sb_select[i] = cfg_select[i];
        sb_active  = 1'b1;
    endtask

    // compare the trace held in the SDRAM with the samples the core offered
    task automatic check_capture(input string name, input logic check_trigger);
        logic [31:0] status, trig_index, trig_addr, start_index, start_addr, end_index, end_addr, held, lost;
        logic [31:0] capacity, total, index;
        int          checked;

        wait_state(ST_STOPPED, 20000);
        sb_active = 1'b0;
        reg_read(R_STATUS, status);
        reg_read(R_TRIG_INDEX, trig_index);
        reg_read(R_TRIG_ADDR, trig_addr);
        reg_read(R_START_INDEX, start_index);
        reg_read(R_START_ADDR, start_addr);
        reg_read(R_END_INDEX, end_index);
        reg_read(R_END_ADDR, end_addr);
        reg_read(R_HELD, held);
        reg_read(R_LOST, lost);
        capacity = 32'(BUFFER / cfg_streams);

        $display("%s: status %h, trigger %0d at %h, start %0d at %h, end %0d, held %0d, %0d words written",
                 name, status, trig_index, trig_addr, start_index, start_addr, end_index, held, sb_words);

        if (status[6] || lost != 0)
            fail($sformatf("%s: trace FIFO overflowed, %0d entries lost", name, lost));
        if (end_index - start_index + 1 != held)
            fail($sformatf("%s: end %0d - start %0d + 1 != held %0d", name, end_index, start_index, held));
        if (sb_words != longint'(end_index - sb_index0 + 1) * cfg_streams)
            fail($sformatf("%s: %0d words written for samples %0d..%0d", name, sb_words, sb_index0, end_index));
        if (held > capacity || (status[5] && held != capacity))
            fail($sformatf("%s: held %0d, capacity %0d, wrapped %0d", name, held, capacity, status[5]));
        if (24'(end_addr) != 24'(sb_words % BUFFER))
            fail($sformatf("%s: end address %h", name, end_addr));
        if (24'((start_addr + held * cfg_streams) % BUFFER) != 24'(end_addr))
            fail($sformatf("%s: start address %h and end address %h disagree", name, start_addr, end_addr));
        if (check_trigger) begin
            if (!status[4])
                fail($sformatf("%s: no trigger recorded", name));
            if (trig_index != trig_seen_index)
                fail($sformatf("%s: trigger index %0d, expected %0d", name, trig_index, trig_seen_index));
            if (end_index != trig_index + cfg_post - 1)
                fail($sformatf("%s: end index %0d, trigger %0d, post %0d", name, end_index, trig_index, cfg_post));
            if (24'(trig_addr) != 24'((start_addr + (trig_index - start_index) * cfg_streams) % BUFFER))
                fail($sformatf("%s: trigger address %h", name, trig_addr));
        end

        // bad input: one held word flipped in the SDRAM before readout
        if (corrupt_at >= 0) begin
            board.model.poke(24'(corrupt_at), board.model.peek(24'(corrupt_at)) ^ 32'h0000_0100);
            $display("bad input: SDRAM word %0d flipped", corrupt_at);
            corrupt_at = -1;
        end

        // read the whole region back and walk it from the start address
        total = held * cfg_streams;
        block_read(16'h0000, 16'(BUFFER), 1 << 30);
        if (!block_ok || block_words.size() != BUFFER) begin
            fail($sformatf("%s: block read refused or short", name));
            return;
        end
        checked = 0;
        for (int i = 0; i < int'(total); i++) begin
            logic [31:0] got, expected;
            int          at;
            at       = (int'(start_addr) + i) % BUFFER;
            index    = start_index + 32'(i / cfg_streams);
            got      = block_words[at];
            expected = word_of(cfg_select[i % cfg_streams], index);
            if (got !== expected)
                fail($sformatf("%s: readout word %0d at %h: %h, expected %h", name, i, at, got, expected));
            checked++;
        end
        $display("%s: %0d words read back and compared", name, checked);
    endtask

    // ========================================================================
    // Resets, asserted at a random instant, released on the domain's edge
    // ========================================================================

    task automatic reset_core(input int cycles);
        #($urandom % 20000);
        rst_core_n = 1'b0;
        repeat (cycles) @(posedge clk_core);
        rst_core_n = 1'b1;
    endtask

    task automatic reset_sdram(input int cycles);
        #($urandom % 8000);
        rst_sdram_n = 1'b0;
        repeat (cycles) @(posedge clk_shift);
        rst_sdram_n = 1'b1;
    endtask

    task automatic reset_usb(input int cycles);
        #($urandom % 16000);
        rst_usb_n = 1'b0;
        repeat (cycles) @(posedge clk_usb);
        rst_usb_n = 1'b1;
    endtask

    task automatic wait_controller();
        while (!dut.unit.ctrl.ready)
            @(posedge clk_core);
        wait_samples(2);
    endtask

    // ========================================================================
    // FIFO watch
    // ========================================================================

    int fifo_peak = 0;
    int trig_pulses = 0;
    logic trig_out_last = 1'b0;

    always @(posedge clk_core) begin
        if (trig_out && !trig_out_last)
            trig_pulses++;
        trig_out_last <= trig_out;
    end

    // host and bypass causes raised at one core edge
    logic trigger_met = 1'b0;

    always @(posedge clk_core)
        if (dut.unit.capture.event_cause[1:0] == 2'b11)
            trigger_met <= 1'b1;

    always @(posedge clk_core)
        if (sb_active && int'(dut.unit.trace_w_level) > fifo_peak)
            fifo_peak = int'(dut.unit.trace_w_level);

    // ========================================================================
    // Sequence
    // ========================================================================

    int          sustain_samples;
    logic [31:0] value;

    initial begin
        if (!$value$plusargs("corner=%s", corner))
            corner = "slow";
        if (!$value$plusargs("samples=%d", sustain_samples))
            sustain_samples = 20000;

        // delays in ps, assumed: clock-to-out, trace, input register
        // setup 0.5 ns and hold 0.7 ns, PLL phase error 0.2 ns
        if (corner == "fast") begin
            board.clk_delay         = 1_800;
            board.cmd_delay         = 1_400;
            board.model.valid_delay = 800;
            board.model.hold_delay  = -400;
            shift_offset            = 3_052 + 200;
        end else begin
            board.clk_delay         = 4_000;
            board.cmd_delay         = 4_400;
            board.model.valid_delay = 1_000;
            board.model.hold_delay  = -400;
            shift_offset            = 3_052 - 200;
        end
        void'($value$plusargs("shift=%d", shift_offset));
        void'($value$plusargs("corrupt=%d", corrupt_at));
        $display("corner %s: clock out %0d ps, commands %0d ps, capture %0d ps after the SDRAM clock",
                 corner, board.clk_delay, board.cmd_delay, shift_offset);

        // power-up
        repeat (20) @(posedge clk_usb);
        rst_sdram_n = 1'b1;
        rst_usb_n   = 1'b1;
        @(posedge clk_core);
        rst_core_n  = 1'b1;
        wait_controller();

        // --------------------------------------------------------------------
        // A: ten streams, buffer wrapped three times, host trigger
        // --------------------------------------------------------------------
        configure(10, 3, 32'd150, 3'b000);
        arm();
        wait_samples(1300);
        reg_write(R_CTRL, 32'h2);
        check_capture("A ten streams, host trigger", 1'b1);

        // --------------------------------------------------------------------
        // B: seven streams (odd words per sample), bypass trigger
        // --------------------------------------------------------------------
        configure(7, 11, 32'd33, 3'b001);
        arm();
        wait_samples(700);
        after_sample();
        trig_wanted = 1'b1;
        bypass      = 4'b0100;
        check_capture("B seven streams, bypass trigger", 1'b1);
        bypass = '0;

        // --------------------------------------------------------------------
        // C: readout refused while capturing, arm again, host stop
        // --------------------------------------------------------------------
        configure(3, 5, 32'd1, 3'b000);
        arm();
        wait_samples(100);
        block_read(16'h0000, 16'd16, 1 << 30);
        if (block_ok)
            fail("C: block read accepted during capture");
        reg_write(R_CTRL, 32'h1);
        wait_state(ST_PRE, 4000);
        sb_words = 0;
        sb_first = 1'b1;
        wait_samples(250);
        reg_write(R_CTRL, 32'h4);
        check_capture("C three streams, restarted and stopped", 1'b0);

        // --------------------------------------------------------------------
        // D: core reset in mid-capture, access in the first cycle after it
        // --------------------------------------------------------------------
        configure(10, 17, 32'd100, 3'b010);
        arm();
        wait_samples(300);
        sb_active = 1'b0;
        reset_core(40);
        reg_access(1'b0, R_STATUS, '0);
        if (rerr || rdata[2:0] != 3'(ST_IDLE))
            fail($sformatf("D: status %h (error %0d) in the first cycle after the core reset", rdata, rerr));
        // an arm this early is either refused or taken; arm() below starts
        // the checked capture either way
        reg_access(1'b1, R_CTRL, 32'h1);
        wait_samples(1);
        reg_read(R_STATUS, value);
        if (value[16])
            fail("D: crossing still in reset");
        configure(10, 17, 32'd100, 3'b010);
        arm();
        wait_samples(900);
        after_sample();
        trig_wanted = 1'b1;
        link_up     = 3'b101;
        check_capture("D after a core reset, link trigger", 1'b1);
        link_up = '1;

        // --------------------------------------------------------------------
        // E: sdram reset in mid-capture
        // --------------------------------------------------------------------
        configure(9, 23, 32'd64, 3'b100);
        arm();
        wait_samples(250);
        sb_active = 1'b0;
        fork
            reset_sdram(100);
        join_none
        #20000;
        reg_access(1'b1, R_CTRL, 32'h1);
        if (!rerr)
            fail("E: arm accepted while the sdram side is in reset");
        reg_access(1'b0, R_STATUS, '0);
        if (rerr || !rdata[16])
            fail($sformatf("E: status %h does not show the crossing in reset", rdata));
        @(posedge rst_sdram_n);
        @(posedge clk_core);
        reg_access(1'b1, R_CTRL, 32'h1);
        if (!rerr)
            fail("E: arm accepted in the first core cycle after the sdram reset");
        wait_controller();
        reg_read(R_STATUS, value);
        if (value[2:0] != 3'(ST_IDLE))
            fail($sformatf("E: state %0d after the sdram reset", value[2:0]));
        arm();
        wait_samples(600);
        after_sample();
        trig_wanted = 1'b1;
        trig_in     = 1'b1;
        check_capture("E after an sdram reset, pin trigger", 1'b1);
        trig_in = 1'b0;

        // --------------------------------------------------------------------
        // F: usb reset during a block read, block read in the first cycle
        // --------------------------------------------------------------------
        ready_gap = 3;
        block_read(16'h0000, 16'd2000, 500);
        reset_usb(10);
        #1;
        blk_start = 1'b1;
        blk_addr  = 16'h0000;
        blk_count = 16'd4;
        @(posedge clk_usb);
        #1;
        blk_start = 1'b0;
        while (!blk_answer)
            @(posedge clk_usb);
        if (blk_ok)
            fail("F: block read accepted while the readout crossing is still in reset");
        repeat (4) @(posedge clk_usb);
        check_capture("F readout again after a usb reset", 1'b1);

        // --------------------------------------------------------------------
        // G: sdram reset during a block read
        // --------------------------------------------------------------------
        ready_gap = 2;
        fork
            begin
                repeat (1200) @(posedge clk_usb);
                reset_sdram(60);
            end
        join_none
        block_read(16'h0000, 16'd3000, 1 << 30);
        if (!block_ok || block_words.size() != 3000 || !ro_aborted)
            fail($sformatf("G: block read ended with %0d words, abort %0d", block_words.size(), ro_aborted));
        else begin
            int first_zero = 3000;
            for (int i = 0; i < 3000; i++)
                if (block_words[i] != board.model.peek(24'(i))) begin
                    first_zero = i;
                    break;
                end
            for (int i = first_zero; i < 3000; i++)
                if (block_words[i] != 0) begin
                    fail($sformatf("G: word %0d after the abort is %h", i, block_words[i]));
                    break;
                end
            if (first_zero == 0 || first_zero == 3000)
                fail($sformatf("G: abort at word %0d", first_zero));
            $display("G: sdram reset after %0d words, %0d zero words followed", first_zero, 3000 - first_zero);
        end
        wait_controller();

        // --------------------------------------------------------------------
        // I: core reset during a block read leaves the readout untouched
        // --------------------------------------------------------------------
        fork
            begin
                repeat (800) @(posedge clk_usb);
                reset_core(30);
            end
        join_none
        block_read(16'h0000, 16'd2500, 1 << 30);
        if (!block_ok || block_words.size() != 2500 || ro_aborted)
            fail($sformatf("I: block read ended with %0d words, abort %0d", block_words.size(), ro_aborted));
        else
            for (int i = 0; i < 2500; i++)
                if (block_words[i] != board.model.peek(24'(i))) begin
                    fail($sformatf("I: word %0d is %h, SDRAM holds %h", i, block_words[i], board.model.peek(24'(i))));
                    break;
                end
        $display("I: block read across a core reset complete");
        wait_samples(4);

        // --------------------------------------------------------------------
        // J: host trigger write and bypass event in one core cycle, between
        // two samples: one trigger at the next sample, both causes shown
        // --------------------------------------------------------------------
        configure(4, 31, 32'd40, 3'b001);
        arm();
        wait_samples(300);
        after_sample();
        repeat (3) @(posedge clk_core);
        #1;
        bypass = 4'b0010;
        reg_access(1'b1, R_CTRL, 32'h2);
        if (!trigger_met)
            fail("J: the trigger write and the bypass event fell in different cycles");

        // a second trigger in POST is ignored, so the first one's index stands
        wait_samples(10);
        begin
            logic [31:0] first;
            first = trig_seen_index;
            reg_access(1'b1, R_CTRL, 32'h2);
            wait_samples(2);
            trig_seen_index = first;
        end
        check_capture("J host and bypass trigger in one cycle", 1'b1);
        reg_read(R_STATUS, value);
        if (value[11:8] != 4'b0011)
            fail($sformatf("J: cause %b, expected host and bypass", value[11:8]));
        bypass = '0;

        // --------------------------------------------------------------------
        // H: sustained ten streams over many refresh intervals, with a usb
        // reset in the middle that must not touch the capture
        // --------------------------------------------------------------------
        begin
            longint refreshes0;
            real    seconds, rate;
            configure(10, 29, 32'd10, 3'b000);
            fifo_peak = 0;
            arm();
            refreshes0 = board.model.refreshes;
            wait_samples(sustain_samples / 2);
            reset_usb(20);
            wait_samples(sustain_samples - sustain_samples / 2);
            reg_write(R_CTRL, 32'h2);
            check_capture("H sustained", 1'b1);
            seconds = real'(sb_t_last - sb_t_first) * 1.0e-12;
            rate    = real'(sb_words - 1) * 32.0 / seconds;
            $display("H: %0d words in %.1f us, %.4f Gb/s, %0d refreshes, trace FIFO peak %0d of %0d entries",
                     sb_words, seconds * 1.0e6, rate * 1.0e-9, board.model.refreshes - refreshes0,
                     fifo_peak, 1 << 9);
            if (rate < 1.96e9)
                fail($sformatf("H: sustained rate %.4f Gb/s", rate * 1.0e-9));
        end

        // A, B, D, E, J and H end on a trigger
        if (trig_pulses != 6)
            fail($sformatf("%0d trigger pulses seen on trig_out, 6 expected", trig_pulses));

        board.model.final_check();
        if (board.model.errors != 0)
            fail($sformatf("SDRAM model reported %0d violations", board.model.errors));
        if (errors == 0)
            $display("tb_trace PASSED (%s corner)", corner);
        else
            $display("tb_trace FAILED: %0d errors (%s corner)", errors, corner);
        if (errors != 0)
            $fatal(1, "%0d errors", errors);
        $finish;
    end

endmodule
