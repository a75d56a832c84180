// Ingress unit test across clk_sw and clk_core
`timescale 1ns / 1ps

module ingress_tb;

    logic        clk_sw = 1'b0;
    logic        clk = 1'b0;
    logic        sw_rst_n = 1'b0;
    logic        rst_n = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic [63:0] s_axis_tdata = 64'd0;
    logic [7:0]  s_axis_tkeep = 8'd0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tuser = 1'b0;
    logic        s_axis_tready;
    logic        rd_valid;
    logic [63:0] rd_data;
    logic [7:0]  rd_keep;
    logic        rd_last;
    logic        rd_user;
    logic        rd_perr;
    logic        rd_take = 1'b0;
    logic        rd_rewind = 1'b0;
    logic        rd_release = 1'b0;
    logic        rd_in_reset;
    logic        fifo_empty;

    always #1.6 clk_sw = !clk_sw;
    always #0.5 clk = !clk;

    ingress dut (.*);

    // sent words, one queue entry per beat: {user, last, keep, data}
    typedef logic [73:0] beat_t;
    beat_t sent [$];
    int    frames_sent = 0;
    int    frames_read = 0;
    int    errors = 0;
    int    parity_errors = 0;
    int    full_seen = 0;
    bit    mutate = 0;
    bit    writer_stop = 0;

    function automatic beat_t make_beat(int index, int length, int frame);
        beat_t beat;
        int    remaining;
        remaining = length - 8 * index;
        beat[63:0] = {$urandom, $urandom};
        beat[71:64] = remaining >= 8 ? 8'hFF : 8'hFF >> (8 - remaining);
        beat[72] = remaining <= 8;
        beat[73] = beat[72] && (frame % 7 == 3);
        return beat;
    endfunction

    // Both sides drive and sample on the falling edge, so every value seen is the
    // one the rising edge will act on.
    task automatic send_frame(int frame);
        int length;
        int words;
        beat_t beat;
        length = 20 + $urandom_range(0, 300);
        words = (length + 7) / 8;
        for (int i = 0; i < words; i++) begin
            beat = make_beat(i, length, frame);
            @(negedge clk_sw);
            while ($urandom_range(0, 3) == 0) begin
                s_axis_tvalid = 1'b0;
                @(negedge clk_sw);
            end
            s_axis_tvalid = 1'b1;
            s_axis_tdata = beat[63:0];
            s_axis_tkeep = beat[71:64];
            s_axis_tlast = beat[72];
            s_axis_tuser = beat[73];
            while (!s_axis_tready) begin
                full_seen++;
                @(negedge clk_sw);
            end
            @(posedge clk_sw);
            sent.push_back(beat);
        end
        @(negedge clk_sw);
        s_axis_tvalid = 1'b0;
        frames_sent++;
    endtask

    // The second pass releases the words before each word it takes, as the parser
    // does with a frame longer than the FIFO.
    task automatic take_word(output beat_t beat, output logic perr, input bit release_word);
        forever begin
            @(negedge clk);
            rd_take = 1'b0;
            rd_release = 1'b0;
            if (rd_valid && $urandom_range(0, 4) != 0) begin
                beat = {rd_user, rd_last, rd_keep, rd_data};
                perr = rd_perr;
                rd_take = 1'b1;
                rd_release = release_word;
                @(posedge clk);
                break;
            end
        end
    endtask

    task automatic pulse(ref logic signal);
        @(negedge clk);
        rd_take = 1'b0;
        rd_release = 1'b0;
        signal = 1'b1;
        @(negedge clk);
        signal = 1'b0;
    endtask

    // read side: each frame is read up to 31 words ahead, rewound and read again
    task automatic read_frame();
        beat_t first [$];
        beat_t beat;
        beat_t expected;
        logic  perr;
        int    ahead;
        ahead = $urandom_range(1, 31);
        for (int i = 0; i < ahead; i++) begin
            take_word(beat, perr, 1'b0);
            first.push_back(beat);
            if (beat[72]) begin
                break;
            end
        end
        pulse(rd_rewind);
        for (int i = 0; ; i++) begin
            take_word(beat, perr, 1'b1);
            expected = sent.pop_front();
            if (mutate && frames_read == 2 && i == 0) begin
                expected[0] = !expected[0];
            end
            if (i < first.size() && first[i] != beat) begin
                $display("ERROR frame %0d word %0d differs after rewind", frames_read, i);
                errors++;
            end
            if (beat != expected) begin
                $display("ERROR frame %0d word %0d: got %h expected %h", frames_read, i, beat, expected);
                errors++;
            end
            if (perr) begin
                parity_errors++;
            end
            if (beat[72]) begin
                break;
            end
        end
        pulse(rd_release);
        frames_read++;
    endtask

    initial begin
        if ($test$plusargs("mutate")) begin
            mutate = 1;
        end
        repeat (10) @(negedge clk_sw);
        sw_rst_n = 1'b1;
        rst_n = 1'b1;
        fork
            begin
                for (int f = 0; f < 40; f++) begin
                    send_frame(f);
                end
            end
            begin
                // let the FIFO fill before reading starts
                repeat (300) @(negedge clk);
                while (frames_read < 40) begin
                    read_frame();
                end
            end
        join

        // corrupted word: flip one stored data bit and expect a parity error
        @(negedge clk_sw);
        s_axis_tvalid = 1'b1;
        s_axis_tdata = 64'h0123_4567_89AB_CDEF;
        s_axis_tkeep = 8'hFF;
        s_axis_tlast = 1'b1;
        s_axis_tuser = 1'b0;
        while (!s_axis_tready) @(negedge clk_sw);
        @(negedge clk_sw);
        s_axis_tvalid = 1'b0;
        dut.fifo_lo.u_macro.mem[dut.u_write.write_pointer[4:0] - 5'd1][5] ^= 1'b1;
        parity_errors = 0;
        sent.push_back({1'b0, 1'b1, 8'hFF, 64'h0123_4567_89AB_CDEF ^ 64'h20});
        read_frame();
        if (parity_errors != 1) begin
            $display("ERROR corrupted word not reported, %0d parity errors", parity_errors);
            errors++;
        end

        // reset of the switch side alone while a frame is half written
        fork
            begin
                @(negedge clk_sw);
                s_axis_tvalid = 1'b1;
                s_axis_tkeep = 8'hFF;
                s_axis_tlast = 1'b0;
                repeat (3) @(negedge clk_sw);
                sw_rst_n = 1'b0;
                repeat (2) @(negedge clk);
                rst_n = 1'b0;
                repeat (20) @(negedge clk_sw);
                if (s_axis_tready) begin
                    $display("ERROR tready high during reset");
                    errors++;
                end
                s_axis_tvalid = 1'b0;
                @(negedge clk);
                rst_n = 1'b1;
                @(negedge clk_sw);
                sw_rst_n = 1'b1;
            end
            begin
                @(negedge rst_n);
                @(posedge clk);
                if (!rd_in_reset) begin
                    $display("ERROR rd_in_reset low during reset");
                    errors++;
                end
            end
        join
        sent.delete();
        #0.1;
        if (!s_axis_tready) begin
            $display("ERROR beat in the first cycle after reset not accepted");
            errors++;
        end
        frames_read = 0;
        fork
            for (int f = 0; f < 5; f++) begin
                send_frame(f);
            end
            while (frames_read < 5) begin
                read_frame();
            end
        join
        repeat (20) @(posedge clk);
        if (!fifo_empty) begin
            $display("ERROR FIFO not empty at the end");
            errors++;
        end
        if (full_seen == 0) begin
            $display("ERROR the FIFO never filled, back-pressure untested");
            errors++;
        end
        $display("ingress: %0d frames, %0d stall cycles on a full FIFO", frames_sent, full_seen);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("ERROR time-out");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
