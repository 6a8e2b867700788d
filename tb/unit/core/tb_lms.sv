// ----------------------------------------------------------------------------
// tb_lms.sv : block LMS schedule and engine against recorded streams
// ----------------------------------------------------------------------------

module tb_lms;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    localparam int MAX_SAMPLES = 16384;
    localparam int MAX_SLOTS   = 64;
    localparam int FIR_DELAY   = 5;     // tick to fir_in strobe, core cycles
    localparam int LOOP        = 48;

    string stim_u, stim_r, stim_slots, out_path;
    int    samples, starve_slot;

    // branch b, sample n at b * MAX_SAMPLES + n
    logic [107:0] u_mem [4 * MAX_SAMPLES];
    logic [31:0]  r_mem [4 * MAX_SAMPLES];
    // per slot: energy override [56], kind [55:48], at [47:40] (offset in
    // the slot), c [35:16], mu [15:0]
    logic [63:0]  slot_mem [MAX_SLOTS];

    // ------------------------------------------------------------------------
    // Clocks, resets, timeline
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic rst_lms_n_async = 1'b1;
    always #10 clk = ~clk;

    logic clk_lms, lms_phase, rst_lms_n, lms_in_reset;

    cell_clkdiv2 u_clock (.clk_in(clk), .rst_n(rst_n), .clk_out(clk_lms), .phase(lms_phase));
    cell_rstsync u_reset (.clk(clk_lms), .arst_n(rst_lms_n_async && rst_n), .rst_n(rst_lms_n));
    cell_sync    u_seen  (.clk(clk), .rst_n(rst_n), .d(!rst_lms_n), .q(lms_in_reset));

    logic [2:0]  phase;
    logic [31:0] index;
    logic        tick;
    longint      cycle;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            phase <= 3'd0;
            index <= '0;
            cycle <= 0;
        end else begin
            cycle <= cycle + 1;
            phase <= phase + 1'b1;
            if (phase == 3'd7)
                index <= index + 1'b1;
        end

    assign tick = rst_n && (phase == 3'd0);

    // slot bookkeeping seen from the index
    logic [31:0] position;
    logic [7:0]  offset;
    int          slot;
    assign position = index + 32'd7;
    assign offset   = position[7:0];
    assign slot     = int'(position >> 8);

    // ------------------------------------------------------------------------
    // Branch streams
    // ------------------------------------------------------------------------

    logic [3:0]             fir_in_strobe, err_strobe;
    logic [3:0][31:0]       fir_in_index, err_index, err_r;
    logic [3:0][2:0][35:0]  fir_in_u;

    logic [31:0] fir_pipe [LOOP + FIR_DELAY + 1];
    logic        fir_pipe_valid [LOOP + FIR_DELAY + 1];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            for (int i = 0; i <= LOOP + FIR_DELAY; i++)
                fir_pipe_valid[i] <= 1'b0;
        else begin
            fir_pipe_valid[0] <= tick;
            fir_pipe[0]       <= index;
            for (int i = 1; i <= LOOP + FIR_DELAY; i++) begin
                fir_pipe_valid[i] <= fir_pipe_valid[i-1];
                fir_pipe[i]       <= fir_pipe[i-1];
            end
        end

    logic starve;
    always_comb begin
        logic [31:0] n_fir, n_err;
        n_fir = fir_pipe[FIR_DELAY - 1];
        n_err = fir_pipe[FIR_DELAY + LOOP - 1];
        starve = (starve_slot >= 0) && (int'((n_err + 32'd7) >> 8) == starve_slot);
        for (int b = 0; b < 4; b++) begin
            fir_in_strobe[b] = fir_pipe_valid[FIR_DELAY - 1];
            fir_in_index[b]  = n_fir;
            fir_in_u[b]      = u_mem[b * MAX_SAMPLES + int'(n_fir % MAX_SAMPLES)];
            err_strobe[b]    = fir_pipe_valid[FIR_DELAY + LOOP - 1] && !starve;
            err_index[b]     = n_err;
            err_r[b]         = r_mem[b * MAX_SAMPLES + int'(n_err % MAX_SAMPLES)];
        end
    end

    // ------------------------------------------------------------------------
    // Enables and invalidating events
    // ------------------------------------------------------------------------

    logic [3:0]  branch_enable, block_ok;
    logic [7:0]  kind, at;
    logic        energy_override;

    assign kind            = slot < MAX_SLOTS ? slot_mem[slot][55:48] : 8'd0;
    assign at              = slot < MAX_SLOTS ? slot_mem[slot][47:40] : 8'd0;
    assign energy_override = slot < MAX_SLOTS ? slot_mem[slot][56] : 1'b0;

    // kind 1 block_ok low, 2 LMS_CTRL rewrite (below), 3 lms reset, 4 branch
    // enable low at the window start (block never starts)
    always_comb begin
        branch_enable = 4'b1111;
        block_ok      = 4'b1111;
        if (kind == 8'd1 && offset == at)
            block_ok = 4'b0000;
        if (kind == 8'd4 && offset == 8'd0)
            branch_enable = 4'b0000;
    end

    always @(posedge clk)
        if (tick && kind == 8'd3 && offset == at) begin
            rst_lms_n_async <= 1'b0;
            repeat (5) @(posedge clk);
            rst_lms_n_async <= 1'b1;
        end

    // Energy override: the engine's block energy is held at zero for the whole
    // slot, so den = max(C, 1) while the gradient stays full scale. Delta
    // saturation cannot be reached otherwise, because E bounds |g|.
    always @(posedge clk)
        if (tick && offset == 8'd0) begin
            if (energy_override)
                force u_engine.energy = '0;
            else
                release u_engine.energy;
        end

    // ------------------------------------------------------------------------
    // Staged LMS commands, one per cycle
    // ------------------------------------------------------------------------

    typedef struct {
        logic [3:0]  kind;
        logic [31:0] index;
        logic [31:0] data;
    } command_t;

    command_t    commands [$];
    logic        cmd_global;
    logic [3:0]  cmd_type;
    logic [31:0] cmd_index, cmd_data0;
    logic [2:0]  cmd_busy;
    logic        enable_started;

    // Half way through a slot come LMS_MU and LMS_C for the next slot's first
    // history sample, and its LMS_CTRL rewrite where it plans one. Right after
    // each window opens, a decoy LMS_MU for two samples later must not reach
    // the block; the next slot's own LMS_MU replaces it.
    always @(posedge clk) begin
        command_t next;
        if (!rst_n)
            enable_started <= 1'b0;
        else if (tick && !enable_started) begin
            commands.push_back('{4'd10, index + 32'd2, 32'd1});
            enable_started <= 1'b1;
        end
        if (tick && offset == 8'd128 && slot + 1 < MAX_SLOTS) begin
            commands.push_back('{4'd8, index + 32'd128, 32'(slot_mem[slot + 1][15:0])});
            commands.push_back('{4'd9, index + 32'd128, 32'(slot_mem[slot + 1][35:16])});
            if (slot_mem[slot + 1][55:48] == 8'd2)
                commands.push_back('{4'd10, index + 32'd128 + 32'(slot_mem[slot + 1][47:40]), 32'd1});
        end
        if (tick && offset == 8'd0 && slot >= 1)
            commands.push_back('{4'd8, index + 32'd2, 32'(slot_mem[slot][15:0] ^ 16'h5A5A)});

        if (cmd_global && cmd_busy[cmd_type - 4'd8]) begin
            $display("ERROR: LMS command type %0d sent while one is pending", cmd_type);
            errors++;
        end

        cmd_global <= 1'b0;
        if (commands.size() > 0) begin
            next = commands.pop_front();
            cmd_global <= 1'b1;
            cmd_type   <= next.kind;
            cmd_index  <= next.index;
            cmd_data0  <= next.data;
        end
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         u_we, r_we, start, bank, engine_done, engine_delta_we;
    logic [7:0]   u_waddr;
    logic [6:0]   r_waddr, u_fill, r_fill;
    logic [107:0] u_wdata;
    logic [31:0]  r_wdata;
    logic [4:0]   engine_delta_addr, delta_addr;
    logic [47:0]  engine_delta_data, delta_data;
    logic [3:0]   delta_we, delta_commit, delta_applied, delta_dropped;
    logic [31:0]  delta_apply_index;
    logic [15:0]  applied_count, discarded_count;
    logic [15:0]  block_mu;
    logic [19:0]  block_c;

    pim_lms_sched u_sched (
        .clk               (clk),
        .rst_n             (rst_n),
        .lms_phase         (lms_phase),
        .lms_in_reset      (lms_in_reset),
        .tick              (tick),
        .index             (index),
        .cmd_global        (cmd_global),
        .cmd_type          (cmd_type),
        .cmd_index         (cmd_index),
        .cmd_data0         (cmd_data0),
        .cmd_busy          (cmd_busy),
        .global_enable     (),
        .mu                (),
        .offset_c          (),
        .branch_enable     (branch_enable),
        .block_ok          (block_ok),
        .fir_in_strobe     (fir_in_strobe),
        .fir_in_index      (fir_in_index),
        .fir_in_u          (fir_in_u),
        .err_strobe        (err_strobe),
        .err_index         (err_index),
        .err_r             (err_r),
        .u_we              (u_we),
        .u_waddr           (u_waddr),
        .u_wdata           (u_wdata),
        .r_we              (r_we),
        .r_waddr           (r_waddr),
        .r_wdata           (r_wdata),
        .u_fill            (u_fill),
        .r_fill            (r_fill),
        .start             (start),
        .bank              (bank),
        .block_mu          (block_mu),
        .block_c           (block_c),
        .engine_done       (engine_done),
        .engine_delta_we   (engine_delta_we),
        .engine_delta_addr (engine_delta_addr),
        .engine_delta_data (engine_delta_data),
        .delta_we          (delta_we),
        .delta_addr        (delta_addr),
        .delta_data        (delta_data),
        .delta_commit      (delta_commit),
        .delta_apply_index (delta_apply_index),
        .delta_applied     (delta_applied),
        .delta_dropped     (delta_dropped),
        .applied_count     (applied_count),
        .discarded_count   (discarded_count)
    );

    pim_lms u_engine (
        .clk_lms    (clk_lms),
        .rst_lms_n  (rst_lms_n),
        .u_we       (u_we),
        .u_waddr    (u_waddr),
        .u_wdata    (u_wdata),
        .r_we       (r_we),
        .r_waddr    (r_waddr),
        .r_wdata    (r_wdata),
        .u_fill     (u_fill),
        .r_fill     (r_fill),
        .start      (start),
        .bank       (bank),
        .mu         (block_mu),
        .offset_c   (block_c),
        .done       (engine_done),
        .delta_we   (engine_delta_we),
        .delta_addr (engine_delta_addr),
        .delta_data (engine_delta_data)
    );

    // ------------------------------------------------------------------------
    // Branch side: delta registers, commit, apply
    // ------------------------------------------------------------------------

    logic [47:0] deltas [4][24];
    int          writes [4];
    logic [31:0] apply_at [4];
    logic        armed [4];
    int          out_file, errors;
    int          worst_margin;

    always @(posedge clk) begin
        delta_applied <= '0;
        delta_dropped <= '0;
        for (int b = 0; b < 4; b++) begin
            if (delta_we[b]) begin
                deltas[b][delta_addr] = delta_data;
                writes[b]++;
            end
            if (delta_commit[b]) begin
                if (writes[b] != 24) begin
                    $display("ERROR: branch %0d committed after %0d delta writes", b, writes[b]);
                    errors++;
                end
                if (delta_apply_index != index + 1) begin
                    $display("ERROR: apply index %0d committed at sample %0d", delta_apply_index, index);
                    errors++;
                end
                apply_at[b] = delta_apply_index;
                armed[b]    = 1'b1;
                $fwrite(out_file, "block %0d %0d %0d %0d", int'(delta_apply_index >> 8), b,
                        u_engine.mu_q, u_engine.offset_q);
                for (int a = 0; a < 24; a++)
                    $fwrite(out_file, " %012x", deltas[b][a]);
                $fwrite(out_file, "\n");
            end
            if (tick && armed[b] && index == apply_at[b]) begin
                delta_applied[b] <= 1'b1;
                armed[b] = 1'b0;
            end
        end
        if (start)
            writes = '{default: 0};
    end

    // compute margin: samples between the end of a block's compute and its apply
    logic done_before;
    always @(posedge clk) begin
        done_before <= engine_done;
        if (rst_n && engine_done && !done_before) begin
            int margin;
            margin = slot * 256 + 248 - int'(index);
            if (margin < worst_margin)
                worst_margin = margin;
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        errors       = 0;
        worst_margin = 1 << 30;
        starve_slot  = -1;
        writes       = '{default: 0};
        armed        = '{default: 1'b0};
        if (!$value$plusargs("u=%s", stim_u) || !$value$plusargs("r=%s", stim_r) ||
            !$value$plusargs("slots=%s", stim_slots) || !$value$plusargs("out=%s", out_path) ||
            !$value$plusargs("samples=%d", samples))
            $fatal(1, "usage: +u= +r= +slots= +out= +samples=");
        void'($value$plusargs("starve=%d", starve_slot));
        $readmemh(stim_u, u_mem);
        $readmemh(stim_r, r_mem);
        $readmemh(stim_slots, slot_mem);
        out_file = $fopen(out_path, "w");
        if (out_file == 0)
            $fatal(1, "cannot write %s", out_path);

        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        wait (index == 32'(samples));
        @(posedge clk);

        $fwrite(out_file, "counts %0d %0d\n", applied_count, discarded_count);
        $fwrite(out_file, "margin %0d\n", worst_margin);
        $fwrite(out_file, "errors %0d\n", errors);
        $fclose(out_file);
        $display("tb_lms: %0d samples, applied %0d, discarded %0d, worst margin %0d samples, %0d errors",
                 samples, applied_count, discarded_count, worst_margin, errors);
        if (errors != 0)
            $fatal(1, "tb_lms: %0d errors", errors);
        $finish;
    end

endmodule
