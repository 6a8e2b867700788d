// ----------------------------------------------------------------------------
// pim_stager.sv : staged command queue, applied index and log
// ----------------------------------------------------------------------------

module pim_stager #(
    parameter int QUEUE_DEPTH   = 16,
    parameter int LOG_DEPTH     = 32,
    parameter int PENDING_DEPTH = 16,
    parameter int BUSY_GUARD    = 3
) (
    input  logic              clk,
    input  logic              rst_n,

    // sample counter (n_cur) and the datapath's view of it
    input  logic [31:0]       sample_index,
    input  logic [2:0]        sample_phase,
    input  logic [31:0]       datapath_index,

    // push from the register file
    input  logic              push,
    input  logic [31:0]       push_index,
    input  logic [31:0]       push_data0,
    input  logic [31:0]       push_data1,
    input  logic [3:0]        push_type,
    input  logic [1:0]        push_branch,
    input  logic [5:0]        push_plan,
    input  logic [7:0]        push_seq,
    output logic              queue_full,
    output logic [4:0]        queue_count,

    // commands to the branches and to the LMS parameters
    output logic [3:0]        cmd_valid,
    output logic              cmd_global,
    output logic [3:0]        cmd_type,
    output logic [31:0]       cmd_index,
    output logic [5:0]        cmd_plan,
    output logic [31:0]       cmd_data0,
    output logic [31:0]       cmd_data1,
    input  logic [3:0][5:0]   cmd_busy,
    input  logic [2:0]        global_busy,

    // applied-index log
    input  logic              log_pop,
    output logic              log_valid,
    output logic              log_late,
    output logic [7:0]        log_seq,
    output logic [31:0]       log_index,
    output logic [5:0]        log_count,
    input  logic              clear_late,
    input  logic              clear_overflow,
    output logic              late_sticky,
    output logic              overflow_sticky
);

    localparam int QUEUE_WIDTH = 32 + 32 + 32 + 4 + 2 + 6 + 8;
    localparam int ENTRY_WIDTH = 1 + 8 + 32;

    localparam logic [3:0] TYPE_PLAN_SELECT = 4'd1;

    // ------------------------------------------------------------------------
    // Command queue
    // ------------------------------------------------------------------------

    logic                   head_valid, pop;
    logic [QUEUE_WIDTH-1:0] head_word;
    logic [31:0]            head_index, head_data0, head_data1;
    logic [3:0]             head_type;
    logic [1:0]             head_branch;
    logic [5:0]             head_plan;
    logic [7:0]             head_seq;

    pim_ctl_fifo #(.DEPTH(QUEUE_DEPTH), .WIDTH(QUEUE_WIDTH)) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (push),
        .push_data  ({push_index, push_data0, push_data1, push_type, push_branch,
                      push_plan, push_seq}),
        .pop        (pop),
        .head_valid (head_valid),
        .head_data  (head_word),
        .count      (queue_count),
        .full       (queue_full)
    );

    assign {head_index, head_data0, head_data1, head_type, head_branch,
            head_plan, head_seq} = head_word;

    // ------------------------------------------------------------------------
    // Pop rule
    // ------------------------------------------------------------------------

    // branch classes 0 to 5, global classes 8 to 10 (one per type)
    function automatic logic [3:0] class_of(input logic [3:0] code);
        case (code)
            4'd1, 4'd2: class_of = 4'd0;
            4'd3:       class_of = 4'd1;
            4'd4:       class_of = 4'd2;
            4'd5:       class_of = 4'd3;
            4'd6:       class_of = 4'd4;
            4'd7:       class_of = 4'd5;
            default:    class_of = code;
        endcase
    endfunction

    logic [31:0] lead;
    logic        lead_negative, lead_low, lead_due;
    logic [4:0]  base_offset, offset;
    logic [3:0]  head_class;
    logic        head_global, class_busy, guarded, pending_full, head_late;
    logic [3:0][4:0] plan_holdoff;

    // Only the low bits of the lead matter once the head is due: the offset
    // to the applied index is then between 2 and 16 samples.
    assign lead          = head_index - sample_index;
    assign lead_negative = lead[31];
    assign lead_low      = !lead_negative && (lead[30:2] == '0) && (lead[1:0] <= 2'd1);
    assign lead_due      = lead_negative || (lead[30:3] == '0 && lead[2:0] <= 3'd4);
    assign base_offset   = (lead_negative || lead_low) ? 5'd2 : {2'b00, lead[2:0]};

    always_comb begin
        offset = base_offset;
        if (head_type == TYPE_PLAN_SELECT && plan_holdoff[head_branch] > offset)
            offset = plan_holdoff[head_branch];
    end

    assign head_late  = lead_negative || (offset != {2'b00, lead[2:0]});
    // busy bits spread to eight per branch, selected by {branch, class}
    logic [31:0] busy_bits;
    logic [3:0]  global_bits;

    assign global_bits = {1'b0, global_busy};

    assign head_class  = class_of(head_type);
    assign head_global = head_class[3];
    assign busy_bits   = {2'b00, cmd_busy[3], 2'b00, cmd_busy[2], 2'b00, cmd_busy[1], 2'b00, cmd_busy[0]};
    assign class_busy  = head_global ? global_bits[head_class[1:0]]
                                     : busy_bits[{head_branch, head_class[2:0]}];

    // The branch raises its busy bit a few cycles after the command reaches
    // it, so the last pops are remembered to cover that gap.
    logic [BUSY_GUARD-1:0]      guard_valid;
    logic [BUSY_GUARD-1:0][1:0] guard_branch;
    logic [BUSY_GUARD-1:0][3:0] guard_class;

    always_comb begin
        guarded = 1'b0;
        for (int g = 0; g < BUSY_GUARD; g++)
            if (guard_valid[g] && guard_class[g] == head_class &&
                (head_global || guard_branch[g] == head_branch))
                guarded = 1'b1;
    end

    assign pop = head_valid && lead_due && !class_busy && !guarded && !pending_full;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            guard_valid  <= '0;
            guard_branch <= '0;
            guard_class  <= '0;
        end else begin
            guard_valid  <= {guard_valid[BUSY_GUARD-2:0], pop};
            guard_branch <= {guard_branch[BUSY_GUARD-2:0], head_branch};
            guard_class  <= {guard_class[BUSY_GUARD-2:0], head_class};
        end

    // PLAN_SELECT spacing: samples left until the branch's next plan switch
    // is allowed, counted down at every sample boundary
    logic sample_end;
    assign sample_end = (sample_phase == 3'd7);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            plan_holdoff <= '0;
        else
            for (int b = 0; b < 4; b++)
                if (pop && head_type == TYPE_PLAN_SELECT && head_branch == 2'(b))
                    plan_holdoff[b] <= offset + 5'd8 - 5'(sample_end);
                else if (sample_end && plan_holdoff[b] != '0)
                    plan_holdoff[b] <= plan_holdoff[b] - 1'b1;

    // ------------------------------------------------------------------------
    // Command out
    // ------------------------------------------------------------------------

    logic [31:0] applied_index;
    assign applied_index = sample_index + 32'(offset);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cmd_valid  <= '0;
            cmd_global <= 1'b0;
            cmd_type   <= '0;
            cmd_index  <= '0;
            cmd_plan   <= '0;
            cmd_data0  <= '0;
            cmd_data1  <= '0;
        end else begin
            cmd_valid  <= (pop && !head_global) ? (4'b0001 << head_branch) : 4'b0000;
            cmd_global <= pop && head_global;
            if (pop) begin
                cmd_type  <= head_type;
                cmd_index <= applied_index;
                cmd_plan  <= head_plan;
                cmd_data0 <= head_data0;
                cmd_data1 <= head_data1;
            end
        end

    // ------------------------------------------------------------------------
    // Pending list and log
    // ------------------------------------------------------------------------

    // Entries wait in pop order until the datapath has reached their applied
    // index. An entry behind a later index is logged late in time but with
    // its own index, so the log keeps queue order.
    logic                   pending_valid, pending_done;
    logic [ENTRY_WIDTH-1:0] pending_word;
    logic [31:0]            pending_index, pending_age;
    logic [$clog2(PENDING_DEPTH+1)-1:0] pending_count;
    logic                   log_push, log_full, log_head_valid;
    logic [ENTRY_WIDTH-1:0] log_word;

    pim_ctl_fifo #(.DEPTH(PENDING_DEPTH), .WIDTH(ENTRY_WIDTH)) u_pending (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (pop),
        .push_data  ({head_late, head_seq, applied_index}),
        .pop        (pending_done),
        .head_valid (pending_valid),
        .head_data  (pending_word),
        .count      (pending_count),
        .full       (pending_full)
    );

    assign pending_index = pending_word[31:0];
    assign pending_age   = datapath_index - pending_index;
    assign pending_done  = pending_valid && !pending_age[31];

    assign log_push = pending_done && !log_full;

    pim_ctl_fifo #(.DEPTH(LOG_DEPTH), .WIDTH(ENTRY_WIDTH)) u_log (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (log_push),
        .push_data  (pending_word),
        .pop        (log_pop),
        .head_valid (log_head_valid),
        .head_data  (log_word),
        .count      (log_count),
        .full       (log_full)
    );

    assign log_valid = log_head_valid;
    assign {log_late, log_seq, log_index} = log_word;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            late_sticky     <= 1'b0;
            overflow_sticky <= 1'b0;
        end else begin
            if (pending_done && pending_word[ENTRY_WIDTH-1])
                late_sticky <= 1'b1;
            else if (clear_late)
                late_sticky <= 1'b0;
            if (pending_done && log_full)
                overflow_sticky <= 1'b1;
            else if (clear_overflow)
                overflow_sticky <= 1'b0;
        end

endmodule
