// ----------------------------------------------------------------------------
// tb_core.sv : pim_core registers, stager, receive and OUT paths
// ----------------------------------------------------------------------------

module tb_core;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    // +bad=<check> plants a wrong expectation so that check must fail
    string bad;
    string blocks_path;
    int    errors, checks;

    function automatic bit planted(input string name);
        return bad == name;
    endfunction

    task automatic fail(input string text);
        $display("ERROR @%0d: %s", dut.sample_index, text);
        errors++;
    endtask

    task automatic expect_eq(input string what, input logic [31:0] got, input logic [31:0] want);
        checks++;
        if (got !== want)
            fail($sformatf("%s: got %08x, expected %08x", what, got, want));
    endtask

    // ------------------------------------------------------------------------
    // Clock, reset, DUT
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic rst_lms_n_async = 1'b1;
    always #10 clk = ~clk;

    logic [31:0]           rx_want_index;
    logic [2:0]            rx_take, rx_frame_valid, rx_group_up;
    logic [2:0][7:0][31:0] rx_frame_words;
    logic                  out_push;
    logic [31:0]           out_index;
    logic [7:0][31:0]      out_words;
    logic                  reg_req, reg_we, reg_ack, reg_err;
    logic [15:0]           reg_addr;
    logic [31:0]           reg_wdata, reg_rdata;
    logic [3:0][7:0]       link_status_bits;
    logic [3:0][31:0]      link_err_counts;
    logic [2:0][7:0]       link_epoch;

    pim_core dut (
        .clk_core         (clk),
        .rst_core_n       (rst_n),
        .rst_lms_n_async  (rst_lms_n_async),
        .rx_want_index    (rx_want_index),
        .rx_take          (rx_take),
        .rx_frame_valid   (rx_frame_valid),
        .rx_frame_words   (rx_frame_words),
        .rx_group_up      (rx_group_up),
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
        .link_status_bits (link_status_bits),
        .link_err_counts  (link_err_counts),
        .link_epoch       (link_epoch)
    );

    initial begin
        #1;
        dut.g_branch[0].u_branch.branch_id = 0;
        dut.g_branch[1].u_branch.branch_id = 1;
        dut.g_branch[2].u_branch.branch_id = 2;
        dut.g_branch[3].u_branch.branch_id = 3;
    end

    // ------------------------------------------------------------------------
    // Far-end model: frames, absences, group up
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
        return mix(n * 16 + 32'(g * 4 + s) + 32'h5000_0000);
    endfunction

    // pairs missing on a group: a few fixed ones per group
    function automatic bit pair_missing(input int g, input logic [31:0] n);
        return (n % 97 == 32'(10 + 2 * g)) || (g == 2 && n >= 600 && n < 612);
    endfunction

    logic [2:0] up;

    always_ff @(posedge clk) begin
        rx_frame_valid <= '0;
        for (int g = 0; g < 3; g++)
            if (rx_take[g] && !pair_missing(g, rx_want_index)) begin
                rx_frame_valid[g] <= 1'b1;
                for (int s = 0; s < 4; s++) begin
                    rx_frame_words[g][s]     <= word_of(g, s, rx_want_index);
                    rx_frame_words[g][4 + s] <= word_of(g, s, rx_want_index + 1);
                end
            end
    end

    assign rx_group_up = up;

    // group TXB goes down for samples 801..830 (changes at phase 4)
    always_ff @(posedge clk)
        if (!rst_n)
            up <= 3'b111;
        else if (dut.phase == 3'd4)
            up <= (dut.sample_index > 800 && dut.sample_index <= 830) ? 3'b101 : 3'b111;

    // ------------------------------------------------------------------------
    // Presence and OUT checks
    // ------------------------------------------------------------------------

    logic [2:0] expected_present [4096];
    logic [2:0] pair_ok;
    int         presence_checked, out_checked;

    // the expectation follows the rule: the pair's frame arrived and the
    // group was up at the sample's intake (phase 1)
    always @(negedge clk)
        if (rst_n && dut.phase == 3'd1) begin
            logic [31:0] n;
            n = dut.sample_index;
            if (!n[0])
                for (int g = 0; g < 3; g++)
                    pair_ok[g] = !pair_missing(g, n);
            for (int g = 0; g < 3; g++)
                expected_present[n % 4096][g] = pair_ok[g] && up[g];
        end

    always @(negedge clk)
        if (dut.present_strobe) begin
            logic [2:0] want;
            want = expected_present[dut.present_index % 4096];
            if (planted("presence") && dut.present_index == 32'd14)
                want = ~want;
            expect_eq($sformatf("presence of %0d", dut.present_index), 32'(dut.present_bits), 32'(want));
            presence_checked++;
        end

    function automatic logic [31:0] sample_of(input int g, input int s, input logic [31:0] n);
        return expected_present[n % 4096][g] ? word_of(g, s, n) : 32'h0;
    endfunction

    function automatic logic [31:0] residual_of(input int b, input logic [31:0] n);
        int g, s;
        g = (b < 2) ? 0 : 1;
        s = 2 * (b % 2);
        return sample_of(2, b, n) + sample_of(g, s, n) + (sample_of(g, s + 1, n) << 1);
    endfunction

    logic [31:0] last_out;
    bit          out_follows;
    always @(negedge clk)
        if (!rst_n)
            out_follows = 0;
        else if (out_push) begin
            if (out_follows)
                expect_eq("OUT pair index step", out_index, last_out + 2);
            else
                expect_eq("first OUT pair after reset", out_index, 32'h0);
            out_follows = 1;
            last_out    = out_index;
            for (int b = 0; b < 4; b++) begin
                logic [31:0] even_want, odd_want;
                even_want = residual_of(b, out_index);
                odd_want  = residual_of(b, out_index + 1);
                if (planted("out") && out_index == 32'd40 && b == 2)
                    odd_want ^= 32'h1;
                expect_eq($sformatf("OUT P%0d of pair %0d", b, out_index), out_words[b], even_want);
                expect_eq($sformatf("OUT P%0d of pair %0d", 4 + b, out_index), out_words[4 + b], odd_want);
            end
            out_checked++;
        end

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------

    logic [31:0] rdata;
    logic        rerr;

    task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata);
        int waited;
        @(negedge clk);
        reg_req   = 1'b1;
        reg_we    = we;
        reg_addr  = addr;
        reg_wdata = wdata;
        @(negedge clk);
        reg_req = 1'b0;
        waited = 0;
        while (!reg_ack) begin
            @(negedge clk);
            waited++;
            if (waited > 2000) begin
                fail($sformatf("no ack for address %04x", addr));
                return;
            end
        end
        rdata = reg_rdata;
        rerr  = reg_err;
    endtask

    task automatic write(input logic [15:0] addr, input logic [31:0] data, input bit want_err = 0);
        access(1'b1, addr, data);
        checks++;
        if (rerr !== want_err)
            fail($sformatf("write %04x: error %0d, expected %0d", addr, rerr, want_err));
    endtask

    task automatic read(input logic [15:0] addr, input bit want_err = 0);
        access(1'b0, addr, 32'h0);
        checks++;
        if (rerr !== want_err)
            fail($sformatf("read %04x: error %0d, expected %0d", addr, rerr, want_err));
        if (rerr === 1'b1 && rdata !== 32'h0)
            fail($sformatf("read %04x: error response with data %08x", addr, rdata));
    endtask

    task automatic read_check(input logic [15:0] addr, input logic [31:0] want);
        read(addr);
        expect_eq($sformatf("read %04x", addr), rdata, want);
    endtask

    localparam logic [15:0] SAMPLE_INDEX  = 16'h0010;
    localparam logic [15:0] LINK_STATUS   = 16'h0011;
    localparam logic [15:0] LINK_EPOCH    = 16'h0016;
    localparam logic [15:0] BRANCH_STATUS = 16'h0018;
    localparam logic [15:0] LMS_CTRL      = 16'h0020;
    localparam logic [15:0] LMS_MU        = 16'h0021;
    localparam logic [15:0] LMS_C         = 16'h0022;
    localparam logic [15:0] LMS_STATUS    = 16'h0023;
    localparam logic [15:0] CMD_INDEX     = 16'h0030;
    localparam logic [15:0] CMD_DATA0     = 16'h0031;
    localparam logic [15:0] CMD_DATA1     = 16'h0032;
    localparam logic [15:0] CMD_ISSUE     = 16'h0033;
    localparam logic [15:0] CMD_STATUS    = 16'h0034;
    localparam logic [15:0] CMD_LOG       = 16'h0035;
    localparam logic [15:0] CMD_LOG_INDEX = 16'h0036;

    localparam int PLAN_SELECT = 1, COMMIT = 2, DELAY = 3, PHASE = 4, BYPASS = 5, LMS_EN = 6,
                   ESTIMATE = 7, SET_MU = 8, SET_C = 9, SET_CTRL = 10;

    task automatic issue(input logic [31:0] index, input int kind, input int branch, input int plan,
                         input logic [31:0] data0, input int seq, input bit want_err = 0);
        write(CMD_INDEX, index);
        write(CMD_DATA0, data0);
        write(CMD_DATA1, 32'h0);
        write(CMD_ISSUE, {8'(seq), 12'h000, 6'(plan), 2'(branch), 4'(kind)}, want_err);
    endtask

    task automatic wait_index(input logic [31:0] n);
        while (dut.sample_index < n)
            @(negedge clk);
    endtask

    // read one log entry and compare it
    task automatic log_expect(input int seq, input bit late, input logic [31:0] index);
        read(CMD_LOG);
        checks++;
        if (rdata[31] !== 1'b1 || rdata[23:16] !== 8'(seq) || rdata[30] !== late)
            fail($sformatf("log entry %08x, expected seq %0d late %0d", rdata, seq, late));
        read_check(CMD_LOG_INDEX, index);
    endtask

    task automatic wait_log(input int entries);
        int waited;
        waited = 0;
        do begin
            read(CMD_STATUS);
            waited++;
        end while (rdata[13:8] < 6'(entries) && waited < 500);
        if (rdata[13:8] < 6'(entries))
            fail($sformatf("log holds %0d entries, expected %0d", rdata[13:8], entries));
    endtask

    // ------------------------------------------------------------------------
    // Command monitor: every command delivered to a branch
    // ------------------------------------------------------------------------

    typedef struct {
        int          branch;
        int          kind;
        logic [31:0] applied;
        logic [31:0] popped_at;
        int          popped_phase;
    } delivery_t;

    delivery_t deliveries [$];
    delivery_t last_pop;

    // recorded at the pop, checked again when the command reaches the branch
    always @(negedge clk) begin
        if (dut.cmd_valid != 4'b0000 || dut.cmd_global) begin
            checks++;
            if ((dut.cmd_global ? (dut.cmd_valid != 4'b0000 || last_pop.kind < SET_MU)
                                : dut.cmd_valid != (4'b0001 << last_pop.branch)) ||
                int'(dut.cmd_type) != last_pop.kind || dut.cmd_index !== last_pop.applied)
                fail("command reaching the branch or the LMS differs from the one popped");
        end
        if (dut.u_stager.pop) begin
            last_pop.branch       = int'(dut.u_stager.head_branch);
            last_pop.kind         = int'(dut.u_stager.head_type);
            last_pop.applied      = dut.u_stager.applied_index;
            last_pop.popped_at    = dut.sample_index;
            last_pop.popped_phase = int'(dut.phase);
            deliveries.push_back(last_pop);
        end
    end

    task automatic expect_delivery(input int branch, input int kind, input logic [31:0] applied);
        delivery_t d;
        checks++;
        if (deliveries.size() == 0) begin
            fail($sformatf("no delivery, expected type %0d to branch %0d", kind, branch));
            return;
        end
        d = deliveries.pop_front();
        if (d.branch != branch || d.kind != kind || d.applied !== applied)
            fail($sformatf("delivery type %0d branch %0d index %0d, expected type %0d branch %0d index %0d",
                           d.kind, d.branch, d.applied, kind, branch, applied));
    endtask

    // ------------------------------------------------------------------------
    // LMS blocks seen by the branches
    // ------------------------------------------------------------------------

    int blocks_file, commits;
    int block_mu [int];
    int block_c [int];

    for (genvar b = 0; b < 4; b++) begin : g_commit
        always @(negedge clk)
            if (dut.delta_commit[b]) begin
                commits++;
                expect_eq("commit index", dut.delta_apply_index, dut.datapath_index + 1);
                checks++;
                if (b != int'((dut.delta_apply_index >> 8) % 4))
                    fail($sformatf("commit of index %0d sent to branch %0d", dut.delta_apply_index, b));
                block_mu[int'(dut.delta_apply_index >> 8)] = int'(dut.u_lms.mu_q);
                block_c[int'(dut.delta_apply_index >> 8)]  = int'(dut.u_lms.offset_q);
                $fwrite(blocks_file, "block %0d %0d %0d %0d", dut.delta_apply_index >> 8, b,
                        dut.u_lms.mu_q, dut.u_lms.offset_q);
                for (int a = 0; a < 24; a++)
                    $fwrite(blocks_file, " %012x", dut.g_branch[b].u_branch.deltas[a]);
                $fwrite(blocks_file, "\n");
            end
    end

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    logic [31:0] n0, first_index;

    initial begin
        errors = 0;
        checks = 0;
        if (!$value$plusargs("bad=%s", bad))
            bad = "";
        if (!$value$plusargs("blocks=%s", blocks_path))
            blocks_path = "lms_blocks.txt";
        blocks_file = $fopen(blocks_path, "w");
        reg_req          = 1'b0;
        reg_we           = 1'b0;
        reg_addr         = '0;
        reg_wdata        = '0;
        link_status_bits = {8'h0B, 8'h07, 8'h03, 8'h0F};
        link_err_counts  = {32'h0004_0003, 32'h0002_0001, 32'h0000_00FF, 32'hFFFF_0000};
        link_epoch       = {8'h33, 8'h22, 8'h11};

        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        // --------------------------------------------------------------------
        // status registers
        // --------------------------------------------------------------------

        read(SAMPLE_INDEX);
        first_index = rdata;
        repeat (20) @(negedge clk);
        read(SAMPLE_INDEX);
        checks++;
        if (rdata <= first_index)
            fail("SAMPLE_INDEX does not advance");
        read_check(LINK_STATUS, 32'h0B07030F);
        read_check(16'h0012, 32'hFFFF_0000);
        read_check(16'h0013, 32'h0000_00FF);
        read_check(16'h0014, 32'h0002_0001);
        read_check(16'h0015, 32'h0004_0003);
        read_check(LINK_EPOCH, 32'h0033_2211);
        read(BRANCH_STATUS);
        expect_eq("BRANCH_STATUS force and lms_en after reset", rdata & 32'hFF0F, 32'h0F0F);
        read_check(LMS_STATUS, 32'h0);
        read_check(CMD_STATUS, 32'h0);

        // --------------------------------------------------------------------
        // read/write registers and field widths
        // --------------------------------------------------------------------

        write(LMS_CTRL, 32'hFFFF_FFFF, 1);
        read_check(LMS_CTRL, 32'h0);
        write(LMS_MU, 32'hFFFF_FFFF, 1);
        read_check(LMS_MU, 32'h0);
        write(LMS_C, 32'hFFFF_FFFF, 1);
        read_check(LMS_C, 32'h0);
        read_check(16'h0024, 32'h0000_0800);
        write(16'h0024, 32'hABCD_1234);
        read_check(16'h0024, 32'h0000_1234);
        write(16'h0024, 32'h0000_0800);
        read_check(16'h0025, 32'h0);
        read_check(16'h0100 + 16'h40 + 16'd4, 32'h0);
        read(16'h0100 + 16'h40 + 16'd8, 1);
        write(CMD_INDEX, 32'hDEAD_BEEF);
        read_check(CMD_INDEX, 32'hDEAD_BEEF);
        write(CMD_DATA0, 32'h1234_5678);
        read_check(CMD_DATA0, 32'h1234_5678);
        write(CMD_DATA1, 32'h8765_4321);
        read_check(CMD_DATA1, 32'h8765_4321);

        // --------------------------------------------------------------------
        // error responses
        // --------------------------------------------------------------------

        read(16'h0017, !planted("regerr"));
        read(16'h0000, 1);
        read(16'h000F, 1);
        read(16'h0026, 1);
        write(16'h0025, 32'h0, 1);
        read(16'h0037, 1);
        read(16'h0200, 1);
        read(16'h0FFF, 1);
        read(16'h2000, 1);
        read(16'h8000, 1);
        read(CMD_ISSUE, 1);
        write(SAMPLE_INDEX, 32'h0, 1);
        write(LMS_STATUS, 32'h0, 1);
        write(LINK_STATUS, 32'h0, 1);
        write(CMD_LOG, 32'h0, 1);
        write(CMD_LOG_INDEX, 32'h0, 1);
        write(16'h0003, 32'h0, 1);
        write(CMD_ISSUE, 32'h0000_0000, 1);            // type 0
        write(CMD_ISSUE, 32'h0000_000B, 1);            // type 11
        write(CMD_ISSUE, 32'h0000_000F, 1);            // type 15
        read_check(CMD_STATUS, 32'h0);
        read(CMD_LOG);
        expect_eq("CMD_LOG while empty", rdata, 32'h0);

        // --------------------------------------------------------------------
        // branch windows
        // --------------------------------------------------------------------

        write(16'h0100 + 16'h80 + 16'h20 + 16'd5, 32'h0003_FFFF);
        read_check(16'h0100 + 16'h80 + 16'h20 + 16'd5, 32'hFFFF_FFFF);
        write(16'h0100 + 16'h80 + 16'h20 + 16'd6, 32'h0001_2345);
        read_check(16'h0100 + 16'h80 + 16'h20 + 16'd6, 32'h0001_2345);
        read_check(16'h0100 + 16'h40 + 16'h20 + 16'd5, 32'h0);           // other branch untouched
        write(16'h1000 + 16'h300 + 16'd4 * 16'd7 + 16'd2, 32'h8A01_2345);
        read_check(16'h1000 + 16'h300 + 16'd4 * 16'd7 + 16'd2, 32'h8A01_2345);
        write(16'h4000 + 16'h1000 + 16'd48 + 16'd3, 32'h0002_0000);       // plan 1
        read_check(16'h4000 + 16'h1000 + 16'd48 + 16'd3, 32'hFFFE_0000);
        write(16'h4000 + 16'h1000 + 16'd3, 32'h1, 1);                     // active plan 0
        read(16'h0100 + 16'h40, 0);                                       // DELAY of branch 1
        write(16'h0100 + 16'h40, 32'h5, 1);
        read(16'h0100 + 16'hC0 + 16'h10, 1);                              // unmapped branch register
        read(16'h4000 + 16'h3000 + 16'h0C00, 1);                          // past the bank
        read(16'h0100 + 16'h3F, 1);                                       // branch never answers
        read_check(16'h0100 + 16'h80 + 16'h20 + 16'd6, 32'h0001_2345);    // bus usable again

        // --------------------------------------------------------------------
        // pop rule and applied index
        // --------------------------------------------------------------------

        deliveries.delete();
        n0 = dut.sample_index + 30;
        issue(n0, DELAY, 1, 0, 32'd17, 1);
        wait_index(n0 + 1);
        checks++;
        if (deliveries.size() != 1)
            fail("DELAY not delivered");
        else begin
            logic [31:0] due;
            due = planted("pop") ? n0 - 5 : n0 - 4;
            if (deliveries[0].popped_at != due || deliveries[0].popped_phase != 0)
                fail($sformatf("popped at %0d phase %0d, expected %0d phase 0",
                               deliveries[0].popped_at, deliveries[0].popped_phase, due));
        end
        expect_delivery(1, DELAY, n0);
        wait_log(1);
        log_expect(1, 0, n0);
        read(16'h0100 + 16'h40);
        expect_eq("DELAY of branch 1 after the command", rdata, 32'd17);

        // late: an index in the past and one too close
        n0 = dut.sample_index;
        issue(n0 - 10, BYPASS, 0, 0, 32'd1, 2);
        issue(dut.sample_index + 1, PHASE, 0, 0, 32'h155, 3);
        wait_log(2);
        begin
            delivery_t d;
            d = deliveries[0];
            expect_delivery(0, BYPASS, d.popped_at + 2);
            log_expect(2, 1, d.popped_at + 2);
            d = deliveries[0];
            expect_delivery(0, PHASE, d.popped_at + 2);
            log_expect(3, 1, d.popped_at + 2);
        end
        read(CMD_STATUS);
        expect_eq("late sticky", rdata & 32'h3_0000, 32'h1_0000);
        write(CMD_STATUS, 32'h0001_0000);
        read(CMD_STATUS);
        expect_eq("late sticky after clear", rdata & 32'h3_0000, 32'h0);

        // a clear in the cycle a late entry is logged leaves the bit set
        begin
            int          waited;
            bit          met;
            delivery_t   d;
            issue(dut.sample_index - 10, BYPASS, 0, 0, 32'd0, 4);
            waited = 0;
            @(negedge clk);
            while (!(dut.u_stager.pending_done && dut.u_stager.pending_word[40]) && waited < 2000) begin
                @(negedge clk);
                waited++;
            end
            reg_req   = 1'b1;
            reg_we    = 1'b1;
            reg_addr  = CMD_STATUS;
            reg_wdata = 32'h0001_0000;
            #1;
            met = dut.u_stager.clear_late && dut.u_stager.pending_done && dut.u_stager.pending_word[40];
            @(negedge clk);
            reg_req = 1'b0;
            while (!reg_ack)
                @(negedge clk);
            checks++;
            if (!met)
                fail("the clear did not meet the late entry in one cycle");
            read(CMD_STATUS);
            expect_eq("late sticky after a clear in the cycle of a late entry", rdata & 32'h3_0000,
                      planted("sticky") ? 32'h0 : 32'h1_0000);
            d = deliveries[0];
            expect_delivery(0, BYPASS, d.popped_at + 2);
            log_expect(4, 1, d.popped_at + 2);
            write(CMD_STATUS, 32'h0001_0000);
            read(CMD_STATUS);
            expect_eq("late sticky cleared again", rdata & 32'h3_0000, 32'h0);
        end

        // same index: applied in queue order; same class: waits
        n0 = dut.sample_index + 40;
        issue(n0, LMS_EN, 3, 0, 32'd1, 10);
        issue(n0, DELAY, 2, 0, 32'd5, 11);
        issue(n0, BYPASS, 3, 0, 32'd0, 12);
        issue(n0, DELAY, 2, 0, 32'd6, 13);
        issue(n0, ESTIMATE, 0, 0, 32'd100, 14);
        wait_log(5);
        expect_delivery(3, LMS_EN, n0);
        expect_delivery(2, DELAY, n0);
        expect_delivery(3, BYPASS, n0);
        begin
            delivery_t d;
            d = deliveries[0];
            checks++;
            if (d.popped_at < n0)
                fail($sformatf("second DELAY popped at %0d before the first was applied at %0d",
                               d.popped_at, n0));
            expect_delivery(2, DELAY, d.popped_at + 2);
            // the fifth waited behind the fourth, so it is late as well
            d = deliveries[0];
            expect_delivery(0, ESTIMATE, d.popped_at + 2);
            log_expect(10, 0, n0);
            log_expect(11, 0, n0);
            log_expect(12, 0, n0);
            log_expect(13, 1, d.popped_at + 2);
            log_expect(14, 1, d.popped_at + 2);
        end
        begin
            int last;
            last = dut.g_branch[3].u_branch.applied_total - 1;
            checks++;
            if (dut.g_branch[3].u_branch.applied_at[last] != n0 ||
                dut.g_branch[3].u_branch.applied_at[last - 1] != n0)
                fail("branch 3 did not apply LMS_EN and BYPASS at their index");
        end

        // PLAN_SELECT spacing and the shared class with COMMIT
        n0 = dut.sample_index + 40;
        issue(n0, PLAN_SELECT, 2, 5, 32'h0, 20);
        issue(n0 + 3, PLAN_SELECT, 2, 6, 32'h0, 21);
        issue(n0 + 20, PLAN_SELECT, 1, 7, 32'h0, 22);
        issue(n0 + 20, COMMIT, 1, 0, 32'h0, 23);
        wait_log(4);
        expect_delivery(2, PLAN_SELECT, n0);
        expect_delivery(2, PLAN_SELECT, n0 + 8);
        expect_delivery(1, PLAN_SELECT, n0 + 20);
        begin
            delivery_t d;
            d = deliveries[0];
            expect_delivery(1, COMMIT, d.popped_at + 2);
            log_expect(20, 0, n0);
            log_expect(21, 1, n0 + 8);
            log_expect(22, 0, n0 + 20);
            log_expect(23, 1, d.popped_at + 2);
        end
        read(16'h0103 + 16'h80);
        expect_eq("PLAN of branch 2", rdata, 32'd6);

        // --------------------------------------------------------------------
        // staged LMS parameters: field widths, value in effect, global classes
        // --------------------------------------------------------------------

        deliveries.delete();
        n0 = dut.sample_index + 30;
        issue(n0, SET_MU, 3, 9, 32'hFFFF_FFFF, 30);
        issue(n0, SET_C, 0, 0, 32'hFFFF_FFFF, 31);
        issue(n0, SET_CTRL, 1, 0, 32'hFFFF_FFFF, 32);
        wait_index(n0 - 1);
        read_check(LMS_MU, 32'h0);
        read_check(LMS_CTRL, 32'h0);
        wait_log(3);
        expect_delivery(3, SET_MU, n0);
        expect_delivery(0, SET_C, n0);
        expect_delivery(1, SET_CTRL, n0);
        log_expect(30, 0, n0);
        log_expect(31, 0, n0);
        log_expect(32, 0, n0);
        read_check(LMS_MU, 32'h0000_FFFF);
        read_check(LMS_C, 32'h000F_FFFF);
        read_check(LMS_CTRL, 32'h1);
        write(LMS_MU, 32'h0000_1234, 1);
        read_check(LMS_MU, 32'h0000_FFFF);

        // one class across branches: the second LMS_MU waits for the first
        n0 = dut.sample_index + 40;
        issue(n0, SET_MU, 0, 0, 32'd5, 33);
        issue(n0, SET_MU, 2, 0, 32'd6, 34);
        issue(n0, SET_CTRL, 2, 0, 32'hFFFF_FFFE, 35);
        wait_log(3);
        expect_delivery(0, SET_MU, n0);
        begin
            delivery_t second, behind;
            second = deliveries[0];
            checks++;
            if (second.popped_at < n0)
                fail($sformatf("second LMS_MU popped at %0d before the first was applied at %0d",
                               second.popped_at, n0));
            expect_delivery(2, SET_MU, second.popped_at + 2);
            // the LMS_CTRL waited in the queue behind it, so it is late too
            behind = deliveries[0];
            expect_delivery(2, SET_CTRL, behind.popped_at + 2);
            log_expect(33, 0, n0);
            log_expect(34, 1, second.popped_at + 2);
            log_expect(35, 1, behind.popped_at + 2);
        end
        read_check(LMS_MU, 32'd6);
        read_check(LMS_CTRL, 32'h0);
        write(CMD_STATUS, 32'h0001_0000);
        deliveries.delete();

        // --------------------------------------------------------------------
        // queue full and log overflow
        // --------------------------------------------------------------------

        n0 = dut.sample_index + 2000;
        for (int i = 0; i < 16; i++)
            issue(n0 + 32'(i), ESTIMATE, i % 4, 0, 32'h0, 100 + i);
        issue(n0 + 100, ESTIMATE, 0, 0, 32'h0, 99, !planted("full"));
        read(CMD_STATUS);
        expect_eq("queue entries when full", rdata & 32'h1F, 32'd16);
        wait_index(n0 + 16);
        // 16 more fill the log, which keeps 32; the next two are dropped
        n0 = dut.sample_index + 60;
        for (int i = 0; i < 16; i++)
            issue(n0 + 32'(i), ESTIMATE, i % 4, 0, 32'h0, 116 + i);
        wait_index(n0);
        issue(n0 + 20, ESTIMATE, 1, 0, 32'h0, 132);
        issue(n0 + 21, ESTIMATE, 2, 0, 32'h0, 133);
        wait_index(n0 + 24);
        read(CMD_STATUS);
        expect_eq("log entries and overflow sticky", rdata & 32'h2_3F1F, 32'h2_2000);
        for (int i = 0; i < 32; i++) begin
            read(CMD_LOG);
            checks++;
            if (rdata[31] !== 1'b1 || rdata[23:16] !== 8'(100 + i))
                fail($sformatf("log entry %0d: %08x, expected seq %0d", i, rdata, 100 + i));
        end
        read(CMD_LOG);
        expect_eq("log empty after 32 reads", rdata, 32'h0);
        write(CMD_STATUS, 32'h0002_0000);
        read(CMD_STATUS);
        expect_eq("overflow sticky after clear", rdata & 32'h2_3F1F, 32'h0);
        deliveries.delete();

        // --------------------------------------------------------------------
        // LMS through the core: enable, run a few slots
        // --------------------------------------------------------------------

        n0 = dut.sample_index + 20;
        issue(n0, SET_MU, 0, 0, 32'd40000, 196);
        issue(n0, SET_C, 0, 0, 32'd3000, 197);
        issue(n0, SET_CTRL, 0, 0, 32'd1, 198);
        for (int b = 0; b < 4; b++) begin
            issue(n0, BYPASS, b, 0, 32'd0, 200 + b);
            issue(n0, LMS_EN, b, 0, 32'd1, 204 + b);
        end
        wait_index(((n0 >> 8) + 7) << 8);
        read(LMS_STATUS);
        checks++;
        if (rdata[15:0] < 16'd4 || rdata[31:16] != 16'd0)
            fail($sformatf("LMS_STATUS %08x, expected at least 4 applied and none discarded", rdata));
        if (commits < 4)
            fail($sformatf("%0d commits seen", commits));

        // a DELAY on branch (slot mod 4) in the middle of its block discards it
        begin
            logic [31:0] slot_start, applied_before;
            slot_start     = ((dut.sample_index >> 8) + 1) << 8;
            applied_before = rdata;
            issue(slot_start + 100, DELAY, int'((slot_start >> 8) % 4), 0, 32'd3, 220);
            wait_index(slot_start + 256);
            read(LMS_STATUS);
            expect_eq("LMS blocks discarded after a DELAY", 32'(rdata[31:16]), 32'd1);
        end

        // LMS_MU at a block's first history sample is used by that block,
        // LMS_C one sample later only by the next one
        begin
            logic [31:0] slot_start;
            int          slot;
            slot_start = ((dut.sample_index >> 8) + 2) << 8;
            slot       = int'(slot_start >> 8);
            issue(slot_start - 7, SET_MU, 0, 0, 32'd21000, 221);
            issue(slot_start - 6, SET_C, 0, 0, 32'd777, 222);
            wait_index(slot_start + 256 + 250);
            checks++;
            if (!block_mu.exists(slot) || !block_mu.exists(slot + 1))
                fail($sformatf("no block recorded for slots %0d and %0d", slot, slot + 1));
            else begin
                expect_eq("LMS_MU of the block starting with it", 32'(block_mu[slot]), 32'd21000);
                expect_eq("LMS_C of that block", 32'(block_c[slot]), 32'd3000);
                expect_eq("LMS_C of the next block", 32'(block_c[slot + 1]), 32'd777);
            end
        end

        // an LMS_CTRL rewrite of 1 discards the block it lands in, at A_j too
        begin
            logic [31:0] slot_start, discarded_before;
            read(LMS_STATUS);
            discarded_before = 32'(rdata[31:16]);
            slot_start = ((dut.sample_index >> 8) + 1) << 8;
            issue(slot_start + 248, SET_CTRL, 0, 0, 32'd1, 223);
            wait_index(slot_start + 256 + 250);
            read(LMS_STATUS);
            expect_eq("LMS blocks discarded after an LMS_CTRL at A_j", 32'(rdata[31:16]),
                      discarded_before + 1);
            checks++;
            if (block_mu.exists(int'(slot_start >> 8)))
                fail("the block under an LMS_CTRL rewrite was committed");
        end

        // an lms reset alone in mid-block discards that block
        begin
            logic [31:0] slot_start;
            slot_start = ((dut.sample_index >> 8) + 1) << 8;
            wait_index(slot_start + 30);
            rst_lms_n_async = 1'b0;
            repeat (7) @(negedge clk);
            rst_lms_n_async = 1'b1;
            read(LMS_CTRL);
            wait_index(slot_start + 256 + 256);
            read(LMS_STATUS);
            expect_eq("LMS blocks discarded after an lms reset", 32'(rdata[31:16]), 32'd3);
        end

        // --------------------------------------------------------------------
        // core reset alone in mid-traffic, then a request in the first cycle
        // after it ends
        // --------------------------------------------------------------------

        issue(dut.sample_index + 500, DELAY, 0, 0, 32'd9, 240);
        read_check(LMS_MU, 32'd21000);
        read(CMD_STATUS);
        expect_eq("queue entries before the reset", rdata & 32'h1F, 32'd1);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        checks++;
        if (rx_take !== 3'b000 || out_push !== 1'b0 || reg_ack !== 1'b0)
            fail("core outputs active while the core is in reset");
        rst_n     = 1'b1;
        reg_req   = 1'b1;
        reg_we    = 1'b0;
        reg_addr  = SAMPLE_INDEX;
        @(negedge clk);
        reg_req = 1'b0;
        while (!reg_ack)
            @(negedge clk);
        expect_eq("SAMPLE_INDEX in the first cycle after reset", reg_rdata, 32'h0);
        read_check(CMD_STATUS, 32'h0);
        read_check(LMS_MU, 32'h0);
        read_check(LMS_STATUS, 32'h0);
        read(BRANCH_STATUS);
        expect_eq("BRANCH_STATUS force after reset", rdata & 32'hFF00, 32'h0F00);
        wait_index(600);
        read(16'h0100);
        expect_eq("DELAY of branch 0 after reset", rdata, 32'h0);
        read(CMD_LOG);
        expect_eq("CMD_LOG after reset", rdata, 32'h0);

        // --------------------------------------------------------------------
        // end
        // --------------------------------------------------------------------

        wait_index(dut.sample_index + 8);
        $fclose(blocks_file);
        checks++;
        if (presence_checked < 1000 || out_checked < 500)
            fail($sformatf("only %0d presence and %0d OUT checks", presence_checked, out_checked));
        $display("tb_core: %0d checks, %0d presence samples, %0d OUT frames, %0d LMS commits, %0d errors",
                 checks, presence_checked, out_checked, commits, errors);
        if (errors != 0)
            $fatal(1, "tb_core: %0d errors", errors);
        $finish;
    end

    initial begin
        #200ms;
        $fatal(1, "tb_core: time-out");
    end

endmodule
