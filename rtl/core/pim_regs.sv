// ----------------------------------------------------------------------------
// pim_regs.sv : core register file and branch bus routing
// ----------------------------------------------------------------------------

module pim_regs #(
    parameter int BUS_TIMEOUT = 255
) (
    input  logic             clk,
    input  logic             rst_n,

    // register bus
    input  logic             reg_req,
    input  logic             reg_we,
    input  logic [15:0]      reg_addr,
    input  logic [31:0]      reg_wdata,
    output logic             reg_ack,
    output logic [31:0]      reg_rdata,
    output logic             reg_err,

    // status sources
    input  logic [31:0]      sample_index,
    input  logic [3:0][7:0]  link_status_bits,
    input  logic [3:0][31:0] link_err_counts,
    input  logic [2:0][7:0]  link_epoch,
    input  logic [3:0]       st_bypass,
    input  logic [3:0]       st_present,
    input  logic [3:0]       st_force,
    input  logic [3:0]       st_lms_en,

    // LMS parameters in effect, set by staged commands only
    input  logic             lms_enable,
    input  logic [15:0]      lms_mu,
    input  logic [19:0]      lms_c,
    input  logic [15:0]      lms_applied,
    input  logic [15:0]      lms_discarded,

    // estimator registers
    input  logic             est_hit,
    input  logic             est_write_ok,
    input  logic [31:0]      est_rdata,
    output logic             est_write,

    // stager
    output logic             cmd_push,
    output logic [31:0]      cmd_index,
    output logic [31:0]      cmd_data0,
    output logic [31:0]      cmd_data1,
    output logic [3:0]       cmd_type,
    output logic [1:0]       cmd_branch,
    output logic [5:0]       cmd_plan,
    output logic [7:0]       cmd_seq,
    input  logic             queue_full,
    input  logic [4:0]       queue_count,
    input  logic [5:0]       log_count,
    input  logic             late_sticky,
    input  logic             overflow_sticky,
    output logic             clear_late,
    output logic             clear_overflow,
    output logic             log_pop,
    input  logic             log_valid,
    input  logic             log_late,
    input  logic [7:0]       log_seq,
    input  logic [31:0]      log_index,

    // branch-local buses
    output logic [3:0]       bus_req,
    output logic             bus_we,
    output logic [15:0]      bus_addr,
    output logic [31:0]      bus_wdata,
    input  logic [3:0]       bus_ack,
    input  logic [3:0][31:0] bus_rdata,
    input  logic [3:0]       bus_err
);

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------

    localparam logic [15:0] A_SAMPLE_INDEX  = 16'h0010;
    localparam logic [15:0] A_LINK_STATUS   = 16'h0011;
    localparam logic [15:0] A_LINK_ERR_TXA  = 16'h0012;
    localparam logic [15:0] A_LINK_ERR_TXB  = 16'h0013;
    localparam logic [15:0] A_LINK_ERR_RX   = 16'h0014;
    localparam logic [15:0] A_LINK_ERR_OUT  = 16'h0015;
    localparam logic [15:0] A_LINK_EPOCH    = 16'h0016;
    localparam logic [15:0] A_BRANCH_STATUS = 16'h0018;
    localparam logic [15:0] A_LMS_CTRL      = 16'h0020;
    localparam logic [15:0] A_LMS_MU        = 16'h0021;
    localparam logic [15:0] A_LMS_C         = 16'h0022;
    localparam logic [15:0] A_LMS_STATUS    = 16'h0023;
    localparam logic [15:0] A_CMD_INDEX     = 16'h0030;
    localparam logic [15:0] A_CMD_DATA0     = 16'h0031;
    localparam logic [15:0] A_CMD_DATA1     = 16'h0032;
    localparam logic [15:0] A_CMD_ISSUE     = 16'h0033;
    localparam logic [15:0] A_CMD_STATUS    = 16'h0034;
    localparam logic [15:0] A_CMD_LOG       = 16'h0035;
    localparam logic [15:0] A_CMD_LOG_INDEX = 16'h0036;

    // branch windows: registers 0x0100, plan table 0x1000, bank 0x4000
    logic        to_branch;
    logic [1:0]  target;
    logic [15:0] local_addr;

    always_comb begin
        to_branch  = 1'b0;
        target     = 2'd0;
        local_addr = '0;
        if (reg_addr[15:8] == 8'h01 && !est_hit) begin
            to_branch  = 1'b1;
            target     = reg_addr[7:6];
            local_addr = {10'h000, reg_addr[5:0]};
        end else if (reg_addr[15:10] == 6'b000100) begin
            to_branch  = 1'b1;
            target     = reg_addr[9:8];
            local_addr = {8'h10, reg_addr[7:0]};
        end else if (reg_addr[15:14] == 2'b01) begin
            to_branch  = 1'b1;
            target     = reg_addr[13:12];
            local_addr = {4'h4, reg_addr[11:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Core registers
    // ------------------------------------------------------------------------

    logic [31:0] cmd_index_q, cmd_data0_q, cmd_data1_q, log_index_q;
    logic [31:0] read_value;
    logic        read_ok, write_ok;
    logic [3:0]  issue_type;

    assign issue_type = reg_wdata[3:0];

    always_comb begin
        read_value = '0;
        read_ok    = 1'b1;
        case (reg_addr)
            A_SAMPLE_INDEX:  read_value = sample_index;
            A_LINK_STATUS:   read_value = link_status_bits;
            A_LINK_ERR_TXA:  read_value = link_err_counts[0];
            A_LINK_ERR_TXB:  read_value = link_err_counts[1];
            A_LINK_ERR_RX:   read_value = link_err_counts[2];
            A_LINK_ERR_OUT:  read_value = link_err_counts[3];
            A_LINK_EPOCH:    read_value = {8'h00, link_epoch};
            A_BRANCH_STATUS: read_value = {16'h0000, st_lms_en, st_force, st_present, st_bypass};
            A_LMS_CTRL:      read_value = {31'h0, lms_enable};
            A_LMS_MU:        read_value = {16'h0000, lms_mu};
            A_LMS_C:         read_value = {12'h000, lms_c};
            A_LMS_STATUS:    read_value = {lms_discarded, lms_applied};
            A_CMD_INDEX:     read_value = cmd_index_q;
            A_CMD_DATA0:     read_value = cmd_data0_q;
            A_CMD_DATA1:     read_value = cmd_data1_q;
            A_CMD_STATUS:    read_value = {14'h0000, overflow_sticky, late_sticky,
                                           2'b00, log_count, 3'b000, queue_count};
            A_CMD_LOG:       read_value = {log_valid, log_valid & log_late, 6'h00,
                                           log_valid ? log_seq : 8'h00, 16'h0000};
            A_CMD_LOG_INDEX: read_value = log_index_q;
            default: begin
                read_value = est_rdata;
                read_ok    = est_hit;
            end
        endcase
    end

    // CMD_ISSUE refuses a full queue and a type code outside 1 to 10
    always_comb begin
        case (reg_addr)
            A_CMD_INDEX, A_CMD_DATA0, A_CMD_DATA1,
            A_CMD_STATUS: write_ok = 1'b1;
            A_CMD_ISSUE:  write_ok = !queue_full && issue_type != 4'd0 && issue_type <= 4'd10;
            default:      write_ok = est_hit && est_write_ok;
        endcase
    end

    logic local_req;
    assign local_req = reg_req && !to_branch;

    assign cmd_push       = local_req && reg_we && reg_addr == A_CMD_ISSUE && write_ok;
    assign cmd_index      = cmd_index_q;
    assign cmd_data0      = cmd_data0_q;
    assign cmd_data1      = cmd_data1_q;
    assign cmd_type       = issue_type;
    assign cmd_branch     = reg_wdata[5:4];
    assign cmd_plan       = reg_wdata[11:6];
    assign cmd_seq        = reg_wdata[31:24];
    assign clear_late     = local_req && reg_we && reg_addr == A_CMD_STATUS && reg_wdata[16];
    assign clear_overflow = local_req && reg_we && reg_addr == A_CMD_STATUS && reg_wdata[17];
    assign log_pop        = local_req && !reg_we && reg_addr == A_CMD_LOG && log_valid;
    assign est_write      = local_req && reg_we && est_hit && est_write_ok;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cmd_index_q <= '0;
            cmd_data0_q <= '0;
            cmd_data1_q <= '0;
            log_index_q <= '0;
        end else if (local_req) begin
            if (reg_we)
                case (reg_addr)
                    A_CMD_INDEX: cmd_index_q <= reg_wdata;
                    A_CMD_DATA0: cmd_data0_q <= reg_wdata;
                    A_CMD_DATA1: cmd_data1_q <= reg_wdata;
                    default: ;
                endcase
            else if (log_pop)
                log_index_q <= log_index;
        end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    // A branch that does not answer within BUS_TIMEOUT cycles gets an error
    // response, so the host bridge is never left waiting on a broken branch.
    logic       waiting;
    logic [1:0] waiting_on;
    logic [7:0] wait_count;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            reg_ack    <= 1'b0;
            reg_rdata  <= '0;
            reg_err    <= 1'b0;
            bus_req    <= '0;
            bus_we     <= 1'b0;
            bus_addr   <= '0;
            bus_wdata  <= '0;
            waiting    <= 1'b0;
            waiting_on <= '0;
            wait_count <= '0;
        end else begin
            reg_ack <= 1'b0;
            bus_req <= '0;

            if (local_req) begin
                reg_ack   <= 1'b1;
                reg_err   <= reg_we ? !write_ok : !read_ok;
                reg_rdata <= (reg_we || !read_ok) ? 32'h0 : read_value;
            end

            if (reg_req && to_branch) begin
                bus_req[target] <= 1'b1;
                bus_we          <= reg_we;
                bus_addr        <= local_addr;
                bus_wdata       <= reg_wdata;
                waiting         <= 1'b1;
                waiting_on      <= target;
                wait_count      <= '0;
            end else if (waiting) begin
                wait_count <= wait_count + 1'b1;
                if (bus_ack[waiting_on]) begin
                    waiting   <= 1'b0;
                    reg_ack   <= 1'b1;
                    reg_err   <= bus_err[waiting_on];
                    reg_rdata <= bus_err[waiting_on] ? 32'h0 : bus_rdata[waiting_on];
                end else if (wait_count == 8'(BUS_TIMEOUT)) begin
                    waiting   <= 1'b0;
                    reg_ack   <= 1'b1;
                    reg_err   <= 1'b1;
                    reg_rdata <= '0;
                end
            end
        end

endmodule
