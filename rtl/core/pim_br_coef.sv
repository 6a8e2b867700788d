// ----------------------------------------------------------------------------
// pim_br_coef.sv : coefficient bank, shadow set, plan table, host access
// ----------------------------------------------------------------------------

module pim_br_coef
    import pim_br_pkg::*;
#(
    parameter int DW = 10
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic [2:0]    phase,

    // active-set update: the next one during phase 7, then latched for the window
    input  update_t       update_next,
    output logic [1:0]    update_kind,
    output logic          update_load,
    output logic [35:0]   shadow_rd [3],
    output logic [35:0]   bank_rd   [3],
    output logic [47:0]   delta_rd  [3],
    input  logic [35:0]   a_tap     [3],

    // LMS deltas
    input  logic          delta_we,
    input  logic [4:0]    delta_addr,
    input  logic [47:0]   delta_data,

    // plan table read for a PLAN_SELECT
    input  logic          pt_cmd_re,
    input  logic [7:0]    pt_cmd_addr,
    output logic [23:0]   pt_rdata,

    // host access is held while a plan select or commit is in flight
    input  logic          hold,
    input  logic [DW-1:0] reg_delay,
    input  logic [17:0]   reg_phase3,
    input  logic [17:0]   reg_phase5,
    input  logic [5:0]    reg_plan,

    input  logic          bus_req,
    input  logic          bus_we,
    input  logic [15:0]   bus_addr,
    // reserved bits of the plan-table word are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]   bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic          bus_ack,
    output logic [31:0]   bus_rdata,
    output logic          bus_err
);

    // ------------------------------------------------------------------------
    // Update sweep: tap k is read in the cycle before its window cycle
    // ------------------------------------------------------------------------

    update_t update;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            update <= '0;
        else if (phase == 3'd7)
            update <= update_next;

    assign update_kind = update.kind;
    assign update_load = update.load;

    logic [1:0] read_kind;
    logic       read_load;
    logic [5:0] read_plan;
    logic [2:0] read_tap;

    assign read_kind = (phase == 3'd7) ? update_next.kind     : update.kind;
    assign read_load = (phase == 3'd7) ? update_next.load     : update.load;
    assign read_plan = (phase == 3'd7) ? update_next.plan_new : update.plan_new;
    assign read_tap  = phase + 3'd1;

    // ------------------------------------------------------------------------
    // Shadow clear after reset
    // ------------------------------------------------------------------------

    logic       clearing;
    logic [2:0] clear_tap;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            clearing  <= 1'b1;
            clear_tap <= '0;
        end else if (clearing) begin
            clear_tap <= clear_tap + 1'b1;
            if (clear_tap == 3'd7)
                clearing <= 1'b0;
        end

    // the bank and shadow ports belong to the sweep until its window ends
    logic busy;

    assign busy = hold || clearing || update.kind == UPD_SELECT || update.kind == UPD_COMMIT;

    // ------------------------------------------------------------------------
    // Host request decode
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        AREA_REG, AREA_SHADOW, AREA_TABLE, AREA_BANK, AREA_BAD
    } area_t;

    typedef enum logic [1:0] {
        HOST_IDLE, HOST_WAIT, HOST_READ, HOST_REPLY
    } host_state_t;

    host_state_t state;
    area_t       area;
    logic        req_we;
    logic [11:0] req_addr;
    logic [23:0] req_wdata;

    area_t       decode_area;
    logic [10:0] bank_index;
    logic [7:0]  bank_group;
    // q x 171 >> 9 is floor(q / 3) for q < 256
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] bank_scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0]  bank_plan;
    logic [1:0]  bank_term;
    logic [4:0]  shadow_index;

    // bank word 24 p + 8 t + k, q = 3 p + t < 192
    assign bank_index   = req_addr[11:1];
    assign bank_group   = bank_index[10:3];
    assign bank_scaled  = (16'(bank_group) << 7) + (16'(bank_group) << 5) + (16'(bank_group) << 3)
                        + (16'(bank_group) << 1) + 16'(bank_group);
    assign bank_plan    = bank_scaled[14:9];
    assign bank_term    = 2'(bank_group - {1'b0, bank_plan, 1'b0} - {2'b0, bank_plan});
    assign shadow_index = 5'((req_addr[5:0] - 6'h10) >> 1);

    always_comb begin
        decode_area = AREA_BAD;
        if (bus_addr[15:2] == '0)
            decode_area = AREA_REG;
        else if (bus_addr >= 16'h0010 && bus_addr <= 16'h003F)
            decode_area = AREA_SHADOW;
        else if (bus_addr[15:8] == 8'h10)
            decode_area = AREA_TABLE;
        else if (bus_addr[15:12] == 4'h4 && bus_addr[11:1] < 11'd1536)
            decode_area = AREA_BANK;
    end

    logic [1:0]  mem_term;
    logic [2:0]  mem_tap;
    logic [8:0]  mem_bank_addr;
    logic [7:0]  mem_table_addr;

    assign mem_term       = (area == AREA_BANK) ? bank_term : shadow_index[4:3];
    assign mem_tap        = (area == AREA_BANK) ? bank_index[2:0] : shadow_index[2:0];
    assign mem_bank_addr  = {bank_plan, bank_index[2:0]};
    assign mem_table_addr = req_addr[7:0];

    // ------------------------------------------------------------------------
    // Host state machine, read-modify-write on the 36-bit words
    // ------------------------------------------------------------------------

    logic        host_re, host_we;
    logic        refused;
    logic [35:0] merged;
    logic [35:0] word_rd;
    logic [17:0] half_rd;

    assign refused = (area == AREA_BANK) && req_we && (bank_plan == reg_plan);
    assign host_re = (state == HOST_WAIT) && !busy && !refused
                  && !(area == AREA_TABLE && req_we);
    assign host_we = (state == HOST_READ && req_we)
                  || (state == HOST_WAIT && !busy && area == AREA_TABLE && req_we);

    assign word_rd = (area == AREA_BANK) ? bank_rd[mem_term] : shadow_rd[mem_term];
    assign merged  = req_addr[0] ? {word_rd[35:18], req_wdata[17:0]} : {req_wdata[17:0], word_rd[17:0]};
    assign half_rd = req_addr[0] ? word_rd[17:0] : word_rd[35:18];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state     <= HOST_IDLE;
            area      <= AREA_BAD;
            req_we    <= 1'b0;
            req_addr  <= '0;
            req_wdata <= '0;
            bus_ack   <= 1'b0;
            bus_rdata <= '0;
            bus_err   <= 1'b0;
        end else begin
            bus_ack <= 1'b0;
            case (state)
                HOST_IDLE:
                    if (bus_req) begin
                        area      <= decode_area;
                        req_we    <= bus_we;
                        req_addr  <= bus_addr[11:0];
                        // word 3 of a plan holds R alone
                        if (bus_addr[15:8] == 8'h10 && bus_addr[1:0] == 2'd3)
                            req_wdata <= {7'b0, bus_wdata[16:0]};
                        else
                            req_wdata <= {bus_wdata[31:30], bus_wdata[27:24], bus_wdata[17:0]};
                        if (decode_area == AREA_REG || decode_area == AREA_BAD)
                            state <= HOST_REPLY;
                        else
                            state <= HOST_WAIT;
                    end
                HOST_WAIT:
                    if (!busy) begin
                        if (refused || (area == AREA_TABLE && req_we)) begin
                            bus_rdata <= '0;
                            bus_err   <= refused;
                            bus_ack   <= 1'b1;
                            state     <= HOST_IDLE;
                        end else begin
                            state <= HOST_READ;
                        end
                    end
                HOST_READ: begin
                    bus_err <= 1'b0;
                    bus_ack <= 1'b1;
                    state   <= HOST_IDLE;
                    if (req_we)
                        bus_rdata <= '0;
                    else if (area == AREA_TABLE && req_addr[1:0] == 2'd3)
                        bus_rdata <= {15'b0, pt_rdata[16:0]};
                    else if (area == AREA_TABLE)
                        bus_rdata <= {pt_rdata[23:22], 2'b0, pt_rdata[21:18], 6'b0, pt_rdata[17:0]};
                    else
                        bus_rdata <= 32'(signed'(half_rd));
                end
                default: begin
                    bus_ack   <= 1'b1;
                    bus_err   <= (area != AREA_REG) || req_we;
                    bus_rdata <= '0;
                    if (area == AREA_REG && !req_we)
                        case (req_addr[1:0])
                            2'd0:    bus_rdata <= 32'(reg_delay);
                            2'd1:    bus_rdata <= 32'(reg_phase3);
                            2'd2:    bus_rdata <= 32'(reg_phase5);
                            default: bus_rdata <= 32'(reg_plan);
                        endcase
                    state <= HOST_IDLE;
                end
            endcase
        end

    // ------------------------------------------------------------------------
    // Shadow set H, bank B and LMS deltas, one SRAM per term
    // ------------------------------------------------------------------------

    for (genvar t = 0; t < 3; t++) begin : g_term
        logic       host_here;
        logic       shadow_we, shadow_re, bank_we, bank_re;
        logic [2:0] shadow_waddr, shadow_raddr;
        logic [8:0] bank_waddr, bank_raddr;
        logic [35:0] shadow_wdata, bank_wdata;

        assign host_here = (mem_term == 2'(t));

        always_comb begin
            shadow_we    = 1'b0;
            shadow_waddr = mem_tap;
            shadow_wdata = merged;
            shadow_re    = 1'b0;
            shadow_raddr = mem_tap;
            if (clearing) begin
                shadow_we    = 1'b1;
                shadow_waddr = clear_tap;
                shadow_wdata = '0;
            end else if (area == AREA_SHADOW && host_here && host_we) begin
                shadow_we = 1'b1;
            end
            if (read_kind == UPD_COMMIT) begin
                shadow_re    = 1'b1;
                shadow_raddr = read_tap;
            end else if (area == AREA_SHADOW && host_here && host_re) begin
                shadow_re = 1'b1;
            end
        end

        always_comb begin
            bank_we    = 1'b0;
            bank_waddr = mem_bank_addr;
            bank_wdata = merged;
            bank_re    = 1'b0;
            bank_raddr = mem_bank_addr;
            if (update.kind == UPD_SELECT) begin
                bank_we    = 1'b1;
                bank_waddr = {update.plan_old, phase};
                bank_wdata = a_tap[t];
            end else if (area == AREA_BANK && host_here && host_we) begin
                bank_we = 1'b1;
            end
            if (read_kind == UPD_SELECT && read_load) begin
                bank_re    = 1'b1;
                bank_raddr = {read_plan, read_tap};
            end else if (area == AREA_BANK && host_here && host_re) begin
                bank_re = 1'b1;
            end
        end

        cell_sram_1r1w #(.DEPTH(8), .WIDTH(36)) u_shadow (
            .clk   (clk),
            .we    (shadow_we),
            .waddr (shadow_waddr),
            .wdata (shadow_wdata),
            .re    (shadow_re),
            .raddr (shadow_raddr),
            .rdata (shadow_rd[t])
        );

        cell_sram_1r1w #(.DEPTH(512), .WIDTH(36)) u_bank (
            .clk   (clk),
            .we    (bank_we),
            .waddr (bank_waddr),
            .wdata (bank_wdata),
            .re    (bank_re),
            .raddr (bank_raddr),
            .rdata (bank_rd[t])
        );

        cell_sram_1r1w #(.DEPTH(8), .WIDTH(48)) u_delta (
            .clk   (clk),
            .we    (delta_we && delta_addr[4:3] == 2'(t)),
            .waddr (delta_addr[2:0]),
            .wdata (delta_data),
            .re    (read_kind == UPD_LMS),
            .raddr (read_tap),
            .rdata (delta_rd[t])
        );
    end

    // ------------------------------------------------------------------------
    // Plan table, word 4 p + t of {en, side, gain, W}, word 4 p + 3 of R
    // ------------------------------------------------------------------------

    logic table_re;

    assign table_re = pt_cmd_re || (area == AREA_TABLE && host_re);

    cell_sram_1r1w #(.DEPTH(256), .WIDTH(24)) u_table (
        .clk   (clk),
        .we    (area == AREA_TABLE && host_we),
        .waddr (mem_table_addr),
        .wdata (req_wdata),
        .re    (table_re),
        .raddr (pt_cmd_re ? pt_cmd_addr : mem_table_addr),
        .rdata (pt_rdata)
    );

endmodule
