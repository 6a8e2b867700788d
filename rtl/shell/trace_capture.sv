// ----------------------------------------------------------------------------
// trace_capture.sv : stream selection, trigger and trace registers
// ----------------------------------------------------------------------------

module trace_capture #(
    parameter int SOURCES     = 32,
    parameter int BUFFER_BITS = 24,
    parameter int SW          = $clog2(SOURCES)
) (
    input  logic                     clk_core,
    input  logic                     rst_core_n,
    // low while either side of the core-to-sdram crossing is in reset
    input  logic                     rst_unit_n,

    input  logic                     src_valid,
    input  logic [31:0]              src_index,
    input  logic [SOURCES-1:0][31:0] src_words,

    input  logic [3:0]               bypass,
    input  logic [2:0]               link_up,
    input  logic                     trig_in,
    output logic                     trig_out,

    input  logic                     reg_req,
    input  logic                     reg_we,
    input  logic [3:0]               reg_addr,
    input  logic [31:0]              reg_wdata,
    output logic                     reg_ack,
    output logic [31:0]              reg_rdata,
    output logic                     reg_err,

    output logic                     fifo_push,
    output logic [63:0]              fifo_data,
    input  logic                     fifo_full,

    output logic                     arm_req,
    output logic                     end_req,
    output logic [15:0]              end_words,
    output logic [4:0]               size_run,
    input  logic                     arm_ack,
    input  logic                     end_ack,

    // memory test: arms are refused while it runs, and a discard empties
    // a stopped trace as an arm would
    input  logic                     test_busy,
    input  logic                     discard,
    output logic                     capture_busy,
    output logic                     trace_held
);

    localparam int MAX_STREAMS = 10;
    localparam int BUFFER      = 1 << BUFFER_BITS;

    localparam logic [3:0] R_CTRL        = 4'h0;
    localparam logic [3:0] R_STATUS      = 4'h1;
    localparam logic [3:0] R_STREAMS     = 4'h2;
    localparam logic [3:0] R_SELECT0     = 4'h3;
    localparam logic [3:0] R_SELECT1     = 4'h4;
    localparam logic [3:0] R_TRIG_MASK   = 4'h5;
    localparam logic [3:0] R_POST        = 4'h6;
    localparam logic [3:0] R_TRIG_INDEX  = 4'h7;
    localparam logic [3:0] R_TRIG_ADDR   = 4'h8;
    localparam logic [3:0] R_START_INDEX = 4'h9;
    localparam logic [3:0] R_START_ADDR  = 4'hA;
    localparam logic [3:0] R_END_INDEX   = 4'hB;
    localparam logic [3:0] R_END_ADDR    = 4'hC;
    localparam logic [3:0] R_HELD        = 4'hD;
    localparam logic [3:0] R_LOST        = 4'hE;
    localparam logic [3:0] R_SIZE        = 4'hF;

    localparam int MIN_SIZE = 10;

    typedef enum logic [2:0] {
        C_IDLE    = 3'd0,
        C_ARMING  = 3'd1,
        C_PRE     = 3'd2,
        C_POST    = 3'd3,
        C_ENDING  = 3'd4,
        C_DRAIN   = 3'd5,
        C_STOPPED = 3'd6
    } cstate_t;

    // complete samples of k words that fit the whole buffer
    function automatic logic [31:0] samples_held(input logic [3:0] k);
        case (k)
            4'd1:    return 32'(BUFFER / 1);
            4'd2:    return 32'(BUFFER / 2);
            4'd3:    return 32'(BUFFER / 3);
            4'd4:    return 32'(BUFFER / 4);
            4'd5:    return 32'(BUFFER / 5);
            4'd6:    return 32'(BUFFER / 6);
            4'd7:    return 32'(BUFFER / 7);
            4'd8:    return 32'(BUFFER / 8);
            4'd9:    return 32'(BUFFER / 9);
            default: return 32'(BUFFER / 10);
        endcase
    endfunction

    // k times a sample count, as shifts and adds
    function automatic logic [BUFFER_BITS-1:0] times_streams(input logic [31:0] value, input logic [3:0] k);
        logic [BUFFER_BITS-1:0] sum;
        sum = '0;
        for (int i = 0; i < 4; i++)
            if (k[i])
                sum = sum + BUFFER_BITS'(value << i);
        return sum;
    endfunction

    // ========================================================================
    // Configuration registers
    // ========================================================================

    logic [4:0]                      cfg_size;
    logic [3:0]                      cfg_streams;
    logic [MAX_STREAMS-1:0][SW-1:0]  cfg_select;
    logic [2:0]                      cfg_mask;
    logic [31:0]                     cfg_post;

    // capture state, cleared by the crossing's reset
    cstate_t                         state;
    logic                            do_arm, do_trigger, do_stop;
    logic                            unit_down;
    logic [31:0]                     status_word;
    logic [31:0]                     trig_index, last_index, first_index, samples;
    logic [BUFFER_BITS-1:0]          trig_addr, write_addr;
    logic [15:0]                     lost;
    logic [3:0]                      run_streams;
    logic                            triggered, overflow, stopped_by_host;
    logic [3:0]                      cause;
    logic                            arm_seen, end_seen;
    logic                            rearm;
    logic                            pending;
    logic [3:0]                      pending_cause;
    logic [31:0]                     post_left;
    logic [31:0]                     post_run;
    logic [2:0]                      mask_run;
    logic [MAX_STREAMS-1:0][SW-1:0]  select_run;
    logic [15:0]                     word_count;
    logic                            take_sample;
    logic                            seq_busy, carry_valid, carry_push;
    logic                            push_now, push_q;
    logic [1:0]                      end_step;
    logic [2:0]                      trig_stretch;

    assign unit_down = !rst_unit_n;

    // ------------------------------------------------------------------------
    // register access
    // ------------------------------------------------------------------------

    logic        select_ok0, select_ok1;
    logic [31:0] read_word;
    logic        access_err;

    always_comb begin
        select_ok0 = 1'b1;
        select_ok1 = 1'b1;
        for (int i = 0; i < 6; i++)
            if (32'(reg_wdata[5 * i +: 5]) >= 32'(SOURCES))
                select_ok0 = 1'b0;
        for (int i = 0; i < 4; i++)
            if (32'(reg_wdata[5 * i +: 5]) >= 32'(SOURCES))
                select_ok1 = 1'b0;
    end

    always_comb begin
        access_err = 1'b0;
        if (reg_we)
            case (reg_addr)
                R_CTRL:      access_err = unit_down || (test_busy && reg_wdata[0]);
                R_STREAMS:   access_err = reg_wdata[3:0] == 4'd0 || reg_wdata[3:0] > 4'(MAX_STREAMS);
                R_SELECT0:   access_err = !select_ok0;
                R_SELECT1:   access_err = !select_ok1;
                R_SIZE:      access_err = reg_wdata[4:0] < 5'(MIN_SIZE) || reg_wdata[4:0] > 5'(BUFFER_BITS);
                R_TRIG_MASK,
                R_POST:      access_err = 1'b0;
                default:     access_err = 1'b1;
            endcase
    end

    assign do_arm     = reg_req && reg_we && reg_addr == R_CTRL && !access_err && reg_wdata[0];
    assign do_trigger = reg_req && reg_we && reg_addr == R_CTRL && !access_err && reg_wdata[1];
    assign do_stop    = reg_req && reg_we && reg_addr == R_CTRL && !access_err && reg_wdata[2];

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            cfg_streams <= 4'd1;
            cfg_size    <= 5'(BUFFER_BITS);
            for (int i = 0; i < MAX_STREAMS; i++)
                cfg_select[i] <= SW'(i % SOURCES);
            cfg_mask    <= '0;
            cfg_post    <= '0;
            reg_ack     <= 1'b0;
            reg_err     <= 1'b0;
            reg_rdata   <= '0;
        end else begin
            reg_ack <= reg_req;
            if (reg_req) begin
                reg_err   <= access_err;
                reg_rdata <= reg_we ? 32'h0 : read_word;
            end
            if (reg_req && reg_we && !access_err)
                case (reg_addr)
                    R_STREAMS:   cfg_streams <= reg_wdata[3:0];
                    R_SELECT0:
                        for (int i = 0; i < 6; i++)
                            cfg_select[i] <= SW'(reg_wdata[5 * i +: 5]);
                    R_SELECT1:
                        for (int i = 0; i < 4; i++)
                            cfg_select[6 + i] <= SW'(reg_wdata[5 * i +: 5]);
                    R_TRIG_MASK: cfg_mask <= reg_wdata[2:0];
                    R_POST:      cfg_post <= reg_wdata;
                    R_SIZE:      cfg_size <= reg_wdata[4:0];
                    default: ;
                endcase
        end

    // ------------------------------------------------------------------------
    // read mux and the recorded positions
    // ------------------------------------------------------------------------

    logic                   wrapped;
    logic [31:0]            held;
    logic [31:0]            start_index;
    logic [BUFFER_BITS-1:0] start_addr;
    logic [31:0]            select0_word, select1_word;
    logic [31:0]            capacity;
    logic [BUFFER_BITS-1:0] capacity_words, size_mask;

    // The capacity of a smaller buffer is that of the whole one shifted
    // down, because floor(floor(a / k) / 2^s) = floor(a / (2^s k)). Both
    // values settle within two cycles of an arm, long before a wrap.
    always_ff @(posedge clk_core or negedge rst_unit_n)
        if (!rst_unit_n) begin
            capacity       <= samples_held(4'd1);
            capacity_words <= '0;
            size_mask      <= '1;
        end else begin
            capacity       <= samples_held(run_streams) >> (5'(BUFFER_BITS) - size_run);
            capacity_words <= times_streams(capacity, run_streams);
            size_mask      <= BUFFER_BITS'((33'd1 << size_run) - 33'd1);
        end

    assign wrapped     = samples >= capacity;
    assign held        = wrapped ? capacity : samples;
    assign start_index = wrapped ? last_index - held + 32'd1 : first_index;
    assign start_addr  = wrapped ? (write_addr - capacity_words) & size_mask : '0;

    always_comb begin
        select0_word = '0;
        select1_word = '0;
        for (int i = 0; i < 6; i++)
            select0_word[5 * i +: 5] = 5'(cfg_select[i]);
        for (int i = 0; i < 4; i++)
            select1_word[5 * i +: 5] = 5'(cfg_select[6 + i]);
    end

    assign status_word = {15'h0, unit_down, 3'h0, stopped_by_host, cause,
                          1'b0, overflow, wrapped, triggered, 1'b0, state};

    always_comb
        case (reg_addr)
            R_STATUS:      read_word = status_word;
            R_STREAMS:     read_word = 32'(cfg_streams);
            R_SELECT0:     read_word = select0_word;
            R_SELECT1:     read_word = select1_word;
            R_TRIG_MASK:   read_word = 32'(cfg_mask);
            R_POST:        read_word = cfg_post;
            R_TRIG_INDEX:  read_word = trig_index;
            R_TRIG_ADDR:   read_word = 32'(trig_addr);
            R_START_INDEX: read_word = start_index;
            R_START_ADDR:  read_word = 32'(start_addr);
            R_END_INDEX:   read_word = last_index;
            R_END_ADDR:    read_word = 32'(write_addr);
            R_HELD:        read_word = held;
            R_LOST:        read_word = 32'(lost);
            R_SIZE:        read_word = 32'(cfg_size);
            default:       read_word = '0;
        endcase

    // ========================================================================
    // Trigger sources
    // ========================================================================

    logic       pin_seen, pin_last;
    logic [3:0] bypass_last;
    logic [2:0] link_last;
    logic [3:0] event_cause;
    logic       trigger_event;

    cell_sync pin_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (trig_in),
        .q     (pin_seen)
    );

    always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) begin
            pin_last    <= 1'b0;
            bypass_last <= '1;
            link_last   <= '0;
        end else begin
            pin_last    <= pin_seen;
            bypass_last <= bypass;
            link_last   <= link_up;
        end

    // host, bypass entered, group lost, pin rising
    assign event_cause = {
        mask_run[2] && pin_seen && !pin_last,
        mask_run[1] && |(link_last & ~link_up),
        mask_run[0] && |(bypass & ~bypass_last),
        do_trigger
    };
    assign trigger_event = |event_cause;

    // ========================================================================
    // Capture control
    // ========================================================================

    cell_sync #(.WIDTH(2)) ack_sync (
        .clk   (clk_core),
        .rst_n (rst_unit_n),
        .d     ({arm_ack, end_ack}),
        .q     ({arm_seen, end_seen})
    );

    // The sample is written in PRE unless a trigger with no post-trigger
    // samples ends the capture in front of it, and always in POST.
    assign take_sample = src_valid && !seq_busy &&
                         ((state == C_PRE && !((pending || trigger_event) && post_run == '0)) ||
                          state == C_POST);

    always_ff @(posedge clk_core or negedge rst_unit_n)
        if (!rst_unit_n) begin
            state           <= C_IDLE;
            arm_req         <= 1'b0;
            end_req         <= 1'b0;
            end_words       <= '0;
            end_step        <= '0;
            rearm           <= 1'b0;
            pending         <= 1'b0;
            pending_cause   <= '0;
            post_left       <= '0;
            post_run        <= '0;
            mask_run        <= '0;
            select_run      <= '0;
            run_streams     <= 4'd1;
            size_run        <= 5'(BUFFER_BITS);
            triggered       <= 1'b0;
            stopped_by_host <= 1'b0;
            cause           <= '0;
            trig_index      <= '0;
            trig_addr       <= '0;
            first_index     <= '0;
            last_index      <= '0;
            samples         <= '0;
            write_addr      <= '0;
            trig_stretch    <= '0;
        end else begin
            if (trig_stretch != '0)
                trig_stretch <= trig_stretch - 1'b1;

            // samples written and their place in the buffer
            if (take_sample) begin
                if (samples == '0)
                    first_index <= src_index;
                last_index <= src_index;
                if (samples != '1)
                    samples <= samples + 32'd1;
                write_addr <= (write_addr + BUFFER_BITS'(run_streams)) & size_mask;
            end

            case (state)

                // the size goes to the sdram side with the arm toggle
                C_IDLE, C_STOPPED:
                    if (do_arm) begin
                        arm_req  <= !arm_req;
                        size_run <= cfg_size;
                        state    <= C_ARMING;
                    end else if (discard) begin
                        state           <= C_IDLE;
                        triggered       <= 1'b0;
                        stopped_by_host <= 1'b0;
                        cause           <= '0;
                        samples         <= '0;
                        write_addr      <= '0;
                        trig_index      <= '0;
                        trig_addr       <= '0;
                        first_index     <= '0;
                        last_index      <= '0;
                    end

                // the sdram side has emptied its previous capture and cleared
                // its write address when the acknowledge comes back
                C_ARMING:
                    if (arm_seen == arm_req) begin
                        state           <= C_PRE;
                        run_streams     <= cfg_streams;
                        select_run      <= cfg_select;
                        mask_run        <= cfg_mask;
                        post_run        <= cfg_post;
                        pending         <= 1'b0;
                        pending_cause   <= '0;
                        triggered       <= 1'b0;
                        stopped_by_host <= 1'b0;
                        cause           <= '0;
                        samples         <= '0;
                        write_addr      <= '0;
                        trig_index      <= '0;
                        trig_addr       <= '0;
                        first_index     <= '0;
                        last_index      <= '0;
                    end

                C_PRE:
                    if (do_arm || do_stop) begin
                        rearm           <= do_arm;
                        stopped_by_host <= do_stop;
                        state           <= C_ENDING;
                    end else if (src_valid && !seq_busy && (pending || trigger_event)) begin
                        triggered    <= 1'b1;
                        cause        <= pending_cause | event_cause;
                        trig_index   <= src_index;
                        trig_addr    <= write_addr;
                        trig_stretch <= '1;
                        post_left    <= post_run - 32'd1;
                        state        <= C_POST;
                        if (post_run <= 32'd1)
                            state <= C_ENDING;
                    end else if (trigger_event) begin
                        pending       <= 1'b1;
                        pending_cause <= pending_cause | event_cause;
                    end

                C_POST:
                    if (do_arm || do_stop) begin
                        rearm           <= do_arm;
                        stopped_by_host <= do_stop;
                        state           <= C_ENDING;
                    end else if (take_sample) begin
                        post_left <= post_left - 32'd1;
                        if (post_left == 32'd1)
                            state <= C_ENDING;
                    end

                // last words out, count latched, then the end toggle
                C_ENDING: begin
                    if (do_arm)
                        rearm <= 1'b1;
                    if (!seq_busy && !push_now && !push_q && !carry_valid)
                        case (end_step)
                            2'd0: end_step <= 2'd1;
                            2'd1: begin
                                end_words <= word_count;
                                end_step  <= 2'd2;
                            end
                            default: begin
                                end_req  <= !end_req;
                                end_step <= 2'd0;
                                if (rearm || do_arm) begin
                                    arm_req  <= !arm_req;
                                    size_run <= cfg_size;
                                    rearm    <= 1'b0;
                                    state    <= C_ARMING;
                                end else begin
                                    state <= C_DRAIN;
                                end
                            end
                        endcase
                end

                C_DRAIN:
                    if (do_arm) begin
                        arm_req  <= !arm_req;
                        size_run <= cfg_size;
                        state    <= C_ARMING;
                    end else if (end_seen == end_req) begin
                        state <= C_STOPPED;
                    end

                default:
                    state <= C_IDLE;

            endcase
        end

    assign trig_out     = trig_stretch != '0;
    assign capture_busy = state != C_IDLE && state != C_STOPPED;
    assign trace_held   = state == C_STOPPED && samples != '0;

    // ========================================================================
    // Sample sequencer and 64-bit packer
    // ========================================================================

    // All sources are held for the sample, and two selected words a cycle
    // are picked from the copy, so a sample of ten words takes five cycles.
    logic [SOURCES-1:0][31:0]        snapshot;
    logic [MAX_STREAMS-1:0][SW-1:0]  queue;
    logic [3:0]                      seq_left;
    logic [31:0]                     word_first, word_second, carry_word;
    logic [63:0]                     push_data;

    assign word_first  = snapshot[queue[0]];
    assign word_second = snapshot[queue[1]];

    always_ff @(posedge clk_core)
        if (take_sample)
            snapshot <= src_words;

    always_ff @(posedge clk_core or negedge rst_unit_n)
        if (!rst_unit_n) begin
            seq_busy    <= 1'b0;
            seq_left    <= '0;
            queue       <= '0;
            carry_valid <= 1'b0;
            carry_word  <= '0;
            push_now    <= 1'b0;
            push_data   <= '0;
            carry_push  <= 1'b0;
        end else begin
            push_now   <= 1'b0;
            carry_push <= 1'b0;

            if (take_sample) begin
                seq_busy <= 1'b1;
                seq_left <= run_streams;
                queue    <= select_run;
            end else if (seq_busy) begin
                queue <= queue >> (2 * SW);
                if (seq_left <= 4'd2)
                    seq_busy <= 1'b0;
                seq_left <= (seq_left <= 4'd2) ? 4'd0 : seq_left - 4'd2;

                if (!carry_valid) begin
                    if (seq_left >= 4'd2) begin
                        push_now  <= 1'b1;
                        push_data <= {word_second, word_first};
                    end else begin
                        carry_valid <= 1'b1;
                        carry_word  <= word_first;
                    end
                end else begin
                    push_now  <= 1'b1;
                    push_data <= {word_first, carry_word};
                    if (seq_left >= 4'd2)
                        carry_word <= word_second;
                    else
                        carry_valid <= 1'b0;
                end
            end else if (state == C_ENDING && carry_valid && !push_q) begin
                // odd word at the end, upper half unused
                push_now    <= 1'b1;
                carry_push  <= 1'b1;
                push_data   <= {32'h0, carry_word};
                carry_valid <= 1'b0;
            end
        end

    // ------------------------------------------------------------------------
    // FIFO write and word count
    // ------------------------------------------------------------------------

    logic last_half;

    always_ff @(posedge clk_core or negedge rst_unit_n)
        if (!rst_unit_n) begin
            push_q     <= 1'b0;
            fifo_data  <= '0;
            last_half  <= 1'b0;
            word_count <= '0;
            overflow   <= 1'b0;
            lost       <= '0;
        end else begin
            push_q    <= push_now;
            fifo_data <= push_data;
            last_half <= carry_push;
            if (state == C_ARMING || discard) begin
                word_count <= '0;
                overflow   <= 1'b0;
                lost       <= '0;
            end else if (push_q) begin
                if (fifo_full) begin
                    overflow <= 1'b1;
                    if (lost != '1)
                        lost <= lost + 16'd1;
                end else begin
                    word_count <= word_count + (last_half ? 16'd1 : 16'd2);
                end
            end
        end

    assign fifo_push = push_q;

endmodule
