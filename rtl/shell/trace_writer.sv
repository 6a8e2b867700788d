// ----------------------------------------------------------------------------
// trace_writer.sv : trace FIFO to SDRAM row bursts, circular
// ----------------------------------------------------------------------------

module trace_writer #(
    parameter int BUFFER_BITS = 24,
    parameter int FIFO_BITS   = 9
) (
    input  logic                 clk,
    // low while either side of the core-to-sdram crossing is in reset
    input  logic                 rst_n,

    input  logic                 ctrl_ready,
    input  logic                 reader_idle,

    // handshake with the core side
    input  logic                 arm_req,
    input  logic                 end_req,
    input  logic [15:0]          end_words,
    // held stable from its arm toggle on
    input  logic [4:0]           buffer_size,
    output logic                 arm_ack,
    output logic                 end_ack,
    output logic                 capturing,
    output logic                 arm_pending,

    // trace FIFO read side
    input  logic [63:0]          r_data,
    input  logic [FIFO_BITS:0]   r_level,
    output logic                 r_pop,

    // controller write port
    output logic                 wr_req,
    output logic [23:0]          wr_addr,
    output logic [9:0]           wr_len,
    input  logic                 wr_ack,
    input  logic                 wr_pull,
    output logic [31:0]          wr_data
);

    localparam int ROW = 512;

    logic                   arm_seen, end_seen;
    logic                   flush;
    logic                   half;
    logic                   burst_active, burst_final, burst_last;
    logic [31:0]            upper;
    logic                   done_q;
    logic [9:0]             burst_left;
    logic [BUFFER_BITS-1:0] write_addr, size_mask;
    logic [15:0]            written;
    logic                   take, final_word, finish, start;

    cell_sync #(.WIDTH(2)) req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({arm_req, end_req}),
        .q     ({arm_seen, end_seen})
    );

    assign arm_pending = arm_seen != arm_ack;
    assign flush       = end_seen != end_ack;

    // ------------------------------------------------------------------------
    // burst sizing, pipelined
    // ------------------------------------------------------------------------

    // Until the end count has crossed only whole rows are written, after it
    // the rest in pieces that stop at row ends. The sizes are worked out
    // over three registered steps from values that only grow while no
    // burst runs, so a burst is started only after four quiet cycles, and
    // the arrival of the end count restarts the wait.
    logic [FIFO_BITS:0]   level_q;
    logic [15:0]          remaining_q;
    logic [9:0]           row_room_q;
    logic                 flush_q;
    logic [FIFO_BITS+1:0] available_q;
    logic [9:0]           want_q;
    logic                 enough_q;
    logic [2:0]           quiet;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            level_q     <= '0;
            remaining_q <= '0;
            row_room_q  <= '0;
            flush_q     <= 1'b0;
            available_q <= '0;
            want_q      <= '0;
            enough_q    <= 1'b0;
            done_q      <= 1'b0;
            quiet       <= '0;
        end else begin
            level_q     <= r_level;
            remaining_q <= end_words - written;
            row_room_q  <= 10'(ROW) - 10'(write_addr[8:0]);
            flush_q     <= flush;

            available_q <= {level_q, 1'b0} + (FIFO_BITS + 2)'(half);
            want_q      <= (flush_q && 16'(row_room_q) > remaining_q) ? remaining_q[9:0] : row_room_q;

            enough_q    <= 16'(available_q) >= 16'(want_q);
            done_q      <= capturing && flush_q && remaining_q == '0;

            if (burst_active || wr_req || !capturing || flush != flush_q)
                quiet <= '0;
            else if (quiet != '1)
                quiet <= quiet + 1'b1;
        end

    assign start  = capturing && quiet >= 3'd4 && !burst_active && !wr_req && enough_q && want_q != '0;
    assign finish = capturing && quiet >= 3'd4 && done_q;

    // ------------------------------------------------------------------------
    // word stream to the controller
    // ------------------------------------------------------------------------

    // An entry is popped when its lower word goes out and its upper word
    // is kept here, so the pop can be registered and the next entry is
    // still in the FIFO's output register two cycles later.
    assign take       = wr_pull && burst_active;
    assign final_word = burst_final && burst_last;
    assign wr_data    = half ? upper : r_data[31:0];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            capturing    <= 1'b0;
            arm_ack      <= 1'b0;
            end_ack      <= 1'b0;
            half         <= 1'b0;
            burst_active <= 1'b0;
            burst_final  <= 1'b0;
            burst_last   <= 1'b0;
            burst_left   <= '0;
            upper        <= '0;
            r_pop        <= 1'b0;
            write_addr   <= '0;
            size_mask    <= '1;
            written      <= '0;
            wr_req       <= 1'b0;
            wr_addr      <= '0;
            wr_len       <= '0;
        end else begin
            r_pop <= 1'b0;
            if (!capturing) begin
                if (arm_pending && ctrl_ready && reader_idle) begin
                    capturing  <= 1'b1;
                    arm_ack    <= !arm_ack;
                    half       <= 1'b0;
                    write_addr <= '0;
                    size_mask  <= BUFFER_BITS'((33'd1 << buffer_size) - 33'd1);
                    written    <= '0;
                end
            end else if (finish) begin
                capturing <= 1'b0;
                end_ack   <= !end_ack;
                half      <= 1'b0;
            end else if (start) begin
                wr_req      <= 1'b1;
                wr_addr     <= 24'(write_addr);
                wr_len      <= want_q;
                burst_final <= flush_q && 16'(want_q) == remaining_q;
            end

            if (wr_req && wr_ack) begin
                wr_req       <= 1'b0;
                burst_active <= 1'b1;
                burst_left   <= wr_len;
                burst_last   <= wr_len == 10'd1;
            end

            // pulls of a burst that outlived a reset of this side are ignored
            if (take) begin
                written    <= written + 16'd1;
                write_addr <= (write_addr + 1'b1) & size_mask;
                burst_left <= burst_left - 1'b1;
                burst_last <= burst_left == 10'd2;
                if (burst_last)
                    burst_active <= 1'b0;
                if (!half) begin
                    upper <= r_data[63:32];
                    r_pop <= 1'b1;
                end
                half <= !half && !final_word;
            end
        end

endmodule
