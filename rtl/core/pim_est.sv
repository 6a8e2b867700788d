// ----------------------------------------------------------------------------
// pim_est.sv : delay and phase estimator, shared by the branches
// ----------------------------------------------------------------------------

module pim_est #(
    parameter int DEPTH    = 1024,
    parameter int WINDOW   = 256,
    parameter int LENGTH   = 512,
    parameter int PEAK_TAP = 3,
    parameter int DW       = $clog2(DEPTH),
    parameter int LW       = $clog2(DEPTH + PEAK_TAP) + 1
) (
    input  logic             clk,
    input  logic             rst_n,

    // request
    input  logic             req_valid,
    output logic             req_ready,
    input  logic [1:0]       req_branch,
    input  logic [31:0]      req_start,
    input  logic [DW-1:0]    req_delay,
    input  logic [DW-1:0]    req_nominal,
    input  logic [2:0]       req_enable,
    input  logic [2:0][17:0] req_word,
    input  logic [17:0]      req_offset3,
    input  logic [17:0]      req_offset5,
    input  logic [15:0]      req_lambda,
    input  logic             cancel,

    // capture streams of branch cap_branch
    output logic [1:0]       cap_branch,
    input  logic             u_strobe,
    input  logic [31:0]      u_index,
    input  logic [2:0][35:0] u_data,
    input  logic             rx_strobe,
    input  logic [31:0]      rx_index,
    input  logic [31:0]      rx_data,

    // result
    output logic             res_valid,
    output logic [1:0]       res_branch,
    output logic [31:0]      res_start,
    output logic             res_refused,
    output logic             res_late,
    output logic             res_lock,
    output logic [DW-1:0]    res_delay,
    output logic [17:0]      res_offset3,
    output logic [17:0]      res_offset5,
    output logic [17:0]      res_ramp3,
    output logic [17:0]      res_ramp5,
    output logic [LW-1:0]    res_lag
);

    localparam int ROWS   = LENGTH + WINDOW - 1;
    localparam int UAW    = $clog2(ROWS);
    localparam int RAW    = $clog2(LENGTH);
    localparam int JW     = $clog2(WINDOW);
    localparam int SW     = $clog2(LENGTH + 3);
    localparam int ACCW   = 46;                 // lane accumulators and holds
    localparam int SUMW   = 37;
    localparam int POWW   = 86;                 // |R|^2 < 2^85
    localparam int LOW    = 58;                 // serial multiplier, multiplier part
    localparam int STEPS  = LOW;
    localparam int SHIFTS = 16;
    localparam int FIRST_MAX = DEPTH - WINDOW + PEAK_TAP;
    localparam int LGW    = $clog2(LW);

    // ========================================================================
    // Request
    // ========================================================================

    typedef enum logic [3:0] {
        M_IDLE, M_SETUP, M_WINDOW, M_CAPTURE, M_PASS, M_WAIT, M_PAIR, M_FINAL, M_FINISH, M_RESULT
    } main_t;

    main_t              state;
    logic [31:0]        start_q;
    logic [DW-1:0]      delay_q, nominal_q;
    logic [17:0]        word_ref_q, word_t2_q, offset3_q, offset5_q;
    logic [15:0]        lambda_q;
    logic [1:0]         ref_q;
    logic               im3_q, im5_q, ref_t2_q, pair_q;
    logic [DW-1:0]      first_q;                // D0
    logic signed [LW-1:0] lag0_q;               // D0 - D
    logic [31:0]        u_start_q;
    logic               refused_q, late_q;

    logic               accept;
    logic [1:0]         ref_term;

    assign req_ready = (state == M_IDLE);
    assign accept    = req_valid && req_ready;

    always_comb begin
        if (req_enable[0])
            ref_term = 2'd0;
        else if (req_enable[1])
            ref_term = 2'd1;
        else
            ref_term = 2'd2;
    end

    // window start, min(max(Dnom + 3 - W/2, 0), DEPTH - W + 3)
    logic signed [DW+1:0] first_raw;
    logic [DW-1:0]        first_clip;

    assign first_raw = $signed({2'b00, nominal_q}) - (DW+2)'(WINDOW / 2 - PEAK_TAP);

    always_comb begin
        if (first_raw < 0)
            first_clip = '0;
        else if (first_raw > (DW+2)'(FIRST_MAX))
            first_clip = DW'(FIRST_MAX);
        else
            first_clip = first_raw[DW-1:0];
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            start_q    <= req_start;
            delay_q    <= req_delay;
            nominal_q  <= req_nominal;
            word_ref_q <= req_word[ref_term];
            word_t2_q  <= req_word[2];
            offset3_q  <= req_offset3;
            offset5_q  <= req_offset5;
            lambda_q   <= req_lambda;
            ref_q      <= ref_term;
            ref_t2_q   <= (ref_term == 2'd2);
            pair_q     <= req_enable[0] && req_enable[1];
            im3_q      <= req_enable[0] || req_enable[1];
            im5_q      <= req_enable[2];
            cap_branch <= req_branch;
        end
        if (state == M_SETUP)
            first_q <= first_clip;
        if (state == M_WINDOW) begin
            lag0_q <= $signed(LW'(first_q)) - $signed(LW'(delay_q));
        end
    end

    // first captured u index, n0 - (D0 - D + W - 1)
    logic signed [DW+1:0] lag_last;

    assign lag_last = $signed({2'b00, first_q}) - $signed({2'b00, delay_q}) + (DW+2)'(WINDOW - 1);

    always_ff @(posedge clk)
        if (state == M_WINDOW)
            u_start_q <= start_q - 32'(lag_last);

    // ========================================================================
    // Capture
    // ========================================================================

    logic              u_stb_q, rx_stb_q;
    logic [31:0]       u_index_q, rx_index_q, rx_data_q;
    logic [35:0]       u_ref_q, u_t1_q, u_t2_q;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            u_stb_q  <= 1'b0;
            rx_stb_q <= 1'b0;
        end else begin
            u_stb_q  <= u_strobe;
            rx_stb_q <= rx_strobe;
        end

    always_ff @(posedge clk) begin
        if (u_strobe) begin
            u_index_q <= u_index;
            u_ref_q   <= u_data[ref_q];
            u_t1_q    <= u_data[1];
            u_t2_q    <= u_data[2];
        end
        if (rx_strobe) begin
            rx_index_q <= rx_index;
            rx_data_q  <= rx_data;
        end
    end

    logic [31:0] u_offset, rx_offset;
    logic        u_go, u_full, rx_go, rx_full;
    logic        u_we, rx_we, u_missed, rx_missed;

    assign u_offset  = u_index_q - u_start_q;
    assign rx_offset = rx_index_q - start_q;

    // Capture begins only on the first index exactly; a stream already past
    // it has lost samples, so the request ends as late.
    assign u_we      = (state == M_CAPTURE) && u_stb_q && !u_full && (u_offset < 32'(ROWS))
                       && (u_go || u_offset == '0);
    assign rx_we     = (state == M_CAPTURE) && rx_stb_q && !rx_full && (rx_offset < 32'(LENGTH))
                       && (rx_go || rx_offset == '0);
    assign u_missed  = (state == M_CAPTURE) && u_stb_q && !u_go && u_offset != '0 && !u_offset[31];
    assign rx_missed = (state == M_CAPTURE) && rx_stb_q && !rx_go && rx_offset != '0 && !rx_offset[31];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            u_go    <= 1'b0;
            u_full  <= 1'b0;
            rx_go   <= 1'b0;
            rx_full <= 1'b0;
        end else if (state != M_CAPTURE) begin
            u_go    <= 1'b0;
            u_full  <= 1'b0;
            rx_go   <= 1'b0;
            rx_full <= 1'b0;
        end else begin
            if (u_we) begin
                u_go <= 1'b1;
                if (u_offset == 32'(ROWS - 1))
                    u_full <= 1'b1;
            end
            if (rx_we) begin
                rx_go <= 1'b1;
                if (rx_offset == 32'(LENGTH - 1))
                    rx_full <= 1'b1;
            end
        end

    // ========================================================================
    // Capture memories: rows of {u_ref, u_T2, u_T1}, and rx
    // ========================================================================

    logic           u_re, rx_re;
    logic [UAW-1:0] u_raddr;
    logic [RAW-1:0] rx_raddr;
    logic [107:0]   u_rdata;
    logic [31:0]    rx_rdata;

    cell_sram_1r1w #(.DEPTH(ROWS), .WIDTH(108)) u_ram (
        .clk   (clk),
        .we    (u_we),
        .waddr (u_offset[UAW-1:0]),
        .wdata ({u_ref_q, u_t2_q, u_t1_q}),
        .re    (u_re),
        .raddr (u_raddr),
        .rdata (u_rdata)
    );

    cell_sram_1r1w #(.DEPTH(LENGTH), .WIDTH(32)) rx_ram (
        .clk   (clk),
        .we    (rx_we),
        .waddr (rx_offset[RAW-1:0]),
        .wdata (rx_data_q),
        .re    (rx_re),
        .raddr (rx_raddr),
        .rdata (rx_rdata)
    );

    // ========================================================================
    // Prefix energies of u_ref: word r holds the sum of |u_ref|^2 over rows 0
    // to r, squared by lane 0 while the capture runs
    // ========================================================================

    localparam int EW = 46;

    logic [SUMW-1:0]      square;
    logic [2:0]           energy_tag;
    logic [2:0][UAW-1:0]  energy_row;
    logic [EW-1:0]        prefix, prefix_next;
    logic                 e_re;
    logic [UAW-1:0]       e_raddr;
    logic [EW-1:0]        e_rdata;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            energy_tag <= '0;
        else
            energy_tag <= {energy_tag[1:0], u_we};

    always_ff @(posedge clk)
        energy_row <= {energy_row[1:0], u_offset[UAW-1:0]};

    assign prefix_next = prefix + EW'(square);

    always_ff @(posedge clk)
        if (state == M_WINDOW)
            prefix <= '0;
        else if (energy_tag[2])
            prefix <= prefix_next;

    cell_sram_1r1w #(.DEPTH(ROWS), .WIDTH(EW)) e_ram (
        .clk   (clk),
        .we    (energy_tag[2]),
        .waddr (energy_row[2]),
        .wdata (prefix_next),
        .re    (e_re),
        .raddr (e_raddr),
        .rdata (e_rdata)
    );

    // ========================================================================
    // Pass engine
    // ========================================================================

    // A pass correlates three lags j0, j0+1, j0+2 over the N receive
    // samples, two cycles per sample. Step sc reads u row sc-2+W-1-j0 and rx
    // sample sc-2; the lanes multiply sample sc-3. The final pass and the
    // pair pass run at k* alone.

    logic                 run, phase, final_q, pair_pass;
    logic [SW-1:0]        sc;
    logic signed [UAW+1:0] row;
    logic [JW:0]          j0, pass_j0;
    logic [JW-1:0]        jstar;
    logic                 pass_end, last_pass;

    assign pass_end  = run && phase && (sc == SW'(LENGTH + 2));
    assign last_pass = final_q || (j0 + (JW+1)'(3) >= (JW+1)'(WINDOW));

    assign u_re     = run && !phase && (sc <= SW'(LENGTH + 1)) && (row >= 0);
    assign u_raddr  = row[UAW-1:0];
    assign rx_re    = run && !phase && (sc >= SW'(2)) && (sc <= SW'(LENGTH + 1));
    assign rx_raddr = RAW'(sc - SW'(2));

    function automatic logic signed [UAW+1:0] first_row(input logic [JW:0] lag);
        first_row = (UAW+2)'(WINDOW - 3) - $signed({{(UAW+1-JW){1'b0}}, lag});
    endfunction

    logic start_passes, start_final, start_pair;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            run     <= 1'b0;
            phase   <= 1'b0;
            final_q   <= 1'b0;
            pair_pass <= 1'b0;
            sc        <= '0;
            row       <= '0;
            j0        <= '0;
            pass_j0   <= '0;
        end else if (cancel) begin
            run <= 1'b0;
        end else if (start_passes || start_final || start_pair) begin
            run       <= 1'b1;
            phase     <= 1'b0;
            final_q   <= start_final || start_pair;
            pair_pass <= start_pair;
            sc        <= '0;
            j0        <= start_passes ? '0 : (JW+1)'(jstar);
            row       <= first_row(start_passes ? '0 : (JW+1)'(jstar));
        end else if (run) begin
            phase <= !phase;
            if (phase) begin
                if (pass_end) begin
                    pass_j0 <= j0;
                    sc      <= '0;
                    if (last_pass)
                        run <= 1'b0;
                    else begin
                        j0  <= j0 + (JW+1)'(3);
                        row <= first_row(j0 + (JW+1)'(3));
                    end
                end else begin
                    sc  <= sc + SW'(1);
                    row <= row + (UAW+2)'(1);
                end
            end
        end

    // ------------------------------------------------------------------------
    // Operand registers: taps of u_ref for the three lags, u_T2, u_T1, rx
    // ------------------------------------------------------------------------

    logic [35:0] tap0, tap1, tap2, tap_t2, tap_t1;
    logic [31:0] rx_q;

    always_ff @(posedge clk)
        if (run && phase) begin
            if (sc <= SW'(LENGTH + 1)) begin
                tap0   <= u_rdata[107:72];
                tap1   <= tap0;
                tap2   <= tap1;
                tap_t2 <= u_rdata[71:36];
                tap_t1 <= u_rdata[35:0];
            end
            if (sc >= SW'(2))
                rx_q <= rx_rdata;
        end

    // multiply tags; the pair solve feeds lane 0 four operand sets of its own
    logic       mac_valid, mac_first, mac_last;
    logic [2:0] tag_valid, tag_first;
    logic [4:0] tag_last;
    logic [4:0] tag_final, tag_pair, tag_solve;
    logic       solve_run;
    logic [1:0] solve_step;

    assign mac_valid = (run && (sc >= SW'(3))) || solve_run;
    assign mac_first = (run && (sc == SW'(3))) || (solve_run && !solve_step[1]);
    assign mac_last  = (phase && pass_end) || (solve_run && solve_step == 2'd3);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tag_valid <= '0;
            tag_first <= '0;
            tag_last  <= '0;
            tag_final <= '0;
            tag_pair  <= '0;
            tag_solve <= '0;
        end else if (cancel) begin
            tag_valid <= '0;
            tag_last  <= '0;
        end else begin
            tag_valid <= {tag_valid[1:0], mac_valid};
            tag_first <= {tag_first[1:0], mac_first};
            tag_last  <= {tag_last[3:0], mac_valid && mac_last};
            tag_final <= {tag_final[3:0], final_q};
            tag_pair  <= {tag_pair[3:0], pair_pass};
            tag_solve <= {tag_solve[3:0], solve_run};
        end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // Cycle A (phase 0) forms u.re rr + u.im ri, cycle B (phase 1)
    // u.re ri - u.im rr, so each lane adds one complex product of R in two
    // cycles. In the final pass lane 0 correlates u_ref at k*, lane 1 u_T2
    // at k*, and lane 2 squares rx in cycle A and u_ref in cycle B. In the
    // pair pass lane 0 correlates u_T1, lane 1 forms sum conj(u_ref) u_T1 and
    // lane 2 squares u_T1 in cycle A. Cycle B subtracts its second product
    // rather than negating an operand, because u_T1 can be -2^17.

    logic signed [15:0] rx_re_part, rx_im_part;
    logic signed [17:0] rx_x, rx_y;

    assign rx_re_part = rx_q[31:16];
    assign rx_im_part = rx_q[15:0];
    assign rx_x       = phase ? 18'(rx_im_part) : 18'(rx_re_part);
    assign rx_y       = phase ? 18'(rx_re_part) : 18'(rx_im_part);

    // pair solve operands, cut to 18 bits
    logic signed [17:0] cut_r0_re, cut_r0_im, cut_r1_re, cut_r1_im, cut_e1, cut_g_re, cut_g_im;
    logic signed [17:0] solve_a_re, solve_a_im, solve_b_re, solve_b_im;
    logic               solve_sub;

    // n3 = E1 R0 - G01 R1: re in cycles 0 and 2, im in cycles 1 and 3
    always_comb begin
        solve_a_re = solve_step[1] ? 18'sd0 : cut_e1;
        solve_a_im = (solve_step == 2'd0 || solve_step == 2'd3) ? cut_g_im : cut_g_re;
        solve_b_re = (solve_step == 2'd0) ? cut_r0_re : ((solve_step == 2'd1) ? cut_r0_im : 18'sd0);
        solve_b_im = solve_step[1] ? cut_r1_re : cut_r1_im;
        solve_sub  = (solve_step != 2'd0);
    end

    logic [2:0][ACCW-1:0] acc_front, acc_back;
    logic [5:0][ACCW-1:0] hold;             // re, im of lanes 0, 1, 2
    logic [4:0][ACCW-1:0] pair_hold;        // R1 re, im, G01 re, im, E1
    logic                 acc_clear;

    // the cycle before the first accumulation of a pass
    assign acc_clear = tag_first[1] && !tag_first[2];

    genvar lane;
    generate
        for (lane = 0; lane < 3; lane++) begin : g_lane
            logic signed [17:0]     a_re, b_re, a_im, b_im;
            logic signed [17:0]     a_re_q, b_re_q, a_im_q, b_im_q;
            logic signed [35:0]     p_re, p_im;
            logic signed [SUMW-1:0] sum;
            logic [35:0]            tap, other;
            logic                   sub, sub_q, sub_qq;

            always_comb begin
                if (lane == 0)
                    tap = (final_q && pair_pass) ? tap_t1 : tap0;
                else if (lane == 1)
                    tap = final_q ? (pair_pass ? tap0 : tap_t2) : tap1;
                else
                    tap = tap2;
                other = tap_t1;

                if (lane == 0 && state == M_CAPTURE) begin
                    a_re = $signed(u_ref_q[35:18]);
                    a_im = $signed(u_ref_q[17:0]);
                    b_re = a_re;
                    b_im = a_im;
                    sub  = 1'b0;
                end else if (lane == 0 && solve_run) begin
                    a_re = solve_a_re;
                    a_im = solve_a_im;
                    b_re = solve_b_re;
                    b_im = solve_b_im;
                    sub  = solve_sub;
                end else if (lane == 2 && final_q) begin
                    if (phase) begin
                        a_re = $signed(tap0[35:18]);
                        a_im = $signed(tap0[17:0]);
                    end else if (pair_pass) begin
                        a_re = $signed(tap_t1[35:18]);
                        a_im = $signed(tap_t1[17:0]);
                    end else begin
                        a_re = 18'(rx_re_part);
                        a_im = 18'(rx_im_part);
                    end
                    b_re = a_re;
                    b_im = a_im;
                    sub  = 1'b0;
                end else if (lane == 1 && final_q && pair_pass) begin
                    a_re = $signed(tap[35:18]);
                    a_im = $signed(tap[17:0]);
                    b_re = phase ? $signed(other[17:0]) : $signed(other[35:18]);
                    b_im = phase ? $signed(other[35:18]) : $signed(other[17:0]);
                    sub  = phase;
                end else begin
                    a_re = $signed(tap[35:18]);
                    a_im = $signed(tap[17:0]);
                    b_re = rx_x;
                    b_im = rx_y;
                    sub  = phase;
                end
            end

            always_ff @(posedge clk) begin
                a_re_q <= a_re;
                b_re_q <= b_re;
                a_im_q <= a_im;
                b_im_q <= b_im;
                sub_q  <= sub;
                p_re   <= a_re_q * b_re_q;
                p_im   <= a_im_q * b_im_q;
                sub_qq <= sub_q;
                sum    <= sub_qq ? SUMW'(p_re) - SUMW'(p_im) : SUMW'(p_re) + SUMW'(p_im);
            end

            if (lane == 0) begin : g_square
                assign square = sum;
            end

            // front takes each new sum on top of the total two sums back, so
            // front and back hold the cycle A and B totals in turn
            always_ff @(posedge clk)
                if (acc_clear) begin
                    acc_front[lane] <= '0;
                    acc_back[lane]  <= '0;
                end else if (tag_valid[2]) begin
                    acc_front[lane] <= acc_back[lane] + ACCW'(sum);
                    acc_back[lane]  <= acc_front[lane];
                end

            always_ff @(posedge clk)
                if (tag_last[3] && !tag_pair[3] && (lane == 0 || !tag_solve[3])) begin
                    hold[2*lane]     <= acc_back[lane];
                    hold[2*lane + 1] <= acc_front[lane];
                end

            if (lane < 2) begin : g_pair
                always_ff @(posedge clk)
                    if (tag_last[3] && tag_pair[3]) begin
                        pair_hold[2*lane]     <= acc_back[lane];
                        pair_hold[2*lane + 1] <= acc_front[lane];
                    end
            end else begin : g_pair_energy
                always_ff @(posedge clk)
                    if (tag_last[3] && tag_pair[3])
                        pair_hold[4] <= acc_back[lane];
            end
        end
    endgenerate

    logic hold_new, hold_final, hold_pair, hold_solved;
    logic [JW:0] hold_j0;

    assign hold_new    = tag_last[4] && !tag_final[4] && !tag_solve[4];
    assign hold_final  = tag_last[4] && tag_final[4] && !tag_pair[4] && !tag_solve[4];
    assign hold_pair   = tag_last[4] && tag_pair[4];
    assign hold_solved = tag_last[4] && tag_solve[4];

    always_ff @(posedge clk)
        if (tag_last[3])
            hold_j0 <= pass_j0;

    // ========================================================================
    // Serial multiplier, power, lock, ramp and angle
    // ========================================================================

    typedef enum logic [4:0] {
        X_IDLE, X_POW_MUL, X_POW_ADD, X_ENERGY_LOW, X_ENERGY_HIGH, X_ENERGY_SUB, X_RATIO, X_POW_CMP,
        X_CUT_LOAD, X_CUT, X_SOLVE, X_SOLVE_WAIT,
        X_LOCK_MUL, X_ENERGY_MUL, X_LOCK_SHIFT, X_LOCK_ADD, X_LOCK_CMP,
        X_RAMP, X_ANGLE, X_ANGLE_WAIT, X_FINISH
    } arith_t;

    // multiplier bit sources
    localparam logic [1:0] BIT_HOLD = 2'd0, BIT_LAMBDA = 2'd1, BIT_LAG = 2'd2, BIT_LOW = 2'd3;

    arith_t             xstate;
    logic [2:0]         hsel;
    logic               ser_go, ser_shift_only, ser_ramp, ser_run;
    logic               ser_started, ser_finished;  // operation of the current state issued, done
    logic [1:0]         bit_mode;
    logic [5:0]         ser_count;
    logic signed [45:0] ser_hi;
    logic [LOW-1:0]     ser_lo;
    logic               sticky;
    logic [1:0]         lane_sel;
    logic               part;
    logic               group;                  // 0 IM3, 1 IM5

    logic [ACCW-1:0]    hold_value;
    logic signed [ACCW-1:0] multiplicand;
    logic signed [LW-1:0] lag_applied;

    // operand bus and one bit of it, shared by the multiplier and the angle
    logic [5:0]         bus_index;
    logic               bus_bit;
    logic               angle_im;
    logic [5:0]         angle_index;

    // The selected hold is registered, so the bit select and the adder do not
    // see the hold mux; every operation selects its hold a cycle early.
    always_ff @(posedge clk)
        hold_value <= hold[hsel];

    assign bus_index = (xstate == X_ANGLE_WAIT) ? angle_index
                                                : ((ser_count > 6'(ACCW - 1)) ? 6'(ACCW - 1) : ser_count);
    assign bus_bit   = hold_value[bus_index];

    // A ramp needs the product modulo 2^18 only, so the word replaces the
    // low bits of the bus and the upper bits are left as they are.
    always_comb begin
        multiplicand = $signed(hold_value);
        if (ser_ramp)
            multiplicand[17:0] = group ? word_t2_q : word_ref_q;
    end

    // ------------------------------------------------------------------------
    // Shift-add multiplier, one multiplier bit per cycle; the sign bit (bit
    // 57 of the sign-extended multiplier) is subtracted. hi starts at zero,
    // or at the group's offset O for a ramp, which is formed as
    // O - W (2 lag) with every step subtracting.
    // ------------------------------------------------------------------------

    logic signed [46:0] ser_sum;
    logic               ser_bit, ser_add, ser_sub, ser_last;
    logic [LGW-1:0]     lag_bit;

    assign lag_bit = LGW'(ser_count - 6'd1);

    always_comb begin
        case (bit_mode)
            BIT_HOLD:   ser_bit = bus_bit;
            BIT_LAMBDA: ser_bit = (ser_count < 6'd16) ? lambda_q[ser_count[3:0]] : 1'b0;
            BIT_LAG:    ser_bit = (ser_count == '0)         ? 1'b0
                                : (ser_count <= 6'(LW))     ? lag_applied[lag_bit]
                                                            : lag_applied[LW-1];
            default:    ser_bit = ser_lo[0];
        endcase
    end

    assign ser_last = (ser_count == 6'(STEPS - 1));
    assign ser_add  = !ser_shift_only && ser_bit;
    assign ser_sub  = ser_last ^ ser_ramp;

    always_comb begin
        if (!ser_add)
            ser_sum = 47'(ser_hi);
        else if (ser_sub)
            ser_sum = 47'(ser_hi) - 47'(multiplicand);
        else
            ser_sum = 47'(ser_hi) + 47'(multiplicand);
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            ser_run <= 1'b0;
        else if (cancel)
            ser_run <= 1'b0;
        else if (ser_go)
            ser_run <= 1'b1;
        else if (ser_run && ser_count == (ser_shift_only ? 6'(SHIFTS - 1) : 6'(STEPS - 1)))
            ser_run <= 1'b0;

    always_ff @(posedge clk) begin
        if (ser_go) begin
            ser_count <= '0;
            sticky    <= 1'b0;
        end else if (ser_run) begin
            ser_count <= ser_count + 6'd1;
            sticky    <= sticky | ser_lo[0];
        end
        if (ser_go && !ser_shift_only)
            ser_hi <= ser_ramp ? 46'(group ? offset5_q : offset3_q) : '0;
        else if (ser_run) begin
            ser_hi <= ser_sum[46:1];
            ser_lo <= {ser_sum[0], ser_lo[LOW-1:1]};
        end
    end

    logic [POWW-1:0] product_low;
    assign product_low = {ser_hi[POWW-LOW-1:0], ser_lo};

    // ------------------------------------------------------------------------
    // Power compare: strictly larger wins, so ties keep the smallest lag
    // ------------------------------------------------------------------------

    logic [POWW-1:0] power, best;
    logic [POWW:0]   difference;
    logic            any_power, greater, power_clear, power_load, power_carry;
    logic            lock_q;

    assign difference = {1'b0, best} - {1'b0, power};
    assign greater    = difference[POWW];

    always_ff @(posedge clk)
        if (power_clear)
            power <= '0;
        else if (power_load)
            power <= power + product_low + POWW'(power_carry);

    // ------------------------------------------------------------------------
    // Peak by |R|^2 / Eu: lag j replaces the best b when |R(j)|^2 Eu(b) >
    // |R(b)|^2 Eu(j). Eu(j) is the prefix energy of its last row less that
    // of the row before its first. The difference of the two products is
    // formed exactly, one bit of each energy per cycle from the top.
    // ------------------------------------------------------------------------

    localparam int RW = POWW + EW + 2;

    logic [JW:0]           lag_j;
    logic signed [UAW+1:0] row_low;
    logic [UAW-1:0]        row_high;
    logic [EW-1:0]         energy_low, energy_lag, best_energy;
    logic signed [RW-1:0]  ratio_acc;
    logic [5:0]            ratio_bit;
    logic                  wins;

    assign lag_j    = hold_j0 + (JW+1)'(lane_sel);
    assign row_low  = (UAW+2)'(WINDOW - 2) - $signed((UAW+2)'(lag_j));
    assign row_high = row_low[UAW-1:0] + UAW'(LENGTH);

    assign e_re    = (xstate == X_ENERGY_LOW && row_low >= 0) || (xstate == X_ENERGY_HIGH);
    assign e_raddr = (xstate == X_ENERGY_LOW) ? row_low[UAW-1:0] : row_high;

    always_ff @(posedge clk) begin
        if (xstate == X_ENERGY_HIGH)
            energy_low <= (row_low < 0) ? '0 : e_rdata;
        if (xstate == X_ENERGY_SUB) begin
            energy_lag <= e_rdata - energy_low;
            ratio_acc  <= '0;
            ratio_bit  <= 6'(EW - 1);
        end else if (xstate == X_RATIO) begin
            ratio_acc <= (ratio_acc <<< 1)
                         + (best_energy[ratio_bit] ? RW'(power) : '0)
                         - (energy_lag[ratio_bit] ? RW'(best) : '0);
            ratio_bit <= ratio_bit - 6'd1;
        end
    end

    assign wins = any_power ? (!ratio_acc[RW-1] && ratio_acc != '0) : (power != '0);

    // ------------------------------------------------------------------------
    // Angle, started from O - 2 W lag so that it returns the new offset
    // ------------------------------------------------------------------------

    logic        angle_start, angle_done;
    logic [17:0] angle_base, angle_offset, offset3_new, offset5_new, ramp3_new, ramp5_new;

    always_ff @(posedge clk)
        if (xstate == X_RAMP && ser_finished)
            angle_base <= ser_lo[17:0];

    pim_est_angle #(.VW(ACCW)) u_angle (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (angle_start),
        .base      (angle_base),
        .bus_im    (angle_im),
        .bus_index (angle_index),
        .bus_bit   (bus_bit),
        .done      (angle_done),
        .theta     (angle_offset)
    );

    // ------------------------------------------------------------------------
    // Delay from the peak lag
    // ------------------------------------------------------------------------

    logic signed [DW+1:0] delay_raw;
    logic [DW-1:0]        delay_new;
    logic signed [LW-1:0] lag_star;

    assign delay_raw = $signed({2'b00, first_q}) + $signed({{(DW+2-JW){1'b0}}, jstar})
                       - (DW+2)'(PEAK_TAP);

    always_ff @(posedge clk)
        if (start_final) begin
            delay_new   <= (delay_raw < 0) ? '0 : delay_raw[DW-1:0];
            lag_applied <= (delay_raw < 0) ? -$signed(LW'(delay_q))
                                           : LW'(delay_raw) - $signed(LW'(delay_q));
            lag_star    <= lag0_q + $signed(LW'(jstar));
        end

    // ------------------------------------------------------------------------
    // Cut of the pair fit operands: R0 and R1 in one group, E1 and G01 in the
    // other, each group shifted right one bit per cycle until every value
    // fits 18 bits signed
    // ------------------------------------------------------------------------

    // bits 17 and up of the one's-complement magnitude
    function automatic logic [ACCW-18:0] above(input logic [ACCW-1:0] value);
        above = value[ACCW-1:17] ^ {(ACCW-17){value[ACCW-1]}};
    endfunction

    logic [3:0][ACCW-1:0] cut_r;            // R0 re, im, R1 re, im
    logic [2:0][ACCW-1:0] cut_g;            // E1, G01 re, im
    logic                 wide_r, wide_g;

    assign wide_r = |(above(cut_r[0]) | above(cut_r[1]) | above(cut_r[2]) | above(cut_r[3]));
    assign wide_g = |(above(cut_g[0]) | above(cut_g[1]) | above(cut_g[2]));

    always_ff @(posedge clk)
        if (xstate == X_CUT_LOAD) begin
            cut_r <= {pair_hold[1], pair_hold[0], hold[1], hold[0]};
            cut_g <= {pair_hold[3], pair_hold[2], pair_hold[4]};
        end else if (xstate == X_CUT) begin
            if (wide_r) begin
                cut_r[0] <= {cut_r[0][ACCW-1], cut_r[0][ACCW-1:1]};
                cut_r[1] <= {cut_r[1][ACCW-1], cut_r[1][ACCW-1:1]};
                cut_r[2] <= {cut_r[2][ACCW-1], cut_r[2][ACCW-1:1]};
                cut_r[3] <= {cut_r[3][ACCW-1], cut_r[3][ACCW-1:1]};
            end
            if (wide_g) begin
                cut_g[0] <= {cut_g[0][ACCW-1], cut_g[0][ACCW-1:1]};
                cut_g[1] <= {cut_g[1][ACCW-1], cut_g[1][ACCW-1:1]};
                cut_g[2] <= {cut_g[2][ACCW-1], cut_g[2][ACCW-1:1]};
            end
        end

    assign cut_r0_re = $signed(cut_r[0][17:0]);
    assign cut_r0_im = $signed(cut_r[1][17:0]);
    assign cut_r1_re = $signed(cut_r[2][17:0]);
    assign cut_r1_im = $signed(cut_r[3][17:0]);
    assign cut_e1    = $signed(cut_g[0][17:0]);
    assign cut_g_re  = $signed(cut_g[1][17:0]);
    assign cut_g_im  = $signed(cut_g[2][17:0]);

    assign solve_run = (xstate == X_SOLVE) && (cut_e1 != '0);

    // ------------------------------------------------------------------------
    // Arithmetic sequencer
    // ------------------------------------------------------------------------

    logic [1:0]  lanes_valid;
    logic        finish_done, angle_t2;
    logic [JW:0] lanes_left;

    assign lanes_left   = (JW+1)'(WINDOW) - hold_j0;
    assign lanes_valid  = (lanes_left >= (JW+1)'(3)) ? 2'd3 : lanes_left[1:0];
    assign ser_finished = ser_started && !ser_run;

    // the IM5 group takes its angle from the T2 correlation unless T2 is
    // the reference
    assign angle_t2 = group && !ref_t2_q;

    always_comb begin
        ser_go         = 1'b0;
        ser_shift_only = 1'b0;
        ser_ramp       = 1'b0;
        power_clear    = 1'b0;
        power_load     = 1'b0;
        power_carry    = 1'b0;
        angle_start    = 1'b0;
        hsel           = 3'd0;
        bit_mode       = BIT_HOLD;
        case (xstate)
            X_POW_MUL: begin
                hsel        = {lane_sel, part};
                ser_go      = !ser_started;
                power_clear = !part;
            end
            X_POW_ADD:
                power_load = 1'b1;
            X_LOCK_MUL: begin
                hsel     = 3'd4;                // Erx
                bit_mode = BIT_LAMBDA;
                ser_go   = !ser_started;
            end
            X_ENERGY_MUL: begin
                hsel     = 3'd5;                // Eu
                bit_mode = BIT_LOW;
                ser_go   = !ser_started;
            end
            X_LOCK_SHIFT: begin
                ser_shift_only = 1'b1;
                ser_go         = !ser_started;
                power_clear    = 1'b1;
            end
            X_LOCK_ADD: begin
                power_load  = 1'b1;
                power_carry = sticky;
            end
            X_RAMP: begin
                ser_ramp = 1'b1;
                bit_mode = BIT_LAG;
                ser_go   = !ser_started;
            end
            X_ANGLE: begin
                hsel        = {1'b0, angle_t2, 1'b0};
                angle_start = 1'b1;
            end
            X_ANGLE_WAIT:
                hsel = {1'b0, angle_t2, angle_im};
            default: ;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            xstate      <= X_IDLE;
            ser_started <= 1'b0;
            lane_sel    <= '0;
            part        <= 1'b0;
            group       <= 1'b0;
            any_power   <= 1'b0;
            jstar       <= '0;
            lock_q      <= 1'b0;
            finish_done <= 1'b0;
            solve_step  <= '0;
        end else if (cancel) begin
            xstate      <= X_IDLE;
            ser_started <= 1'b0;
            finish_done <= 1'b0;
            solve_step  <= '0;
        end else begin
            if (solve_run)
                solve_step <= solve_step + 2'd1;
            finish_done <= 1'b0;
            if (ser_go)
                ser_started <= 1'b1;
            else if (ser_finished)
                ser_started <= 1'b0;

            if (start_passes) begin
                any_power <= 1'b0;
                jstar     <= '0;
            end

            case (xstate)
                X_IDLE:
                    if (hold_new && (state == M_PASS || state == M_WAIT)) begin
                        xstate   <= X_POW_MUL;
                        lane_sel <= '0;
                        part     <= 1'b0;
                    end else if (hold_final && state == M_FINISH) begin
                        if (pair_q)
                            xstate <= X_CUT_LOAD;
                        else
                            xstate <= X_LOCK_MUL;
                    end

                // T0 and T1 fit: the IM3 angle is taken from E1 R0 - G01 R1,
                // which replaces R0 in holds 0 and 1, unless E1 is cut to zero
                X_CUT_LOAD:
                    xstate <= X_CUT;

                X_CUT:
                    if (!wide_r && !wide_g)
                        xstate <= X_SOLVE;

                X_SOLVE:
                    if (cut_e1 == '0)
                        xstate <= X_LOCK_MUL;
                    else if (solve_step == 2'd3)
                        xstate <= X_SOLVE_WAIT;

                X_SOLVE_WAIT:
                    if (hold_solved)
                        xstate <= X_LOCK_MUL;

                X_POW_MUL:
                    if (ser_finished)
                        xstate <= X_POW_ADD;

                X_POW_ADD:
                    if (!part) begin
                        part   <= 1'b1;
                        xstate <= X_POW_MUL;
                    end else
                        xstate <= X_ENERGY_LOW;

                X_ENERGY_LOW:
                    xstate <= X_ENERGY_HIGH;

                X_ENERGY_HIGH:
                    xstate <= X_ENERGY_SUB;

                X_ENERGY_SUB:
                    xstate <= X_RATIO;

                X_RATIO:
                    if (ratio_bit == '0)
                        xstate <= X_POW_CMP;

                X_POW_CMP: begin
                    if (wins) begin
                        any_power <= 1'b1;
                        jstar     <= JW'(hold_j0) + JW'(lane_sel);
                    end
                    part     <= 1'b0;
                    lane_sel <= lane_sel + 2'd1;
                    if (lane_sel + 2'd1 == lanes_valid)
                        xstate <= X_IDLE;
                    else
                        xstate <= X_POW_MUL;
                end

                // LAMBDA Erx, then times Eu with the first product as the
                // multiplier, then shifted right by 16 with a sticky bit
                X_LOCK_MUL:
                    if (ser_finished)
                        xstate <= X_ENERGY_MUL;

                X_ENERGY_MUL:
                    if (ser_finished)
                        xstate <= X_LOCK_SHIFT;

                X_LOCK_SHIFT:
                    if (ser_finished)
                        xstate <= X_LOCK_ADD;

                X_LOCK_ADD:
                    xstate <= X_LOCK_CMP;

                // |R(k*)|^2 2^16 >= LAMBDA Erx Eu, with power = ceil(LAMBDA Erx Eu / 2^16)
                X_LOCK_CMP: begin
                    lock_q <= any_power && !greater;
                    group  <= !im3_q;
                    xstate <= X_RAMP;
                end

                X_RAMP:
                    if (ser_finished)
                        xstate <= X_ANGLE;

                X_ANGLE:
                    xstate <= X_ANGLE_WAIT;

                X_ANGLE_WAIT:
                    if (angle_done) begin
                        if (!group && im5_q) begin
                            group  <= 1'b1;
                            xstate <= X_RAMP;
                        end else
                            xstate <= X_FINISH;
                    end

                X_FINISH: begin
                    finish_done <= 1'b1;
                    xstate      <= X_IDLE;
                end

                default:
                    xstate <= X_IDLE;
            endcase
        end

    always_ff @(posedge clk) begin
        if (xstate == X_POW_CMP && wins) begin
            best        <= power;
            best_energy <= energy_lag;
        end
        else if (start_passes)
            best <= '0;
        if (xstate == X_ANGLE_WAIT && angle_done && !group)
            offset3_new <= angle_offset;
        if (xstate == X_ANGLE_WAIT && angle_done && group)
            offset5_new <= angle_offset;
        // the ramp alone, O - 2 W (D_new - D), for results that keep the phase
        if (xstate == X_ANGLE && !group)
            ramp3_new <= angle_base;
        if (xstate == X_ANGLE && group)
            ramp5_new <= angle_base;
    end

    // ========================================================================
    // Main sequencer and result
    // ========================================================================

    // The holds of the last pass reach the power job five cycles after the
    // pass ends, so the final pass waits out the drain count first.
    logic [2:0] drain;

    logic pair_done;

    assign start_passes = (state == M_CAPTURE) && u_full && rx_full;
    assign start_pair   = (state == M_WAIT) && (drain == '0) && (xstate == X_IDLE) && pair_q && !pair_done;
    assign start_final  = (state == M_WAIT) && (drain == '0) && (xstate == X_IDLE) && (!pair_q || pair_done);

    // a refused or late request leaves delay and offsets as they were
    logic measured, locked;

    assign measured = !refused_q && !late_q;
    assign locked   = measured && lock_q;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state       <= M_IDLE;
            res_valid   <= 1'b0;
            refused_q   <= 1'b0;
            late_q      <= 1'b0;
            pair_done   <= 1'b0;
            drain       <= '0;
            res_branch  <= '0;
            res_start   <= '0;
            res_refused <= 1'b0;
            res_late    <= 1'b0;
            res_lock    <= 1'b0;
            res_delay   <= '0;
            res_offset3 <= '0;
            res_offset5 <= '0;
            res_ramp3   <= '0;
            res_ramp5   <= '0;
            res_lag     <= '0;
        end else if (cancel) begin
            state     <= M_IDLE;
            res_valid <= 1'b0;
        end else begin
            res_valid <= 1'b0;
            case (state)
                M_IDLE:
                    if (accept) begin
                        refused_q <= (req_enable == 3'b000);
                        late_q    <= 1'b0;
                        pair_done <= 1'b0;
                        if (req_enable == 3'b000)
                            state <= M_RESULT;
                        else
                            state <= M_SETUP;
                    end

                M_SETUP:
                    state <= M_WINDOW;

                M_WINDOW:
                    state <= M_CAPTURE;

                M_CAPTURE:
                    if (u_missed || rx_missed) begin
                        late_q <= 1'b1;
                        state  <= M_RESULT;
                    end else if (start_passes)
                        state <= M_PASS;

                M_PASS:
                    if (pass_end && last_pass) begin
                        state <= M_WAIT;
                        drain <= 3'd7;
                    end

                M_WAIT:
                    if (drain != '0)
                        drain <= drain - 3'd1;
                    else if (start_pair)
                        state <= M_PAIR;
                    else if (xstate == X_IDLE)
                        state <= M_FINAL;

                // the pair pass writes its own holds, so the final pass can
                // follow once they are taken
                M_PAIR:
                    if (hold_pair) begin
                        pair_done <= 1'b1;
                        state     <= M_WAIT;
                    end

                M_FINAL:
                    state <= M_FINISH;

                M_FINISH:
                    if (finish_done)
                        state <= M_RESULT;

                M_RESULT: begin
                    state       <= M_IDLE;
                    res_valid   <= 1'b1;
                    res_branch  <= cap_branch;
                    res_start   <= start_q;
                    res_refused <= refused_q;
                    res_late    <= late_q;
                    res_lock    <= locked;
                    res_delay   <= locked ? delay_new : delay_q;
                    res_offset3 <= (locked && im3_q) ? offset3_new : offset3_q;
                    res_offset5 <= (locked && im5_q) ? offset5_new : offset5_q;
                    res_ramp3   <= (locked && im3_q) ? ramp3_new : offset3_q;
                    res_ramp5   <= (locked && im5_q) ? ramp5_new : offset5_q;
                    res_lag     <= measured ? lag_star : '0;
                end

                default:
                    state <= M_IDLE;
            endcase
        end

endmodule
