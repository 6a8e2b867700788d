// ----------------------------------------------------------------------------
// sdram_bench.sv : controller, pins, board and SDRAM with a traffic client
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module sdram_bench #(
    parameter int T_INIT         = 24576,
    parameter int T_RCD          = 3,
    parameter int T_RP           = 3,
    parameter int T_RAS          = 6,
    parameter int T_RC           = 8,
    parameter int T_WR           = 2,
    parameter int T_RFC          = 9,
    parameter int REFRESH_PERIOD = 936,
    parameter int READ_LATENCY   = 6
) (
    input  logic clk_sdram,
    input  logic clk_shift,
    input  logic rst_n
);

    // ========================================================================
    // Controller, pins, board
    // ========================================================================

    logic        ready, idle;
    logic        wr_req = 1'b0, wr_ack, wr_pull;
    logic [23:0] wr_addr = '0;
    logic [9:0]  wr_len = '0;
    logic [31:0] wr_data;
    logic        rd_req = 1'b0, rd_ack, rd_valid;
    logic [23:0] rd_addr = '0;
    logic [9:0]  rd_len = '0;
    logic [31:0] rd_data;

    logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
    logic [1:0]  ba;
    logic [12:0] a;
    logic [3:0]  dqm;
    logic [31:0] dq_out, dq_in;

    logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;

    logic rst_sd_n;

    cell_rstsync reset_sync (
        .clk    (clk_shift),
        .arst_n (rst_n),
        .rst_n  (rst_sd_n)
    );

    sdram_ctrl #(
        .T_INIT         (T_INIT),
        .T_RCD          (T_RCD),
        .T_RP           (T_RP),
        .T_RAS          (T_RAS),
        .T_RC           (T_RC),
        .T_WR           (T_WR),
        .T_RFC          (T_RFC),
        .REFRESH_PERIOD (REFRESH_PERIOD),
        .READ_LATENCY   (READ_LATENCY)
    ) ctrl (
        .clk      (clk_shift),
        .rst_n    (rst_sd_n),
        .ready    (ready),
        .idle     (idle),
        .wr_req   (wr_req),
        .wr_addr  (wr_addr),
        .wr_len   (wr_len),
        .wr_ack   (wr_ack),
        .wr_pull  (wr_pull),
        .wr_data  (wr_data),
        .rd_req   (rd_req),
        .rd_addr  (rd_addr),
        .rd_len   (rd_len),
        .rd_ack   (rd_ack),
        .rd_valid (rd_valid),
        .rd_data  (rd_data),
        .test_own   (1'b0),
        .test_req   (1'b0),
        .test_write (1'b0),
        .test_addr  (24'h0),
        .test_len   (10'h0),
        .test_ack   (),
        .test_data  (32'h0),
        .hold     (1'b0),
        .reinit   (1'b0),
        .parked   (),
        .cke      (cke),
        .cs_n     (cs_n),
        .ras_n    (ras_n),
        .cas_n    (cas_n),
        .we_n     (we_n),
        .ba       (ba),
        .a        (a),
        .dqm      (dqm),
        .dq_out   (dq_out),
        .dq_oe    (dq_oe),
        .dq_in    (dq_in)
    );

    sdram_phy phy (
        .clk_sdram   (clk_sdram),
        .clk_shift   (clk_shift),
        .cke         (cke),
        .cs_n        (cs_n),
        .ras_n       (ras_n),
        .cas_n       (cas_n),
        .we_n        (we_n),
        .ba          (ba),
        .a           (a),
        .dqm         (dqm),
        .dq_out      (dq_out),
        .dq_oe       (dq_oe),
        .dq_in       (dq_in),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq)
    );

    sdram_board board (
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .fpga_dq     (phy.dq_out_q),
        .fpga_dq_oe  (phy.dq_oe_q),
        .sdram_dq    (sdram_dq)
    );

    // ========================================================================
    // Client: bursts from a script, data checked against a shadow copy
    // ========================================================================

    function automatic logic [31:0] pattern(input logic [23:0] address, input int generation);
        logic [31:0] h;
        h = {8'h0, address} * 32'h9E37_79B1 + 32'(generation) * 32'h85EB_CA6B;
        return h ^ (h >> 13);
    endfunction

    logic [31:0] shadow [int unsigned];
    int          generation = 1;
    int          data_errors = 0;
    longint      pulls = 0;
    longint      read_words = 0;

    // write data follows the burst being pulled, not the pending request
    logic [23:0] pull_addr;
    logic [23:0] return_addr [$];

    assign wr_data = pattern(pull_addr, generation);

    always @(posedge clk_shift) begin
        if (wr_pull) begin
            shadow[32'(pull_addr)] = wr_data;
            pull_addr <= pull_addr + 24'd1;
            pulls     <= pulls + 1;
        end
        if (rd_valid) begin : check_read
            logic [23:0] expected_addr;
            logic [31:0] expected;
            if (return_addr.size() == 0) begin
                data_errors++;
                $display("%m: read word with no read outstanding");
            end else begin
                expected_addr = return_addr.pop_front();
                expected = shadow.exists(32'(expected_addr)) ? shadow[32'(expected_addr)]
                                                             : board.model.peek(expected_addr);
                if (rd_data !== expected) begin
                    data_errors++;
                    if (data_errors <= 5)
                        $display("%m: read %h: %h, expected %h", expected_addr, rd_data, expected);
                end
            end
            read_words <= read_words + 1;
        end
    end

    task automatic write_burst(input logic [23:0] address, input int length, input logic wait_end);
        @(posedge clk_shift);
        #1;
        wr_req  = 1'b1;
        wr_addr = address;
        wr_len  = 10'(length);
        @(posedge clk_shift);
        while (!wr_ack)
            @(posedge clk_shift);
        pull_addr = address;
        #1;
        wr_req = 1'b0;
        if (wait_end)
            while (!idle)
                @(posedge clk_shift);
    endtask

    task automatic read_burst(input logic [23:0] address, input int length);
        @(posedge clk_shift);
        #1;
        rd_req  = 1'b1;
        rd_addr = address;
        rd_len  = 10'(length);
        @(posedge clk_shift);
        while (!rd_ack)
            @(posedge clk_shift);
        for (int i = 0; i < length; i++)
            return_addr.push_back(address + 24'(i));
        #1;
        rd_req = 1'b0;
        while (!idle)
            @(posedge clk_shift);
    endtask

    // one-word reads of two rows of one bank, each request raised as the
    // previous one is taken, so rows open and close as fast as allowed
    task automatic quick_reads(input int count);
        @(posedge clk_shift);
        for (int i = 0; i < count; i++) begin
            #1;
            rd_req  = 1'b1;
            rd_addr = {12'(i % 2), 2'b00, 9'(i)};
            rd_len  = 10'd1;
            @(posedge clk_shift);
            while (!rd_ack)
                @(posedge clk_shift);
            return_addr.push_back(rd_addr);
        end
        #1;
        rd_req = 1'b0;
        while (!idle)
            @(posedge clk_shift);
    endtask

    // random bursts inside eight rows of each bank, short ones included
    task automatic random_traffic(input int bursts);
        for (int i = 0; i < bursts; i++) begin
            logic [23:0] address;
            int          length, room;
            address = {10'h0, 3'($urandom), 2'($urandom), 9'($urandom)};
            room    = 512 - int'(address[8:0]);
            length  = (($urandom % 4) == 0) ? 1 + int'($urandom % 4) : 1 + int'($urandom % 64);
            if (length > room)
                length = room;
            if ($urandom % 2)
                write_burst(address, length, 1'b1);
            else
                read_burst(address, length);
        end
    endtask

    // full-row bursts back to back; returns the words moved per cycle
    task automatic saturate(input logic write, input int cycles, output real per_cycle);
        longint words0;
        logic [23:0] address;
        int          counted;
        address = 24'h10_0000;
        if (write) begin
            fork
                begin
                    forever begin
                        write_burst(address, 512, 1'b0);
                        address += 24'd512;
                    end
                end
            join_none
        end else begin
            fork
                begin
                    forever begin
                        read_burst(address, 512);
                        address += 24'd512;
                    end
                end
            join_none
        end
        repeat (2000) @(posedge clk_shift);
        words0  = write ? pulls : read_words;
        repeat (cycles) @(posedge clk_shift);
        per_cycle = real'((write ? pulls : read_words) - words0) / real'(cycles);
        disable fork;
        #1;
        wr_req = 1'b0;
        rd_req = 1'b0;
        while (!idle)
            @(posedge clk_shift);
        return_addr.delete();
    endtask

endmodule
