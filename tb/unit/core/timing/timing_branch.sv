// ----------------------------------------------------------------------------
// timing_branch.sv : pim_branch register shell for core timing runs
// ----------------------------------------------------------------------------

// Every input ends in a register and every output starts at one, so the
// timing run sees pim_core's own paths up to the branch boundary.

module pim_branch #(
    parameter int DEPTH        = 1024,
    parameter int LOOP_LATENCY = 48,
    parameter int DW           = $clog2(DEPTH)
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             tick,
    input  logic [2:0]       phase,
    input  logic [31:0]      index,
    input  logic [31:0]      tx1,
    input  logic [31:0]      tx2,
    input  logic [31:0]      rx,
    input  logic             tx_present,
    input  logic             rx_present,
    output logic             res_valid,
    output logic [31:0]      res_index,
    output logic [31:0]      res_word,
    input  logic             cmd_valid,
    input  logic [2:0]       cmd_type,
    input  logic [31:0]      cmd_index,
    input  logic [5:0]       cmd_plan,
    input  logic [31:0]      cmd_data0,
    input  logic [31:0]      cmd_data1,
    output logic [5:0]       cmd_busy,
    output logic             cmd_applied,
    output logic [31:0]      cmd_applied_index,
    output logic             fir_in_strobe,
    output logic [31:0]      fir_in_index,
    output logic [2:0][35:0] fir_in_u,
    output logic             err_strobe,
    output logic [31:0]      err_index,
    output logic [31:0]      err_r,
    output logic             lms_block_ok,
    input  logic             delta_we,
    input  logic [4:0]       delta_addr,
    input  logic [47:0]      delta_data,
    input  logic             delta_commit,
    input  logic [31:0]      delta_apply_index,
    output logic             delta_applied,
    output logic             delta_dropped,
    output logic             est_command,
    output logic [DW-1:0]    est_nominal,
    output logic             est_disturb,
    output logic             est_relock,
    input  logic             est_force,
    input  logic             est_result_valid,
    input  logic [31:0]      est_result_index,
    input  logic [DW-1:0]    est_result_delay,
    input  logic [17:0]      est_result_offset3,
    input  logic [17:0]      est_result_offset5,
    input  logic             bus_req,
    input  logic             bus_we,
    input  logic [15:0]      bus_addr,
    input  logic [31:0]      bus_wdata,
    output logic             bus_ack,
    output logic [31:0]      bus_rdata,
    output logic             bus_err,
    output logic [DW-1:0]    st_delay,
    output logic [17:0]      st_phase3,
    output logic [17:0]      st_phase5,
    output logic [5:0]       st_plan,
    output logic [2:0]       st_enable,
    output logic [2:0][17:0] st_word,
    output logic             st_bypass,
    output logic             st_present,
    output logic             st_force,
    output logic             st_lms_en
);

    always_ff @(posedge clk) begin
        res_valid         <= tick ^ tx_present;
        res_index         <= index ^ {29'h0, phase};
        res_word          <= tx1 ^ tx2 ^ rx;
        cmd_busy          <= cmd_data0[5:0] ^ {cmd_plan[2:0], cmd_type};
        cmd_applied       <= cmd_valid;
        cmd_applied_index <= cmd_index ^ cmd_data1;
        fir_in_strobe     <= tick ^ rx_present;
        fir_in_index      <= index;
        fir_in_u          <= {tx1, tx2, rx, tx1[11:0] ^ rx[11:0]};
        err_strobe        <= tick;
        err_index         <= ~index;
        err_r             <= rx ^ tx1;
        lms_block_ok      <= delta_we ^ delta_commit;
        delta_applied     <= ^delta_data;
        delta_dropped     <= ^{delta_addr, delta_apply_index};
        bus_ack           <= bus_req;
        bus_rdata         <= bus_wdata ^ {bus_addr, bus_addr};
        bus_err           <= bus_we;
        st_delay          <= tx2[DW-1:0];
        st_phase3         <= rx[17:0];
        st_phase5         <= tx1[17:0];
        st_plan           <= cmd_plan;
        st_bypass         <= tx_present;
        st_present        <= rx_present;
        st_force          <= tx1[31];
        st_lms_en         <= rx[31];
        st_enable         <= cmd_data1[2:0] ^ {3{est_force}};
        st_word           <= {cmd_data0[17:0], cmd_data1[17:0], rx[17:0] ^ est_result_offset3};
        est_command       <= est_result_valid ^ cmd_valid;
        est_nominal       <= est_result_delay ^ tx1[DW-1:0];
        est_disturb       <= ^est_result_index;
        est_relock        <= ^est_result_offset5;
    end

endmodule
