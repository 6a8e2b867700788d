// ----------------------------------------------------------------------------
// pim_branch.sv : one canceller branch, eight core cycles per sample
// ----------------------------------------------------------------------------

module pim_branch
    import pim_br_pkg::*;
#(
    parameter int    DEPTH        = 1024,
    parameter int    LOOP_LATENCY = 48,
    parameter        NCO_TABLE    = "rtl/core/nco_table.hex",
    parameter int    DW           = $clog2(DEPTH)
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             tick,
    input  logic [2:0]       phase,
    input  logic [31:0]      index,
    input  logic [31:0]      tx1,
    input  logic [31:0]      tx2,
    input  logic [31:0]      rx,
    input  logic             tx_present,
    input  logic             rx_present,

    // residual
    output logic             res_valid,
    output logic [31:0]      res_index,
    output logic [31:0]      res_word,
    output logic [35:0]      estimate,

    // staged commands
    input  logic             cmd_valid,
    input  logic [2:0]       cmd_type,
    input  logic [31:0]      cmd_index,
    input  logic [5:0]       cmd_plan,
    // the arguments use at most 18 bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]      cmd_data0,
    input  logic [31:0]      cmd_data1,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [5:0]       cmd_busy,
    output logic             cmd_applied,
    output logic [31:0]      cmd_applied_index,

    // LMS capture
    output logic             fir_in_strobe,
    output logic [31:0]      fir_in_index,
    output logic [2:0][35:0] fir_in_u,
    output logic             err_strobe,
    output logic [31:0]      err_index,
    output logic [31:0]      err_r,
    output logic             lms_block_ok,

    // LMS deltas
    input  logic             delta_we,
    input  logic [4:0]       delta_addr,
    input  logic [47:0]      delta_data,
    input  logic             delta_commit,
    input  logic [31:0]      delta_apply_index,
    output logic             delta_applied,
    output logic             delta_dropped,

    // estimator
    output logic             est_command,
    output logic [DW-1:0]    est_nominal,
    output logic             est_disturb,
    output logic             est_relock,
    input  logic             est_force,
    input  logic             est_result_valid,
    input  logic [31:0]      est_result_index,
    input  logic [DW-1:0]    est_result_delay,
    input  logic [17:0]      est_result_offset3,
    input  logic [17:0]      est_result_offset5,

    // branch register bus
    input  logic             bus_req,
    input  logic             bus_we,
    input  logic [15:0]      bus_addr,
    input  logic [31:0]      bus_wdata,
    output logic             bus_ack,
    output logic [31:0]      bus_rdata,
    output logic             bus_err,

    // status
    output logic [DW-1:0]    st_delay,
    output logic [17:0]      st_phase3,
    output logic [17:0]      st_phase5,
    output logic [5:0]       st_plan,
    output logic [2:0]       st_enable,
    output logic [2:0][17:0] st_word,
    output logic             st_bypass,
    output logic             st_present,
    output logic             st_force,
    output logic             st_lms_en
);

    // ------------------------------------------------------------------------
    // Schedule checks
    // ------------------------------------------------------------------------

    // The units decode their steps from the phase, so the package schedule
    // must keep these alignments.
    if (C_BASIS_EVEN != 3 || C_V_ODD % 8 != 3 || C_FIR_IN % 8 != 0 || C_EST_WRITE % 8 != 4) begin : g_schedule_check
        $error("pim_branch: schedule does not match the phase decode of the units");
    end
    if (DEPTH < 2 || DW != $clog2(DEPTH)) begin : g_depth_check
        $error("pim_branch: DEPTH %0d needs DW = clog2(DEPTH)", DEPTH);
    end

    // ------------------------------------------------------------------------
    // Commands, presence and sample state
    // ------------------------------------------------------------------------

    logic [DW-1:0] delay_now;
    logic          present_now;
    logic [DW-1:0] delay;
    logic [17:0]   offset_im3, offset_im5;
    logic [5:0]    plan;
    logic          force_bypass, lms_enable, present, bypass;
    logic [2:0]    enable;
    logic          side_im3, side_im5;
    logic [3:0]    gain0, gain2;
    logic [2:0]    gain1;
    logic [17:0]   word [3];
    logic [16:0]   ortho;
    update_t       update_next;
    logic          hold;
    logic          pt_cmd_re;
    logic [7:0]    pt_cmd_addr;
    logic [23:0]   pt_rdata;

    pim_br_ctrl #(.DEPTH(DEPTH), .DW(DW)) u_ctrl (
        .clk               (clk),
        .rst_n             (rst_n),
        .tick              (tick),
        .index             (index),
        .tx_present        (tx_present),
        .rx_present        (rx_present),
        .cmd_valid         (cmd_valid),
        .cmd_type          (cmd_type),
        .cmd_index         (cmd_index),
        .cmd_plan          (cmd_plan),
        .cmd_data0         (cmd_data0),
        .cmd_data1         (cmd_data1[17:0]),
        .cmd_busy          (cmd_busy),
        .cmd_applied       (cmd_applied),
        .cmd_applied_index (cmd_applied_index),
        .pt_cmd_re         (pt_cmd_re),
        .pt_cmd_addr       (pt_cmd_addr),
        .pt_rdata          (pt_rdata),
        .lms_block_ok      (lms_block_ok),
        .delta_commit      (delta_commit),
        .delta_apply_index (delta_apply_index),
        .delta_applied     (delta_applied),
        .delta_dropped     (delta_dropped),
        .est_command       (est_command),
        .est_nominal       (est_nominal),
        .est_disturb       (est_disturb),
        .est_relock        (est_relock),
        .est_force         (est_force),
        .est_result_valid  (est_result_valid),
        .est_result_index  (est_result_index),
        .est_result_delay  (est_result_delay),
        .est_result_offset3(est_result_offset3),
        .est_result_offset5(est_result_offset5),
        .delay_now         (delay_now),
        .present_now       (present_now),
        .delay             (delay),
        .offset_im3        (offset_im3),
        .offset_im5        (offset_im5),
        .plan              (plan),
        .force_bypass      (force_bypass),
        .lms_enable        (lms_enable),
        .present           (present),
        .bypass            (bypass),
        .enable            (enable),
        .side_im3          (side_im3),
        .side_im5          (side_im5),
        .gain0             (gain0),
        .gain1             (gain1),
        .gain2             (gain2),
        .word              (word),
        .ortho             (ortho),
        .update_next       (update_next),
        .hold              (hold)
    );

    assign st_delay   = delay;
    assign st_phase3  = offset_im3;
    assign st_phase5  = offset_im5;
    assign st_plan    = plan;
    assign st_enable  = enable;
    assign st_word    = {word[2], word[1], word[0]};
    assign st_bypass  = bypass;
    assign st_present = present;
    assign st_force   = force_bypass;
    assign st_lms_en  = lms_enable;

    // ------------------------------------------------------------------------
    // Delay lines and interpolator
    // ------------------------------------------------------------------------

    logic [31:0] x_even [2];
    logic [31:0] x_odd  [2];

    pim_br_delay #(.DEPTH(DEPTH), .DW(DW)) u_delay (
        .clk     (clk),
        .rst_n   (rst_n),
        .tick    (tick),
        .tx1     (tx1),
        .tx2     (tx2),
        .present (present_now),
        .delay   (delay_now),
        .x_even  (x_even),
        .x_odd   (x_odd)
    );

    // ------------------------------------------------------------------------
    // Basis, NCO and half-band
    // ------------------------------------------------------------------------

    logic [35:0] term  [3];
    logic [35:0] mixed [3];
    logic [35:0] u     [3];

    pim_br_basis u_basis (
        .clk      (clk),
        .rst_n    (rst_n),
        .phase    (phase),
        .x_even   (x_even),
        .x_odd    (x_odd),
        .enable   (enable),
        .side_im3 (side_im3),
        .side_im5 (side_im5),
        .gain0    (gain0),
        .gain1    (gain1),
        .gain2    (gain2),
        .ortho    (ortho),
        .term     (term)
    );

    pim_br_nco #(.ROM_FILE(NCO_TABLE)) u_nco (
        .clk        (clk),
        .rst_n      (rst_n),
        .phase      (phase),
        .index      (index[16:0]),
        .word       (word),
        .offset_im3 (offset_im3),
        .offset_im5 (offset_im5),
        .term       (term),
        .mixed      (mixed)
    );

    pim_br_halfband u_halfband (
        .clk   (clk),
        .rst_n (rst_n),
        .phase (phase),
        .mixed (mixed),
        .u     (u)
    );

    // ------------------------------------------------------------------------
    // FIR and coefficient store
    // ------------------------------------------------------------------------

    logic [1:0]  update_kind;
    logic        update_load;
    logic [35:0] u_now     [3];
    logic [35:0] shadow_rd [3];
    logic [35:0] bank_rd   [3];
    logic [47:0] delta_rd  [3];
    logic [35:0] a_tap     [3];
    logic [35:0] est;

    pim_br_fir u_fir (
        .clk    (clk),
        .rst_n  (rst_n),
        .phase  (phase),
        .u_in   (u),
        .u_now  (u_now),
        .update_kind (update_kind),
        .update_load (update_load),
        .shadow (shadow_rd),
        .bank   (bank_rd),
        .delta  (delta_rd),
        .a_tap  (a_tap),
        .est    (est)
    );

    pim_br_coef #(.DW(DW)) u_coef (
        .clk         (clk),
        .rst_n       (rst_n),
        .phase       (phase),
        .update_next (update_next),
        .update_kind (update_kind),
        .update_load (update_load),
        .shadow_rd   (shadow_rd),
        .bank_rd     (bank_rd),
        .delta_rd    (delta_rd),
        .a_tap       (a_tap),
        .delta_we    (delta_we),
        .delta_addr  (delta_addr),
        .delta_data  (delta_data),
        .pt_cmd_re   (pt_cmd_re),
        .pt_cmd_addr (pt_cmd_addr),
        .pt_rdata    (pt_rdata),
        .hold        (hold),
        .reg_delay   (delay),
        .reg_phase3  (offset_im3),
        .reg_phase5  (offset_im5),
        .reg_plan    (plan),
        .bus_req     (bus_req),
        .bus_we      (bus_we),
        .bus_addr    (bus_addr),
        .bus_wdata   (bus_wdata),
        .bus_ack     (bus_ack),
        .bus_rdata   (bus_rdata),
        .bus_err     (bus_err)
    );

    // ------------------------------------------------------------------------
    // LMS capture strobe: u(n) enters the FIR at C_FIR_IN
    // ------------------------------------------------------------------------

    localparam int FIR_PHASE = (C_FIR_IN - 1) % 8;
    localparam int FIR_LAG   = (C_FIR_IN - 1) / 8;

    logic [4:0] seen;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            seen          <= '0;
            fir_in_strobe <= 1'b0;
            fir_in_index  <= '0;
        end else begin
            if (tick && seen != '1)
                seen <= seen + 1'b1;
            fir_in_strobe <= (phase == 3'(FIR_PHASE)) && (seen > 5'(FIR_LAG));
            if (phase == 3'(FIR_PHASE))
                fir_in_index <= index - 32'(FIR_LAG);
        end

    for (genvar t = 0; t < 3; t++) begin : g_fir_in
        assign fir_in_u[t] = u_now[t];
    end

    // ------------------------------------------------------------------------
    // Residual, LOOP_LATENCY after the FIR input
    // ------------------------------------------------------------------------

    pim_br_residual #(.LOOP_LATENCY(LOOP_LATENCY)) u_residual (
        .clk        (clk),
        .rst_n      (rst_n),
        .tick       (tick),
        .phase      (phase),
        .index      (index),
        .rx         (rx),
        .rx_keep    (rx_present),
        .bypass     (bypass),
        .est        (est),
        .err_strobe (err_strobe),
        .err_index  (err_index),
        .err_r      (err_r),
        .res_word   (res_word)
    );

    assign res_valid = err_strobe;
    assign res_index = err_index;
    assign estimate  = est;

endmodule
