// ----------------------------------------------------------------------------
// pim_br_basis.sv : basis terms T0, T1, T2 on five multipliers
// ----------------------------------------------------------------------------

module pim_br_basis (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [2:0]  phase,

    // carriers, even sub-sample taken at phase 2, odd at phase 6
    input  logic [31:0] x_even [2],
    input  logic [31:0] x_odd  [2],

    // plan parameters of the sample, taken with the carriers
    input  logic [2:0]  enable,
    input  logic        side_im3,
    input  logic        side_im5,
    input  logic [3:0]  gain0,
    input  logic [2:0]  gain1,
    input  logic [3:0]  gain2,
    input  logic [16:0] ortho,

    // terms {re, im}, loaded at phase 0 (even) and 4 (odd), held four cycles
    output logic [35:0] term [3]
);

    // Every sub-sample passes four stages of four cycles, S0 to S3, and a
    // new sub-sample enters S0 every four cycles. Multipliers A0..A2 form
    // the six squares in stage cycles 0 and 1 of S0 and the T1/T2 products
    // in cycles 2 and 3 of S2. B0 and B1 form T0raw and s3 in S1.
    logic [1:0] step;
    logic       load;

    assign step = 2'(phase - 3'd3);
    assign load = (step == 2'd3);

    typedef struct packed {
        logic [2:0] enable;
        logic       side_im3;
        logic       side_im5;
        logic [3:0] gain0;
        logic [2:0] gain1;
        logic [3:0] gain2;
        logic [16:0] ortho;
    } param_t;

    param_t param_in;

    assign param_in = {enable, side_im3, side_im5, gain0, gain1, gain2, ortho};

    // ------------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------------

    logic signed [17:0] a_op [3];
    logic signed [17:0] a_oq [3];
    logic signed [35:0] a_p  [3];
    logic signed [17:0] b_op [2];
    logic signed [17:0] b_oq [2];
    logic signed [35:0] b_p  [2];

    for (genvar i = 0; i < 3; i++) begin : g_mul_a
        pim_br_mul #(.AW(18), .BW(18)) u_mul (.clk(clk), .rst_n(rst_n), .a(a_op[i]), .b(a_oq[i]), .p(a_p[i]));
    end

    for (genvar i = 0; i < 2; i++) begin : g_mul_b
        pim_br_mul #(.AW(18), .BW(18)) u_mul (.clk(clk), .rst_n(rst_n), .a(b_op[i]), .b(b_oq[i]), .p(b_p[i]));
    end

    // ------------------------------------------------------------------------
    // S0: squares of both carriers
    // ------------------------------------------------------------------------

    logic signed [15:0] x1_re, x1_im, x2_re, x2_im;
    param_t             param0;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            x1_re  <= '0;
            x1_im  <= '0;
            x2_re  <= '0;
            x2_im  <= '0;
            param0 <= '0;
        end else if (phase == 3'd2) begin
            {x1_re, x1_im} <= x_even[0];
            {x2_re, x2_im} <= x_even[1];
            param0         <= param_in;
        end else if (phase == 3'd6) begin
            {x1_re, x1_im} <= x_odd[0];
            {x2_re, x2_im} <= x_odd[1];
            param0         <= param_in;
        end

    // x1 products come back in cycle 2, x2 products in cycle 3
    logic signed [33:0] diff_sq, twice_cross, twice_cross_neg;
    logic signed [33:0] magnitude;
    logic signed [17:0] sq_re, sq_im, sq_im_neg;

    assign diff_sq         = 34'(a_p[0]) - 34'(a_p[1]);
    assign twice_cross     = 34'(a_p[2]) <<< 1;
    assign twice_cross_neg = -twice_cross;
    assign magnitude       = 34'(a_p[0]) + 34'(a_p[1]);

    pim_br_round #(.IW(34), .OW(18), .SHIFT(13)) u_sq_re  (.v(diff_sq),         .y(sq_re));
    pim_br_round #(.IW(34), .OW(18), .SHIFT(13)) u_sq_im  (.v(twice_cross),     .y(sq_im));
    pim_br_round #(.IW(34), .OW(18), .SHIFT(13)) u_sq_imn (.v(twice_cross_neg), .y(sq_im_neg));

    // x1^2 and conj(x1)^2, |x1|^2
    logic signed [17:0] sq1_re, sq1_im, sq1_im_neg;
    logic signed [33:0] mag1;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sq1_re     <= '0;
            sq1_im     <= '0;
            sq1_im_neg <= '0;
            mag1       <= '0;
        end else if (step == 2'd2) begin
            sq1_re     <= sq_re;
            sq1_im     <= sq_im;
            sq1_im_neg <= sq_im_neg;
            mag1       <= magnitude;
        end

    // ------------------------------------------------------------------------
    // S1: T0raw = s1 conj(q) and s3 = s1 p, envelope factor
    // ------------------------------------------------------------------------

    logic signed [17:0] s1a_re, s1a_im;      // p^2 of the IM3 side
    logic signed [15:0] qa_re, qa_im;        // q of the IM3 side
    logic signed [17:0] s1b_re, s1b_im;      // p^2 of the IM5 side
    logic signed [15:0] pb_re, pb_im;        // p of the IM5 side
    logic signed [17:0] s2c1_re, s2c1_im;    // conj(q)^2 of the IM5 side
    logic signed [33:0] magp1, magq1;        // |p|^2, |q|^2 of the IM3 side
    logic        [2:0]  enable1;
    logic        [3:0]  gain0_1;
    logic        [2:0]  gain1_1;
    logic        [3:0]  gain2_1;
    logic        [16:0] ortho1;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            s1a_re  <= '0;
            s1a_im  <= '0;
            qa_re   <= '0;
            qa_im   <= '0;
            s1b_re  <= '0;
            s1b_im  <= '0;
            pb_re   <= '0;
            pb_im   <= '0;
            s2c1_re <= '0;
            s2c1_im <= '0;
            magp1   <= '0;
            magq1   <= '0;
            enable1 <= '0;
            gain0_1 <= '0;
            gain1_1 <= '0;
            gain2_1 <= '0;
            ortho1  <= '0;
        end else if (load) begin
            if (param0.side_im3) begin
                {s1a_re, s1a_im} <= {sq_re, sq_im};
                {qa_re, qa_im}   <= {x1_re, x1_im};
                magp1            <= magnitude;
                magq1            <= mag1;
            end else begin
                {s1a_re, s1a_im} <= {sq1_re, sq1_im};
                {qa_re, qa_im}   <= {x2_re, x2_im};
                magp1            <= mag1;
                magq1            <= magnitude;
            end
            if (param0.side_im5) begin
                {s1b_re, s1b_im}   <= {sq_re, sq_im};
                {pb_re, pb_im}     <= {x2_re, x2_im};
                {s2c1_re, s2c1_im} <= {sq1_re, sq1_im_neg};
            end else begin
                {s1b_re, s1b_im}   <= {sq1_re, sq1_im};
                {pb_re, pb_im}     <= {x1_re, x1_im};
                {s2c1_re, s2c1_im} <= {sq_re, sq_im_neg};
            end
            enable1 <= param0.enable;
            gain0_1 <= param0.gain0;
            gain1_1 <= param0.gain1;
            gain2_1 <= param0.gain2;
            ortho1  <= param0.ortho;
        end

    // mm = sat18(rnd(2|p|^2 + 3|q|^2, 16)): sum in cycle 0, rounding in 1
    logic signed [35:0] envelope;
    logic signed [17:0] mm, mm1;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            envelope <= '0;
        else if (step == 2'd0)
            envelope <= (36'(magp1) <<< 1) + 36'(magq1) + (36'(magq1) <<< 1) + 36'(1 << 15);

    pim_br_round #(.IW(36), .OW(18), .SHIFT(16), .BIASED(1'b1)) u_mm (.v(envelope), .y(mm));

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            mm1 <= '0;
        else if (step == 2'd1)
            mm1 <= mm;

    // B products come back two cycles after issue: s1r c and s1i c in
    // cycle 2, s1i d and s1r d in 3, s1r a and s1r b in S2 cycle 0, s1i b
    // and s1i a in S2 cycle 1. The first pair of each is held with the
    // rounding bias already added.
    logic signed [36:0] b_held_re, b_held_im;
    logic signed [36:0] b_bias;
    logic signed [37:0] b_sum_re, b_sum_im;
    logic        [4:0]  b_shift;
    logic signed [17:0] b_round_re, b_round_im;

    assign b_shift = step[1] ? 5'd15 - {1'b0, gain0_1} : 5'd15;
    assign b_bias  = $signed(((37)'(1) << b_shift) >> 1);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            b_held_re <= '0;
            b_held_im <= '0;
        end else if (!step[0]) begin
            b_held_re <= 37'(b_p[0]) + b_bias;
            b_held_im <= 37'(b_p[1]) + b_bias;
        end

    // cycle 3: T0 = (s1r c + s1i d, s1i c - s1r d); S2 cycle 1: s3 = (s1r a - s1i b, s1r b + s1i a)
    assign b_sum_re = step[1] ? 38'(b_held_re) + 38'(b_p[0]) : 38'(b_held_re) - 38'(b_p[0]);
    assign b_sum_im = step[1] ? 38'(b_held_im) - 38'(b_p[1]) : 38'(b_held_im) + 38'(b_p[1]);

    pim_br_round_var #(.IW(38), .OW(18), .SW(5), .BIASED(1'b1)) u_b_re (.v(b_sum_re), .shift(b_shift), .y(b_round_re));
    pim_br_round_var #(.IW(38), .OW(18), .SW(5), .BIASED(1'b1)) u_b_im (.v(b_sum_im), .shift(b_shift), .y(b_round_im));

    // ------------------------------------------------------------------------
    // S2: s3, then T1 and T2 products on the A multipliers
    // ------------------------------------------------------------------------

    logic signed [17:0] t0_2_re, t0_2_im;
    logic signed [17:0] s2c2_re, s2c2_im;
    logic signed [17:0] mm2;
    logic        [2:0]  enable2;
    logic        [2:0]  gain1_2;
    logic        [3:0]  gain2_2;
    logic signed [17:0] s3_re, s3_im;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            t0_2_re <= '0;
            t0_2_im <= '0;
            s2c2_re <= '0;
            s2c2_im <= '0;
            mm2     <= '0;
            enable2 <= '0;
            gain1_2 <= '0;
            gain2_2 <= '0;
        end else if (load) begin
            // mm and R both lie in 0 to 2^17 - 1, so mm - R needs no saturation
            t0_2_re <= b_round_re;
            t0_2_im <= b_round_im;
            s2c2_re <= s2c1_re;
            s2c2_im <= s2c1_im;
            mm2     <= mm1 - $signed({1'b0, ortho1});
            enable2 <= enable1;
            gain1_2 <= gain1_1;
            gain2_2 <= gain2_1;
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            s3_re <= '0;
            s3_im <= '0;
        end else if (step == 2'd1) begin
            s3_re <= b_round_re;
            s3_im <= b_round_im;
        end

    // ------------------------------------------------------------------------
    // Multiplier operands by stage cycle
    // ------------------------------------------------------------------------

    always_comb begin
        case (step)
            2'd0: begin
                a_op[0] = 18'(x1_re);   a_oq[0] = 18'(x1_re);
                a_op[1] = 18'(x1_im);   a_oq[1] = 18'(x1_im);
                a_op[2] = 18'(x1_re);   a_oq[2] = 18'(x1_im);
                b_op[0] = s1a_re;       b_oq[0] = 18'(qa_re);
                b_op[1] = s1a_im;       b_oq[1] = 18'(qa_re);
            end
            2'd1: begin
                a_op[0] = 18'(x2_re);   a_oq[0] = 18'(x2_re);
                a_op[1] = 18'(x2_im);   a_oq[1] = 18'(x2_im);
                a_op[2] = 18'(x2_re);   a_oq[2] = 18'(x2_im);
                b_op[0] = s1a_im;       b_oq[0] = 18'(qa_im);
                b_op[1] = s1a_re;       b_oq[1] = 18'(qa_im);
            end
            2'd2: begin
                a_op[0] = t0_2_re;      a_oq[0] = mm2;
                a_op[1] = s3_re;        a_oq[1] = s2c2_re;
                a_op[2] = s3_re;        a_oq[2] = s2c2_im;
                b_op[0] = s1b_re;       b_oq[0] = 18'(pb_re);
                b_op[1] = s1b_re;       b_oq[1] = 18'(pb_im);
            end
            default: begin
                a_op[0] = t0_2_im;      a_oq[0] = mm2;
                a_op[1] = s3_im;        a_oq[1] = s2c2_im;
                a_op[2] = s3_im;        a_oq[2] = s2c2_re;
                b_op[0] = s1b_im;       b_oq[0] = 18'(pb_im);
                b_op[1] = s1b_im;       b_oq[1] = 18'(pb_re);
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // S3: T1 and T2 rounding, plan enables
    // ------------------------------------------------------------------------

    logic signed [17:0] t0_3_re, t0_3_im;
    logic        [2:0]  enable3;
    logic        [2:0]  gain1_3;
    logic        [3:0]  gain2_3;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            t0_3_re <= '0;
            t0_3_im <= '0;
            enable3 <= '0;
            gain1_3 <= '0;
            gain2_3 <= '0;
        end else if (load) begin
            t0_3_re <= t0_2_re;
            t0_3_im <= t0_2_im;
            enable3 <= enable2;
            gain1_3 <= gain1_2;
            gain2_3 <= gain2_2;
        end

    // cycle 0: T0r mm, s3r s2cr, s3r s2ci; cycle 1: T0i mm, s3i s2ci, s3i s2cr
    logic        [4:0]  t1_shift, t2_shift;
    logic signed [17:0] t1_round;
    logic signed [36:0] t2_bias;
    logic signed [36:0] t2_held_re, t2_held_im;
    logic signed [37:0] t2_sum_re, t2_sum_im;
    logic signed [17:0] t2_round_re, t2_round_im;

    assign t1_shift = 5'd14 - {2'b0, gain1_3};
    assign t2_shift = 5'd17 - {1'b0, gain2_3};
    assign t2_bias  = $signed(((37)'(1) << t2_shift) >> 1);

    pim_br_round_var #(.IW(36), .OW(18), .SW(5)) u_t1_round (.v(a_p[0]), .shift(t1_shift), .y(t1_round));

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            t2_held_re <= '0;
            t2_held_im <= '0;
        end else if (step == 2'd0) begin
            t2_held_re <= 37'(a_p[1]) + t2_bias;
            t2_held_im <= 37'(a_p[2]) + t2_bias;
        end

    assign t2_sum_re = 38'(t2_held_re) - 38'(a_p[1]);
    assign t2_sum_im = 38'(t2_held_im) + 38'(a_p[2]);

    pim_br_round_var #(.IW(38), .OW(18), .SW(5), .BIASED(1'b1)) u_t2_re (.v(t2_sum_re), .shift(t2_shift), .y(t2_round_re));
    pim_br_round_var #(.IW(38), .OW(18), .SW(5), .BIASED(1'b1)) u_t2_im (.v(t2_sum_im), .shift(t2_shift), .y(t2_round_im));

    logic signed [17:0] t1_re_half;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            t1_re_half <= '0;
        else if (step == 2'd0)
            t1_re_half <= t1_round;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            term[0] <= '0;
            term[1] <= '0;
            term[2] <= '0;
        end else if (step == 2'd1) begin
            term[0] <= enable3[0] ? {t0_3_re, t0_3_im}       : '0;
            term[1] <= enable3[1] ? {t1_re_half, t1_round}     : '0;
            term[2] <= enable3[2] ? {t2_round_re, t2_round_im} : '0;
        end

endmodule
