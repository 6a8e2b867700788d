// ----------------------------------------------------------------------------
// sdram_ctrl.sv : SDR SDRAM controller, row bursts and refresh
// ----------------------------------------------------------------------------

module sdram_ctrl #(
    parameter int T_INIT         = 24576,
    parameter int T_RCD          = 3,
    parameter int T_RP           = 3,
    parameter int T_RAS          = 6,
    parameter int T_RC           = 8,
    parameter int T_WR           = 2,
    parameter int T_RFC          = 9,
    parameter int T_MRD          = 2,
    parameter int INIT_REFRESHES = 8,
    parameter int REFRESH_PERIOD = 936,
    parameter int READ_LATENCY   = 6
) (
    input  logic        clk,
    input  logic        rst_n,

    output logic        ready,
    output logic        idle,

    // write bursts: wr_data is taken in every cycle wr_pull is high
    input  logic        wr_req,
    input  logic [23:0] wr_addr,
    input  logic [9:0]  wr_len,
    output logic        wr_ack,
    output logic        wr_pull,
    input  logic [31:0] wr_data,

    // read bursts
    input  logic        rd_req,
    input  logic [23:0] rd_addr,
    input  logic [9:0]  rd_len,
    output logic        rd_ack,
    output logic        rd_valid,
    output logic [31:0] rd_data,

    // memory test client, in place of the two above while test_own is
    // high; it shares wr_pull, rd_valid and rd_data
    input  logic        test_own,
    input  logic        test_req,
    input  logic        test_write,
    input  logic [23:0] test_addr,
    input  logic [9:0]  test_len,
    output logic        test_ack,
    input  logic [31:0] test_data,

    // hold: no new burst, owed refreshes paid, then parked with every
    // bank closed and no refresh until hold falls; reinit while parked
    // runs the initialization again without the power-up wait
    input  logic        hold,
    input  logic        reinit,
    output logic        parked,

    // to the I/O registers
    output logic        cke,
    output logic        cs_n,
    output logic        ras_n,
    output logic        cas_n,
    output logic        we_n,
    output logic [1:0]  ba,
    output logic [12:0] a,
    output logic [3:0]  dqm,
    output logic [31:0] dq_out,
    output logic        dq_oe,
    input  logic [31:0] dq_in
);

    // {cs_n, ras_n, cas_n, we_n}
    localparam logic [3:0] CMD_NOP       = 4'b0111;
    localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
    localparam logic [3:0] CMD_READ      = 4'b0101;
    localparam logic [3:0] CMD_WRITE     = 4'b0100;
    localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
    localparam logic [3:0] CMD_REFRESH   = 4'b0001;
    localparam logic [3:0] CMD_MODE      = 4'b0000;
    localparam logic [3:0] CMD_INHIBIT   = 4'b1111;

    // burst length 1, sequential, CAS latency 3, burst writes
    localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_000;

    localparam int WAIT_BITS  = $clog2(T_INIT + 1);
    localparam int ROW_BITS   = 4;
    localparam int DEBT_BITS  = 4;
    localparam int TIMER_BITS = $clog2(REFRESH_PERIOD);

    typedef enum logic [3:0] {
        S_POWERUP,
        S_INIT_PRECHARGE,
        S_INIT_REFRESH,
        S_INIT_MODE,
        S_IDLE,
        S_OPEN,
        S_WRITE,
        S_READ,
        S_RECOVER
    } state_t;

    state_t                 state;
    logic [WAIT_BITS-1:0]   wait_count;
    logic                   wait_done;
    logic [3:0]             init_left;
    logic [ROW_BITS-1:0]    ras_count, rc_count;
    logic                   ras_done, rc_done;
    logic                   refresh_next, write_next;
    logic                   writing, reading;
    logic [1:0]             burst_bank;
    logic [12:0]            burst_row;
    logic [8:0]             burst_col;
    logic [9:0]             burst_left;
    logic [READ_LATENCY:0]  read_pipe;
    logic                   read_busy;

    // ------------------------------------------------------------------------
    // refresh debt
    // ------------------------------------------------------------------------

    logic [TIMER_BITS-1:0]  refresh_timer;
    logic [DEBT_BITS-1:0]   refresh_debt;
    logic                   refresh_tick;
    logic                   refresh_issue;

    assign refresh_tick = refresh_timer == TIMER_BITS'(REFRESH_PERIOD - 1);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            refresh_timer <= '0;
            refresh_debt  <= '0;
        end else begin
            refresh_timer <= refresh_tick ? '0 : refresh_timer + 1'b1;
            if (!ready)
                refresh_debt <= '0;
            else if (refresh_tick && !refresh_issue && refresh_debt != '1)
                refresh_debt <= refresh_debt + 1'b1;
            else if (!refresh_tick && refresh_issue)
                refresh_debt <= refresh_debt - 1'b1;
        end

    // ------------------------------------------------------------------------
    // row timers
    // ------------------------------------------------------------------------

    // minimum row time and activate-to-activate, counted from ACTIVE
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ras_count <= '0;
            rc_count  <= '0;
            ras_done  <= 1'b1;
            rc_done   <= 1'b1;
        end else if (state == S_OPEN && wait_done) begin
            ras_count <= ROW_BITS'(T_RAS - 1);
            rc_count  <= ROW_BITS'(T_RC - 1);
            ras_done  <= T_RAS <= 1;
            rc_done   <= T_RC <= 1;
        end else begin
            if (!ras_done) begin
                ras_count <= ras_count - 1'b1;
                ras_done  <= ras_count == ROW_BITS'(1);
            end
            if (!rc_done) begin
                rc_count <= rc_count - 1'b1;
                rc_done  <= rc_count == ROW_BITS'(1);
            end
        end

    // ------------------------------------------------------------------------
    // command sequencer
    // ------------------------------------------------------------------------

    // A request is taken in IDLE and its row opened in the next cycle, so
    // the choice and the row address come from registers.
    logic last_word, choose;

    // a length of 0 or 1 both end the burst, so a request torn by a
    // client reset still gives a legal sequence
    assign last_word     = burst_left <= 10'd1;
    assign choose        = (state == S_IDLE) && wait_done && rc_done;
    assign refresh_issue = (state == S_OPEN) && wait_done && refresh_next;

    // A write also waits until the last read word is back, so the SDRAM
    // has released DQ before the pins drive it.
    logic want_write, want_read, take_write, take_read;

    assign want_write = test_own ? test_req && test_write : wr_req;
    assign want_read  = test_own ? test_req && !test_write : rd_req;
    assign take_write = choose && !hold && refresh_debt == '0 && !read_busy && want_write;
    assign take_read  = choose && !hold && refresh_debt == '0 && !take_write && want_read;
    assign wr_ack     = take_write && !test_own;
    assign rd_ack     = take_read && !test_own;
    assign test_ack   = (take_write || take_read) && test_own;
    assign wr_pull    = writing && wait_done;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state        <= S_POWERUP;
            wait_count   <= WAIT_BITS'(T_INIT - 1);
            wait_done    <= 1'b0;
            init_left    <= 4'(INIT_REFRESHES - 1);
            ready        <= 1'b0;
            refresh_next <= 1'b0;
            write_next   <= 1'b0;
            writing      <= 1'b0;
            reading      <= 1'b0;
            burst_bank   <= '0;
            burst_row    <= '0;
            burst_col    <= '0;
            burst_left   <= '0;
            cke          <= 1'b0;
            {cs_n, ras_n, cas_n, we_n} <= CMD_INHIBIT;
            ba           <= '0;
            a            <= '0;
            dqm          <= '1;
            dq_oe        <= 1'b0;
        end else begin
            if (!wait_done) begin
                wait_count <= wait_count - 1'b1;
                wait_done  <= wait_count == WAIT_BITS'(1);
            end
            {cs_n, ras_n, cas_n, we_n} <= CMD_NOP;
            cke <= 1'b1;

            case (state)

                // power-up wait, precharge all, refreshes, mode register
                S_POWERUP:
                    if (wait_done) begin
                        {cs_n, ras_n, cas_n, we_n} <= CMD_PRECHARGE;
                        a[10]      <= 1'b1;
                        wait_count <= WAIT_BITS'(T_RP - 1);
                        wait_done  <= T_RP == 1;
                        state      <= S_INIT_PRECHARGE;
                    end

                S_INIT_PRECHARGE:
                    if (wait_done) begin
                        {cs_n, ras_n, cas_n, we_n} <= CMD_REFRESH;
                        wait_count <= WAIT_BITS'(T_RFC - 1);
                        wait_done  <= T_RFC == 1;
                        state      <= S_INIT_REFRESH;
                    end

                S_INIT_REFRESH:
                    if (wait_done) begin
                        if (init_left != '0) begin
                            {cs_n, ras_n, cas_n, we_n} <= CMD_REFRESH;
                            wait_count <= WAIT_BITS'(T_RFC - 1);
                            wait_done  <= T_RFC == 1;
                            init_left  <= init_left - 1'b1;
                        end else begin
                            {cs_n, ras_n, cas_n, we_n} <= CMD_MODE;
                            ba         <= '0;
                            a          <= MODE_WORD;
                            wait_count <= WAIT_BITS'(T_MRD - 1);
                            wait_done  <= T_MRD == 1;
                            state      <= S_INIT_MODE;
                        end
                    end

                S_INIT_MODE:
                    if (wait_done) begin
                        dqm   <= '0;
                        ready <= 1'b1;
                        state <= S_IDLE;
                    end

                // every bank is closed here; refresh goes first
                S_IDLE:
                    if (parked && reinit) begin
                        wait_done <= 1'b1;
                        init_left <= 4'(INIT_REFRESHES - 1);
                        ready     <= 1'b0;
                        state     <= S_POWERUP;
                    end else if (choose && !parked && (refresh_debt != '0 || take_write || take_read)) begin
                        refresh_next <= refresh_debt != '0;
                        write_next   <= take_write;
                        {burst_row, burst_bank, burst_col} <= test_own ? test_addr : take_write ? wr_addr : rd_addr;
                        burst_left   <= test_own ? test_len : take_write ? wr_len : rd_len;
                        state        <= S_OPEN;
                    end

                S_OPEN:
                    if (refresh_next) begin
                        {cs_n, ras_n, cas_n, we_n} <= CMD_REFRESH;
                        wait_count <= WAIT_BITS'(T_RFC - 1);
                        wait_done  <= T_RFC == 1;
                        state      <= S_IDLE;
                    end else begin
                        {cs_n, ras_n, cas_n, we_n} <= CMD_ACTIVE;
                        ba         <= burst_bank;
                        a          <= burst_row;
                        wait_count <= WAIT_BITS'(T_RCD - 1);
                        wait_done  <= T_RCD == 1;
                        state      <= S_READ;
                        if (write_next)
                            state <= S_WRITE;
                        writing    <= write_next;
                        reading    <= !write_next;
                        // The bus is driven from the cycle after ACTIVE, so the
                        // enable, which has no I/O register, settles before the
                        // first word.
                        dq_oe      <= write_next;
                    end

                // one WRITE per cycle, column rising
                S_WRITE:
                    if (wait_done) begin
                        {cs_n, ras_n, cas_n, we_n} <= CMD_WRITE;
                        a          <= {4'b0000, burst_col};
                        burst_col  <= burst_col + 1'b1;
                        burst_left <= burst_left - 1'b1;
                        if (last_word) begin
                            wait_count <= WAIT_BITS'(T_WR - 1);
                            wait_done  <= T_WR == 1;
                            writing    <= 1'b0;
                            state      <= S_RECOVER;
                        end
                    end

                S_READ:
                    if (wait_done) begin
                        {cs_n, ras_n, cas_n, we_n} <= CMD_READ;
                        a          <= {4'b0000, burst_col};
                        burst_col  <= burst_col + 1'b1;
                        burst_left <= burst_left - 1'b1;
                        if (last_word) begin
                            reading <= 1'b0;
                            state   <= S_RECOVER;
                        end
                    end

                // write recovery and the minimum row time, then close the row
                S_RECOVER:
                    if (wait_done && ras_done) begin
                        {cs_n, ras_n, cas_n, we_n} <= CMD_PRECHARGE;
                        a[10]      <= 1'b0;
                        wait_count <= WAIT_BITS'(T_RP - 1);
                        wait_done  <= T_RP == 1;
                        dq_oe      <= 1'b0;
                        state      <= S_IDLE;
                    end

                default:
                    state <= S_IDLE;

            endcase
        end

    // ------------------------------------------------------------------------
    // write data and read return
    // ------------------------------------------------------------------------

    always_ff @(posedge clk)
        if (wr_pull)
            dq_out <= test_own ? test_data : wr_data;

    always_ff @(posedge clk)
        rd_data <= dq_in;

    // read_busy lags the pipe by a cycle, which only delays a write
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_pipe <= '0;
            read_busy <= 1'b0;
        end else begin
            read_pipe <= {read_pipe[READ_LATENCY-1:0], reading && wait_done};
            read_busy <= read_pipe != '0;
        end

    assign rd_valid = read_pipe[READ_LATENCY];
    assign idle     = ready && state == S_IDLE && wait_done && !read_busy && read_pipe == '0;

    // parked falls in the cycle after a reinit is taken
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            parked <= 1'b0;
        else
            parked <= hold && idle && (parked || refresh_debt == '0) && !(parked && reinit);

endmodule
