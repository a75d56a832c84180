// FIFO read side on clk_core. The parser sees the word at the look-ahead pointer
// from a three-word output buffer that is refilled from the register files, so
// that the read enable and address come from flops. Rewind moves the look-ahead
// pointer back to the committed one, and release frees the words before the
// look-ahead pointer to the write side (a word taken in the same cycle stays).
module ingress_read (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [5:0]  write_gray,
    output logic [5:0]  read_gray,

    output logic        fifo_re,
    output logic [4:0]  fifo_raddr,
    input  logic [91:0] fifo_rdata,

    output logic        rd_valid,
    output logic [63:0] rd_data,
    output logic [7:0]  rd_keep,
    output logic        rd_last,
    output logic        rd_user,
    output logic        rd_perr,
    input  logic        rd_take,
    input  logic        rd_rewind,
    input  logic        rd_release,
    output logic        rd_in_reset,
    output logic        fifo_empty
);

    localparam int WORD_BITS = 75;

    logic [5:0]  write_pointer;
    logic [5:0]  fetch_pointer;
    logic [5:0]  look_pointer;
    logic [5:0]  commit_pointer;
    logic        in_flight;
    logic [1:0]  count;
    logic [WORD_BITS-1:0] buffer [3];
    logic [WORD_BITS-1:0] arriving;
    logic [7:0]  parity;
    logic        take;
    logic        arrive;
    logic [1:0]  count_taken;

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            write_pointer[i] = ^(write_gray >> i);
        end
    end

    // refill
    assign fifo_re = rst_n && fetch_pointer != write_pointer && {1'b0, count} + {2'd0, in_flight} < 3'd3;
    assign fifo_raddr = fetch_pointer[4:0];

    // word check, parity over the data bytes
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            parity[i] = ^fifo_rdata[8*i +: 8];
        end
    end

    assign arriving = {parity != fifo_rdata[81:74], fifo_rdata[73:0]};
    assign take = rd_take && rd_valid;
    assign arrive = in_flight && !rd_rewind;
    assign count_taken = count - {1'b0, take};

    always_ff @(posedge clk) begin
        if (take) begin
            buffer[0] <= buffer[1];
            buffer[1] <= buffer[2];
        end
        if (arrive) begin
            buffer[count_taken] <= arriving;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_pointer <= 6'd0;
            look_pointer <= 6'd0;
            commit_pointer <= 6'd0;
            read_gray <= 6'd0;
            in_flight <= 1'b0;
            count <= 2'd0;
        end else begin
            in_flight <= fifo_re && !rd_rewind;
            if (rd_rewind) begin
                fetch_pointer <= commit_pointer;
                look_pointer <= commit_pointer;
                count <= 2'd0;
            end else begin
                fetch_pointer <= fetch_pointer + {5'd0, fifo_re};
                look_pointer <= look_pointer + {5'd0, take};
                count <= count_taken + {1'b0, arrive};
            end
            if (rd_release) begin
                commit_pointer <= look_pointer;
                read_gray <= look_pointer ^ (look_pointer >> 1);
            end
        end
    end

    assign rd_valid = rst_n && count != 2'd0;
    assign rd_data = buffer[0][63:0];
    assign rd_keep = buffer[0][71:64];
    assign rd_last = buffer[0][72];
    assign rd_user = buffer[0][73];
    assign rd_perr = buffer[0][74];
    assign rd_in_reset = !rst_n;
    assign fifo_empty = commit_pointer == write_pointer;

endmodule
