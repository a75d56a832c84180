// Byte aligner: presents the 8 stream bytes at the current position. Words enter
// a short queue, a consumer advances the position by any number of bytes, and the
// shifted window is registered. An advance is applied in the cycle after it is
// decided and drops at most one word per cycle, so the new window shows two cycles
// after the decision. While idle the aligner copies the offered advance every
// cycle, so that a late decision only sets one flop. An advance past the frame's
// end stops at the end: the window then holds no byte and win_final is set.
module byte_aligner #(
    parameter int DEPTH = 3
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        flush,
    input  logic [15:0] flush_skip,

    input  logic        in_valid,
    input  logic [63:0] in_data,
    input  logic [7:0]  in_keep,
    input  logic        in_last,
    output logic        in_ready,
    output logic [2:0]  level,

    input  logic        adv_load,
    input  logic [15:0] adv_bytes,

    output logic [63:0] win_data,
    output logic [7:0]  win_keep,
    output logic        win_ready,
    output logic        win_final
);

    logic [63:0] queue_data [DEPTH];
    logic [7:0]  queue_keep [DEPTH];
    logic [DEPTH-1:0] queue_valid;
    logic [2:0]  pos;
    logic [15:0] skip;
    logic        skipping;
    logic        ended;

    logic [4:0]  low_sum;
    logic [15:0] skip_sum;
    logic        skip_short;
    logic        still_skipping;
    logic        pop;
    logic        stall;
    logic [2:0]  pos_next;
    logic [15:0] skip_next;
    logic        take;
    logic [DEPTH-1:0] valid_popped;
    logic [DEPTH-1:0] append_at;
    logic [DEPTH-1:0] valid_next;
    logic [63:0] data_next [DEPTH];
    logic [7:0]  keep_next [DEPTH];
    logic [63:0] shifted_data;
    logic [7:0]  shifted_keep;

    // A word can enter in the cycle of a flush, as the first of the new stream.
    assign in_ready = !queue_valid[DEPTH-1] || flush;
    assign take = in_valid && in_ready;

    always_comb begin
        level = 3'd0;
        for (int i = 0; i < DEPTH; i++) begin
            level = level + {2'd0, queue_valid[i]};
        end
    end

    // advance step: the low bits decide the shift, the full sum only reloads the skip
    assign low_sum = {1'b0, skip[3:0]} + {2'd0, pos};
    assign skip_short = skip[15:4] == 12'd0 && !low_sum[4];
    assign skip_sum = skip + {13'd0, pos};
    assign still_skipping = skipping && skip_next != 16'd0;

    always_comb begin
        pop = 1'b0;
        stall = 1'b0;
        pos_next = pos;
        skip_next = skip;
        if (skipping && !flush) begin
            if (skip_short && !low_sum[3]) begin
                pos_next = low_sum[2:0];
                skip_next = 16'd0;
            end else if (!queue_valid[0] && ended) begin
                // The skip reaches past the frame's last word, so it ends here and
                // the window shows no byte with the final flag set.
                skip_next = 16'd0;
            end else if (!queue_valid[0]) begin
                stall = 1'b1;
            end else if (skip_short) begin
                pop = 1'b1;
                pos_next = low_sum[2:0];
                skip_next = 16'd0;
            end else begin
                pop = 1'b1;
                pos_next = 3'd0;
                skip_next = skip_sum - 16'd8;
            end
        end
    end

    // queue after pop and append; the valid bits stay packed from entry 0
    assign valid_popped = flush ? '0 : (pop ? queue_valid >> 1 : queue_valid);
    assign append_at = {DEPTH{take}} & ~valid_popped & {valid_popped[DEPTH-2:0], 1'b1};

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (pop && i < DEPTH - 1) begin
                data_next[i] = queue_data[i + 1];
                keep_next[i] = queue_keep[i + 1];
            end else begin
                data_next[i] = queue_data[i];
                keep_next[i] = queue_keep[i];
            end
            valid_next[i] = valid_popped[i];
            if (append_at[i]) begin
                data_next[i] = in_data;
                keep_next[i] = in_keep;
                valid_next[i] = 1'b1;
            end
            if (!valid_next[i]) begin
                keep_next[i] = 8'd0;
            end
        end
    end

    // shifter
    assign shifted_data = 64'({data_next[1], data_next[0]} >> {pos_next, 3'd0});
    assign shifted_keep = 8'({keep_next[1], keep_next[0]} >> pos_next);

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            queue_data[i] <= data_next[i];
            queue_keep[i] <= keep_next[i];
        end
        win_data <= shifted_data;
        win_keep <= shifted_keep;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_valid <= '0;
            pos <= 3'd0;
            skip <= 16'd0;
            skipping <= 1'b0;
            ended <= 1'b0;
            win_ready <= 1'b0;
            win_final <= 1'b0;
        end else if (flush) begin
            queue_valid <= valid_next;
            pos <= 3'd0;
            skip <= flush_skip;
            skipping <= flush_skip != 16'd0;
            ended <= take && in_last;
            win_ready <= 1'b0;
            win_final <= take && in_last;
        end else begin
            queue_valid <= valid_next;
            pos <= pos_next;
            skip <= skipping ? skip_next : adv_bytes;
            skipping <= adv_load || still_skipping;
            ended <= ended || (take && in_last);
            win_ready <= !adv_load && !stall && !still_skipping;
            win_final <= ended || (take && in_last);
        end
    end

endmodule
