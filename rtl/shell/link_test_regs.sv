// ----------------------------------------------------------------------------
// link_test_regs.sv : link test registers on the core clock
// ----------------------------------------------------------------------------

module link_test_regs #(
    parameter int TIMEOUT = 1024
) (
    input  logic                 clk_core,
    input  logic                 rst_core_n,

    input  logic                 reg_req,
    input  logic                 reg_we,
    input  logic [7:0]           reg_addr,
    input  logic [31:0]          reg_wdata,
    output logic                 reg_ack,
    output logic [31:0]          reg_rdata,
    output logic                 reg_err,

    input  logic [3:0]           clock_active,

    // to the groups
    output logic [3:0]           test_core,
    output logic [2:0]           req_toggle,
    output logic [2:0][29:0]     req_fields,
    output logic [2:0]           clear_toggle,

    // from the groups' link domains
    input  logic [2:0]           ans_toggle,
    input  logic [2:0]           ans_ok,
    input  logic [2:0][31:0]     ans_data,
    input  logic [2:0][3:0]      test_status,
    input  logic                 out_active
);

    localparam logic [7:0] A_CTRL      = 8'h50;
    localparam logic [7:0] A_STATUS    = 8'h51;
    localparam logic [7:0] A_CLEAR     = 8'h52;
    localparam logic [7:0] A_SCAN      = 8'h53;
    localparam logic [7:0] A_DWELL     = 8'h54;
    localparam logic [7:0] A_TABLE_SEL = 8'h58;
    localparam logic [7:0] A_TABLE     = 8'h59;

    localparam logic [2:0] OP_LANE   = 3'd0;
    localparam logic [2:0] OP_ALIGN  = 3'd1;
    localparam logic [2:0] OP_RESULT = 3'd2;
    localparam logic [2:0] OP_TABLE  = 3'd3;
    localparam logic [2:0] OP_START  = 3'd4;

    localparam int TW = $clog2(TIMEOUT);

    // ------------------------------------------------------------------------
    // link domain answers and status
    // ------------------------------------------------------------------------

    logic [2:0]      ans_seen;
    logic [2:0][3:0] status_seen;

    // one vector per status bit, because Icarus takes no loop index into
    // the outer dimension of a packed array
    logic [2:0] seen_active, seen_running, seen_valid, seen_aborted;

    for (genvar g = 0; g < 3; g++) begin : g_seen
        assign {seen_aborted[g], seen_valid[g], seen_running[g], seen_active[g]} = status_seen[g];
    end
    logic            out_seen;

    cell_sync #(.WIDTH(3)) ans_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (ans_toggle),
        .q     (ans_seen)
    );

    cell_sync #(.WIDTH(13)) status_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     ({out_active, test_status}),
        .q     ({out_seen, status_seen})
    );

    // A link-domain reset clears a running scan without a result. Its
    // running bit then falls with valid and aborted low, judged two clocks
    // later because the bits of one change can cross a clock apart.
    logic [2:0]      running_was, scan_gone;
    logic [2:0][1:0] gone_wait;
    logic [2:0]      start_done, entry_done;

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            running_was <= '0;
            scan_gone   <= '0;
            gone_wait   <= '0;
        end else
            for (int g = 0; g < 3; g++) begin
                running_was[g] <= seen_running[g];
                if (start_done[g] || entry_done[g])
                    scan_gone[g] <= 1'b0;
                if (running_was[g] && !seen_running[g]) begin
                    gone_wait[g] <= 2'd2;
                end else if (gone_wait[g] != 2'd0) begin
                    gone_wait[g] <= gone_wait[g] - 2'd1;
                    if (gone_wait[g] == 2'd1 && !seen_valid[g] && !seen_aborted[g])
                        scan_gone[g] <= 1'b1;
                end
            end

    // ------------------------------------------------------------------------
    // register decode
    // ------------------------------------------------------------------------

    logic [19:0] dwell;
    logic [4:0]  scan_lane;
    logic [1:0]  table_group;
    logic [6:0]  table_tap;

    logic        local_hit, local_err, remote;
    logic [31:0] local_data;
    logic [1:0]  remote_group;
    logic [2:0]  remote_op;
    logic [6:0]  remote_index;
    logic        remote_err;
    logic [4:0]  lane_of_addr;

    assign lane_of_addr = reg_addr[4:0];

    always_comb begin
        local_hit    = 1'b0;
        local_err    = 1'b0;
        local_data   = '0;
        remote       = 1'b0;
        remote_group = '0;
        remote_op    = OP_LANE;
        remote_index = '0;
        remote_err   = 1'b0;

        case (reg_addr)
            A_CTRL: begin
                local_hit  = 1'b1;
                local_data = {28'd0, test_core};
            end
            A_STATUS: begin
                local_hit = 1'b1;
                local_err = reg_we;
                for (int g = 0; g < 3; g++)
                    local_data[8*g +: 8] = {3'd0, seen_aborted[g] || scan_gone[g], seen_valid[g],
                                            seen_running[g], clock_active[g], seen_active[g]};
                local_data[31:24] = {6'd0, 1'b1, out_seen};
            end
            A_CLEAR: local_hit = 1'b1;
            A_SCAN: begin
                if (!reg_we) begin
                    local_hit  = 1'b1;
                    local_data = {27'd0, scan_lane};
                end else begin
                    remote       = 1'b1;
                    remote_group = reg_wdata[4:3];
                    remote_op    = OP_START;
                    remote_index = {4'd0, reg_wdata[2:0]};
                    remote_err   = (reg_wdata[4:0] > 5'd23) || !test_core[reg_wdata[4:3]];
                end
            end
            A_DWELL: begin
                local_hit  = 1'b1;
                local_err  = reg_we && (reg_wdata < 32'd16 || reg_wdata > 32'hF_FFFF);
                local_data = {12'd0, dwell};
            end
            A_TABLE_SEL: begin
                local_hit  = 1'b1;
                local_err  = reg_we && reg_wdata[9:8] == 2'd3;
                local_data = {22'd0, table_group, 1'b0, table_tap};
            end
            A_TABLE: begin
                remote       = 1'b1;
                remote_group = table_group;
                remote_op    = OP_TABLE;
                remote_index = table_tap;
                remote_err   = reg_we;
            end
            8'h55, 8'h56, 8'h57: begin
                remote       = 1'b1;
                remote_group = reg_addr[1:0] - 2'd1;
                remote_op    = OP_RESULT;
                remote_err   = reg_we;
            end
            default:
                if ((reg_addr[7:5] == 3'b011 || reg_addr[7:5] == 3'b100) && lane_of_addr <= 5'd23) begin
                    remote       = 1'b1;
                    remote_group = lane_of_addr[4:3];
                    remote_op    = reg_addr[7] ? OP_ALIGN : OP_LANE;
                    remote_index = {4'd0, lane_of_addr[2:0]};
                    remote_err   = reg_we;
                end else begin
                    local_hit = 1'b1;
                    local_err = 1'b1;
                end
        endcase
    end

    // ------------------------------------------------------------------------
    // local registers and group requests
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {R_IDLE, R_ISSUE, R_WAIT} rstate_t;

    rstate_t     rstate;
    logic [1:0]  group;
    logic [2:0]  op;
    logic [4:0]  lane_written;
    logic [TW-1:0] timer;
    logic        busy;

    assign busy = (req_toggle[remote_group] != ans_seen[remote_group]);

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            rstate       <= R_IDLE;
            group        <= '0;
            op           <= '0;
            lane_written <= '0;
            timer        <= '0;
            test_core    <= '0;
            dwell        <= 20'd4096;
            scan_lane    <= '0;
            table_group  <= '0;
            table_tap    <= '0;
            req_toggle   <= '0;
            req_fields   <= '0;
            clear_toggle <= '0;
            start_done   <= '0;
            entry_done   <= '0;
            reg_ack      <= 1'b0;
            reg_err      <= 1'b0;
            reg_rdata    <= '0;
        end else begin
            reg_ack    <= 1'b0;
            start_done <= '0;
            entry_done <= '0;

            case (rstate)
                R_IDLE:
                    if (reg_req && local_hit) begin
                        reg_ack   <= 1'b1;
                        reg_err   <= local_err;
                        reg_rdata <= reg_we ? 32'd0 : local_data;
                        if (reg_we && !local_err)
                            case (reg_addr)
                                A_CTRL: begin
                                    test_core  <= reg_wdata[3:0];
                                    entry_done <= reg_wdata[2:0] & ~test_core[2:0];
                                end
                                A_CLEAR:     clear_toggle <= clear_toggle ^ reg_wdata[2:0];
                                A_DWELL:     dwell <= reg_wdata[19:0];
                                A_TABLE_SEL: begin
                                    table_group <= reg_wdata[9:8];
                                    table_tap   <= reg_wdata[6:0];
                                end
                                default: ;
                            endcase
                    end else if (reg_req && remote) begin
                        if (remote_err || busy || !clock_active[remote_group]) begin
                            reg_ack   <= 1'b1;
                            reg_err   <= 1'b1;
                            reg_rdata <= '0;
                        end else begin
                            group                    <= remote_group;
                            op                       <= remote_op;
                            lane_written             <= reg_wdata[4:0];
                            req_fields[remote_group] <= {remote_op, remote_index, dwell};
                            rstate                   <= R_ISSUE;
                        end
                    end

                // the fields lead the toggle by a clock
                R_ISSUE: begin
                    req_toggle[group] <= !req_toggle[group];
                    timer             <= '0;
                    rstate            <= R_WAIT;
                end

                default:
                    if (req_toggle[group] == ans_seen[group]) begin
                        reg_ack   <= 1'b1;
                        reg_err   <= !ans_ok[group];
                        reg_rdata <= (op == OP_START || !ans_ok[group]) ? 32'd0 : ans_data[group];
                        if (op == OP_START && ans_ok[group]) begin
                            scan_lane         <= lane_written;
                            start_done[group] <= 1'b1;
                        end
                        if (op == OP_TABLE && ans_ok[group])
                            table_tap <= table_tap + 7'd1;
                        rstate <= R_IDLE;
                    end else if (timer == TW'(TIMEOUT - 1)) begin
                        // stopped forwarded clock: the late answer is absorbed
                        reg_ack   <= 1'b1;
                        reg_err   <= 1'b1;
                        reg_rdata <= '0;
                        rstate    <= R_IDLE;
                    end else begin
                        timer <= timer + 1'b1;
                    end
            endcase
        end

endmodule
