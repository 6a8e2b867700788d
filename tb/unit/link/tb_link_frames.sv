// ----------------------------------------------------------------------------
// tb_link_frames.sv : framer and deframer against reference frames
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_link_frames;

    import link_pkg::*;

    localparam int MAX_FRAMES = 2000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.6 clk = ~clk;

    // ------------------------------------------------------------------------
    // reference frames
    // ------------------------------------------------------------------------

    int          good_count = 0;
    int          bad_count  = 0;
    logic [1:0]  good_type    [MAX_FRAMES];
    logic [21:0] good_index   [MAX_FRAMES];
    logic [31:0] good_payload [MAX_FRAMES][8];
    logic [31:0] good_wire    [MAX_FRAMES][9];
    logic        bad_crc8     [MAX_FRAMES];
    logic        bad_crc16    [MAX_FRAMES];
    logic        bad_training [MAX_FRAMES];
    logic [31:0] bad_wire     [MAX_FRAMES][9];

    task automatic read_files();
        string good_name, bad_name;
        int    fd, code;
        logic [31:0] f [20];
        if (!$value$plusargs("good=%s", good_name) || !$value$plusargs("bad=%s", bad_name))
            $fatal(1, "usage: +good=<file> +bad=<file>");
        fd = $fopen(good_name, "r");
        if (fd == 0)
            $fatal(1, "cannot open %s", good_name);
        while (good_count < MAX_FRAMES) begin
            code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                           f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9],
                           f[10], f[11], f[12], f[13], f[14], f[15], f[16], f[17], f[18]);
            if (code != 19)
                break;
            good_type[good_count]  = f[0][1:0];
            good_index[good_count] = f[1][21:0];
            for (int i = 0; i < 8; i++)
                good_payload[good_count][i] = f[2 + i];
            for (int i = 0; i < 9; i++)
                good_wire[good_count][i] = f[10 + i];
            good_count++;
        end
        $fclose(fd);
        fd = $fopen(bad_name, "r");
        if (fd == 0)
            $fatal(1, "cannot open %s", bad_name);
        while (bad_count < MAX_FRAMES) begin
            code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h\n",
                           f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11]);
            if (code != 12)
                break;
            bad_crc8[bad_count]     = f[0][0];
            bad_crc16[bad_count]    = f[1][0];
            bad_training[bad_count] = f[2][0];
            for (int i = 0; i < 9; i++)
                bad_wire[bad_count][i] = f[3 + i];
            bad_count++;
        end
        $fclose(fd);
        if (good_count < 10 || bad_count < 10)
            $fatal(1, "too few reference frames: %0d good, %0d bad", good_count, bad_count);
    endtask

    // ------------------------------------------------------------------------
    // framer
    // ------------------------------------------------------------------------

    logic             load;
    logic [1:0]       next_type;
    logic [21:0]      next_index;
    logic [7:0][31:0] next_payload;
    logic [31:0]      framer_word;
    logic             framer_first;
    int               load_count = 0;

    always_comb begin
        int k;
        k = (load_count < good_count) ? load_count : 0;
        next_type  = good_type[k];
        next_index = good_index[k];
        for (int i = 0; i < 8; i++)
            next_payload[i] = good_payload[k][i];
    end

    always_ff @(posedge clk)
        if (rst_n && load)
            load_count <= load_count + 1;

    link_framer framer (
        .clk          (clk),
        .rst_n        (rst_n),
        .load         (load),
        .next_type    (next_type),
        .next_index   (next_index),
        .next_payload (next_payload),
        .word         (framer_word),
        .word_first   (framer_first)
    );

    // ------------------------------------------------------------------------
    // deframer, fed by the framer or by the corrupted frames
    // ------------------------------------------------------------------------

    logic        use_bad = 1'b0;
    logic        def_enable = 1'b1;
    logic [31:0] bad_word = '0;
    logic        bad_first = 1'b0;
    logic [31:0] def_word;
    logic        def_first;

    assign def_word  = use_bad ? bad_word  : framer_word;
    assign def_first = use_bad ? bad_first : framer_first;

    logic [1:0]  head_type, frame_type;
    logic [21:0] head_index, frame_index;
    logic        payload_valid;
    logic [2:0]  payload_slot;
    logic [31:0] payload_word;
    logic        frame_done, frame_training, frame_crc8_ok, frame_crc16_ok;
    logic [31:0] frame_p0;

    link_deframer deframer (
        .clk            (clk),
        .rst_n          (rst_n),
        .enable         (def_enable),
        .word           (def_word),
        .word_first     (def_first),
        .last_index     (),
        .last_p0        (),
        .payload_valid  (payload_valid),
        .payload_type   (),
        .payload_slot   (payload_slot),
        .payload_word   (payload_word),
        .frame_done     (frame_done),
        .frame_type     (frame_type),
        .frame_index    (frame_index),
        .frame_training (frame_training),
        .frame_crc8_ok  (frame_crc8_ok),
        .frame_crc16_ok (frame_crc16_ok),
        .frame_p0       (frame_p0)
    );

    // ------------------------------------------------------------------------
    // checks
    // ------------------------------------------------------------------------

    int errors = 0;
    int wire_frames = -1;
    int wire_position = 0;
    int done_frames = -1;
    int bad_done = 0;
    logic [31:0] seen_payload [8];

    task automatic fail(input string what);
        errors++;
        if (errors <= 20)
            $display("FAIL %0t %s", $time, what);
    endtask

    // wire words against the reference; the first frame after reset is the
    // framer's reset frame and is skipped
    always_ff @(posedge clk)
        if (rst_n && !use_bad) begin
            if (framer_first) begin
                wire_frames   <= wire_frames + 1;
                wire_position <= 1;
                if (wire_frames + 1 >= 1 && wire_frames + 1 <= good_count)
                    if (framer_word !== good_wire[wire_frames][0])
                        fail($sformatf("frame %0d word 0: %08x, expected %08x",
                                       wire_frames, framer_word, good_wire[wire_frames][0]));
            end else if (wire_position > 0 && wire_position < 9) begin
                wire_position <= wire_position + 1;
                if (wire_frames >= 1 && wire_frames <= good_count)
                    if (framer_word !== good_wire[wire_frames - 1][wire_position])
                        fail($sformatf("frame %0d word %0d: %08x, expected %08x", wire_frames - 1,
                                       wire_position, framer_word, good_wire[wire_frames - 1][wire_position]));
            end
        end

    always_ff @(posedge clk)
        if (rst_n && payload_valid)
            seen_payload[payload_slot] <= payload_word;

    // deframer results on the framer's own frames
    always_ff @(posedge clk)
        if (rst_n && frame_done && !use_bad) begin
            done_frames <= done_frames + 1;
            if (done_frames >= 0 && done_frames < good_count) begin
                int k;
                k = done_frames;
                if (good_type[k] == TYPE_TRAINING) begin
                    if (!frame_training)
                        fail($sformatf("frame %0d: training not recognised", k));
                end else begin
                    if (frame_training)
                        fail($sformatf("frame %0d: taken for training", k));
                    if (!frame_crc8_ok)
                        fail($sformatf("frame %0d: CRC-8 rejected", k));
                    if (frame_type !== good_type[k])
                        fail($sformatf("frame %0d: type %0d, expected %0d", k, frame_type, good_type[k]));
                    if (good_type[k] == TYPE_DATA && frame_index !== good_index[k])
                        fail($sformatf("frame %0d: index %06x, expected %06x", k, frame_index, good_index[k]));
                    if (good_type[k] == TYPE_IDLE && !frame_crc16_ok)
                        fail($sformatf("frame %0d: CRC-16 rejected", k));
                    if (frame_p0 !== good_wire[k][1])
                        fail($sformatf("frame %0d: P0 %08x", k, frame_p0));
                    // the last payload word leaves the stream with frame_done
                    for (int i = 0; i < 7; i++)
                        if (seen_payload[i] !== good_wire[k][1 + i])
                            fail($sformatf("frame %0d: payload %0d %08x", k, i, seen_payload[i]));
                    if (!(payload_valid && payload_slot == 3'd7) || payload_word !== good_wire[k][8])
                        fail($sformatf("frame %0d: payload 7 %08x", k, payload_word));
                end
            end
        end

    // ------------------------------------------------------------------------
    // latency of the framing pipeline, in clocks, as specified
    // ------------------------------------------------------------------------

    int framer_latency   = 11;   // load to the header on the wire
    int deframer_latency = 3;    // last word to frame_done, any word to the stream

    initial begin
        void'($value$plusargs("framer_latency=%d", framer_latency));
        void'($value$plusargs("deframer_latency=%d", deframer_latency));
    end

    longint cycle = 0;
    longint load_cycle [$];
    longint word_cycle [$];
    longint last_cycle [$];
    int     in_position = 9;
    int     latency_errors = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            load_cycle.delete();
        end else begin
            if (load)
                load_cycle.push_back(cycle);

            // the reset frame has no load of its own
            if (framer_first && !use_bad && wire_frames >= 0) begin
                if (load_cycle.size() == 0 || cycle - load_cycle[0] != framer_latency) begin
                    latency_errors++;
                    fail($sformatf("header %0d clocks after its load, %0d specified",
                                   (load_cycle.size() == 0) ? -1 : cycle - load_cycle[0],
                                   framer_latency));
                end
                if (load_cycle.size() > 0)
                    void'(load_cycle.pop_front());
            end

            // deframer input: payload words and the last word of each frame
            if (!def_enable)
                in_position = 9;
            else if (def_first)
                in_position = 1;
            else if (in_position <= 8) begin
                word_cycle.push_back(cycle);
                if (in_position == 8)
                    last_cycle.push_back(cycle);
                in_position++;
            end

            if (payload_valid) begin
                if (word_cycle.size() == 0 || cycle - word_cycle[0] != deframer_latency) begin
                    latency_errors++;
                    fail($sformatf("payload word %0d clocks after its input, %0d specified",
                                   (word_cycle.size() == 0) ? -1 : cycle - word_cycle[0],
                                   deframer_latency));
                end
                if (word_cycle.size() > 0)
                    void'(word_cycle.pop_front());
            end
            if (frame_done) begin
                if (last_cycle.size() == 0 || cycle - last_cycle[0] != deframer_latency) begin
                    latency_errors++;
                    fail($sformatf("frame_done %0d clocks after the last word, %0d specified",
                                   (last_cycle.size() == 0) ? -1 : cycle - last_cycle[0],
                                   deframer_latency));
                end
                if (last_cycle.size() > 0)
                    void'(last_cycle.pop_front());
            end
        end
    end

    // corrupted frames
    int bad_index = 0;
    always_ff @(posedge clk)
        if (rst_n && frame_done && use_bad && bad_done < bad_count) begin
            bad_done <= bad_done + 1;
            if (frame_crc8_ok !== bad_crc8[bad_done] || frame_training !== bad_training[bad_done] ||
                (!bad_training[bad_done] && frame_crc16_ok !== bad_crc16[bad_done]))
                fail($sformatf("corrupted frame %0d: crc8 %0b crc16 %0b training %0b, expected %0b %0b %0b",
                               bad_done, frame_crc8_ok, frame_crc16_ok, frame_training,
                               bad_crc8[bad_done], bad_crc16[bad_done], bad_training[bad_done]));
        end

    initial begin
        int accepted;
        read_files();
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        wait (done_frames >= good_count);
        @(posedge clk);

        // corrupted frames straight into the deframer
        def_enable <= 1'b0;
        use_bad    <= 1'b1;
        @(posedge clk);
        def_enable <= 1'b1;
        for (int k = 0; k < bad_count; k++)
            for (int i = 0; i < 9; i++) begin
                @(posedge clk);
                bad_word  <= bad_wire[k][i];
                bad_first <= (i == 0);
            end
        @(posedge clk);
        bad_first <= 1'b0;
        repeat (4) @(posedge clk);

        accepted = 0;
        for (int k = 0; k < bad_count; k++)
            accepted += bad_crc8[k];
        if (wire_frames < good_count)
            fail($sformatf("only %0d frames seen on the wire", wire_frames));
        if (bad_done != bad_count)
            fail($sformatf("only %0d corrupted frames ended", bad_done));
        $display("tb_link_frames: %0d reference frames, %0d corrupted frames (%0d pass CRC-8), %0d errors",
                 good_count, bad_count, accepted, errors);
        $display("tb_link_frames: latency %0d clocks framer, %0d deframer, %0d misses",
                 framer_latency, deframer_latency, latency_errors);
        if (errors != 0)
            $fatal(1, "tb_link_frames FAILED");
        $display("tb_link_frames PASSED");
        $finish;
    end

endmodule
