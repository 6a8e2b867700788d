// ----------------------------------------------------------------------------
// host_bridge.sv : USB host bridge to the register bus
// ----------------------------------------------------------------------------

module host_bridge #(
    parameter int          USB_TIMEOUT   = 65536,
    parameter int          CORE_TIMEOUT  = 4096,

    // sizes of the design, read back in CONFIG0 and CONFIG1
    parameter int          DEPTH         = 0,
    parameter int          WINDOW        = 0,
    parameter int          BRANCHES      = 0,
    parameter int          PLANS         = 0,
    parameter int          TERMS         = 0,
    parameter int          FIR_TAPS      = 0,
    parameter int          TRACE_SOURCES = 0,
    parameter int          TRACE_STREAMS = 0,
    parameter logic [31:0] BUILD_ID      = '0
) (
    input  logic        clk_usb,
    input  logic        rst_usb_n,

    // bridge chip pins
    input  logic [7:0]  usb_d_in,
    output logic [7:0]  usb_d_out,
    output logic        usb_d_oe,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,
    output logic        usb_siwu_n,

    // domain resets
    output logic [6:0]  reset_request,
    input  logic [6:0]  reset_status,

    // core register bus
    input  logic        clk_core,
    input  logic        rst_core_n,
    output logic        reg_req,
    output logic        reg_we,
    output logic [15:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata,
    input  logic        reg_err,

    // trace block reads
    output logic        blk_start,
    output logic [15:0] blk_addr,
    output logic [15:0] blk_count,
    input  logic        blk_answer,
    input  logic        blk_ok,
    input  logic        ro_valid,
    input  logic [31:0] ro_data,
    output logic        ro_ready
);

    localparam logic [7:0]  CMD_WRITE      = 8'h57;
    localparam logic [7:0]  CMD_READ       = 8'h52;
    localparam logic [7:0]  CMD_BLOCK      = 8'h42;
    localparam logic [7:0]  CMD_UNKNOWN    = 8'h3F;

    localparam logic [7:0]  STATUS_OK      = 8'h00;
    localparam logic [7:0]  STATUS_ERROR   = 8'h01;
    localparam logic [7:0]  STATUS_UNSUPP  = 8'h02;

    localparam logic [31:0] ID_VALUE       = 32'h50494D31;
    localparam logic [31:0] VERSION_VALUE  = 32'h00030000;

    localparam logic [3:0]  ADDR_ID        = 4'h0;
    localparam logic [3:0]  ADDR_VERSION   = 4'h1;
    localparam logic [3:0]  ADDR_RESET_CTL = 4'h2;
    localparam logic [3:0]  ADDR_RESET_STA = 4'h3;
    localparam logic [3:0]  ADDR_CONFIG0   = 4'h4;
    localparam logic [3:0]  ADDR_CONFIG1   = 4'h5;
    localparam logic [3:0]  ADDR_BUILD_ID  = 4'h6;

    // ------------------------------------------------------------------------
    // Identification
    // ------------------------------------------------------------------------

    localparam logic [31:0] CONFIG0_VALUE = {4'h0, 4'(BRANCHES), 12'(WINDOW), 12'(DEPTH)};
    localparam logic [31:0] CONFIG1_VALUE = {4'h0, 4'(TRACE_STREAMS), 8'(TRACE_SOURCES),
                                             4'(FIR_TAPS), 4'(TERMS), 8'(PLANS)};

    // A size that does not fit its field stops elaboration, so CONFIG0 and
    // CONFIG1 never report a truncated value.
    if (DEPTH >= 4096 || WINDOW >= 4096 || BRANCHES >= 16 || PLANS >= 256 || TERMS >= 16 ||
        FIR_TAPS >= 16 || TRACE_SOURCES >= 256 || TRACE_STREAMS >= 16) begin : g_size_check
        $error("host_bridge: a size does not fit its CONFIG0 or CONFIG1 field");
    end

    // ------------------------------------------------------------------------
    // Pin interface
    // ------------------------------------------------------------------------

    logic       rx_valid;
    logic [7:0] rx_data;
    logic       rx_pop;
    logic       tx_push;
    logic [7:0] tx_data;
    logic       tx_full;

    host_ft245 pins (
        .clk_usb    (clk_usb),
        .rst_usb_n  (rst_usb_n),
        .usb_d_in   (usb_d_in),
        .usb_d_out  (usb_d_out),
        .usb_d_oe   (usb_d_oe),
        .usb_rxf_n  (usb_rxf_n),
        .usb_txe_n  (usb_txe_n),
        .usb_rd_n   (usb_rd_n),
        .usb_wr_n   (usb_wr_n),
        .usb_oe_n   (usb_oe_n),
        .usb_siwu_n (usb_siwu_n),
        .rx_valid   (rx_valid),
        .rx_data    (rx_data),
        .rx_pop     (rx_pop),
        .tx_push    (tx_push),
        .tx_data    (tx_data),
        .tx_full    (tx_full)
    );

    // ------------------------------------------------------------------------
    // Reset status
    // ------------------------------------------------------------------------

    logic [6:0] status_sync;

    cell_sync #(.WIDTH(7)) status_cross (
        .clk   (clk_usb),
        .rst_n (rst_usb_n),
        .d     (reset_status),
        .q     (status_sync)
    );

    // ------------------------------------------------------------------------
    // Core crossing
    // ------------------------------------------------------------------------

    logic        core_start;
    logic        core_done;
    logic        core_err;
    logic [31:0] core_rdata;
    logic [7:0]  opcode;
    logic [47:0] fields;

    wire  [15:0] field_addr = fields[15:0];
    wire  [31:0] field_data = fields[47:16];

    host_reg_cdc #(
        .USB_TIMEOUT  (USB_TIMEOUT),
        .CORE_TIMEOUT (CORE_TIMEOUT)
    ) crossing (
        .clk_usb     (clk_usb),
        .rst_usb_n   (rst_usb_n),
        .start       (core_start),
        .start_we    (opcode == CMD_WRITE),
        .start_addr  (field_addr),
        .start_wdata (field_data),
        .core_down   (status_sync[0]),
        .done        (core_done),
        .done_err    (core_err),
        .done_rdata  (core_rdata),
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .reg_err     (reg_err)
    );

    // ------------------------------------------------------------------------
    // Command parser
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        P_COMMAND,
        P_FIELDS,
        P_DECODE,
        P_CORE,
        P_BLOCK,
        P_WORD,
        P_REPLY
    } parse_state_t;

    parse_state_t state;
    logic [2:0]   field_index;
    logic [2:0]   field_last;
    logic [47:0]  reply;
    logic [2:0]   reply_left;
    logic [15:0]  words_left;

    wire local_addr = (field_addr[15:4] == 12'h000);
    wire is_write   = (opcode == CMD_WRITE);

    assign rx_pop     = rx_valid && (state == P_COMMAND || state == P_FIELDS);
    assign tx_push    = (state == P_REPLY) && !tx_full;
    assign tx_data    = reply[7:0];
    assign core_start = (state == P_DECODE) && opcode != CMD_BLOCK && !local_addr;
    assign blk_start  = (state == P_DECODE) && opcode == CMD_BLOCK;
    assign blk_addr   = field_addr;
    assign blk_count  = fields[31:16];
    assign ro_ready   = (state == P_WORD);

    // Replies go out as {data, status, opcode}, least significant byte first.
    always_ff @(posedge clk_usb or negedge rst_usb_n)
        if (!rst_usb_n) begin
            state         <= P_COMMAND;
            opcode        <= '0;
            fields        <= '0;
            field_index   <= '0;
            field_last    <= '0;
            reply         <= '0;
            reply_left    <= '0;
            words_left    <= '0;
            reset_request <= '0;
        end else begin
            case (state)
                P_COMMAND: begin
                    field_index <= '0;
                    if (rx_valid) begin
                        opcode <= rx_data;
                        case (rx_data)
                            CMD_WRITE: begin
                                field_last <= 3'd5;
                                state      <= P_FIELDS;
                            end
                            CMD_READ: begin
                                field_last <= 3'd1;
                                state      <= P_FIELDS;
                            end
                            CMD_BLOCK: begin
                                field_last <= 3'd3;
                                state      <= P_FIELDS;
                            end
                            default: begin
                                reply      <= {32'h0, STATUS_UNSUPP, CMD_UNKNOWN};
                                reply_left <= 3'd2;
                                state      <= P_REPLY;
                            end
                        endcase
                    end
                end

                P_FIELDS: begin
                    if (rx_valid) begin
                        fields[8*field_index +: 8] <= rx_data;
                        field_index <= field_index + 1'b1;
                        if (field_index == field_last)
                            state <= P_DECODE;
                    end
                end

                P_DECODE: begin
                    reply_left <= is_write ? 3'd2 : 3'd6;
                    words_left <= '0;
                    state      <= P_REPLY;

                    if (opcode == CMD_BLOCK) begin
                        state <= P_BLOCK;
                    end else if (!local_addr) begin
                        state <= P_CORE;
                    end else if (is_write) begin
                        if (field_addr[3:0] == ADDR_RESET_CTL) begin
                            reset_request <= field_data[6:0];
                            reply         <= {32'h0, STATUS_OK, opcode};
                        end else begin
                            reply         <= {32'h0, STATUS_ERROR, opcode};
                        end
                    end else begin
                        case (field_addr[3:0])
                            ADDR_ID:        reply <= {ID_VALUE, STATUS_OK, opcode};
                            ADDR_VERSION:   reply <= {VERSION_VALUE, STATUS_OK, opcode};
                            ADDR_RESET_CTL: reply <= {25'h0, reset_request, STATUS_OK, opcode};
                            ADDR_RESET_STA: reply <= {25'h0, status_sync, STATUS_OK, opcode};
                            ADDR_CONFIG0:   reply <= {CONFIG0_VALUE, STATUS_OK, opcode};
                            ADDR_CONFIG1:   reply <= {CONFIG1_VALUE, STATUS_OK, opcode};
                            ADDR_BUILD_ID:  reply <= {BUILD_ID, STATUS_OK, opcode};
                            default:        reply <= {32'h0, STATUS_ERROR, opcode};
                        endcase
                    end
                end

                P_CORE: begin
                    if (core_done) begin
                        reply <= core_err ? {32'h0, STATUS_ERROR, opcode}
                                          : {core_rdata, STATUS_OK, opcode};
                        state <= P_REPLY;
                    end
                end

                // the readout sends exactly the words it accepted, zero
                // after an sdram reset, so the reply always completes
                P_BLOCK: begin
                    if (blk_answer) begin
                        reply      <= {32'h0, blk_ok ? STATUS_OK : STATUS_ERROR, CMD_BLOCK};
                        reply_left <= 3'd2;
                        words_left <= blk_ok ? blk_count : 16'h0;
                        state      <= P_REPLY;
                    end
                end

                P_WORD: begin
                    if (ro_valid) begin
                        reply      <= {16'h0, ro_data};
                        reply_left <= 3'd4;
                        words_left <= words_left - 1'b1;
                        state      <= P_REPLY;
                    end
                end

                P_REPLY: begin
                    if (!tx_full) begin
                        reply      <= reply >> 8;
                        reply_left <= reply_left - 1'b1;
                        if (reply_left == 3'd1) begin
                            if (words_left != '0)
                                state <= P_WORD;
                            else
                                state <= P_COMMAND;
                        end
                    end
                end

                default: state <= P_COMMAND;
            endcase
        end

endmodule
