// ----------------------------------------------------------------------------
// tb_core_branch.sv : pim_core with the datapath branches, LMS loop run
// ----------------------------------------------------------------------------

// Runs the adaptation loop on the real branches and records the capture
// streams and every committed block; lms_check.py recomputes each block from
// the recorded streams with the model. Residual values are the top-level
// testbench's to check; here only the interface rules are.

module tb_core_branch;

    string out_dir;
    int    samples, errors, stream_file, block_file;
    int    loop = 48;      // +loop= plants a wrong latency

    task automatic fail(input string text);
        $display("ERROR @%0d: %s", dut.sample_index, text);
        errors++;
    endtask

    // ------------------------------------------------------------------------
    // Clock, reset, DUT
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #10 clk = ~clk;

    logic [31:0]           rx_want_index;
    logic [2:0]            rx_take, rx_frame_valid;
    logic [2:0][7:0][31:0] rx_frame_words;
    logic                  out_push;
    logic [31:0]           out_index;
    logic [7:0][31:0]      out_words;
    logic                  reg_req, reg_we, reg_ack, reg_err;
    logic [15:0]           reg_addr;
    logic [31:0]           reg_wdata, reg_rdata;

    pim_core dut (
        .clk_core         (clk),
        .rst_core_n       (rst_n),
        .rst_lms_n_async  (1'b1),
        .rx_want_index    (rx_want_index),
        .rx_take          (rx_take),
        .rx_frame_valid   (rx_frame_valid),
        .rx_frame_words   (rx_frame_words),
        .rx_group_up      (3'b111),
        .out_push         (out_push),
        .out_index        (out_index),
        .out_words        (out_words),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .reg_err          (reg_err),
        .link_status_bits ('0),
        .link_err_counts  ('0),
        .link_epoch       ('0)
    );

    // ------------------------------------------------------------------------
    // Far end: every pair present, words from a hash, quieter on RX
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

    function automatic logic [31:0] word_of(input int g, input int s, input logic [31:0] n);
        logic [31:0] w;
        w = mix(n * 16 + 32'(g * 4 + s));
        // carriers at about a quarter of full scale, receive at an eighth
        if (g == 2)
            return {{3{w[31]}}, w[31:19], {3{w[15]}}, w[15:3]};
        return {{2{w[31]}}, w[31:18], {2{w[15]}}, w[15:2]};
    endfunction

    always_ff @(posedge clk) begin
        rx_frame_valid <= '0;
        for (int g = 0; g < 3; g++)
            if (rx_take[g]) begin
                rx_frame_valid[g] <= 1'b1;
                for (int s = 0; s < 4; s++) begin
                    rx_frame_words[g][s]     <= word_of(g, s, rx_want_index);
                    rx_frame_words[g][4 + s] <= word_of(g, s, rx_want_index + 1);
                end
            end
    end

    // ------------------------------------------------------------------------
    // Streams, loop latency, blocks
    // ------------------------------------------------------------------------

    longint cycle;
    always_ff @(posedge clk) cycle <= cycle + 1;

    for (genvar b = 0; b < 4; b++) begin : g_watch
        longint      fir_cycle [1024];
        logic [47:0] deltas [24];
        int          writes;

        always @(negedge clk) begin
            if (dut.fir_in_strobe[b]) begin
                fir_cycle[dut.fir_in_index[b] % 1024] = cycle;
                $fwrite(stream_file, "u %0d %0d %09x %09x %09x\n", b, dut.fir_in_index[b],
                        dut.fir_in_u[b][0], dut.fir_in_u[b][1], dut.fir_in_u[b][2]);
            end
            if (dut.err_strobe[b]) begin
                if (dut.err_index[b] >= 32'd2 &&
                    cycle - fir_cycle[dut.err_index[b] % 1024] != longint'(loop))
                    fail($sformatf("branch %0d: residual of %0d %0d cycles after its basis sample",
                                   b, dut.err_index[b], cycle - fir_cycle[dut.err_index[b] % 1024]));
                $fwrite(stream_file, "r %0d %0d %08x\n", b, dut.err_index[b], dut.err_r[b]);
            end
            if (dut.delta_we[b]) begin
                deltas[dut.delta_addr] = dut.delta_data;
                writes++;
            end
            if (dut.delta_commit[b]) begin
                if (writes != 24)
                    fail($sformatf("branch %0d committed after %0d delta writes", b, writes));
                writes = 0;
                $fwrite(block_file, "block %0d %0d %0d %0d", dut.delta_apply_index >> 8, b,
                        dut.u_lms.mu_q, dut.u_lms.offset_q);
                for (int a = 0; a < 24; a++)
                    $fwrite(block_file, " %012x", deltas[a]);
                $fwrite(block_file, "\n");
            end
        end
    end

    // samples left between the end of a block's compute and its apply index
    int   worst_margin = 1 << 30;
    logic done_before;
    always @(negedge clk) begin
        if (dut.engine_done && !done_before) begin
            int margin;
            margin = int'(((dut.datapath_index + 7) >> 8) * 256 + 248) - int'(dut.datapath_index);
            if (margin < worst_margin)
                worst_margin = margin;
        end
        done_before = dut.engine_done;
    end

    int out_frames;
    logic [31:0] last_out;
    always @(negedge clk)
        if (out_push) begin
            if (out_frames > 0 && out_index != last_out + 2)
                fail($sformatf("OUT pair %0d after %0d", out_index, last_out));
            last_out = out_index;
            out_frames++;
        end

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------

    task automatic write(input logic [15:0] addr, input logic [31:0] data);
        int waited;
        @(negedge clk);
        reg_req   = 1'b1;
        reg_we    = 1'b1;
        reg_addr  = addr;
        reg_wdata = data;
        @(negedge clk);
        reg_req = 1'b0;
        waited  = 0;
        while (!reg_ack && waited < 2000) begin
            @(negedge clk);
            waited++;
        end
        if (!reg_ack || reg_err)
            fail($sformatf("write %04x refused", addr));
    endtask

    task automatic read(input logic [15:0] addr, output logic [31:0] data);
        @(negedge clk);
        reg_req  = 1'b1;
        reg_we   = 1'b0;
        reg_addr = addr;
        @(negedge clk);
        reg_req = 1'b0;
        while (!reg_ack)
            @(negedge clk);
        data = reg_rdata;
    endtask

    task automatic issue(input logic [31:0] index, input int kind, input int branch, input int plan,
                         input logic [31:0] data0, input int seq);
        write(16'h0030, index);
        write(16'h0031, data0);
        write(16'h0032, 32'h0);
        write(16'h0033, {8'(seq), 12'h000, 6'(plan), 2'(branch), 4'(kind)});
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    logic [31:0] value, n0;

    initial begin
        errors  = 0;
        reg_req = 1'b0;
        if (!$value$plusargs("out=%s", out_dir) || !$value$plusargs("samples=%d", samples))
            $fatal(1, "usage: +out=<dir> +samples=<n>");
        void'($value$plusargs("loop=%d", loop));
        stream_file = $fopen({out_dir, "/streams.txt"}, "w");
        block_file  = $fopen({out_dir, "/blocks.txt"}, "w");
        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        // plan 1: all three terms on, distinct NCO words; bank 1 cleared
        for (int b = 0; b < 4; b++) begin
            write(16'h1000 + 16'(b * 256) + 16'd4 + 16'd0, 32'h8400_0000 | 32'd1216);
            write(16'h1000 + 16'(b * 256) + 16'd4 + 16'd1, 32'h8200_0000 | 32'd1216);
            write(16'h1000 + 16'(b * 256) + 16'd4 + 16'd2, 32'hC600_0000 | 32'd262000);
            for (int a = 0; a < 48; a++)
                write(16'h4000 + 16'(b * 4096) + 16'd48 + 16'(a), 32'h0);
        end
        read(16'h0010, n0);
        n0 = n0 + 60;
        issue(n0, 8, 0, 0, 32'd30000, 20);
        issue(n0, 9, 0, 0, 32'd2000, 21);
        issue(n0, 10, 0, 0, 32'h1, 22);
        for (int b = 0; b < 4; b++) begin
            issue(n0, 1, b, 1, 32'h0, 3 * b);
            issue(n0, 5, b, 0, 32'h0, 3 * b + 1);
            issue(n0 + 4, 6, b, 0, 32'h1, 3 * b + 2);
        end

        while (dut.sample_index < 32'(samples))
            @(negedge clk);
        read(16'h0023, value);
        $fclose(stream_file);
        $fclose(block_file);
        $display("tb_core_branch: %0d samples, LMS_STATUS applied %0d discarded %0d, %0d OUT frames, worst compute margin %0d samples, %0d errors",
                 samples, value[15:0], value[31:16], out_frames, worst_margin, errors);
        if (value[15:0] < 16'd4)
            fail("fewer than four LMS blocks applied");
        if (errors != 0)
            $fatal(1, "tb_core_branch: %0d errors", errors);
        $finish;
    end

endmodule
