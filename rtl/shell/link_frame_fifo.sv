// ----------------------------------------------------------------------------
// link_frame_fifo.sv : asynchronous frame FIFO with Gray pointers
// ----------------------------------------------------------------------------

module link_frame_fifo #(
    parameter int DEPTH_BITS  = 4,
    parameter int INDEX_WIDTH = 22,
    parameter bit BLOCK_RAM   = 1
) (
    input  logic                   clk_w,
    input  logic                   rst_w_n,
    input  logic                   w_clear,
    input  logic [7:0]             w_word_we,
    input  logic [7:0][31:0]       w_words,
    input  logic                   w_index_we,
    input  logic [INDEX_WIDTH-1:0] w_index,
    input  logic                   w_commit,
    output logic                   w_full,
    output logic [DEPTH_BITS:0]    w_level,

    input  logic                   clk_r,
    input  logic                   rst_r_n,
    input  logic                   r_clear,
    output logic                   r_valid,
    output logic [INDEX_WIDTH-1:0] r_index,
    output logic [7:0][31:0]       r_words,
    input  logic                   r_pop
);

    // Both pointers are cleared only under the port's run handshake, which
    // holds each side until the other has cleared, so a clear never meets a
    // transfer in flight.

    localparam int DEPTH = 1 << DEPTH_BITS;
    localparam int PW    = DEPTH_BITS + 1;

    function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] gray);
        logic [PW-1:0] value;
        value[PW-1] = gray[PW-1];
        for (int i = PW - 2; i >= 0; i--)
            value[i] = value[i + 1] ^ gray[i];
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // storage: eight payload banks and an index bank
    // ------------------------------------------------------------------------

    logic [PW-1:0] w_ptr, w_gray, r_ptr, r_gray, r_ptr_next;
    logic [PW-1:0] w_gray_seen, r_gray_seen;
    logic [PW-1:0] w_ptr_seen, r_ptr_seen;

    // In EBR the banks are read at every clock from the read pointer's next
    // value, so the output holds the entry at r_ptr. An entry is written by
    // its commit at the latest, and r_valid shows it only after w_gray has
    // passed both synchronizer flops and w_ptr_seen, so a read that meets a
    // write of the entry is never shown. OUT keeps LUT RAM read without a
    // clock, because the EBR's clock-to-output delay on its link clock path
    // left too little of the out-of-context margin.
    if (BLOCK_RAM) begin : g_block
        for (genvar b = 0; b < 8; b++) begin : g_bank
            (* ram_style = "block" *)
            logic [31:0] mem [DEPTH];
            logic [31:0] word_q;

            always_ff @(posedge clk_w)
                if (w_word_we[b])
                    mem[w_ptr[DEPTH_BITS-1:0]] <= w_words[b];

            always_ff @(posedge clk_r)
                word_q <= mem[r_ptr_next[DEPTH_BITS-1:0]];

            assign r_words[b] = word_q;
        end

        (* ram_style = "block" *)
        logic [INDEX_WIDTH-1:0] index_mem [DEPTH];
        logic [INDEX_WIDTH-1:0] index_q;

        always_ff @(posedge clk_w)
            if (w_index_we)
                index_mem[w_ptr[DEPTH_BITS-1:0]] <= w_index;

        always_ff @(posedge clk_r)
            index_q <= index_mem[r_ptr_next[DEPTH_BITS-1:0]];

        assign r_index = index_q;
    end else begin : g_lut
        for (genvar b = 0; b < 8; b++) begin : g_bank
            logic [31:0] mem [DEPTH];

            always_ff @(posedge clk_w)
                if (w_word_we[b])
                    mem[w_ptr[DEPTH_BITS-1:0]] <= w_words[b];

            assign r_words[b] = mem[r_ptr[DEPTH_BITS-1:0]];
        end

        logic [INDEX_WIDTH-1:0] index_mem [DEPTH];

        always_ff @(posedge clk_w)
            if (w_index_we)
                index_mem[w_ptr[DEPTH_BITS-1:0]] <= w_index;

        assign r_index = index_mem[r_ptr[DEPTH_BITS-1:0]];
    end

    // ------------------------------------------------------------------------
    // write pointer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_w or negedge rst_w_n)
        if (!rst_w_n) begin
            w_ptr  <= '0;
            w_gray <= '0;
        end else if (w_clear) begin
            w_ptr  <= '0;
            w_gray <= '0;
        end else if (w_commit && !w_full) begin
            w_ptr  <= w_ptr + 1'b1;
            w_gray <= to_gray(w_ptr + 1'b1);
        end

    cell_sync #(.WIDTH(PW)) sync_r_gray (
        .clk   (clk_w),
        .rst_n (rst_w_n),
        .d     (r_gray),
        .q     (r_gray_seen)
    );

    // The read pointer is taken a clock later still, which only makes the
    // level look higher, never lower.
    always_ff @(posedge clk_w or negedge rst_w_n)
        if (!rst_w_n)
            r_ptr_seen <= '0;
        else
            r_ptr_seen <= from_gray(r_gray_seen);

    assign w_level    = w_ptr - r_ptr_seen;
    assign w_full     = (w_level == PW'(DEPTH));

    // ------------------------------------------------------------------------
    // read pointer
    // ------------------------------------------------------------------------

    always_comb
        if (r_clear)
            r_ptr_next = '0;
        else if (r_pop && r_valid)
            r_ptr_next = r_ptr + 1'b1;
        else
            r_ptr_next = r_ptr;

    always_ff @(posedge clk_r or negedge rst_r_n)
        if (!rst_r_n) begin
            r_ptr  <= '0;
            r_gray <= '0;
        end else begin
            r_ptr  <= r_ptr_next;
            r_gray <= to_gray(r_ptr_next);
        end

    cell_sync #(.WIDTH(PW)) sync_w_gray (
        .clk   (clk_r),
        .rst_n (rst_r_n),
        .d     (w_gray),
        .q     (w_gray_seen)
    );

    // The write pointer is taken a clock later still, which only delays a
    // new frame.
    always_ff @(posedge clk_r or negedge rst_r_n)
        if (!rst_r_n)
            w_ptr_seen <= '0;
        else
            w_ptr_seen <= from_gray(w_gray_seen);

    assign r_valid    = (w_ptr_seen != r_ptr);

endmodule
