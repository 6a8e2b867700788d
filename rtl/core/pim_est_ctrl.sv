// ----------------------------------------------------------------------------
// pim_est_ctrl.sv : estimator requests, grants, results and registers
// ----------------------------------------------------------------------------

module pim_est_ctrl #(
    parameter int DEPTH   = 1024,
    parameter int WINDOW  = 256,
    parameter int LATENCY = 16384,
    parameter int RETRY   = 4096,
    parameter int LAMBDA  = 'h0800,
    parameter int DW      = $clog2(DEPTH),
    parameter int LW      = $clog2(DEPTH + 3) + 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  tick,
    input  logic [31:0]           index,

    // branch events, one cycle after the tick
    input  logic [3:0]            est_command,
    input  logic [3:0][DW-1:0]    est_nominal,
    input  logic [3:0]            est_disturb,
    input  logic [3:0]            est_relock,

    // branch state of the sample, from the cycle after the tick
    input  logic [3:0][DW-1:0]    st_delay,
    input  logic [3:0][17:0]      st_phase3,
    input  logic [3:0][17:0]      st_phase5,
    input  logic [3:0][2:0]       st_enable,
    input  logic [3:0][2:0][17:0] st_word,

    // capture streams
    input  logic [3:0]            fir_in_strobe,
    input  logic [3:0][31:0]      fir_in_index,
    input  logic [3:0][2:0][35:0] fir_in_u,
    input  logic [3:0][31:0]      rx_sample,

    // to the branches
    output logic [3:0]            est_force,
    output logic [3:0]            result_valid,
    output logic [31:0]           result_index,
    output logic [DW-1:0]         result_delay,
    output logic [17:0]           result_offset3,
    output logic [17:0]           result_offset5,

    // registers
    input  logic [15:0]           reg_addr,
    input  logic [31:0]           reg_wdata,
    input  logic                  reg_write,
    output logic                  reg_hit,
    output logic                  reg_write_ok,
    output logic [31:0]           reg_rdata
);

    // capture starts DEPTH + 3 samples after the grant, because the window
    // reaches lag DEPTH + 2 when it is placed for a new delay of DEPTH - 1
    localparam int LEAD = DEPTH + 3;

    localparam logic [1:0] SRC_HOST   = 2'd0;
    localparam logic [1:0] SRC_RELOCK = 2'd1;
    localparam logic [1:0] SRC_RETRY  = 2'd2;

    localparam logic [2:0] OUT_APPLIED   = 3'd1;
    localparam logic [2:0] OUT_NO_LOCK   = 3'd2;
    localparam logic [2:0] OUT_REFUSED   = 3'd3;
    localparam logic [2:0] OUT_CANCELLED = 3'd4;
    localparam logic [2:0] OUT_MISSED    = 3'd5;

    // ========================================================================
    // Sample steps: 1 events and ends, 2 grant, 3 request to the estimator
    // ========================================================================

    logic step1, step2;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            step1 <= 1'b0;
            step2 <= 1'b0;
        end else begin
            step1 <= tick;
            step2 <= step1;
        end

    // ========================================================================
    // State
    // ========================================================================

    logic [3:0]           pending;
    logic [3:0][DW-1:0]   pend_nominal;
    logic [3:0][1:0]      pend_source;
    logic [3:0]           pend_phase, retry_phase;
    logic [3:0]           retry_wait;
    logic [3:0][31:0]     retry_index;
    logic [3:0][DW-1:0]   retry_nominal;

    logic                 running, start_est, run_phase;
    logic [1:0]           run_branch, run_source, last_grant;
    logic [DW-1:0]        run_nominal;
    logic [31:0]          run_grant, run_end;
    logic                 run_measured, run_lock, run_missed;
    logic [LW-1:0]        run_lag;

    // per-branch status
    logic [3:0][2:0]      last_outcome;
    logic [3:0][1:0]      last_source;
    logic [3:0][5:0]      dropped;
    logic [3:0][15:0]     ended;
    logic [3:0][31:0]     grant_index, end_index;
    logic [3:0][LW-1:0]   last_lag;
    logic [15:0]          grants;
    logic [15:0]          lambda;

    // ========================================================================
    // Step 1: end of the running estimate, then the requests of the sample
    // ========================================================================

    logic       end_cancel, end_now, retry_after;
    logic [2:0] end_outcome;

    assign end_cancel = running && est_disturb[run_branch];
    assign end_now    = step1 && running && (end_cancel || index == run_end);

    always_comb begin
        if (end_cancel)
            end_outcome = OUT_CANCELLED;
        else if (!run_measured || run_missed)
            end_outcome = OUT_MISSED;
        else if (run_lock)
            end_outcome = OUT_APPLIED;
        else
            end_outcome = OUT_NO_LOCK;
    end

    assign retry_after = (end_outcome == OUT_NO_LOCK) || (end_outcome == OUT_MISSED);

    logic [3:0]          raise, retry_due, busy;
    logic [3:0][1:0]     raise_source;
    logic [3:0][DW-1:0]  raise_nominal;
    logic [3:0]          raise_phase;

    // one request per branch and index: host, then relock, then retry
    always_comb
        for (int b = 0; b < 4; b++) begin
            retry_due[b] = retry_wait[b] && index == retry_index[b];
            raise[b]     = est_command[b] || est_relock[b] || retry_due[b];
            if (est_command[b]) begin
                raise_source[b]  = SRC_HOST;
                raise_nominal[b] = est_nominal[b];
                raise_phase[b]   = 1'b1;
            end else if (est_relock[b]) begin
                raise_source[b]  = SRC_RELOCK;
                raise_nominal[b] = st_delay[b];
                raise_phase[b]   = 1'b0;
            end else begin
                raise_source[b]  = SRC_RETRY;
                raise_nominal[b] = retry_nominal[b];
                raise_phase[b]   = retry_phase[b];
            end
            busy[b] = pending[b] || (running && run_branch == 2'(b) && !end_now);
        end

    // ========================================================================
    // Step 2: grant in rotating order after the last granted branch
    // ========================================================================

    logic       grant_now;
    logic [1:0] grant_branch;

    always_comb begin
        grant_branch = last_grant;
        for (int step = 3; step >= 1; step--)
            if (pending[2'(last_grant + 2'(step))])
                grant_branch = 2'(last_grant + 2'(step));
    end

    assign grant_now = step2 && !running && (pending != '0);

    // ========================================================================
    // Estimator
    // ========================================================================

    logic                  est_ready, est_cancel, res_valid;
    logic [1:0]            cap_branch, res_branch;
    logic [31:0]           res_start;
    logic                  res_refused, res_late, res_lock;
    logic [DW-1:0]         res_delay;
    logic [17:0]           res_offset3, res_offset5, res_ramp3, res_ramp5;
    logic [LW-1:0]         res_lag;

    // An end that is not a measured result stops the estimator where it is.
    assign est_cancel = end_now;

    pim_est #(
        .DEPTH  (DEPTH),
        .WINDOW (WINDOW),
        .DW     (DW),
        .LW     (LW)
    ) u_est (
        .clk         (clk),
        .rst_n       (rst_n),
        .req_valid   (start_est),
        .req_ready   (est_ready),
        .req_branch  (run_branch),
        .req_start   (run_grant + 32'(LEAD)),
        .req_delay   (st_delay[run_branch]),
        .req_nominal (run_nominal),
        .req_enable  (st_enable[run_branch]),
        .req_word    (st_word[run_branch]),
        .req_offset3 (st_phase3[run_branch]),
        .req_offset5 (st_phase5[run_branch]),
        .req_lambda  (lambda),
        .cancel      (est_cancel),
        .cap_branch  (cap_branch),
        .u_strobe    (fir_in_strobe[cap_branch]),
        .u_index     (fir_in_index[cap_branch]),
        .u_data      (fir_in_u[cap_branch]),
        .rx_strobe   (tick),
        .rx_index    (index),
        .rx_data     (rx_sample[cap_branch]),
        .res_valid   (res_valid),
        .res_branch  (res_branch),
        .res_start   (res_start),
        .res_refused (res_refused),
        .res_late    (res_late),
        .res_lock    (res_lock),
        .res_delay   (res_delay),
        .res_offset3 (res_offset3),
        .res_offset5 (res_offset5),
        .res_ramp3   (res_ramp3),
        .res_ramp5   (res_ramp5),
        .res_lag     (res_lag)
    );

    logic result_take;

    assign result_take = res_valid && running && !run_measured && !end_now;

    // ========================================================================
    // Sequencing
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pending        <= '0;
            pend_nominal   <= '0;
            pend_source    <= '0;
            pend_phase     <= '0;
            retry_phase    <= '0;
            retry_wait     <= '0;
            retry_index    <= '0;
            retry_nominal  <= '0;
            running        <= 1'b0;
            start_est      <= 1'b0;
            run_phase      <= 1'b0;
            last_grant     <= 2'd3;
            run_branch     <= '0;
            run_source     <= '0;
            run_nominal    <= '0;
            run_grant      <= '0;
            run_end        <= '0;
            run_measured   <= 1'b0;
            run_lock       <= 1'b0;
            run_missed     <= 1'b0;
            run_lag        <= '0;
            est_force      <= '0;
            last_outcome   <= '0;
            last_source    <= '0;
            dropped        <= '0;
            ended          <= '0;
            grant_index    <= '0;
            end_index      <= '0;
            last_lag       <= '0;
            grants         <= '0;
            result_valid   <= '0;
            result_index   <= '0;
            result_delay   <= '0;
            result_offset3 <= '0;
            result_offset5 <= '0;
        end else begin
            result_valid <= '0;

            // end at the result index or at a cancelling event
            if (end_now) begin
                running                  <= 1'b0;
                last_outcome[run_branch] <= end_outcome;
                last_source[run_branch]  <= run_source;
                ended[run_branch]        <= ended[run_branch] + 1'b1;
                end_index[run_branch]    <= index;
                last_lag[run_branch]     <= (end_outcome == OUT_APPLIED || end_outcome == OUT_NO_LOCK)
                                            ? run_lag : '0;
                if (run_source == SRC_HOST)
                    est_force[run_branch] <= 1'b0;
                if (retry_after) begin
                    retry_wait[run_branch]    <= 1'b1;
                    retry_index[run_branch]   <= index + 32'(RETRY);
                    retry_nominal[run_branch] <= run_nominal;
                    retry_phase[run_branch]   <= run_phase;
                end
            end

            // requests of the sample, after the end
            if (step1)
                for (int b = 0; b < 4; b++) begin
                    if (retry_due[b])
                        retry_wait[b] <= 1'b0;
                    if (raise[b]) begin
                        if (busy[b])
                            dropped[b] <= dropped[b] + 1'b1;
                        else begin
                            pending[b]      <= 1'b1;
                            pend_nominal[b] <= raise_nominal[b];
                            pend_source[b]  <= raise_source[b];
                            pend_phase[b]   <= raise_phase[b];
                            retry_wait[b]   <= 1'b0;
                            if (raise_source[b] == SRC_HOST)
                                est_force[b] <= 1'b1;
                        end
                    end
                end

            // grant; a plan with no enabled term refuses at once
            if (grant_now) begin
                pending[grant_branch]     <= 1'b0;
                last_grant                <= grant_branch;
                grant_index[grant_branch] <= index;
                grants                    <= grants + 1'b1;
                if (st_enable[grant_branch] == 3'b000) begin
                    last_outcome[grant_branch] <= OUT_REFUSED;
                    last_source[grant_branch]  <= pend_source[grant_branch];
                    ended[grant_branch]        <= ended[grant_branch] + 1'b1;
                    end_index[grant_branch]    <= index;
                    last_lag[grant_branch]     <= '0;
                    if (pend_source[grant_branch] == SRC_HOST)
                        est_force[grant_branch] <= 1'b0;
                end else begin
                    running      <= 1'b1;
                    start_est    <= 1'b1;
                    run_branch   <= grant_branch;
                    run_source   <= pend_source[grant_branch];
                    run_phase    <= pend_phase[grant_branch];
                    run_nominal  <= pend_nominal[grant_branch];
                    run_grant    <= index;
                    run_end      <= index + 32'(LATENCY);
                    run_measured <= 1'b0;
                    run_lock     <= 1'b0;
                    run_missed   <= 1'b0;
                end
            end

            if (start_est && est_ready)
                start_est <= 1'b0;

            // result: the branch holds it for its index
            if (result_take) begin
                run_measured <= 1'b1;
                run_lock     <= res_lock && !res_late;
                run_missed   <= res_late;
                run_lag      <= res_lag;
                if (res_lock && !res_late) begin
                    result_valid[run_branch] <= 1'b1;
                    result_index             <= run_end;
                    result_delay             <= res_delay;
                    result_offset3           <= run_phase ? res_offset3 : res_ramp3;
                    result_offset5           <= run_phase ? res_offset5 : res_ramp5;
                end
            end
        end

    // The result index is fixed, so a computation that overruns it would
    // break the model's schedule.
    always @(posedge clk)
        if (result_take)
            assert ($signed(index + 32'd2 - run_end) < 0 && res_branch == run_branch
                    && res_start == run_grant + 32'(LEAD) && !res_refused)
            else $error("estimate of branch %0d granted at %0d: result at index %0d, due at %0d",
                        run_branch, run_grant, index, run_end);

    always @(posedge clk)
        if (start_est)
            assert (est_ready) else $error("estimator busy at the grant of index %0d", run_grant);

    always @(posedge clk)
        if (end_now && !end_cancel)
            assert (run_measured && !run_missed)
            else $error("estimate of branch %0d granted at %0d ended at %0d without a result",
                        run_branch, run_grant, index);

    // ========================================================================
    // Registers: EST_LAMBDA, EST_STATUS, branch EST_BRANCH, EST_GRANT,
    // EST_END, EST_LAG
    // ========================================================================

    localparam logic [15:0] A_EST_LAMBDA = 16'h0024;
    localparam logic [15:0] A_EST_STATUS = 16'h0025;

    logic       branch_hit;
    logic [1:0] reg_branch;

    assign branch_hit   = reg_addr[15:8] == 8'h01 && reg_addr[5:2] == 4'b0001;
    assign reg_branch   = reg_addr[7:6];
    assign reg_hit      = reg_addr == A_EST_LAMBDA || reg_addr == A_EST_STATUS || branch_hit;
    assign reg_write_ok = reg_addr == A_EST_LAMBDA;

    always_comb begin
        reg_rdata = '0;
        if (reg_addr == A_EST_LAMBDA)
            reg_rdata = {16'h0000, lambda};
        else if (reg_addr == A_EST_STATUS)
            reg_rdata = {grants, 8'h00, pending, 1'b0, run_branch, running};
        else if (branch_hit)
            case (reg_addr[1:0])
                2'd0: reg_rdata = {ended[reg_branch], dropped[reg_branch], last_source[reg_branch],
                                   1'b0, last_outcome[reg_branch], est_force[reg_branch],
                                   retry_wait[reg_branch], running && run_branch == reg_branch,
                                   pending[reg_branch]};
                2'd1: reg_rdata = grant_index[reg_branch];
                2'd2: reg_rdata = end_index[reg_branch];
                default: reg_rdata = 32'($signed(last_lag[reg_branch]));
            endcase
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            lambda <= 16'(LAMBDA);
        else if (reg_write && reg_addr == A_EST_LAMBDA)
            lambda <= reg_wdata[15:0];

endmodule
