// ----------------------------------------------------------------------------
// tb_link_fifo.sv : frame FIFO traffic, clears and resets
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_link_fifo #(
    parameter bit BLOCK_RAM = 1
);

    localparam int DEPTH_BITS = 4;
    localparam int DEPTH      = 1 << DEPTH_BITS;

    // ------------------------------------------------------------------------
    // clocks: the write clock period is set per phase of the test
    // ------------------------------------------------------------------------

    logic clk_w = 1'b0;
    logic clk_r = 1'b0;
    real  half_w = 3.617;
    real  half_r = 10.173;

    always #(half_w) clk_w = ~clk_w;
    always #(half_r) clk_r = ~clk_r;

    logic rst_w_n = 1'b0;
    logic rst_r_n = 1'b0;

    // ------------------------------------------------------------------------
    // FIFO under test
    // ------------------------------------------------------------------------

    logic                w_clear = 1'b1;
    logic [7:0]          w_word_we = '0;
    logic [7:0][31:0]    w_words = '0;
    logic                w_index_we = 1'b0;
    logic [21:0]         w_index = '0;
    logic                w_commit = 1'b0;
    logic                w_full;
    logic [DEPTH_BITS:0] w_level;
    logic                r_clear = 1'b1;
    logic                r_valid;
    logic [21:0]         r_index;
    logic [7:0][31:0]    r_words;
    logic                r_pop = 1'b0;

    link_frame_fifo #(.DEPTH_BITS(DEPTH_BITS), .INDEX_WIDTH(22), .BLOCK_RAM(BLOCK_RAM)) dut (
        .clk_w      (clk_w),
        .rst_w_n    (rst_w_n),
        .w_clear    (w_clear),
        .w_word_we  (w_word_we),
        .w_words    (w_words),
        .w_index_we (w_index_we),
        .w_index    (w_index),
        .w_commit   (w_commit),
        .w_full     (w_full),
        .w_level    (w_level),
        .clk_r      (clk_r),
        .rst_r_n    (rst_r_n),
        .r_clear    (r_clear),
        .r_valid    (r_valid),
        .r_index    (r_index),
        .r_words    (r_words),
        .r_pop      (r_pop)
    );

    function automatic logic [31:0] content(input int seq, input int word);
        logic [31:0] x;
        x = 32'(seq) * 32'h9E37_79B1 ^ 32'(word) * 32'h85EB_CA6B;
        return x ^ (x >> 13);
    endfunction

    int errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 20)
            $display("FAIL %0t %s", $time, what);
    endtask

    // ------------------------------------------------------------------------
    // writer: one payload word per clock, then index and commit, as the
    // receive port writes; random gaps
    // ------------------------------------------------------------------------

    int  write_seq = 0;
    int  write_slot = -1;
    bit  writer_on = 1'b0;
    int  written = 0;

    always @(posedge clk_w) begin
        w_word_we  <= '0;
        w_index_we <= 1'b0;
        w_commit   <= 1'b0;
        if (rst_w_n && writer_on && !w_clear) begin
            if (write_slot < 0) begin
                // the commit just issued is not yet in w_full
                if (!w_full && !w_commit && $urandom_range(0, 3) != 0)
                    write_slot <= 0;
            end else begin
                w_word_we[write_slot] <= 1'b1;
                for (int b = 0; b < 8; b++)
                    w_words[b] <= content(write_seq, write_slot);
                if (write_slot == 7) begin
                    w_index_we <= 1'b1;
                    w_index    <= 22'(write_seq);
                    w_commit   <= 1'b1;
                    write_seq  <= write_seq + 1;
                    written    <= written + 1;
                    write_slot <= -1;
                end else begin
                    write_slot <= write_slot + 1;
                end
            end
        end else begin
            write_slot <= -1;
        end
    end

    // ------------------------------------------------------------------------
    // reader: random pops, every frame checked in order
    // ------------------------------------------------------------------------

    int read_seq = 0;
    bit reader_on = 1'b0;
    int frames_read = 0;

    always @(posedge clk_r) begin
        r_pop <= 1'b0;
        if (rst_r_n && reader_on && !r_clear && r_valid && !r_pop && $urandom_range(0, 2) != 0) begin
            if (r_index !== 22'(read_seq))
                fail($sformatf("read index %0d, expected %0d", r_index, read_seq));
            for (int b = 0; b < 8; b++)
                if (r_words[b] !== content(read_seq, b))
                    fail($sformatf("frame %0d word %0d: %08x", read_seq, b, r_words[b]));
            r_pop       <= 1'b1;
            read_seq    <= read_seq + 1;
            frames_read <= frames_read + 1;
        end
    end

    // a side in reset shows a stale level to the other until both clear,
    // which is why transfers stop for a unit clear
    always @(posedge clk_w)
        if (rst_w_n && !w_clear && w_level > DEPTH)
            fail($sformatf("write side level %0d", w_level));

    // ------------------------------------------------------------------------
    // unit reset: hold both sides, clear both pointers, restart both
    // sequences; the access in the first clock after the clear is checked
    // ------------------------------------------------------------------------

    task automatic unit_clear(input string what, input bit reset_w, input bit reset_r);
        writer_on = 1'b0;
        reader_on = 1'b0;
        @(posedge clk_w);
        @(posedge clk_r);
        if (reset_w) rst_w_n <= 1'b0;
        if (reset_r) rst_r_n <= 1'b0;
        w_clear <= 1'b1;
        r_clear <= 1'b1;
        repeat (4) @(posedge clk_r);
        rst_w_n <= 1'b1;
        rst_r_n <= 1'b1;
        // each side sees the other's cleared pointer after three of its own
        // clocks
        repeat (4) @(posedge clk_r);
        repeat (4) @(posedge clk_w);
        if (r_valid)
            fail($sformatf("%s: frame visible while both sides clear", what));
        if (w_level != 0)
            fail($sformatf("%s: write side level %0d after the clear", what, w_level));
        write_seq = 1000 * (write_seq / 1000 + 1);
        read_seq  = write_seq;
        @(posedge clk_w);
        w_clear   <= 1'b0;
        writer_on  = 1'b1;
        @(posedge clk_r);
        r_clear   <= 1'b0;
        if (r_valid)
            fail($sformatf("%s: frame visible in the first read clock after the clear", what));
        reader_on  = 1'b1;
    endtask

    task automatic run_for(input int frames);
        int start;
        start = frames_read;
        while (frames_read < start + frames) @(posedge clk_r);
    endtask

    initial begin
        $timeformat(-9, 0, " ns", 0);
        repeat (3) @(posedge clk_r);
        unit_clear("start", 1'b0, 1'b0);
        run_for(300);

        // fill to full with the reader stopped, then drain
        reader_on = 1'b0;
        repeat (400) @(posedge clk_w);
        if (!w_full || w_level != DEPTH)
            fail($sformatf("not full with the reader stopped: level %0d", w_level));
        reader_on = 1'b1;
        run_for(100);

        unit_clear("write side reset", 1'b1, 1'b0);
        run_for(200);
        unit_clear("read side reset", 1'b0, 1'b1);
        run_for(200);

        // read clock faster than the write clock
        half_w = 10.173;
        half_r = 3.2;
        unit_clear("clock swap", 1'b1, 1'b1);
        run_for(300);

        // clear in mid-frame with frames queued
        reader_on = 1'b0;
        repeat (37) @(posedge clk_w);
        unit_clear("mid-frame", 1'b0, 1'b0);
        run_for(200);

        $display("tb_link_fifo: %0d frames written, %0d read, %0d errors", written, frames_read, errors);
        if (frames_read < 1000)
            fail("too few frames read");
        if (errors != 0)
            $fatal(1, "tb_link_fifo FAILED");
        $display("tb_link_fifo PASSED");
        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "tb_link_fifo: time-out");
    end

endmodule
