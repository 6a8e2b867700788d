// ----------------------------------------------------------------------------
// tb_sdram_model.sv : SDRAM model checks against scripted command sequences
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

// A legal sequence must pass untouched, and each check of the model must
// fire on a sequence that breaks its rule.
module tb_sdram_model;

    longint period = 8138;
    logic   clk = 1'b0;

    always begin
        #(period / 2) clk = 1'b1;
        #(period - period / 2) clk = 1'b0;
    end

    logic        cke = 1'b0;
    logic [3:0]  command = 4'b1111;
    logic [1:0]  ba = '0;
    logic [12:0] a = '0;
    logic [3:0]  dqm = '0;
    logic [31:0] dq_in = '0;
    logic        dq_in_driven = 1'b0;
    logic [31:0] dq_out;
    logic        dq_out_driven;

    sdram_model model (
        .clk           (clk),
        .cke           (cke),
        .cs_n          (command[3]),
        .ras_n         (command[2]),
        .cas_n         (command[1]),
        .we_n          (command[0]),
        .ba            (ba),
        .a             (a),
        .dqm           (dqm),
        .dq_in         (dq_in),
        .dq_in_driven  (dq_in_driven),
        .dq_out        (dq_out),
        .dq_out_driven (dq_out_driven)
    );

    localparam logic [3:0] NOP = 4'b0111, ACT = 4'b0011, RD = 4'b0101, WR = 4'b0100;
    localparam logic [3:0] PRE = 4'b0010, REF = 4'b0001, MRS = 4'b0000;

    int errors = 0;

    // ------------------------------------------------------------------------
    // pin driving: everything changes half a period away from the edge
    // ------------------------------------------------------------------------

    task automatic issue(input logic [3:0] c, input logic [1:0] bank, input logic [12:0] address);
        @(negedge clk);
        command = c;
        ba      = bank;
        a       = address;
        @(negedge clk);
        command = NOP;
    endtask

    // two commands in consecutive cycles
    task automatic issue_pair(input logic [3:0] c1, input logic [1:0] bank1, input logic [3:0] c2,
                              input logic [1:0] bank2);
        @(negedge clk);
        command = c1;
        ba      = bank1;
        a       = '0;
        @(negedge clk);
        command = c2;
        ba      = bank2;
        @(negedge clk);
        command = NOP;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic write_word(input logic [1:0] bank, input logic [8:0] column, input logic [31:0] value);
        @(negedge clk);
        command      = WR;
        ba           = bank;
        a            = {4'b0000, column};
        dq_in        = value;
        dq_in_driven = 1'b1;
        @(negedge clk);
        command      = NOP;
        dq_in_driven = 1'b0;
    endtask

    // power-up wait, precharge all, two refreshes, mode register
    task automatic initialize();
        @(negedge clk);
        cke = 1'b1;
        idle(int'(100_000_000 / period) + 2);
        issue(PRE, 2'd0, 13'h400);
        idle(3);
        issue(REF, 2'd0, '0);
        idle(9);
        issue(REF, 2'd0, '0);
        idle(9);
        issue(MRS, 2'd0, 13'h030);
        idle(2);
    endtask

    task automatic restart();
        @(negedge clk);
        cke = 1'b0;
        idle(2);
        model.power_up();
        model.clear_checks();
    endtask

    task automatic expect_only(input string name, input int check);
        int others;
        others = model.errors - model.check_errors[check];
        if (model.check_errors[check] == 0) begin
            errors++;
            $display("FAIL %s: %s not caught", name, model.check_name(check));
        end else
            $display("%s: %s caught%s", name, model.check_name(check),
                     others != 0 ? $sformatf(", with %0d other reports", others) : "");
    endtask

    // ------------------------------------------------------------------------
    // cases
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] got;

        // the broken sequences below are counted, not stopped at
        model.planted = 1'b1;

        // legal traffic with refresh at its rate, data read back
        initialize();
        issue(ACT, 2'd1, 13'h0123);
        idle(2);
        write_word(2'd1, 9'd7, 32'hCAFE_0001);
        write_word(2'd1, 9'd8, 32'hCAFE_0002);
        idle(2);
        issue(PRE, 2'd1, 13'h000);
        idle(3);
        issue(ACT, 2'd1, 13'h0123);
        idle(2);
        issue(RD, 2'd1, 13'h007);
        @(posedge clk);
        @(posedge clk);
        #(5_400 + 100);
        got = dq_out;
        idle(6);
        issue(PRE, 2'd1, 13'h000);
        idle(3);
        for (int i = 0; i < 30; i++) begin
            issue(REF, 2'd0, '0);
            idle(int'(7_800_000 / period) - 2);
        end
        model.final_check();
        if (got != 32'hCAFE_0001 || model.errors != 0) begin
            errors++;
            $display("FAIL legal sequence: read %h, %0d reports", got, model.errors);
        end else
            $display("legal sequence: no reports, word read back");

        restart();
        @(negedge clk);
        cke = 1'b1;
        idle(10);
        issue(ACT, 2'd0, '0);
        expect_only("command during the power-up wait", model.E_POWERUP);

        restart();
        initialize();
        issue(ACT, 2'd0, '0);
        issue(RD, 2'd0, '0);
        expect_only("READ 2 cycles after ACTIVE", model.E_RCD);

        restart();
        initialize();
        issue(ACT, 2'd0, '0);
        idle(6);
        issue(PRE, 2'd0, '0);
        issue(ACT, 2'd0, '0);
        expect_only("ACTIVE 2 cycles after PRECHARGE", model.E_RP);

        restart();
        initialize();
        issue(ACT, 2'd0, '0);
        idle(3);
        issue(PRE, 2'd0, '0);
        expect_only("PRECHARGE 5 cycles after ACTIVE", model.E_RAS);

        restart();
        initialize();
        issue(ACT, 2'd0, '0);
        idle(3);
        issue(PRE, 2'd0, '0);
        issue(ACT, 2'd0, '0);
        expect_only("ACTIVE 7 cycles after ACTIVE", model.E_RC);

        restart();
        initialize();
        issue(ACT, 2'd0, '0);
        idle(5);
        @(negedge clk);
        command      = WR;
        dq_in_driven = 1'b1;
        @(negedge clk);
        command      = PRE;
        dq_in_driven = 1'b0;
        @(negedge clk);
        command      = NOP;
        expect_only("PRECHARGE 1 cycle after WRITE", model.E_WR);

        restart();
        initialize();
        issue(REF, 2'd0, '0);
        idle(6);
        issue(ACT, 2'd0, '0);
        expect_only("ACTIVE 7 cycles after REFRESH", model.E_RFC);

        restart();
        initialize();
        issue_pair(ACT, 2'd0, ACT, 2'd1);
        expect_only("ACTIVE to another bank in the next cycle", model.E_RRD);

        restart();
        initialize();
        issue(RD, 2'd2, '0);
        expect_only("READ to a closed bank", model.E_BANK);

        restart();
        @(negedge clk);
        cke = 1'b1;
        idle(int'(100_000_000 / period) + 2);
        issue(PRE, 2'd0, 13'h400);
        idle(3);
        issue(REF, 2'd0, '0);
        idle(9);
        issue(MRS, 2'd0, 13'h030);
        expect_only("LOAD MODE after one refresh", model.E_INIT);

        restart();
        @(negedge clk);
        cke = 1'b1;
        idle(int'(100_000_000 / period) + 2);
        issue(PRE, 2'd0, 13'h400);
        idle(3);
        issue(REF, 2'd0, '0);
        idle(9);
        issue(REF, 2'd0, '0);
        idle(9);
        issue(MRS, 2'd0, 13'h032);
        expect_only("LOAD MODE with burst length 4", model.E_MODE);

        restart();
        initialize();
        @(negedge clk);
        command = MRS;
        a       = 13'h030;
        @(negedge clk);
        command = ACT;
        a       = '0;
        @(negedge clk);
        command = NOP;
        expect_only("ACTIVE in the cycle after LOAD MODE", model.E_MRD);

        restart();
        initialize();
        issue(ACT, 2'd0, '0);
        idle(int'(101_000_000 / period));
        issue(PRE, 2'd0, '0);
        expect_only("row open for 101 us", model.E_RAS_MAX);

        restart();
        initialize();
        idle(int'(80_000_000 / period));
        expect_only("no refresh for 80 us", model.E_REFRESH_RATE);

        restart();
        initialize();
        issue(ACT, 2'd0, '0);
        idle(2);
        @(negedge clk);
        command = RD;
        #(period / 2 - 1_000);
        command = NOP;
        idle(2);
        expect_only("command changed 1 ns before the clock", model.E_SETUP);

        restart();
        initialize();
        @(negedge clk);
        command = REF;
        @(posedge clk);
        #500;
        command = NOP;
        idle(2);
        expect_only("command changed 0.5 ns after the clock", model.E_HOLD);

        restart();
        initialize();
        issue(ACT, 2'd0, '0);
        idle(2);
        issue(RD, 2'd0, '0);
        idle(2);
        dq_in_driven = 1'b1;
        idle(2);
        dq_in_driven = 1'b0;
        expect_only("FPGA drives DQ during read data", model.E_CONTENTION);

        restart();
        initialize();
        issue(ACT, 2'd0, '0);
        idle(2);
        issue(RD, 2'd0, 13'h400);
        expect_only("READ with auto precharge", model.E_UNSUPPORTED);

        restart();
        initialize();
        period = 5_000;
        idle(3);
        period = 8138;
        expect_only("5 ns clock period", model.E_CLOCK);

        // a full retention period at a slow clock: 8192 refreshes at once,
        // then none for 65 ms
        restart();
        initialize();
        for (int i = 0; i < 8192; i++) begin
            issue(REF, 2'd0, '0);
            idle(8);
        end
        period = 1_000_000;
        idle(65_100);
        period = 8138;
        issue(REF, 2'd0, '0);
        idle(9);
        expect_only("65 ms without a refresh", model.E_RETENTION);

        if (errors == 0)
            $display("tb_sdram_model PASSED");
        else
            $display("tb_sdram_model FAILED: %0d errors", errors);
        if (errors != 0)
            $fatal(1, "%0d errors", errors);
        $finish;
    end

endmodule
