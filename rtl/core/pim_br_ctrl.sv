// ----------------------------------------------------------------------------
// pim_br_ctrl.sv : staged commands, presence, bypass and LMS apply
// ----------------------------------------------------------------------------

module pim_br_ctrl
    import pim_br_pkg::*;
#(
    parameter int DEPTH = 1024,
    parameter int DW    = $clog2(DEPTH)
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          tick,
    input  logic [31:0]   index,
    input  logic          tx_present,
    input  logic          rx_present,

    // staged commands
    input  logic          cmd_valid,
    input  logic [2:0]    cmd_type,
    input  logic [31:0]   cmd_index,
    input  logic [5:0]    cmd_plan,
    input  logic [31:0]   cmd_data0,
    input  logic [17:0]   cmd_data1,
    output logic [5:0]    cmd_busy,
    output logic          cmd_applied,
    output logic [31:0]   cmd_applied_index,

    // plan table read for a PLAN_SELECT
    output logic          pt_cmd_re,
    output logic [7:0]    pt_cmd_addr,
    input  logic [23:0]   pt_rdata,

    // LMS
    output logic          lms_block_ok,
    input  logic          delta_commit,
    input  logic [31:0]   delta_apply_index,
    output logic          delta_applied,
    output logic          delta_dropped,

    // estimator: events of the sample, one cycle after its tick
    output logic          est_command,
    output logic [DW-1:0] est_nominal,
    output logic          est_disturb,
    output logic          est_relock,
    input  logic          est_force,
    input  logic          est_result_valid,
    input  logic [31:0]   est_result_index,
    input  logic [DW-1:0] est_result_delay,
    input  logic [17:0]   est_result_offset3,
    input  logic [17:0]   est_result_offset5,

    // this sample at the tick
    output logic [DW-1:0] delay_now,
    output logic          present_now,

    // sample state, valid from the cycle after the tick
    output logic [DW-1:0] delay,
    output logic [17:0]   offset_im3,
    output logic [17:0]   offset_im5,
    output logic [5:0]    plan,
    output logic          force_bypass,
    output logic          lms_enable,
    output logic          present,
    output logic          bypass,
    output logic [2:0]    enable,
    output logic          side_im3,
    output logic          side_im5,
    output logic [3:0]    gain0,
    output logic [2:0]    gain1,
    output logic [3:0]    gain2,
    output logic [17:0]   word [3],
    output logic [16:0]   ortho,

    // active-set update of sample n - 2, for the FIR window of n - 3
    output update_t       update_next,
    output logic          hold
);

    localparam int RW = $clog2(DEPTH + 16);

    // ------------------------------------------------------------------------
    // Pending commands, one per class
    // ------------------------------------------------------------------------

    logic [5:0]    pending;
    logic [31:0]   due_index [6];
    logic          plan_is_select;
    logic [5:0]    plan_target;
    logic [23:0]   plan_words [4];
    logic [DW-1:0] delay_value;
    logic [17:0]   phase3_value, phase5_value;
    logic          force_value;
    logic          lms_value;
    logic [DW-1:0] estimate_value;

    logic [2:0]    cmd_class;
    logic          cmd_known;
    logic [DW-1:0] cmd_delay;

    always_comb begin
        cmd_known = 1'b1;
        cmd_class = 3'(CLASS_PLAN);
        case (cmd_type)
            CMD_PLAN_SELECT, CMD_COMMIT: cmd_class = 3'(CLASS_PLAN);
            CMD_DELAY:                   cmd_class = 3'(CLASS_DELAY);
            CMD_PHASE:                   cmd_class = 3'(CLASS_PHASE);
            CMD_BYPASS:                  cmd_class = 3'(CLASS_BYPASS);
            CMD_LMS_EN:                  cmd_class = 3'(CLASS_LMS_EN);
            CMD_ESTIMATE:                cmd_class = 3'(CLASS_ESTIMATE);
            default:                     cmd_known = 1'b0;
        endcase
    end

    // A DATA0 of DEPTH or more is clipped to DEPTH - 1 on all 32 bits, so a
    // delay too long for the line is never wrapped into a short one.
    assign cmd_delay = (cmd_data0 > 32'(DEPTH - 1)) ? DW'(DEPTH - 1) : cmd_data0[DW-1:0];

    // a command is due at the first tick at or after its index
    logic [5:0] due;

    for (genvar c = 0; c < 6; c++) begin : g_due
        assign due[c] = tick && pending[c] && ($signed(index - due_index[c]) >= 0);
    end

    // plan-table words 4 p + t, read in the four cycles after the command
    logic [2:0] table_step;

    assign pt_cmd_re   = (table_step >= 3'd1) && (table_step <= 3'd4);
    assign pt_cmd_addr = {plan_target, 2'(table_step - 3'd1)};

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pending        <= '0;
            plan_is_select <= 1'b0;
            plan_target    <= '0;
            delay_value    <= '0;
            phase3_value   <= '0;
            phase5_value   <= '0;
            force_value    <= 1'b0;
            lms_value      <= 1'b0;
            estimate_value <= '0;
            table_step     <= '0;
            for (int c = 0; c < 6; c++)
                due_index[c] <= '0;
            for (int t = 0; t < 4; t++)
                plan_words[t] <= '0;
        end else begin
            pending <= pending & ~due;

            if (cmd_valid && cmd_known) begin
                pending[cmd_class]   <= 1'b1;
                due_index[cmd_class] <= cmd_index;
                case (cmd_type)
                    CMD_PLAN_SELECT: begin
                        plan_is_select <= 1'b1;
                        plan_target    <= cmd_plan;
                    end
                    CMD_COMMIT:   plan_is_select <= 1'b0;
                    CMD_DELAY:    delay_value    <= cmd_delay;
                    CMD_PHASE: begin
                        phase3_value <= cmd_data0[17:0];
                        phase5_value <= cmd_data1[17:0];
                    end
                    CMD_BYPASS:   force_value <= cmd_data0[0];
                    CMD_LMS_EN:   lms_value   <= cmd_data0[0];
                    CMD_ESTIMATE: estimate_value <= cmd_delay;
                    default: ;
                endcase
            end

            if (cmd_valid && cmd_type == CMD_PLAN_SELECT)
                table_step <= 3'd1;
            else if (table_step != '0)
                table_step <= (table_step == 3'd5) ? 3'd0 : table_step + 1'b1;

            if (table_step >= 3'd2)
                plan_words[2'(table_step - 3'd2)] <= pt_rdata;
        end

    // ------------------------------------------------------------------------
    // This sample's state, applied at the tick
    // ------------------------------------------------------------------------

    logic          select_now, commit_now;
    logic          force_now, lms_now;
    logic [RW-1:0] run, run_now;
    logic          bypass_now, invalid_now, ok_now;
    logic          disturb_now, result_due, result_now;

    // estimate result held for its index
    logic          result_pending;
    logic [31:0]   result_index;
    logic [DW-1:0] result_delay;
    logic [17:0]   result_offset3, result_offset5;

    assign select_now  = due[CLASS_PLAN] && plan_is_select;
    assign commit_now  = due[CLASS_PLAN] && !plan_is_select;
    assign present_now = tx_present && rx_present;
    assign disturb_now = due[CLASS_DELAY] || due[CLASS_PHASE] || select_now || !present_now;
    assign result_due  = tick && result_pending && index == result_index;
    assign result_now  = result_due && !disturb_now;
    assign delay_now   = due[CLASS_DELAY] ? delay_value : result_now ? result_delay : delay;
    assign force_now   = due[CLASS_BYPASS] ? force_value : force_bypass;
    assign lms_now     = due[CLASS_LMS_EN] ? lms_value   : lms_enable;
    assign run_now     = !present_now ? '0 : (&run) ? run : run + 1'b1;
    assign bypass_now  = force_now || est_force
                      || ({1'b0, run_now} < {1'b0, RW'(delay_now)} + (RW+1)'(16));
    assign invalid_now = (|due[CLASS_LMS_EN:CLASS_PLAN]) || result_now;
    assign ok_now      = !bypass_now && lms_now && !invalid_now;

    assign lms_block_ok = tick && ok_now;

    logic [23:0] params [4];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            delay        <= '0;
            offset_im3   <= '0;
            offset_im5   <= '0;
            plan         <= '0;
            force_bypass <= 1'b1;
            lms_enable   <= 1'b0;
            present      <= 1'b0;
            bypass       <= 1'b1;
            run          <= '0;
            for (int t = 0; t < 4; t++)
                params[t] <= '0;
        end else if (tick) begin
            delay        <= delay_now;
            force_bypass <= force_now;
            lms_enable   <= lms_now;
            present      <= present_now;
            bypass       <= bypass_now;
            run          <= run_now;
            if (due[CLASS_PHASE]) begin
                offset_im3 <= phase3_value;
                offset_im5 <= phase5_value;
            end else if (result_now) begin
                offset_im3 <= result_offset3;
                offset_im5 <= result_offset5;
            end
            if (select_now) begin
                plan <= plan_target;
                for (int t = 0; t < 4; t++)
                    params[t] <= plan_words[t];
            end
        end

    assign enable   = {params[2][23], params[1][23], params[0][23]};
    assign side_im3 = params[0][22];
    assign side_im5 = params[2][22];
    assign gain0    = params[0][21:18];
    assign gain1    = params[1][20:18];
    assign gain2    = params[2][21:18];
    assign ortho    = params[3][16:0];

    for (genvar t = 0; t < 3; t++) begin : g_word
        assign word[t] = params[t][17:0];
    end

    // ------------------------------------------------------------------------
    // LMS deltas: dropped if any sample from the commit to the apply index
    // is not clean
    // ------------------------------------------------------------------------

    logic        delta_pending;
    logic        delta_clean;
    logic [31:0] delta_index;
    logic [31:0] delta_ahead;
    logic        delta_due, delta_now;

    assign delta_ahead = index - delta_index;
    assign delta_due   = tick && delta_pending && !delta_ahead[31];
    assign delta_now   = delta_due && (delta_ahead == '0) && delta_clean && ok_now;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            delta_pending <= 1'b0;
            delta_clean   <= 1'b0;
            delta_index   <= '0;
            delta_applied <= 1'b0;
            delta_dropped <= 1'b0;
        end else begin
            delta_applied <= delta_now;
            delta_dropped <= delta_due && !delta_now;
            if (delta_due)
                delta_pending <= 1'b0;
            else if (tick && delta_pending)
                delta_clean <= delta_clean && ok_now;
            if (delta_commit) begin
                delta_pending <= 1'b1;
                delta_clean   <= 1'b1;
                delta_index   <= delta_apply_index;
            end
        end

    // ------------------------------------------------------------------------
    // Active-set updates, carried to the FIR window
    // ------------------------------------------------------------------------

    update_t update_now;
    update_t update_1, update_2, update_3;

    always_comb begin
        update_now          = '0;
        update_now.kind     = UPD_NONE;
        update_now.plan_new = plan_target;
        update_now.plan_old = plan;
        update_now.load     = select_now && (plan_target != plan);
        if (select_now)
            update_now.kind = UPD_SELECT;
        else if (commit_now)
            update_now.kind = UPD_COMMIT;
        else if (delta_now)
            update_now.kind = UPD_LMS;
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            update_1 <= '0;
            update_2 <= '0;
            update_3 <= '0;
        end else if (tick) begin
            update_1 <= update_now;
            update_2 <= update_1;
            update_3 <= update_2;
        end

    assign update_next = update_3;

    // plan select and commit own the bank and shadow ports until their sweep
    function automatic logic moves_plan(logic [1:0] kind);
        return kind == UPD_SELECT || kind == UPD_COMMIT;
    endfunction

    assign hold = pending[CLASS_PLAN] || moves_plan(update_1.kind) || moves_plan(update_2.kind)
               || moves_plan(update_3.kind);

    // ------------------------------------------------------------------------
    // Estimator: result at its index, events of the sample
    // ------------------------------------------------------------------------

    // A result is dropped by anything that cancels its estimate up to and
    // including its index; the estimator sees the same event and ends it.
    logic present_once;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            result_pending <= 1'b0;
            result_index   <= '0;
            result_delay   <= '0;
            result_offset3 <= '0;
            result_offset5 <= '0;
            present_once  <= 1'b0;
            est_command    <= 1'b0;
            est_disturb    <= 1'b0;
            est_relock     <= 1'b0;
        end else begin
            if (est_result_valid) begin
                result_pending <= 1'b1;
                result_index   <= est_result_index;
                result_delay   <= est_result_delay;
                result_offset3 <= est_result_offset3;
                result_offset5 <= est_result_offset5;
            end else if (tick && result_pending && (result_due || disturb_now))
                result_pending <= 1'b0;

            if (tick && run_now == RW'(16))
                present_once <= 1'b1;

            est_command <= tick && due[CLASS_ESTIMATE];
            est_disturb <= tick && disturb_now;
            est_relock  <= tick && run_now == RW'(16) && present_once;
        end

    assign est_nominal = estimate_value;

    always @(posedge clk)
        if (tick && result_pending)
            assert ($signed(index - result_index) <= 0)
            else $error("estimate result for index %0d still held at %0d", result_index, index);

    // ------------------------------------------------------------------------
    // Command status
    // ------------------------------------------------------------------------

    assign cmd_busy = pending;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cmd_applied       <= 1'b0;
            cmd_applied_index <= '0;
        end else begin
            cmd_applied <= |due;
            if (|due)
                cmd_applied_index <= index;
        end

endmodule
