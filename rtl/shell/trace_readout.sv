// ----------------------------------------------------------------------------
// trace_readout.sv : block reads from SDRAM to the host bridge
// ----------------------------------------------------------------------------

module trace_readout #(
    parameter int FIFO_BITS = 9,
    parameter int CHUNK     = 64
) (
    // sdram side; rst_sd_n is low while either side of the crossing is
    // in reset
    input  logic        clk_sd,
    input  logic        rst_sd_n,
    input  logic        capture_idle,
    input  logic        ctrl_idle,
    output logic        reader_idle,
    output logic        rd_req,
    output logic [23:0] rd_addr,
    output logic [9:0]  rd_len,
    input  logic        rd_ack,
    input  logic        rd_valid,
    input  logic [31:0] rd_data,

    // usb side; rst_usb_n is the bridge's own reset, rst_unit_n the
    // crossing's reset bridged into clk_usb
    input  logic        clk_usb,
    input  logic        rst_usb_n,
    input  logic        rst_unit_n,
    input  logic        blk_start,
    input  logic [15:0] blk_addr,
    input  logic [15:0] blk_count,
    output logic        blk_answer,
    output logic        blk_ok,
    output logic        ro_valid,
    output logic [31:0] ro_data,
    input  logic        ro_ready,
    output logic        ro_aborted
);

    localparam int DEPTH = 1 << FIFO_BITS;

    // ========================================================================
    // Readout FIFO
    // ========================================================================

    logic                 w_push, w_full;
    logic [FIFO_BITS:0]   w_level;
    logic                 r_valid, r_pop;
    logic [31:0]          r_data;
    logic [FIFO_BITS:0]   r_level;

    trace_afifo #(.WIDTH(32), .DEPTH_BITS(FIFO_BITS)) fifo (
        .clk_w   (clk_sd),
        .rst_w_n (rst_sd_n),
        .w_push  (w_push),
        .w_data  (rd_data),
        .w_full  (w_full),
        .w_level (w_level),
        .clk_r   (clk_usb),
        .rst_r_n (rst_unit_n),
        .r_valid (r_valid),
        .r_data  (r_data),
        .r_pop   (r_pop),
        .r_level (r_level)
    );

    // ========================================================================
    // usb side
    // ========================================================================

    typedef enum logic [1:0] {
        U_IDLE,
        U_ISSUE,
        U_WAIT,
        U_STREAM
    } ustate_t;

    ustate_t     ustate;
    logic        unit_up, req_toggle, ack_seen;
    logic [15:0] req_addr, req_count;
    logic [15:0] words_left;
    logic        reply_ok;
    logic        load;

    // The crossing's reset asserts without regard to clk_usb, so the state
    // below sees it only through a synchronizer and hands words to the
    // bridge from its own register.
    cell_sync unit_sync (
        .clk   (clk_usb),
        .rst_n (rst_usb_n),
        .d     (rst_unit_n),
        .q     (unit_up)
    );

    // the request toggle and its echo are reset with the crossing
    always_ff @(posedge clk_usb or negedge rst_unit_n)
        if (!rst_unit_n)
            req_toggle <= 1'b0;
        else if (ustate == U_ISSUE)
            req_toggle <= !req_toggle;

    assign load  = (ustate == U_STREAM) && words_left != '0 && (!ro_valid || ro_ready) &&
                   (ro_aborted || !unit_up || r_valid);
    assign r_pop = load && !ro_aborted && unit_up;

    // A block answered ok is completed even if the sdram side is reset
    // meanwhile: the remaining words are sent as zero.
    always_ff @(posedge clk_usb or negedge rst_usb_n)
        if (!rst_usb_n) begin
            ustate     <= U_IDLE;
            req_addr   <= '0;
            req_count  <= '0;
            words_left <= '0;
            blk_answer <= 1'b0;
            blk_ok     <= 1'b0;
            ro_aborted <= 1'b0;
            ro_valid   <= 1'b0;
            ro_data    <= '0;
        end else begin
            blk_answer <= 1'b0;
            if (ro_valid && ro_ready)
                ro_valid <= 1'b0;
            if (load) begin
                ro_valid   <= 1'b1;
                ro_data    <= (ro_aborted || !unit_up) ? 32'h0 : r_data;
                words_left <= words_left - 16'd1;
            end

            case (ustate)
                U_IDLE:
                    if (blk_start) begin
                        if (!unit_up) begin
                            blk_answer <= 1'b1;
                            blk_ok     <= 1'b0;
                        end else begin
                            req_addr   <= blk_addr;
                            req_count  <= blk_count;
                            ro_aborted <= 1'b0;
                            ustate     <= U_ISSUE;
                        end
                    end

                U_ISSUE:
                    ustate <= U_WAIT;

                // an echo seen while the crossing was reset carries a
                // cleared reply_ok, so it answers as a refusal
                U_WAIT:
                    if (!unit_up) begin
                        blk_answer <= 1'b1;
                        blk_ok     <= 1'b0;
                        ustate     <= U_IDLE;
                    end else if (ack_seen == req_toggle) begin
                        blk_answer <= 1'b1;
                        blk_ok     <= reply_ok;
                        words_left <= req_count;
                        ustate     <= U_IDLE;
                        if (reply_ok && req_count != '0)
                            ustate <= U_STREAM;
                    end

                U_STREAM: begin
                    if (!unit_up)
                        ro_aborted <= 1'b1;
                    if (words_left == '0 && (!ro_valid || ro_ready))
                        ustate <= U_IDLE;
                end

                default:
                    ustate <= U_IDLE;
            endcase
        end

    // ========================================================================
    // sdram side
    // ========================================================================

    logic                 req_seen, ack_toggle;
    logic                 filling;
    logic [23:0]          fill_addr;
    logic [15:0]          fill_left;
    logic [9:0]           in_flight;
    logic                 expecting;
    logic [9:0]           chunk_q;
    logic [9:0]           row_room;
    logic [FIFO_BITS+1:0] room;
    logic                 room_ok_q;
    logic [1:0]           settle;
    logic                 answer_step;

    cell_sync req_sync (
        .clk   (clk_sd),
        .rst_n (rst_sd_n),
        .d     (req_toggle),
        .q     (req_seen)
    );

    cell_sync ack_sync (
        .clk   (clk_usb),
        .rst_n (rst_unit_n),
        .d     (ack_toggle),
        .q     (ack_seen)
    );

    // ------------------------------------------------------------------------
    // chunk size and FIFO room, registered
    // ------------------------------------------------------------------------

    // The next chunk is sized from values that only change at an answer,
    // a request or a returning word, over three registered steps, so a
    // request waits for three quiet cycles.
    logic [9:0] limit_q;

    assign row_room = 10'd512 - 10'(fill_addr[8:0]);

    always_ff @(posedge clk_sd or negedge rst_sd_n)
        if (!rst_sd_n) begin
            limit_q   <= '0;
            room      <= '0;
            chunk_q   <= '0;
            room_ok_q <= 1'b0;
            settle    <= '0;
        end else begin
            limit_q   <= (row_room < 10'(CHUNK)) ? row_room : 10'(CHUNK);
            room      <= (FIFO_BITS + 2)'(DEPTH) - (FIFO_BITS + 2)'(w_level);
            chunk_q   <= (fill_left < 16'(limit_q)) ? fill_left[9:0] : limit_q;
            room_ok_q <= (FIFO_BITS + 2)'(chunk_q) <= room;
            if (rd_req || expecting || answer_step || !filling)
                settle <= '0;
            else if (settle != '1)
                settle <= settle + 1'b1;
        end

    // ------------------------------------------------------------------------
    // answer and fill
    // ------------------------------------------------------------------------

    // Data returning after a reset of this side finds no words in flight
    // and is dropped. A new chunk is asked for only with the controller
    // idle, so no such stale data reaches the next block.
    assign w_push      = rd_valid && expecting;
    assign reader_idle = !filling && !answer_step && (req_seen == ack_toggle);

    always_ff @(posedge clk_sd or negedge rst_sd_n)
        if (!rst_sd_n) begin
            ack_toggle  <= 1'b0;
            answer_step <= 1'b0;
            reply_ok    <= 1'b0;
            filling     <= 1'b0;
            fill_addr   <= '0;
            fill_left   <= '0;
            in_flight   <= '0;
            expecting   <= 1'b0;
            rd_req      <= 1'b0;
            rd_addr     <= '0;
            rd_len      <= '0;
        end else begin
            // refused while a capture runs or is being armed
            if (!filling && !answer_step && req_seen != ack_toggle) begin
                reply_ok    <= capture_idle;
                filling     <= capture_idle;
                fill_addr   <= {req_addr, 8'h00};
                fill_left   <= req_count;
                answer_step <= 1'b1;
            end else if (answer_step) begin
                ack_toggle  <= !ack_toggle;
                answer_step <= 1'b0;
            end

            if (filling && !answer_step && settle == '1) begin
                if (fill_left == '0)
                    filling <= 1'b0;
                else if (ctrl_idle && room_ok_q) begin
                    rd_req  <= 1'b1;
                    rd_addr <= fill_addr;
                    rd_len  <= chunk_q;
                end
            end

            if (rd_req && rd_ack) begin
                rd_req    <= 1'b0;
                fill_addr <= fill_addr + 24'(rd_len);
                fill_left <= fill_left - 16'(rd_len);
                in_flight <= rd_len;
                expecting <= 1'b1;
            end else if (w_push) begin
                in_flight <= in_flight - 10'd1;
                if (in_flight == 10'd1)
                    expecting <= 1'b0;
            end
        end

    logic unused;
    assign unused = ^{w_full, r_level};

endmodule
