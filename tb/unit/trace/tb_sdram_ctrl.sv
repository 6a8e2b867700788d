// ----------------------------------------------------------------------------
// tb_sdram_ctrl.sv : controller traffic, bandwidth and timing variants
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

// Bench 0 runs the delivered timing. Every other bench breaks one timing
// parameter of the controller and must be caught by the named check of
// the SDRAM model, or by the data compare.
module tb_sdram_ctrl;

    localparam longint SDRAM_HALF = 4069;

    logic   clk_sdram = 1'b0, clk_shift = 1'b0;
    logic   rst_n = 1'b0;
    longint shift_offset;
    string  corner;

    always #(SDRAM_HALF) clk_sdram = ~clk_sdram;

    initial begin
        #1;
        #(shift_offset);
        forever #(SDRAM_HALF) clk_shift = ~clk_shift;
    end

    // ========================================================================
    // Benches
    // ========================================================================

    sdram_bench                               good      (.clk_sdram, .clk_shift, .rst_n);
    sdram_bench #(.T_RCD(2))                  short_rcd (.clk_sdram, .clk_shift, .rst_n);
    sdram_bench #(.T_RP(1))                   short_rp  (.clk_sdram, .clk_shift, .rst_n);
    sdram_bench #(.T_RAS(4))                  short_ras (.clk_sdram, .clk_shift, .rst_n);
    sdram_bench #(.T_RAS(4), .T_RP(1), .T_RC(4)) short_rc (.clk_sdram, .clk_shift, .rst_n);
    sdram_bench #(.T_WR(1))                   short_wr  (.clk_sdram, .clk_shift, .rst_n);
    sdram_bench #(.T_RFC(7))                  short_rfc (.clk_sdram, .clk_shift, .rst_n);
    sdram_bench #(.REFRESH_PERIOD(2000))      slow_ref  (.clk_sdram, .clk_shift, .rst_n);
    sdram_bench #(.READ_LATENCY(5))           early_rd  (.clk_sdram, .clk_shift, .rst_n);
    sdram_bench #(.T_INIT(12000))             short_pwr (.clk_sdram, .clk_shift, .rst_n);

    int errors = 0;

    task automatic fail(input string what);
        errors++;
        $display("FAIL %s", what);
    endtask

    task automatic set_corner(input longint clk_delay, input longint cmd_delay, input longint valid_delay,
                              input longint hold_delay);
        good.board.clk_delay = clk_delay;       good.board.cmd_delay = cmd_delay;
        short_rcd.board.clk_delay = clk_delay;  short_rcd.board.cmd_delay = cmd_delay;
        short_rp.board.clk_delay = clk_delay;   short_rp.board.cmd_delay = cmd_delay;
        short_ras.board.clk_delay = clk_delay;  short_ras.board.cmd_delay = cmd_delay;
        short_rc.board.clk_delay = clk_delay;   short_rc.board.cmd_delay = cmd_delay;
        short_wr.board.clk_delay = clk_delay;   short_wr.board.cmd_delay = cmd_delay;
        short_rfc.board.clk_delay = clk_delay;  short_rfc.board.cmd_delay = cmd_delay;
        slow_ref.board.clk_delay = clk_delay;   slow_ref.board.cmd_delay = cmd_delay;
        early_rd.board.clk_delay = clk_delay;   early_rd.board.cmd_delay = cmd_delay;
        short_pwr.board.clk_delay = clk_delay;  short_pwr.board.cmd_delay = cmd_delay;
        good.board.model.valid_delay = valid_delay;       good.board.model.hold_delay = hold_delay;
        short_rcd.board.model.valid_delay = valid_delay;  short_rcd.board.model.hold_delay = hold_delay;
        short_rp.board.model.valid_delay = valid_delay;   short_rp.board.model.hold_delay = hold_delay;
        short_ras.board.model.valid_delay = valid_delay;  short_ras.board.model.hold_delay = hold_delay;
        short_rc.board.model.valid_delay = valid_delay;   short_rc.board.model.hold_delay = hold_delay;
        short_wr.board.model.valid_delay = valid_delay;   short_wr.board.model.hold_delay = hold_delay;
        short_rfc.board.model.valid_delay = valid_delay;  short_rfc.board.model.hold_delay = hold_delay;
        slow_ref.board.model.valid_delay = valid_delay;   slow_ref.board.model.hold_delay = hold_delay;
        early_rd.board.model.valid_delay = valid_delay;   early_rd.board.model.hold_delay = hold_delay;
        short_pwr.board.model.valid_delay = valid_delay;  short_pwr.board.model.hold_delay = hold_delay;
    endtask

    // a broken bench must show its own check, whatever else it trips
    task automatic expect_check(input string name, input int count, input string check);
        if (count == 0)
            fail($sformatf("%s: %s not caught", name, check));
        else
            $display("%s: %s caught (%0d times)", name, check, count);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    real write_rate, read_rate;

    initial begin
        if (!$value$plusargs("corner=%s", corner))
            corner = "slow";

        // broken benches count their violations, the good one stops at any
        short_rcd.board.model.planted = 1'b1;
        short_rp.board.model.planted  = 1'b1;
        short_ras.board.model.planted = 1'b1;
        short_rc.board.model.planted  = 1'b1;
        short_wr.board.model.planted  = 1'b1;
        short_rfc.board.model.planted = 1'b1;
        slow_ref.board.model.planted  = 1'b1;
        early_rd.board.model.planted  = 1'b1;
        short_pwr.board.model.planted = 1'b1;

        // same assumed figures as the trace testbench
        if (corner == "fast") begin
            set_corner(1_800, 1_400, 800, -400);
            shift_offset = 3_052 + 200;
        end else begin
            set_corner(4_000, 4_400, 1_000, -400);
            shift_offset = 3_052 - 200;
        end

        repeat (10) @(posedge clk_sdram);
        rst_n = 1'b1;
        while (!good.ready)
            @(posedge clk_shift);

        // random bursts on every bench, then saturation on the good one
        fork
            good.random_traffic(400);
            short_rcd.random_traffic(100);
            short_rp.random_traffic(100);
            short_ras.random_traffic(100);
            short_rc.random_traffic(100);
            short_wr.random_traffic(100);
            short_rfc.random_traffic(100);
            slow_ref.random_traffic(300);
            early_rd.random_traffic(100);
            short_pwr.random_traffic(20);
        join
        fork
            good.quick_reads(40);
            short_rcd.quick_reads(40);
            short_rp.quick_reads(40);
            short_ras.quick_reads(40);
            short_rc.quick_reads(40);
            short_wr.quick_reads(40);
            short_rfc.quick_reads(40);
            slow_ref.quick_reads(40);
            early_rd.quick_reads(40);
            short_pwr.quick_reads(40);
        join

        // 20 refresh periods each
        good.saturate(1'b1, 20 * 936, write_rate);
        good.saturate(1'b0, 20 * 936, read_rate);
        $display("bandwidth: row writes %.4f words/cycle = %.3f Gb/s, row reads %.4f words/cycle = %.3f Gb/s",
                 write_rate, write_rate * 3.93216, read_rate, read_rate * 3.93216);
        if (write_rate * 3.93216 < 2.0)
            fail($sformatf("usable write bandwidth %.3f Gb/s", write_rate * 3.93216));
        good.random_traffic(100);

        good.board.model.final_check();
        if (good.board.model.errors != 0 || good.data_errors != 0)
            fail($sformatf("good bench: %0d model violations, %0d data errors",
                           good.board.model.errors, good.data_errors));

        expect_check("T_RCD 2", short_rcd.board.model.check_errors[short_rcd.board.model.E_RCD], "tRCD");
        expect_check("T_RP 1", short_rp.board.model.check_errors[short_rp.board.model.E_RP], "tRP");
        expect_check("T_RAS 4", short_ras.board.model.check_errors[short_ras.board.model.E_RAS], "tRAS");
        expect_check("T_RAS 4 T_RP 1 T_RC 4", short_rc.board.model.check_errors[short_rc.board.model.E_RC], "tRC");
        expect_check("T_WR 1", short_wr.board.model.check_errors[short_wr.board.model.E_WR], "tWR");
        expect_check("T_RFC 7", short_rfc.board.model.check_errors[short_rfc.board.model.E_RFC], "tRFC");
        expect_check("refresh every 2000", slow_ref.board.model.check_errors[slow_ref.board.model.E_REFRESH_RATE],
                     "refresh rate");
        expect_check("read latency 5", early_rd.data_errors, "read data");
        expect_check("T_INIT 12000", short_pwr.board.model.check_errors[short_pwr.board.model.E_POWERUP],
                     "power-up wait");

        if (errors == 0)
            $display("tb_sdram_ctrl PASSED (%s corner)", corner);
        else
            $display("tb_sdram_ctrl FAILED: %0d errors (%s corner)", errors, corner);
        if (errors != 0)
            $fatal(1, "%0d errors", errors);
        $finish;
    end

endmodule
