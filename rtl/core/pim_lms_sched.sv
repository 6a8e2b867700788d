// ----------------------------------------------------------------------------
// pim_lms_sched.sv : LMS slot schedule, capture and commit, core side
// ----------------------------------------------------------------------------

module pim_lms_sched (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   lms_phase,
    input  logic                   lms_in_reset,

    // datapath sample timeline
    input  logic                   tick,
    input  logic [31:0]            index,

    // staged LMS_MU, LMS_C and LMS_CTRL commands
    input  logic                   cmd_global,
    input  logic [3:0]             cmd_type,
    input  logic [31:0]            cmd_index,
    input  logic [31:0]            cmd_data0,
    output logic [2:0]             cmd_busy,

    // parameters in effect at the last sample, for the register file
    output logic                   global_enable,
    output logic [15:0]            mu,
    output logic [19:0]            offset_c,

    // branch enables and block validity
    input  logic [3:0]             branch_enable,
    input  logic [3:0]             block_ok,

    // capture streams of the four branches
    input  logic [3:0]             fir_in_strobe,
    input  logic [3:0][31:0]       fir_in_index,
    input  logic [3:0][2:0][35:0]  fir_in_u,
    input  logic [3:0]             err_strobe,
    input  logic [3:0][31:0]       err_index,
    input  logic [3:0][31:0]       err_r,

    // engine (lms clock)
    output logic                   u_we,
    output logic [7:0]             u_waddr,
    output logic [107:0]           u_wdata,
    output logic                   r_we,
    output logic [6:0]             r_waddr,
    output logic [31:0]            r_wdata,
    output logic [6:0]             u_fill,
    output logic [6:0]             r_fill,
    output logic                   start,
    output logic                   bank,
    output logic [15:0]            block_mu,
    output logic [19:0]            block_c,
    input  logic                   engine_done,
    input  logic                   engine_delta_we,
    input  logic [4:0]             engine_delta_addr,
    input  logic [47:0]            engine_delta_data,

    // branches
    output logic [3:0]             delta_we,
    output logic [4:0]             delta_addr,
    output logic [47:0]            delta_data,
    output logic [3:0]             delta_commit,
    output logic [31:0]            delta_apply_index,
    input  logic [3:0]             delta_applied,
    input  logic [3:0]             delta_dropped,

    // LMS_STATUS
    output logic [15:0]            applied_count,
    output logic [15:0]            discarded_count
);

    localparam int HISTORY      = 7;
    localparam int BLOCK        = 64;
    localparam int COMMIT_POINT = 254;   // slot offset of A_j - 1

    // ------------------------------------------------------------------------
    // Staged parameters
    // ------------------------------------------------------------------------

    localparam int P_MU   = 0;
    localparam int P_C    = 1;
    localparam int P_CTRL = 2;

    logic [2:0]        param_pending, param_due;
    logic [2:0][31:0]  param_index, param_lead;
    logic [15:0]       mu_value, mu_now;
    logic [19:0]       c_value, c_now;
    logic              enable_value, enable_now;
    logic              global_ok, ctrl_next;

    for (genvar p = 0; p < 3; p++) begin : g_param
        assign param_lead[p] = index - param_index[p];
        assign param_due[p]  = tick && param_pending[p] && !param_lead[p][31];
    end

    assign mu_now     = param_due[P_MU]   ? mu_value     : mu;
    assign c_now      = param_due[P_C]    ? c_value      : offset_c;
    assign enable_now = param_due[P_CTRL] ? enable_value : global_enable;

    // Any LMS_CTRL command discards the block it lands in. The branch checks
    // the apply index A_j itself, but the commit is decided at A_j - 1, so an
    // LMS_CTRL due at the next sample vetoes it here. It is always pending by
    // then, because the stager hands a command over at least two samples
    // ahead of the datapath (asserted below).
    assign global_ok = enable_now && !param_due[P_CTRL];
    assign ctrl_next = param_pending[P_CTRL] && (!param_lead[P_CTRL][31] || &param_lead[P_CTRL]);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            param_pending <= '0;
            param_index   <= '0;
            mu_value      <= '0;
            c_value       <= '0;
            enable_value  <= 1'b0;
            mu            <= '0;
            offset_c      <= '0;
            global_enable <= 1'b0;
        end else begin
            param_pending <= param_pending & ~param_due;

            if (cmd_global)
                case (cmd_type)
                    4'd8: begin
                        param_pending[P_MU] <= 1'b1;
                        param_index[P_MU]   <= cmd_index;
                        mu_value            <= cmd_data0[15:0];
                    end
                    4'd9: begin
                        param_pending[P_C] <= 1'b1;
                        param_index[P_C]   <= cmd_index;
                        c_value            <= cmd_data0[19:0];
                    end
                    4'd10: begin
                        param_pending[P_CTRL] <= 1'b1;
                        param_index[P_CTRL]   <= cmd_index;
                        enable_value          <= cmd_data0[0];
                    end
                    default: ;
                endcase

            if (tick) begin
                mu            <= mu_now;
                offset_c      <= c_now;
                global_enable <= enable_now;
            end
        end

    assign cmd_busy = param_pending;

    always @(posedge clk)
        if (cmd_global)
            assert ($signed(cmd_index - index) >= 2)
            else $error("LMS command for index %0d reached the schedule at datapath index %0d",
                        cmd_index, index);

    // ------------------------------------------------------------------------
    // Slot position
    // ------------------------------------------------------------------------

    // A slot runs from n0 - 7 (offset 0) to A_j = n0 + 248 (offset 255), so
    // the windows of consecutive slots tile the index without a gap.
    logic [31:0] position;
    logic [7:0]  offset;
    logic [1:0]  slot_branch;

    assign position    = index + 32'(HISTORY);
    assign offset      = position[7:0];
    assign slot_branch = position[9:8];

    logic        active, valid, clean, reset_seen, trouble;
    logic [1:0]  branch;
    logic [31:0] window_start, block_start;
    logic        opening, deciding, valid_now, commit_now, discard_now;

    // a capture starts on the enables of the sample before n0 - 7
    logic started;

    assign trouble     = lms_in_reset || reset_seen;
    assign opening     = tick && offset == 8'd0;
    assign started     = global_enable && branch_enable[slot_branch] && !trouble;
    assign deciding    = tick && active && offset == 8'(COMMIT_POINT);
    assign valid_now   = valid && global_ok && block_ok[branch] && !trouble;
    assign commit_now  = deciding && valid_now && !ctrl_next && engine_done;
    assign discard_now = deciding && !commit_now;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            active       <= 1'b0;
            valid        <= 1'b0;
            clean        <= 1'b0;
            reset_seen   <= 1'b0;
            branch       <= '0;
            bank         <= 1'b0;
            block_mu     <= '0;
            block_c      <= '0;
            window_start <= '0;
            block_start  <= '0;
        end else begin
            if (tick)
                reset_seen <= lms_in_reset;
            else if (lms_in_reset)
                reset_seen <= 1'b1;

            if (opening) begin
                active       <= started;
                valid        <= started && global_ok && block_ok[slot_branch];
                clean        <= !trouble;
                branch       <= slot_branch;
                bank         <= position[8];
                block_mu     <= mu_now;
                block_c      <= c_now;
                window_start <= index;
                block_start  <= index + 32'(HISTORY);
            end else if (tick && active) begin
                valid <= valid_now;
                clean <= clean && !trouble;
                if (deciding)
                    active <= 1'b0;
            end
        end

    // The engine's work is fixed by the schedule, not by the data, so this
    // holds for every block once it holds for one.
    always @(posedge clk)
        if (deciding && clean && !trouble)
            assert (engine_done)
            else $error("LMS block at index %0d not computed before its apply index",
                        block_start);

    // ------------------------------------------------------------------------
    // Capture into the engine's buffers
    // ------------------------------------------------------------------------

    logic [31:0] u_rel, r_rel;
    logic        u_hit, r_hit;

    assign u_rel = fir_in_index[branch] - window_start;
    assign r_rel = err_index[branch] - block_start;
    assign u_hit = active && fir_in_strobe[branch] && u_rel < 32'(BLOCK + HISTORY);
    assign r_hit = active && err_strobe[branch] && r_rel < 32'(BLOCK);

    // A write is held until the next lms edge takes it; the fill count moves
    // at that same edge, so the engine never reads ahead of the data.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            u_we    <= 1'b0;
            u_waddr <= '0;
            r_we    <= 1'b0;
            r_waddr <= '0;
            u_fill  <= '0;
            r_fill  <= '0;
        end else begin
            if (opening) begin
                u_fill <= '0;
                r_fill <= '0;
            end else begin
                if (u_we && lms_phase)
                    u_fill <= u_waddr[6:0] + 1'b1;
                if (r_we && lms_phase)
                    r_fill <= r_waddr[5:0] + 1'b1;
            end

            if (u_hit) begin
                u_we    <= 1'b1;
                u_waddr <= {bank, u_rel[6:0]};
            end else if (lms_phase)
                u_we <= 1'b0;

            if (r_hit) begin
                r_we    <= 1'b1;
                r_waddr <= {bank, r_rel[5:0]};
            end else if (lms_phase)
                r_we <= 1'b0;
        end

    always_ff @(posedge clk) begin
        if (u_hit)
            u_wdata <= fir_in_u[branch];
        if (r_hit)
            r_wdata <= err_r[branch];
    end

    // ------------------------------------------------------------------------
    // Engine start and delta bus
    // ------------------------------------------------------------------------

    // start is raised in a core cycle whose next edge is an lms edge, so the
    // engine sees it exactly once; engine outputs are taken in the first
    // core cycle after their lms edge.
    logic start_pending, start_event;
    assign start_event = opening && started;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            start         <= 1'b0;
            start_pending <= 1'b0;
            delta_we      <= '0;
            delta_addr    <= '0;
            delta_data    <= '0;
        end else begin
            start         <= (start_event || start_pending) && !lms_phase;
            start_pending <= (start_event || start_pending) && lms_phase;
            delta_we      <= (engine_delta_we && !lms_phase) ? (4'b0001 << branch) : 4'b0000;
            if (engine_delta_we && !lms_phase) begin
                delta_addr <= engine_delta_addr;
                delta_data <= engine_delta_data;
            end
        end

    // ------------------------------------------------------------------------
    // Commit and counts
    // ------------------------------------------------------------------------

    function automatic logic [2:0] ones(input logic [3:0] v);
        ones = 3'(v[0]) + 3'(v[1]) + 3'(v[2]) + 3'(v[3]);
    endfunction

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            delta_commit      <= '0;
            delta_apply_index <= '0;
            applied_count     <= '0;
            discarded_count   <= '0;
        end else begin
            delta_commit <= commit_now ? (4'b0001 << branch) : 4'b0000;
            if (commit_now)
                delta_apply_index <= index + 1'b1;
            applied_count   <= applied_count + 16'(ones(delta_applied));
            discarded_count <= discarded_count + 16'(ones(delta_dropped)) + 16'(discard_now);
        end

endmodule
