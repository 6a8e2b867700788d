// ----------------------------------------------------------------------------
// tb_host_bridge.sv : self-checking unit test of the host bridge
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_host_bridge;

    localparam real USB_HALF  = 8.333;
    localparam real CORE_HALF = 10.1725;

    localparam logic [7:0] CMD_WRITE = 8'h57;
    localparam logic [7:0] CMD_READ  = 8'h52;
    localparam logic [7:0] CMD_BLOCK = 8'h42;

    localparam logic [31:0] ID_VALUE      = 32'h50494D31;
    localparam logic [31:0] VERSION_VALUE = 32'h00030000;

    // every field with its own digits, so a moved or cut field shows
    localparam logic [31:0] BUILD_ID      = 32'hC0FF_EE42;
    localparam logic [31:0] CONFIG0_VALUE = 32'h0512_3ABC;
    localparam logic [31:0] CONFIG1_VALUE = 32'h0B3C_E79A;

    localparam int USB_TIMEOUT  = 65536;
    localparam int CORE_TIMEOUT = 4096;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk_usb  = 1'b0;
    logic clk_core = 1'b0;
    logic core_clock_run = 1'b1;

    always #(USB_HALF) clk_usb = !clk_usb;

    initial forever begin
        #(CORE_HALF);
        if (core_clock_run)
            clk_core = !clk_core;
    end

    logic       usb_arst_n  = 1'b1;
    logic       core_hold   = 1'b1;
    logic [6:1] other_reset = 6'h00;
    logic       rst_usb_n;
    logic       rst_core_n;
    logic [6:0] reset_request;
    logic [6:0] reset_status;

    // reset combination as in the top level
    cell_rstsync usb_reset (
        .clk    (clk_usb),
        .arst_n (usb_arst_n),
        .rst_n  (rst_usb_n)
    );

    cell_rstsync core_reset (
        .clk    (clk_core),
        .arst_n (!(core_hold || reset_request[0])),
        .rst_n  (rst_core_n)
    );

    assign reset_status = {other_reset | reset_request[6:1], !rst_core_n};

    // ------------------------------------------------------------------------
    // Device under test and models
    // ------------------------------------------------------------------------

    wire  [7:0]  usb_d;
    logic [7:0]  usb_d_out;
    logic        usb_d_oe;
    logic        usb_rxf_n;
    logic        usb_txe_n;
    logic        usb_rd_n;
    logic        usb_wr_n;
    logic        usb_oe_n;
    logic        usb_siwu_n;

    logic        reg_req;
    logic        reg_we;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        reg_err;

    assign usb_d = usb_d_oe ? usb_d_out : 8'hzz;

    logic        blk_start, ro_ready;
    logic [15:0] blk_addr, blk_count;
    logic        blk_answer = 1'b0, blk_ok = 1'b0, ro_valid = 1'b0;
    logic [31:0] ro_data = '0;

    host_bridge #(
        .USB_TIMEOUT   (USB_TIMEOUT),
        .CORE_TIMEOUT  (CORE_TIMEOUT),
        .DEPTH         (12'hABC),
        .WINDOW        (12'h123),
        .BRANCHES      (5),
        .PLANS         (8'h9A),
        .TERMS         (7),
        .FIR_TAPS      (14),
        .TRACE_SOURCES (8'h3C),
        .TRACE_STREAMS (11),
        .BUILD_ID      (BUILD_ID)
    ) dut (
        .clk_usb       (clk_usb),
        .rst_usb_n     (rst_usb_n),
        .usb_d_in      (usb_d),
        .usb_d_out     (usb_d_out),
        .usb_d_oe      (usb_d_oe),
        .usb_rxf_n     (usb_rxf_n),
        .usb_txe_n     (usb_txe_n),
        .usb_rd_n      (usb_rd_n),
        .usb_wr_n      (usb_wr_n),
        .usb_oe_n      (usb_oe_n),
        .usb_siwu_n    (usb_siwu_n),
        .reset_request (reset_request),
        .reset_status  (reset_status),
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .reg_err       (reg_err),
        .blk_start     (blk_start),
        .blk_addr      (blk_addr),
        .blk_count     (blk_count),
        .blk_answer    (blk_answer),
        .blk_ok        (blk_ok),
        .ro_valid      (ro_valid),
        .ro_data       (ro_data),
        .ro_ready      (ro_ready)
    );

    ft245_chip chip (
        .clk        (clk_usb),
        .usb_d      (usb_d),
        .usb_rxf_n  (usb_rxf_n),
        .usb_txe_n  (usb_txe_n),
        .usb_rd_n   (usb_rd_n),
        .usb_wr_n   (usb_wr_n),
        .usb_oe_n   (usb_oe_n),
        .usb_siwu_n (usb_siwu_n),
        .fpga_d_oe  (usb_d_oe)
    );

    reg_target target (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .reg_err   (reg_err)
    );

    // ------------------------------------------------------------------------
    // Trace block source
    // ------------------------------------------------------------------------

    // Blocks from address 0xFF00 up are refused. The words of an accepted
    // block follow from its address and offset and come with random gaps.
    function automatic logic [31:0] block_word(input logic [15:0] addr, input int offset);
        return {addr, 16'(offset)} ^ 32'h5A5A_0F0F;
    endfunction

    // a bridge reset also resets the readout behind it
    always @(negedge rst_usb_n) begin
        disable block_source;
        blk_answer = 1'b0;
        ro_valid   = 1'b0;
    end

    initial forever begin : block_source
        @(negedge clk_usb);
        if (blk_start) begin : answer
            logic [15:0] addr, count;
            logic        ok, taken;
            addr  = blk_addr;
            count = blk_count;
            ok    = addr < 16'hFF00;
            repeat ($urandom_range(20, 1)) @(posedge clk_usb);
            #1;
            blk_answer = 1'b1;
            blk_ok     = ok;
            @(posedge clk_usb);
            #1;
            blk_answer = 1'b0;
            if (ok)
                for (int i = 0; i < int'(count); i++) begin
                    repeat ($urandom_range(3, 0)) @(posedge clk_usb);
                    #1;
                    ro_valid = 1'b1;
                    ro_data  = block_word(addr, i);
                    do begin
                        @(negedge clk_usb);
                        taken = ro_ready;
                        @(posedge clk_usb);
                    end while (!taken);
                    #1;
                    ro_valid = 1'b0;
                end
        end
    end

    // ------------------------------------------------------------------------
    // Checks and bookkeeping
    // ------------------------------------------------------------------------

    int          errors = 0;
    int          checks = 0;
    logic [7:0]  expected [$];
    logic [31:0] mirror   [65536];
    logic [6:0]  ctrl_mirror = 7'h00;

    // RESET_CTRL returns to 0 with the bridge
    always @(negedge rst_usb_n)
        ctrl_mirror = 7'h00;
    string       section = "";

    task automatic fail(input string message);
        errors++;
        $display("%0t [%s] ERROR %s", $time, section, message);
    endtask

    task automatic check(input logic condition, input string message);
        checks++;
        if (!condition)
            fail(message);
    endtask

    task automatic begin_section(input string name);
        section = name;
        $display("%0t ---- %s", $time, name);
    endtask

    // nothing may be lost from the receive FIFO
    always @(posedge clk_usb)
        if (rst_usb_n && dut.pins.byte_read && dut.pins.rx_fifo.full)
            fail("receive FIFO overflow");

    // control outputs are never unknown once out of reset
    always @(posedge clk_usb)
        if (rst_usb_n && ((^{usb_d_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n,
                             reset_request}) === 1'bx))
            fail($sformatf("unknown control output: oe %b rd %b wr %b oe_n %b siwu %b ctrl %b",
                           usb_d_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, reset_request));

    always @(posedge clk_core)
        if (rst_core_n && $isunknown(reg_req))
            fail("unknown reg_req");

    // ------------------------------------------------------------------------
    // Host driver
    // ------------------------------------------------------------------------

    task automatic send16(input logic [15:0] value);
        chip.send(value[7:0]);
        chip.send(value[15:8]);
    endtask

    task automatic send32(input logic [31:0] value);
        for (int i = 0; i < 4; i++)
            chip.send(value[8*i +: 8]);
    endtask

    task automatic expect_bytes(input logic [7:0] opcode, input logic [7:0] status,
                                input logic has_data, input logic [31:0] data);
        expected.push_back(opcode);
        expected.push_back(status);
        if (has_data)
            for (int i = 0; i < 4; i++)
                expected.push_back(data[8*i +: 8]);
    endtask

    task automatic put_write(input logic [15:0] addr, input logic [31:0] data,
                             input logic [7:0] status);
        chip.send(CMD_WRITE);
        send16(addr);
        send32(data);
        expect_bytes(CMD_WRITE, status, 1'b0, '0);
    endtask

    task automatic put_read(input logic [15:0] addr, input logic [7:0] status,
                            input logic [31:0] data);
        chip.send(CMD_READ);
        send16(addr);
        expect_bytes(CMD_READ, status, 1'b1, data);
    endtask

    task automatic put_block(input logic [15:0] addr, input logic [15:0] count);
        chip.send(CMD_BLOCK);
        send16(addr);
        send16(count);
        if (addr >= 16'hFF00)
            expect_bytes(CMD_BLOCK, 8'h01, 1'b0, '0);
        else begin
            expect_bytes(CMD_BLOCK, 8'h00, 1'b0, '0);
            for (int i = 0; i < int'(count); i++) begin
                logic [31:0] word;
                word = block_word(addr, i);
                for (int b = 0; b < 4; b++)
                    expected.push_back(word[8*b +: 8]);
            end
        end
    endtask

    // Compare every reply byte, then make sure nothing extra follows.
    task automatic collect(input int limit_cycles = 20000);
        int waited = 0;
        while (chip.from_device.size() < expected.size() && waited < limit_cycles) begin
            @(posedge clk_usb);
            waited++;
        end
        if (chip.from_device.size() < expected.size())
            fail($sformatf("timed out: %0d of %0d reply bytes", chip.from_device.size(),
                           expected.size()));
        repeat (40) @(posedge clk_usb);
        checks++;
        if (chip.from_device.size() != expected.size())
            fail($sformatf("%0d reply bytes, expected %0d", chip.from_device.size(),
                           expected.size()));
        for (int i = 0; i < expected.size() && i < chip.from_device.size(); i++) begin
            checks++;
            if (chip.from_device[i] !== expected[i]) begin
                fail($sformatf("reply byte %0d is %02h, expected %02h", i,
                               chip.from_device[i], expected[i]));
                break;
            end
        end
        chip.from_device.delete();
        expected.delete();
    endtask

    // Single read with its reply returned to the caller.
    task automatic read_now(input logic [15:0] addr, output logic [7:0] status,
                            output logic [31:0] data);
        int waited = 0;
        chip.from_device.delete();
        chip.send(CMD_READ);
        send16(addr);
        while (chip.from_device.size() < 6 && waited < 4 * USB_TIMEOUT) begin
            @(posedge clk_usb);
            waited++;
        end
        status = 8'hFF;
        data   = 'x;
        if (chip.from_device.size() < 6)
            fail($sformatf("no reply to a read of %04h", addr));
        else begin
            check(chip.from_device[0] == CMD_READ, "read reply opcode");
            status = chip.from_device[1];
            data   = {chip.from_device[5], chip.from_device[4], chip.from_device[3],
                      chip.from_device[2]};
        end
        repeat (20) @(posedge clk_usb);
        check(chip.from_device.size() == 6, "read reply length");
        chip.from_device.delete();
    endtask

    task automatic write_now(input logic [15:0] addr, input logic [31:0] data,
                             output logic [7:0] status);
        int waited = 0;
        chip.from_device.delete();
        chip.send(CMD_WRITE);
        send16(addr);
        send32(data);
        while (chip.from_device.size() < 2 && waited < 4 * USB_TIMEOUT) begin
            @(posedge clk_usb);
            waited++;
        end
        status = 8'hFF;
        if (chip.from_device.size() < 2)
            fail($sformatf("no reply to a write of %04h", addr));
        else begin
            check(chip.from_device[0] == CMD_WRITE, "write reply opcode");
            status = chip.from_device[1];
        end
        repeat (20) @(posedge clk_usb);
        check(chip.from_device.size() == 2, "write reply length");
        chip.from_device.delete();
    endtask

    task automatic wait_core_up();
        logic [7:0]  status;
        logic [31:0] data;
        for (int tries = 0; tries < 50; tries++) begin
            read_now(16'h0003, status, data);
            if (status == 8'h00 && !data[0])
                return;
        end
        fail("RESET_STATUS never showed the core out of reset");
    endtask

    // ------------------------------------------------------------------------
    // Random command mix against the mirror
    // ------------------------------------------------------------------------

    function automatic logic target_refuses(input logic we, input logic [15:0] addr);
        return (addr >= 16'hF000) || (we && addr == 16'h0010);
    endfunction

    task automatic put_random(input int count);
        for (int n = 0; n < count; n++) begin
            int          kind = $urandom_range(99, 0);
            logic [15:0] addr;
            logic [31:0] data = $urandom();
            if (kind < 35) begin
                addr = 16'h0020 + 16'($urandom_range(63, 0));
                put_write(addr, data, 8'h00);
                mirror[addr] = data;
            end else if (kind < 70) begin
                addr = 16'h0020 + 16'($urandom_range(63, 0));
                put_read(addr, 8'h00, mirror[addr]);
            end else if (kind < 75) begin
                addr = 16'hF000 + 16'($urandom_range(255, 0));
                put_read(addr, 8'h01, 32'h0);
            end else if (kind < 80) begin
                put_read(16'h0000, 8'h00, ID_VALUE);
            end else if (kind < 85) begin
                ctrl_mirror = data[6:0] & 7'h7E;
                put_write(16'h0002, {data[31:7], ctrl_mirror}, 8'h00);
            end else if (kind < 88) begin
                put_read(16'h0002, 8'h00, {25'h0, ctrl_mirror});
            end else if (kind < 92) begin
                chip.send(8'($urandom_range('h41, 0)));
                expect_bytes(8'h3F, 8'h02, 1'b0, '0);
            end else if (kind < 93) begin
                put_block(16'hFF00 + 16'($urandom_range(255, 0)), 16'($urandom_range(100, 0)));
            end else if (kind < 95) begin
                put_block(16'($urandom_range(16'hFEFF, 0)), 16'($urandom_range(12, 0)));
            end else begin
                put_write(16'h0010, data, 8'h01);
            end
        end
    endtask

    int          mark;
    int          cut    = 0;
    int          served = 0;

    // Core reset pulses at a sweep of times around one write each.
    task automatic reset_during_requests();
        target.mode        = target.ANSWER_FIXED;
        target.fixed_delay = 300;
        for (int delay = 0; delay < 48; delay++) begin
            logic [15:0] addr = 16'h0200 + 16'(delay);
            int          waited = 0;
            chip.from_device.delete();
            chip.send(CMD_WRITE);
            send16(addr);
            send32(32'hA500_0000 + delay);
            repeat (6 + delay) @(posedge clk_usb);
            core_hold = 1'b1;
            repeat (1 + delay % 5) @(posedge clk_core);
            core_hold = 1'b0;
            while (chip.from_device.size() < 2 && waited < 20000) begin
                @(posedge clk_usb);
                waited++;
            end
            check(chip.from_device.size() == 2, "one reply to a request cut by a reset");
            if (chip.from_device.size() >= 2) begin
                check(chip.from_device[0] == CMD_WRITE, "reply opcode after reset");
                // a request that reaches the core after the reset is served
                if (chip.from_device[1] == 8'h00) begin
                    served++;
                    check(target.req_count[addr] == 1 && target.mem[addr] == 32'hA500_0000 + delay,
                          "status ok means executed once");
                end else begin
                    cut++;
                    check(chip.from_device[1] == 8'h01, "error status after reset");
                    check(waited < 300, "reset answered without waiting for a time-out");
                end
            end
            mark = target.req_count[addr];
            repeat (400) @(posedge clk_usb);
            check(chip.from_device.size() == 2, "no second reply");
            check(target.req_count[addr] <= 1, "request never duplicated");
            check(target.req_count[addr] == mark, "request never sent after its reply");
            wait_core_up();
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [7:0]  status;
    logic [31:0] data;
    int          seed;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        for (int a = 0; a < 65536; a++)
            mirror[a] = target.initial_value(a[15:0]);

        // power-up: every domain in reset
        #1 usb_arst_n = 1'b0;
        repeat (10) @(posedge clk_usb);
        usb_arst_n = 1'b1;
        core_hold  = 1'b0;
        repeat (10) @(posedge clk_usb);

        begin_section("first access after power-up");
        put_read(16'h0000, 8'h00, ID_VALUE);
        put_read(16'h0001, 8'h00, VERSION_VALUE);
        put_read(16'h0002, 8'h00, 32'h0);
        put_read(16'h0003, 8'h00, 32'h0);
        put_read(16'h0020, 8'h00, mirror[16'h0020]);
        collect();

        begin_section("bridge-local registers");
        put_write(16'h0002, 32'hFFFF_FF54, 8'h00);
        collect();
        check(reset_request == 7'h54, "RESET_CTRL drives reset_request");
        put_read(16'h0002, 8'h00, 32'h54);
        repeat (10) @(posedge clk_usb);
        collect();
        other_reset = 6'h15;
        repeat (4) @(posedge clk_usb);
        put_read(16'h0003, 8'h00, {25'h0, 6'h15 | 6'h2A, 1'b0});
        put_write(16'h0002, 32'h0, 8'h00);
        put_write(16'h0000, 32'h1234, 8'h01);
        put_write(16'h0001, 32'h1234, 8'h01);
        put_write(16'h0003, 32'h1234, 8'h01);
        put_write(16'h0004, 32'h1234, 8'h01);
        put_write(16'h0005, 32'h1234, 8'h01);
        put_write(16'h0006, 32'h1234, 8'h01);
        put_write(16'h0007, 32'h1234, 8'h01);
        put_read(16'h0004, 8'h00, CONFIG0_VALUE);
        put_read(16'h0005, 8'h00, CONFIG1_VALUE);
        put_read(16'h0006, 8'h00, BUILD_ID);
        for (int a = 7; a < 16; a++)
            put_read(16'(a), 8'h01, 32'h0);
        put_read(16'h0000, 8'h00, ID_VALUE);
        collect();
        other_reset = 6'h00;
        check(reset_request == 7'h00, "RESET_CTRL cleared");

        begin_section("core registers");
        mark = target.requests;
        put_write(16'h0021, 32'hDEAD_BEEF, 8'h00);
        mirror[16'h0021] = 32'hDEAD_BEEF;
        put_read(16'h0021, 8'h00, 32'hDEAD_BEEF);
        put_write(16'h4ABC, 32'h0001_2345, 8'h00);
        mirror[16'h4ABC] = 32'h0001_2345;
        put_read(16'h4ABC, 8'h00, 32'h0001_2345);
        put_read(16'hFFFF, 8'h01, 32'h0);
        put_write(16'hF123, 32'h5, 8'h01);
        put_write(16'h0010, 32'h5, 8'h01);
        collect();
        check(target.requests - mark == 7, "one bus request per core command");
        check(target.mem[16'h0021] == 32'hDEAD_BEEF, "core write reached the target");
        check(target.req_count[16'h0021] == 2, "no duplicate request");

        begin_section("unknown command and block reads");
        chip.send(8'h13);
        expect_bytes(8'h3F, 8'h02, 1'b0, '0);
        put_read(16'h0001, 8'h00, VERSION_VALUE);
        chip.send(8'hFF);
        chip.send(8'h57);
        expect_bytes(8'h3F, 8'h02, 1'b0, '0);
        send16(16'h0022);
        send32(32'hCAFE_F00D);
        expect_bytes(CMD_WRITE, 8'h00, 1'b0, '0);
        mirror[16'h0022] = 32'hCAFE_F00D;
        put_block(16'h0020, 16'd16);
        put_read(16'h0022, 8'h00, 32'hCAFE_F00D);
        put_block(16'hFF00, 16'd5);
        put_block(16'h0031, 16'd0);
        put_block(16'h1234, 16'd3);
        put_read(16'h0022, 8'h00, 32'hCAFE_F00D);
        collect();

        begin_section("back-to-back commands");
        put_random(300);
        collect(200000);

        begin_section("host stalls mid-command");
        chip.rx_mode    = chip.STALL_RANDOM;
        chip.rx_percent = 60;
        put_random(200);
        collect(400000);
        chip.rx_mode = chip.STALL_NONE;

        begin_section("TXE# back-pressure, random");
        chip.tx_mode    = chip.STALL_RANDOM;
        chip.tx_percent = 50;
        put_random(200);
        collect(400000);

        begin_section("TXE# single-cycle pulses");
        mark = chip.refused;
        chip.tx_mode = chip.STALL_PULSE;
        for (int period = 2; period <= 7; period++) begin
            chip.pulse_period = period;
            chip.pulse_high   = 1;
            put_random(40);
            collect(400000);
        end
        for (int period = 4; period <= 7; period++) begin
            chip.pulse_period = period;
            chip.pulse_high   = period / 2;
            put_random(40);
            collect(400000);
        end
        chip.tx_mode = chip.STALL_NONE;
        check(chip.refused > mark, "some write strobes were refused");
        $display("%0t refused write strobes so far: %0d", $time, chip.refused);

        begin_section("stalls on both sides, slow target");
        chip.rx_mode    = chip.STALL_RANDOM;
        chip.rx_percent = 30;
        chip.tx_mode    = chip.STALL_RANDOM;
        chip.tx_percent = 30;
        target.max_latency = 40;
        put_random(300);
        collect(800000);
        chip.rx_mode = chip.STALL_NONE;
        chip.tx_mode = chip.STALL_NONE;
        target.max_latency = 6;

        begin_section("core held in reset by RESET_CTRL");
        write_now(16'h0002, 32'h1, status);
        check(status == 8'h00, "RESET_CTRL write");
        repeat (20) @(posedge clk_usb);
        read_now(16'h0003, status, data);
        check(status == 8'h00 && data[0], "RESET_STATUS shows the core in reset");
        mark = target.requests + target.in_reset_req;
        read_now(16'h0021, status, data);
        check(status == 8'h01, "core read refused while in reset");
        write_now(16'h0021, 32'h0, status);
        check(status == 8'h01, "core write refused while in reset");
        check(target.requests + target.in_reset_req == mark, "nothing sent while in reset");
        read_now(16'h0000, status, data);
        check(status == 8'h00 && data == ID_VALUE, "bridge-local read while core in reset");
        write_now(16'h0002, 32'h0, status);
        wait_core_up();
        read_now(16'h0021, status, data);
        check(status == 8'h00 && data == mirror[16'h0021], "first core access after reset");

        begin_section("core reset during a request");
        reset_during_requests();
        $display("%0t requests cut by the reset %0d, served after it %0d", $time, cut, served);
        check(cut > 0, "some requests met the reset");
        target.mode = target.ANSWER_RANDOM;
        read_now(16'h0021, status, data);
        check(status == 8'h00 && data == mirror[16'h0021], "first core access after the resets");

        begin_section("target never answers");
        target.mode = target.ANSWER_NEVER;
        read_now(16'h0023, status, data);
        check(status == 8'h01, "error after the core-side time-out");
        target.mode = target.ANSWER_RANDOM;
        read_now(16'h0024, status, data);
        check(status == 8'h01, "refused while the bus is still taken");
        read_now(16'h0025, status, data);
        check(status == 8'h01, "refused after the usb-side time-out");
        read_now(16'h0001, status, data);
        check(status == 8'h00 && data == VERSION_VALUE, "bridge-local read still served");
        mark = target.requests;
        write_now(16'h0002, 32'h1, status);
        write_now(16'h0002, 32'h0, status);
        wait_core_up();
        read_now(16'h0025, status, data);
        check(status == 8'h00 && data == mirror[16'h0025], "core reset recovers the bus");
        check(target.requests - mark == 1, "held request was not sent after the reset");

        begin_section("late answer after the core-side time-out");
        target.mode        = target.ANSWER_FIXED;
        target.fixed_delay = CORE_TIMEOUT + 500;
        mark = target.requests;
        read_now(16'h0026, status, data);
        check(status == 8'h01, "error after the core-side time-out");
        target.fixed_delay = 3;
        read_now(16'h0027, status, data);
        check(status == 8'h00 && data == mirror[16'h0027], "next read gets its own answer");
        check(target.requests - mark == 2, "two bus requests");
        target.mode = target.ANSWER_RANDOM;

        begin_section("core clock stopped");
        target.mode        = target.ANSWER_FIXED;
        target.fixed_delay = 50;
        fork
            read_now(16'h0310, status, data);
            begin
                @(posedge reg_req);
                repeat (5) @(posedge clk_core);
                core_clock_run = 1'b0;
            end
        join
        check(status == 8'h01, "error after the usb-side time-out");
        read_now(16'h0311, status, data);
        check(status == 8'h01, "refused while the late answer is outstanding");
        check(target.req_count[16'h0311] == 0, "refused request not sent");
        // the top level holds the core in reset while its clock is lost
        core_hold = 1'b1;
        repeat (20) @(posedge clk_usb);
        core_clock_run = 1'b1;
        repeat (20) @(posedge clk_usb);
        core_hold = 1'b0;
        wait_core_up();
        read_now(16'h0311, status, data);
        check(status == 8'h00 && data == mirror[16'h0311], "first access after the clock returns");
        check(target.req_count[16'h0310] == 1, "stopped request not repeated");
        target.mode = target.ANSWER_RANDOM;

        begin_section("bridge reset during a core request");
        target.mode        = target.ANSWER_FIXED;
        target.fixed_delay = 200;
        chip.send(CMD_READ);
        send16(16'h0312);
        @(posedge reg_req);
        repeat (3) @(posedge clk_usb);
        usb_arst_n = 1'b0;
        repeat (5) @(posedge clk_usb);
        chip.flush();
        usb_arst_n = 1'b1;
        repeat (5) @(posedge clk_usb);
        target.fixed_delay = 2;
        read_now(16'h0313, status, data);
        check(status == 8'h00 && data == mirror[16'h0313], "first core read after a bridge reset");
        check(target.req_count[16'h0312] == 1 && target.req_count[16'h0313] == 1,
              "one bus request each across the bridge reset");
        read_now(16'h0000, status, data);
        check(status == 8'h00 && data == ID_VALUE, "first local read after a bridge reset");
        target.mode = target.ANSWER_RANDOM;

        begin_section("back-to-back after all resets");
        put_random(100);
        collect(200000);

        // ------------------------------------------------------------------------
        errors += chip.errors + target.errors;
        $display("checks %0d, chip bytes read %0d written %0d refused %0d, bus requests %0d",
                 checks, chip.bytes_read, chip.bytes_written, chip.refused, target.requests);
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

    initial begin
        #(200_000_000);
        $fatal(1, "FAIL: simulation time limit");
    end

endmodule
