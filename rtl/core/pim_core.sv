// ----------------------------------------------------------------------------
// pim_core.sv : four-branch PIM canceller, silicon top
// ----------------------------------------------------------------------------

module pim_core #(
    parameter int DEPTH        = 1127,
    parameter int WINDOW       = 282,
    parameter int LOOP_LATENCY = 48,
    parameter int DW           = $clog2(DEPTH)
) (
    input  logic                   clk_core,
    input  logic                   rst_core_n,
    input  logic                   rst_lms_n_async,

    // receive groups: 0 TXA, 1 TXB, 2 RX
    output logic [31:0]            rx_want_index,
    output logic [2:0]             rx_take,
    input  logic [2:0]             rx_frame_valid,
    input  logic [2:0][7:0][31:0]  rx_frame_words,
    input  logic [2:0]             rx_group_up,

    // OUT group
    output logic                   out_push,
    output logic [31:0]            out_index,
    output logic [7:0][31:0]       out_words,

    // trace tap
    output logic                   trace_valid,
    output logic [31:0]            trace_index,
    output logic [31:0][31:0]      trace_words,
    output logic [3:0]             trace_bypass,

    // register bus
    input  logic                   reg_req,
    input  logic                   reg_we,
    input  logic [15:0]            reg_addr,
    input  logic [31:0]            reg_wdata,
    output logic                   reg_ack,
    output logic [31:0]            reg_rdata,
    output logic                   reg_err,

    // link status for the register file
    input  logic [3:0][7:0]        link_status_bits,
    input  logic [3:0][31:0]       link_err_counts,
    input  logic [2:0][7:0]        link_epoch
);

    localparam int TXA = 0;
    localparam int TXB = 1;
    localparam int RX  = 2;

    // ------------------------------------------------------------------------
    // Clocks and resets of the lms domain
    // ------------------------------------------------------------------------

    logic clk_lms, lms_phase, rst_lms_n, lms_in_reset;

    cell_clkdiv2 u_lms_clock (
        .clk_in  (clk_core),
        .rst_n   (rst_core_n),
        .clk_out (clk_lms),
        .phase   (lms_phase)
    );

    // The core reset also stops the lms clock, so it holds the engine in
    // reset too: a released engine never resumes a block of a stale index.
    cell_rstsync u_lms_reset (
        .clk    (clk_lms),
        .arst_n (rst_lms_n_async && rst_core_n),
        .rst_n  (rst_lms_n)
    );

    cell_sync u_lms_reset_seen (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (!rst_lms_n),
        .q     (lms_in_reset)
    );

    // ------------------------------------------------------------------------
    // Sample counter
    // ------------------------------------------------------------------------

    // The counter rests at phase 7 in reset, so no tick and no frame take is
    // raised while the core is held; sample 0 starts one cycle after release.
    logic [2:0]  phase;
    logic [31:0] sample_index;
    logic        running, tick;

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            phase        <= 3'd7;
            sample_index <= '0;
            running      <= 1'b0;
        end else begin
            running <= 1'b1;
            phase   <= phase + 1'b1;
            if (phase == 3'd7 && running)
                sample_index <= sample_index + 1'b1;
        end

    assign tick = (phase == 3'd0);

    // ------------------------------------------------------------------------
    // Receive side
    // ------------------------------------------------------------------------

    // Frames are taken at the even tick and arrive one cycle later, so the
    // datapath runs two core cycles behind the counter: its tick for sample
    // n is phase 2 of n.
    assign rx_want_index = sample_index;
    assign rx_take       = (tick && !sample_index[0]) ? 3'b111 : 3'b000;

    logic [2:0][3:0][31:0] stream, pair_hold;
    logic [2:0]            pair_valid, present;
    logic                  datapath_tick;
    logic [2:0]            datapath_phase;
    logic [31:0]           datapath_index;

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            datapath_tick  <= 1'b0;
            datapath_phase <= 3'd5;
            datapath_index <= '0;
        end else begin
            datapath_tick  <= (phase == 3'd1);
            datapath_phase <= phase - 3'd1;
            if (phase == 3'd1)
                datapath_index <= sample_index;
        end

    // absent samples enter the datapath as 0
    for (genvar g = 0; g < 3; g++) begin : g_group
        always_ff @(posedge clk_core or negedge rst_core_n)
            if (!rst_core_n) begin
                pair_valid[g] <= 1'b0;
                present[g]    <= 1'b0;
            end else if (phase == 3'd1) begin
                if (!sample_index[0]) begin
                    pair_valid[g] <= rx_frame_valid[g];
                    present[g]    <= rx_frame_valid[g] && rx_group_up[g];
                end else
                    present[g] <= pair_valid[g] && rx_group_up[g];
            end

        always_ff @(posedge clk_core)
            if (phase == 3'd1) begin
                if (!sample_index[0]) begin
                    pair_hold[g] <= rx_frame_words[g][7:4];
                    stream[g]    <= (rx_frame_valid[g] && rx_group_up[g]) ?
                                    rx_frame_words[g][3:0] : '0;
                end else
                    stream[g] <= (pair_valid[g] && rx_group_up[g]) ? pair_hold[g] : '0;
            end
    end

    // testbench observation
    logic        present_strobe;
    logic [31:0] present_index;
    logic [2:0]  present_bits;

    assign present_strobe = datapath_tick;
    assign present_index  = datapath_index;
    assign present_bits   = present;

    // ------------------------------------------------------------------------
    // Branches
    // ------------------------------------------------------------------------

    logic [3:0]              res_valid;
    logic [3:0][31:0]        res_index, res_word;
    logic [3:0][35:0]        estimate;
    logic [3:0]              cmd_valid;
    logic                    cmd_global;
    logic [3:0]              cmd_type;
    logic [2:0]              lms_cmd_busy;
    logic [31:0]             cmd_index, cmd_data0, cmd_data1;
    logic [5:0]              cmd_plan;
    logic [3:0][5:0]         cmd_busy;
    logic [3:0]              cmd_applied;
    logic [3:0][31:0]        cmd_applied_index;
    logic [3:0]              fir_in_strobe, err_strobe;
    logic [3:0][31:0]        fir_in_index, err_index, err_r;
    logic [3:0][2:0][35:0]   fir_in_u;
    logic [3:0]              lms_block_ok;
    logic [3:0]              delta_we, delta_commit, delta_applied, delta_dropped;
    logic [4:0]              delta_addr;
    logic [47:0]             delta_data;
    logic [31:0]             delta_apply_index;
    logic [3:0]              bus_req, bus_ack, bus_err;
    logic                    bus_we;
    logic [15:0]             bus_addr;
    logic [31:0]             bus_wdata;
    logic [3:0][31:0]        bus_rdata;
    logic [3:0][DW-1:0]      st_delay;
    logic [3:0][17:0]        st_phase3, st_phase5;
    logic [3:0][5:0]         st_plan;
    logic [3:0]              st_bypass, st_present, st_force, st_lms_en;
    logic [3:0][2:0]         st_enable;
    logic [3:0][2:0][17:0]   st_word;
    logic [3:0]              est_command, est_disturb, est_relock, est_force, est_result_valid;
    logic [3:0][DW-1:0]      est_nominal;
    logic [31:0]             est_result_index;
    logic [DW-1:0]           est_result_delay;
    logic [17:0]             est_result_offset3, est_result_offset5;
    logic [3:0][31:0]        est_rx;

    for (genvar b = 0; b < 4; b++) begin : g_branch
        localparam int GROUP  = (b < 2) ? TXA : TXB;
        localparam int STREAM = 2 * (b % 2);

        pim_branch #(
            .DEPTH        (DEPTH),
            .LOOP_LATENCY (LOOP_LATENCY)
        ) u_branch (
            .clk               (clk_core),
            .rst_n             (rst_core_n),
            .tick              (datapath_tick),
            .phase             (datapath_phase),
            .index             (datapath_index),
            .tx1               (stream[GROUP][STREAM]),
            .tx2               (stream[GROUP][STREAM + 1]),
            .rx                (stream[RX][b]),
            .tx_present        (present[GROUP]),
            .rx_present        (present[RX]),
            .res_valid         (res_valid[b]),
            .res_index         (res_index[b]),
            .res_word          (res_word[b]),
            .estimate          (estimate[b]),
            .cmd_valid         (cmd_valid[b]),
            .cmd_type          (cmd_type[2:0]),
            .cmd_index         (cmd_index),
            .cmd_plan          (cmd_plan),
            .cmd_data0         (cmd_data0),
            .cmd_data1         (cmd_data1),
            .cmd_busy          (cmd_busy[b]),
            .cmd_applied       (cmd_applied[b]),
            .cmd_applied_index (cmd_applied_index[b]),
            .fir_in_strobe     (fir_in_strobe[b]),
            .fir_in_index      (fir_in_index[b]),
            .fir_in_u          (fir_in_u[b]),
            .err_strobe        (err_strobe[b]),
            .err_index         (err_index[b]),
            .err_r             (err_r[b]),
            .lms_block_ok      (lms_block_ok[b]),
            .delta_we          (delta_we[b]),
            .delta_addr        (delta_addr),
            .delta_data        (delta_data),
            .delta_commit      (delta_commit[b]),
            .delta_apply_index (delta_apply_index),
            .delta_applied     (delta_applied[b]),
            .delta_dropped     (delta_dropped[b]),
            .est_command       (est_command[b]),
            .est_nominal       (est_nominal[b]),
            .est_disturb       (est_disturb[b]),
            .est_relock        (est_relock[b]),
            .est_force         (est_force[b]),
            .est_result_valid  (est_result_valid[b]),
            .est_result_index  (est_result_index),
            .est_result_delay  (est_result_delay),
            .est_result_offset3(est_result_offset3),
            .est_result_offset5(est_result_offset5),
            .bus_req           (bus_req[b]),
            .bus_we            (bus_we),
            .bus_addr          (bus_addr),
            .bus_wdata         (bus_wdata),
            .bus_ack           (bus_ack[b]),
            .bus_rdata         (bus_rdata[b]),
            .bus_err           (bus_err[b]),
            .st_delay          (st_delay[b]),
            .st_phase3         (st_phase3[b]),
            .st_phase5         (st_phase5[b]),
            .st_plan           (st_plan[b]),
            .st_enable         (st_enable[b]),
            .st_word           (st_word[b]),
            .st_bypass         (st_bypass[b]),
            .st_present        (st_present[b]),
            .st_force          (st_force[b]),
            .st_lms_en         (st_lms_en[b])
        );

        assign est_rx[b] = stream[RX][b];

        always @(posedge clk_core)
            if (cmd_applied[b])
                assert (cmd_applied_index[b] == datapath_index)
                else $error("branch %0d applied a command for index %0d at sample %0d",
                            b, cmd_applied_index[b], datapath_index);
    end

    // ------------------------------------------------------------------------
    // OUT side
    // ------------------------------------------------------------------------

    // The four branches run in lockstep, so branch 0 paces the frame.
    logic [3:0][31:0] even_word;

    for (genvar b = 0; b < 4; b++) begin : g_even
        always_ff @(posedge clk_core)
            if (res_valid[b] && !res_index[b][0])
                even_word[b] <= res_word[b];
    end

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            out_push  <= 1'b0;
            out_index <= '0;
            out_words <= '0;
        end else begin
            out_push <= res_valid[0] && res_index[0][0];
            if (res_valid[0] && res_index[0][0]) begin
                out_index <= {res_index[0][31:1], 1'b0};
                for (int b = 0; b < 4; b++) begin
                    out_words[b]     <= even_word[b];
                    out_words[4 + b] <= res_word[b];
                end
            end
        end

    always @(posedge clk_core)
        if (res_valid != 4'b0000)
            assert (res_valid == 4'b1111 && res_index[1] == res_index[0] &&
                    res_index[2] == res_index[0] && res_index[3] == res_index[0])
            else $error("branch residuals out of step at index %0d", res_index[0]);

    // ------------------------------------------------------------------------
    // Trace tap
    // ------------------------------------------------------------------------

    // Every word is taken at the datapath tick of sample n, when the basis
    // terms are those of n - 4, the estimate that of n - 6 and the residual
    // that of n - 10. The terms and the estimate keep their upper 16 bits.
    assign trace_valid  = datapath_tick;
    assign trace_index  = datapath_index;
    assign trace_bypass = st_bypass;

    for (genvar b = 0; b < 4; b++) begin : g_trace
        localparam int GROUP  = (b < 2) ? TXA : TXB;
        localparam int STREAM = 2 * (b % 2);

        assign trace_words[8 * b]     = stream[GROUP][STREAM];
        assign trace_words[8 * b + 1] = stream[GROUP][STREAM + 1];
        assign trace_words[8 * b + 2] = stream[RX][b];
        for (genvar t = 0; t < 3; t++) begin : g_term
            assign trace_words[8 * b + 3 + t] = {fir_in_u[b][t][35:20], fir_in_u[b][t][17:2]};
        end
        assign trace_words[8 * b + 6] = {estimate[b][35:20], estimate[b][17:2]};
        assign trace_words[8 * b + 7] = res_word[b];
    end

    // ------------------------------------------------------------------------
    // Register file and stager
    // ------------------------------------------------------------------------

    logic        lms_enable;
    logic [15:0] lms_mu, lms_applied, lms_discarded;
    logic [19:0] lms_c;
    logic        push, queue_full, clear_late, clear_overflow, late_sticky, overflow_sticky;
    logic [31:0] push_index, push_data0, push_data1;
    logic [3:0]  push_type;
    logic [1:0]  push_branch;
    logic [5:0]  push_plan;
    logic [7:0]  push_seq;
    logic [4:0]  queue_count;
    logic [5:0]  log_count;
    logic        log_pop, log_valid, log_late;
    logic [7:0]  log_seq;
    logic [31:0] log_index;
    logic        est_hit, est_write_ok, est_write;
    logic [31:0] est_rdata;

    pim_regs u_regs (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .reg_err          (reg_err),
        .sample_index     (sample_index),
        .link_status_bits (link_status_bits),
        .link_err_counts  (link_err_counts),
        .link_epoch       (link_epoch),
        .st_bypass        (st_bypass),
        .st_present       (st_present),
        .st_force         (st_force),
        .st_lms_en        (st_lms_en),
        .lms_enable       (lms_enable),
        .lms_mu           (lms_mu),
        .lms_c            (lms_c),
        .lms_applied      (lms_applied),
        .lms_discarded    (lms_discarded),
        .est_hit          (est_hit),
        .est_write_ok     (est_write_ok),
        .est_rdata        (est_rdata),
        .est_write        (est_write),
        .cmd_push         (push),
        .cmd_index        (push_index),
        .cmd_data0        (push_data0),
        .cmd_data1        (push_data1),
        .cmd_type         (push_type),
        .cmd_branch       (push_branch),
        .cmd_plan         (push_plan),
        .cmd_seq          (push_seq),
        .queue_full       (queue_full),
        .queue_count      (queue_count),
        .log_count        (log_count),
        .late_sticky      (late_sticky),
        .overflow_sticky  (overflow_sticky),
        .clear_late       (clear_late),
        .clear_overflow   (clear_overflow),
        .log_pop          (log_pop),
        .log_valid        (log_valid),
        .log_late         (log_late),
        .log_seq          (log_seq),
        .log_index        (log_index),
        .bus_req          (bus_req),
        .bus_we           (bus_we),
        .bus_addr         (bus_addr),
        .bus_wdata        (bus_wdata),
        .bus_ack          (bus_ack),
        .bus_rdata        (bus_rdata),
        .bus_err          (bus_err)
    );

    pim_stager u_stager (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .sample_index    (sample_index),
        .sample_phase    (phase),
        .datapath_index  (datapath_index),
        .push            (push),
        .push_index      (push_index),
        .push_data0      (push_data0),
        .push_data1      (push_data1),
        .push_type       (push_type),
        .push_branch     (push_branch),
        .push_plan       (push_plan),
        .push_seq        (push_seq),
        .queue_full      (queue_full),
        .queue_count     (queue_count),
        .cmd_valid       (cmd_valid),
        .cmd_global      (cmd_global),
        .cmd_type        (cmd_type),
        .cmd_index       (cmd_index),
        .cmd_plan        (cmd_plan),
        .cmd_data0       (cmd_data0),
        .cmd_data1       (cmd_data1),
        .cmd_busy        (cmd_busy),
        .global_busy     (lms_cmd_busy),
        .log_pop         (log_pop),
        .log_valid       (log_valid),
        .log_late        (log_late),
        .log_seq         (log_seq),
        .log_index       (log_index),
        .log_count       (log_count),
        .clear_late      (clear_late),
        .clear_overflow  (clear_overflow),
        .late_sticky     (late_sticky),
        .overflow_sticky (overflow_sticky)
    );

    // ------------------------------------------------------------------------
    // Delay and phase estimator
    // ------------------------------------------------------------------------

    pim_est_ctrl #(
        .DEPTH  (DEPTH),
        .WINDOW (WINDOW),
        .DW     (DW)
    ) u_est_ctrl (
        .clk            (clk_core),
        .rst_n          (rst_core_n),
        .tick           (datapath_tick),
        .index          (datapath_index),
        .est_command    (est_command),
        .est_nominal    (est_nominal),
        .est_disturb    (est_disturb),
        .est_relock     (est_relock),
        .st_delay       (st_delay),
        .st_phase3      (st_phase3),
        .st_phase5      (st_phase5),
        .st_enable      (st_enable),
        .st_word        (st_word),
        .fir_in_strobe  (fir_in_strobe),
        .fir_in_index   (fir_in_index),
        .fir_in_u       (fir_in_u),
        .rx_sample      (est_rx),
        .est_force      (est_force),
        .result_valid   (est_result_valid),
        .result_index   (est_result_index),
        .result_delay   (est_result_delay),
        .result_offset3 (est_result_offset3),
        .result_offset5 (est_result_offset5),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_write      (est_write),
        .reg_hit        (est_hit),
        .reg_write_ok   (est_write_ok),
        .reg_rdata      (est_rdata)
    );

    // ------------------------------------------------------------------------
    // Block LMS
    // ------------------------------------------------------------------------

    logic         u_we, r_we, lms_start, lms_bank, engine_done, engine_delta_we;
    logic [15:0]  block_mu;
    logic [19:0]  block_c;
    logic [7:0]   u_waddr;
    logic [6:0]   r_waddr, u_fill, r_fill;
    logic [107:0] u_wdata;
    logic [31:0]  r_wdata;
    logic [4:0]   engine_delta_addr;
    logic [47:0]  engine_delta_data;

    pim_lms_sched u_lms_sched (
        .clk               (clk_core),
        .rst_n             (rst_core_n),
        .lms_phase         (lms_phase),
        .lms_in_reset      (lms_in_reset),
        .tick              (datapath_tick),
        .index             (datapath_index),
        .cmd_global        (cmd_global),
        .cmd_type          (cmd_type),
        .cmd_index         (cmd_index),
        .cmd_data0         (cmd_data0),
        .cmd_busy          (lms_cmd_busy),
        .global_enable     (lms_enable),
        .mu                (lms_mu),
        .offset_c          (lms_c),
        .branch_enable     (st_lms_en),
        .block_ok          (lms_block_ok),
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
        .start             (lms_start),
        .bank              (lms_bank),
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
        .applied_count     (lms_applied),
        .discarded_count   (lms_discarded)
    );

    pim_lms u_lms (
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
        .start      (lms_start),
        .bank       (lms_bank),
        .mu         (block_mu),
        .offset_c   (block_c),
        .done       (engine_done),
        .delta_we   (engine_delta_we),
        .delta_addr (engine_delta_addr),
        .delta_data (engine_delta_data)
    );

endmodule
