// ----------------------------------------------------------------------------
// tb_est_ctrl.sv : estimator requests that meet at one branch
// ----------------------------------------------------------------------------

module tb_est_ctrl #(
    parameter int DEPTH  = 1127,
    parameter int WINDOW = 282,
    parameter int DW     = $clog2(DEPTH)
);

    // +bad=<check> plants a wrong expectation so that check must fail
    string bad;
    int    errors = 0, checks = 0;

    function automatic bit planted(input string name);
        return bad == name;
    endfunction

    task automatic fail(input string text);
        $display("ERROR @%0d: %s", index, text);
        errors++;
    endtask

    task automatic expect_eq(input string what, input logic [31:0] got, input logic [31:0] want);
        checks++;
        if (got !== want)
            fail($sformatf("%s: got %08x, expected %08x", what, got, want));
    endtask

    // ------------------------------------------------------------------------
    // Clock, sample tick, DUT
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #10 clk = ~clk;

    // tick and index as pim_core gives them: one cycle in eight
    logic [2:0]  phase = '0;
    logic        tick = 1'b0;
    logic [31:0] index = '0;

    always_ff @(posedge clk) begin
        phase <= phase + 1'b1;
        tick  <= rst_n && phase == 3'd1;
        if (!rst_n)
            index <= '0;
        else if (phase == 3'd1)
            index <= index + 1'b1;
    end

    // branch events of the sample, one cycle after its tick
    logic [3:0]            est_command = '0, est_relock = '0, est_disturb = '0;
    logic [3:0][DW-1:0]    est_nominal = '0;
    logic [3:0][DW-1:0]    st_delay;
    logic [3:0][17:0]      st_phase3 = '0, st_phase5 = '0;
    logic [3:0][2:0]       st_enable = '0;
    logic [3:0][2:0][17:0] st_word = '0;

    // silent streams: the FIR input of sample n - 4 one cycle after the tick
    logic [3:0]            fir_in_strobe;
    logic [3:0][31:0]      fir_in_index;
    logic [3:0][2:0][35:0] fir_in_u = '0;
    logic [3:0][31:0]      rx_sample = '0;

    always_ff @(posedge clk) begin
        fir_in_strobe <= {4{tick}};
        fir_in_index  <= {4{index - 32'd4}};
    end

    logic [3:0]  est_force, result_valid;
    logic [31:0] result_index;
    logic [DW-1:0] result_delay;
    logic [17:0] result_offset3, result_offset5;
    logic [15:0] reg_addr = '0;
    logic        reg_hit, reg_write_ok;
    logic [31:0] reg_rdata;

    initial
        for (int b = 0; b < 4; b++)
            st_delay[b] = DW'(100);

    pim_est_ctrl #(.DEPTH(DEPTH), .WINDOW(WINDOW)) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .tick           (tick),
        .index          (index),
        .est_command    (est_command),
        .est_nominal    (est_nominal),
        .est_disturb    (est_disturb),
        .est_relock     (est_relock),
        .st_delay       (st_delay),
        .st_phase3      (st_phase3),
        .st_phase5      (st_phase5),
        .st_enable      (st_enable),
        .st_word        (st_word),
        .fir_in_strobe  (fir_in_strobe),
        .fir_in_index   (fir_in_index),
        .fir_in_u       (fir_in_u),
        .rx_sample      (rx_sample),
        .est_force      (est_force),
        .result_valid   (result_valid),
        .result_index   (result_index),
        .result_delay   (result_delay),
        .result_offset3 (result_offset3),
        .result_offset5 (result_offset5),
        .reg_addr       (reg_addr),
        .reg_wdata      (32'h0),
        .reg_write      (1'b0),
        .reg_hit        (reg_hit),
        .reg_write_ok   (reg_write_ok),
        .reg_rdata      (reg_rdata)
    );

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task automatic wait_index(input logic [31:0] n);
        while (index < n)
            @(negedge clk);
    endtask

    // requests of sample n: host and relock as the branch raises them
    task automatic raise(input logic [31:0] n, input logic [3:0] host, input logic [3:0] relock);
        wait_index(n);
        while (!tick)
            @(negedge clk);
        @(negedge clk);
        est_command = host;
        est_relock  = relock;
        @(negedge clk);
        est_command = '0;
        est_relock  = '0;
    endtask

    task automatic read(input logic [15:0] addr, output logic [31:0] value);
        @(negedge clk);
        reg_addr = addr;
        #1;
        value = reg_rdata;
    endtask

    function automatic logic [15:0] est_branch(input int b);
        return 16'h0104 + 16'(b * 'h40);
    endfunction

    // EST_BRANCH: ended [31:16], dropped [15:10], source [9:8], outcome [6:4],
    // force [3], retry [2], running [1], pending [0]
    function automatic logic [31:0] status(input int ended, input int source, input int outcome,
                                           input bit retry);
        return {16'(ended), 6'd0, 2'(source), 1'b0, 3'(outcome), 1'b0, retry, 2'b00};
    endfunction

    localparam int HOST = 0, RELOCK = 1, RETRY = 2;
    localparam int APPLIED = 1, NO_LOCK = 2, REFUSED = 3;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [31:0] value, grants;

    initial begin
        void'($value$plusargs("bad=%s", bad));
        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        // host and relock requests of branch 0 at one index: one request,
        // raised by the host, with nothing dropped; no term enabled, so it
        // is refused at its grant and shows its source at once
        raise(100, 4'b0001, 4'b0001);
        wait_index(102);
        read(est_branch(0), value);
        expect_eq("branch 0 after host and relock at one index", value,
                  status(1, planted("host") ? RELOCK : HOST, REFUSED, 0));

        // branch 1 with a term: its estimate finds nothing in the silent
        // streams and ends without lock at 200 + 16,384
        st_enable[1] = 3'b001;
        raise(200, 4'b0010, 4'b0000);
        // branch 2 asks now, waits for branch 1 and is granted at its end
        st_enable[2] = 3'b001;
        raise(300, 4'b0100, 4'b0000);
        wait_index(200 + 16384 + 2);
        read(est_branch(1), value);
        expect_eq("branch 1 without lock, retry waiting", value, status(1, HOST, NO_LOCK, 1));

        // a relock at branch 1's retry index, while branch 2's estimate
        // runs: one request, pending, and the retry no longer waits
        st_enable[1] = 3'b000;
        raise(200 + 16384 + 4096, 4'b0000, 4'b0010);
        wait_index(200 + 16384 + 4096 + 2);
        read(est_branch(1), value);
        expect_eq("branch 1 after relock and retry at one index", value & 32'hFFFF_FC07,
                  32'h0001_0001);

        // branch 2 ends without lock; branch 1 is granted there and refused,
        // showing the relock as the source of its one request
        wait_index(200 + 2 * 16384 + 2);
        read(est_branch(1), value);
        expect_eq("branch 1 refused at its grant", value,
                  status(2, planted("source") ? RETRY : RELOCK, REFUSED, 0));
        read(est_branch(2), value);
        expect_eq("branch 2 without lock, retry waiting", value, status(1, HOST, NO_LOCK, 1));

        // a host request while branch 2's retry waits is accepted and clears it
        st_enable[2] = 3'b000;
        raise(200 + 2 * 16384 + 100, 4'b0100, 4'b0000);
        wait_index(200 + 2 * 16384 + 102);
        read(est_branch(2), value);
        expect_eq("branch 2 after a host request during its retry wait", value, status(2, HOST, REFUSED, 0));
        read(16'h0025, grants);
        wait_index(200 + 2 * 16384 + 4096 + 10);
        read(16'h0025, value);
        expect_eq("grants after the cleared retry index", 32'(value[31:16]),
                  32'(grants[31:16]) + (planted("retry") ? 32'd1 : 32'd0));

        // a core reset with one estimate running and one request pending
        // drops both without a result and clears every estimator register
        st_enable[3] = 3'b001;
        st_enable[0] = 3'b001;
        raise(index + 10, 4'b1001, 4'b0000);
        wait_index(index + 2);
        read(16'h0025, value);
        expect_eq("EST_STATUS with one running, one pending", value & 32'h0000_00F7, 32'h0000_0017);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        wait_index(10);
        read(16'h0025, value);
        expect_eq("EST_STATUS after the core reset", value, planted("reset") ? 32'h0001_0000 : 32'h0);
        for (int b = 0; b < 4; b++) begin
            read(est_branch(b), value);
            expect_eq($sformatf("EST_BRANCH %0d after the core reset", b), value, 32'h0);
        end
        checks++;
        while (index < 16384 + 20) begin
            @(negedge clk);
            if (result_valid != '0 || est_force != '0) begin
                fail("estimator output after the core reset");
                break;
            end
        end

        $display("tb_est_ctrl: %0d checks, %0d errors", checks, errors);
        if (errors != 0)
            $fatal(1, "tb_est_ctrl: %0d errors", errors);
        $finish;
    end

endmodule
