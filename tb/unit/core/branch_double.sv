// ----------------------------------------------------------------------------
// branch_double.sv : pim_branch test double for the core unit tests
// ----------------------------------------------------------------------------

// Same ports as the datapath branch, with trivial behaviour the core tests can
// predict: residual = rx + tx1 + 2 tx2 (32-bit sums), basis and residual
// streams from a hash of the index, commands applied at the first tick at or
// after their index, and small register storage behind the branch bus.

module pim_branch #(
    parameter int DEPTH        = 1024,
    parameter int LOOP_LATENCY = 48,
    parameter int DW           = $clog2(DEPTH)
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  tick,
    input  logic [2:0]            phase,
    input  logic [31:0]           index,
    input  logic [31:0]           tx1,
    input  logic [31:0]           tx2,
    input  logic [31:0]           rx,
    input  logic                  tx_present,
    input  logic                  rx_present,
    output logic                  res_valid,
    output logic [31:0]           res_index,
    output logic [31:0]           res_word,
    input  logic                  cmd_valid,
    input  logic [2:0]            cmd_type,
    input  logic [31:0]           cmd_index,
    input  logic [5:0]            cmd_plan,
    input  logic [31:0]           cmd_data0,
    input  logic [31:0]           cmd_data1,
    output logic [5:0]            cmd_busy,
    output logic                  cmd_applied,
    output logic [31:0]           cmd_applied_index,
    output logic                  fir_in_strobe,
    output logic [31:0]           fir_in_index,
    output logic [2:0][35:0]      fir_in_u,
    output logic                  err_strobe,
    output logic [31:0]           err_index,
    output logic [31:0]           err_r,
    output logic                  lms_block_ok,
    input  logic                  delta_we,
    input  logic [4:0]            delta_addr,
    input  logic [47:0]           delta_data,
    input  logic                  delta_commit,
    input  logic [31:0]           delta_apply_index,
    output logic                  delta_applied,
    output logic                  delta_dropped,
    output logic                  est_command,
    output logic [DW-1:0]         est_nominal,
    output logic                  est_disturb,
    output logic                  est_relock,
    input  logic                  est_force,
    input  logic                  est_result_valid,
    input  logic [31:0]           est_result_index,
    input  logic [DW-1:0]         est_result_delay,
    input  logic [17:0]           est_result_offset3,
    input  logic [17:0]           est_result_offset5,
    input  logic                  bus_req,
    input  logic                  bus_we,
    input  logic [15:0]           bus_addr,
    input  logic [31:0]           bus_wdata,
    output logic                  bus_ack,
    output logic [31:0]           bus_rdata,
    output logic                  bus_err,
    output logic [DW-1:0]         st_delay,
    output logic [17:0]           st_phase3,
    output logic [17:0]           st_phase5,
    output logic [5:0]            st_plan,
    output logic [2:0]            st_enable,
    output logic [2:0][17:0]      st_word,
    output logic                  st_bypass,
    output logic                  st_present,
    output logic                  st_force,
    output logic                  st_lms_en
);

    localparam int FIR_DELAY = 3;
    localparam int RES_DELAY = 4;
    localparam int LOG_SIZE  = 256;

    // ------------------------------------------------------------------------
    // Stream hashes, shared with the testbench
    // ------------------------------------------------------------------------

    function automatic logic [31:0] mix(input logic [31:0] v);
        logic [31:0] x;
        x = v ^ 32'h9E3779B9;
        x = x ^ (x >> 16);
        x = x * 32'h7FEB352D;
        x = x ^ (x >> 15);
        x = x * 32'h846CA68B;
        x = x ^ (x >> 16);
        return x;
    endfunction

    // set by the testbench
    int branch_id;

    function automatic logic [35:0] basis_of(input logic [31:0] n, input int b, input int t);
        logic [31:0] a, c;
        a = mix(n * 8 + 32'(b * 3 + t));
        c = mix(a);
        return {a[17:0], c[17:0]};
    endfunction

    function automatic logic [31:0] residual_of(input logic [31:0] n, input int b);
        return mix(n * 8 + 32'(b + 100));
    endfunction

    // ------------------------------------------------------------------------
    // Residual and capture streams
    // ------------------------------------------------------------------------

    logic [RES_DELAY:1]        res_pipe;
    logic [RES_DELAY:1][31:0]  res_pipe_index, res_pipe_word;
    logic [LOOP_LATENCY + FIR_DELAY:1]       fir_pipe;
    logic [LOOP_LATENCY + FIR_DELAY:1][31:0] fir_pipe_index;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            res_pipe <= '0;
            fir_pipe <= '0;
        end else begin
            res_pipe       <= {res_pipe[RES_DELAY-1:1], tick};
            res_pipe_index <= {res_pipe_index[RES_DELAY-1:1], index};
            res_pipe_word  <= {res_pipe_word[RES_DELAY-1:1], rx + tx1 + (tx2 << 1)};
            fir_pipe       <= {fir_pipe[LOOP_LATENCY+FIR_DELAY-1:1], tick};
            fir_pipe_index <= {fir_pipe_index[LOOP_LATENCY+FIR_DELAY-1:1], index};
        end

    assign res_valid = res_pipe[RES_DELAY];
    assign res_index = res_pipe_index[RES_DELAY];
    assign res_word  = res_pipe_word[RES_DELAY];

    assign fir_in_strobe = fir_pipe[FIR_DELAY];
    assign fir_in_index  = fir_pipe_index[FIR_DELAY];
    assign err_strobe    = fir_pipe[FIR_DELAY + LOOP_LATENCY];
    assign err_index     = fir_pipe_index[FIR_DELAY + LOOP_LATENCY];
    assign err_r         = residual_of(err_index, branch_id);

    for (genvar t = 0; t < 3; t++) begin : g_basis
        assign fir_in_u[t] = basis_of(fir_in_index, branch_id, t);
    end

    // ------------------------------------------------------------------------
    // Staged commands
    // ------------------------------------------------------------------------

    logic [5:0]       pending;
    logic [5:0][31:0] due_index;
    logic [5:0][31:0] due_data;
    logic [5:0][2:0]  due_type;
    logic [5:0]       due;
    logic             force_bypass, lms_enable;

    function automatic int class_of(input logic [2:0] code);
        case (code)
            3'd1, 3'd2: return 0;
            3'd3:       return 1;
            3'd4:       return 2;
            3'd5:       return 3;
            3'd6:       return 4;
            default:    return 5;
        endcase
    endfunction

    always_comb
        for (int c = 0; c < 6; c++) begin
            logic [31:0] ahead;
            ahead  = index - due_index[c];
            due[c] = tick && pending[c] && !ahead[31];
        end

    // record of applied commands for the testbench
    int          applied_total;
    logic [2:0]  applied_type  [LOG_SIZE];
    logic [31:0] applied_at    [LOG_SIZE];
    logic [31:0] applied_data  [LOG_SIZE];
    logic [31:0] arrived_at    [LOG_SIZE];
    int          arrived_total;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pending           <= '0;
            due_index         <= '0;
            force_bypass      <= 1'b1;
            lms_enable        <= 1'b0;
            st_delay          <= '0;
            st_phase3         <= '0;
            st_phase5         <= '0;
            st_plan           <= '0;
            cmd_applied       <= 1'b0;
            cmd_applied_index <= '0;
            applied_total     <= 0;
            arrived_total     <= 0;
        end else begin
            pending     <= pending & ~due;
            cmd_applied <= |due;
            if (|due)
                cmd_applied_index <= index;
            for (int c = 0; c < 6; c++)
                if (due[c]) begin
                    applied_type[applied_total % LOG_SIZE] = due_type[c];
                    applied_at[applied_total % LOG_SIZE]   = index;
                    applied_data[applied_total % LOG_SIZE] = due_data[c];
                    applied_total = applied_total + 1;
                    case (due_type[c])
                        3'd1: st_plan      <= due_data[c][5:0];
                        3'd3: st_delay     <= due_data[c][DW-1:0];
                        3'd4: st_phase3    <= due_data[c][17:0];
                        3'd5: force_bypass <= due_data[c][0];
                        3'd6: lms_enable   <= due_data[c][0];
                        default: ;
                    endcase
                end
            if (cmd_valid) begin
                pending[class_of(cmd_type)]   <= 1'b1;
                due_index[class_of(cmd_type)] <= cmd_index;
                due_type[class_of(cmd_type)]  <= cmd_type;
                due_data[class_of(cmd_type)]  <= (cmd_type == 3'd1) ? 32'(cmd_plan) : cmd_data0;
                arrived_at[arrived_total % LOG_SIZE] = index;
                arrived_total = arrived_total + 1;
            end
        end

    assign cmd_busy   = pending;
    assign st_force   = force_bypass;
    assign st_lms_en  = lms_enable;
    assign st_bypass  = force_bypass;
    assign st_present = tx_present && rx_present;
    assign st_phase5  = '0;

    // LMS-invalidating: bypass, a plan, delay, phase, bypass or enable command
    logic ok_now;
    assign ok_now       = !force_bypass && lms_enable && !(|due[4:0]);
    assign lms_block_ok = tick && ok_now;

    // ------------------------------------------------------------------------
    // LMS deltas
    // ------------------------------------------------------------------------

    logic [47:0] deltas [24];
    int          delta_writes;
    logic        delta_pending, delta_clean;
    logic [31:0] delta_index;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            delta_pending <= 1'b0;
            delta_clean   <= 1'b0;
            delta_applied <= 1'b0;
            delta_dropped <= 1'b0;
            delta_writes  <= 0;
        end else begin
            delta_applied <= 1'b0;
            delta_dropped <= 1'b0;
            if (delta_we) begin
                deltas[delta_addr] <= delta_data;
                delta_writes       <= delta_writes + 1;
            end
            if (tick && delta_pending && index == delta_index) begin
                delta_applied <= delta_clean && ok_now;
                delta_dropped <= !(delta_clean && ok_now);
                delta_pending <= 1'b0;
            end else if (tick && delta_pending)
                delta_clean <= delta_clean && ok_now;
            if (delta_commit) begin
                delta_pending <= 1'b1;
                delta_clean   <= 1'b1;
                delta_index   <= delta_apply_index;
            end
        end

    // ------------------------------------------------------------------------
    // Branch bus: DELAY..PLAN read-only, SHADOW, plan table and bank storage
    // ------------------------------------------------------------------------

    localparam logic [15:0] SILENT = 16'h003F;   // never answers

    logic [31:0] shadow [48];
    logic [31:0] table_words [256];
    logic [31:0] bank [3072];
    logic [1:0]  bus_wait;
    logic        bus_busy, bus_write;
    logic [15:0] bus_where;
    logic [31:0] bus_value;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            bus_ack  <= 1'b0;
            bus_err  <= 1'b0;
            bus_busy <= 1'b0;
            bus_wait <= '0;
        end else begin
            bus_ack <= 1'b0;
            if (bus_req) begin
                bus_busy  <= bus_addr != SILENT;
                bus_wait  <= 2'd2;
                bus_write <= bus_we;
                bus_where <= bus_addr;
                bus_value <= bus_wdata;
            end else if (bus_busy && bus_wait != 0)
                bus_wait <= bus_wait - 1'b1;
            else if (bus_busy) begin
                bus_busy  <= 1'b0;
                bus_ack   <= 1'b1;
                bus_err   <= 1'b0;
                bus_rdata <= '0;
                if (bus_where <= 16'h0003) begin
                    if (bus_write)
                        bus_err <= 1'b1;
                    else
                        case (bus_where[1:0])
                            2'd0: bus_rdata <= 32'(st_delay);
                            2'd1: bus_rdata <= 32'(st_phase3);
                            2'd2: bus_rdata <= 32'(st_phase5);
                            default: bus_rdata <= 32'(st_plan);
                        endcase
                end else if (bus_where >= 16'h0020 && bus_where < 16'h0050) begin
                    if (bus_write)
                        shadow[bus_where - 16'h0020] <= 32'(signed'(bus_value[17:0]));
                    else
                        bus_rdata <= shadow[bus_where - 16'h0020];
                end else if (bus_where[15:8] == 8'h10) begin
                    if (bus_write)
                        table_words[bus_where[7:0]] <= bus_value;
                    else
                        bus_rdata <= table_words[bus_where[7:0]];
                end else if (bus_where >= 16'h4000 && bus_where < 16'h4C00) begin
                    if ((bus_where - 16'h4000) / 48 == 16'(st_plan) && bus_write)
                        bus_err <= 1'b1;
                    else if (bus_write)
                        bank[bus_where - 16'h4000] <= 32'(signed'(bus_value[17:0]));
                    else
                        bus_rdata <= bank[bus_where - 16'h4000];
                end else
                    bus_err <= 1'b1;
            end
        end

    // ------------------------------------------------------------------------
    // Estimator: the double never requests an estimate
    // ------------------------------------------------------------------------

    assign est_command = 1'b0;
    assign est_nominal = '0;
    assign est_disturb = 1'b0;
    assign est_relock  = 1'b0;
    assign st_enable   = '0;
    assign st_word     = '0;

endmodule
