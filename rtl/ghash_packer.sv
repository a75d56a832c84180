// Packs AAD and payload beats into zero-padded GHASH blocks.
// Each beat is written at byte position fill_q of a 16-byte ring, which lets a stream continue at
// any byte offset (a sign-only payload follows the header without padding). A block goes to
// block_q when the ring wraps or a beat asks for a flush. A flushing beat that also wraps leaves a
// remainder in the ring, and we send it as a second padded block in the next free cycle.

module ghash_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [3:0]   beat_bytes,
  input  logic         beat_flush,
  output logic         beat_ready,
  output logic         block_valid,
  output logic [127:0] block,
  input  logic         block_take,
  output logic         empty
);

  logic [127:0] ring_q;
  logic [3:0]   fill_q;
  logic         remainder_q;
  logic [127:0] block_q;
  logic         block_valid_q;

  logic         slot_free;
  logic         accept;
  logic [3:0]   count;
  logic [4:0]   total;
  logic [63:0]  rotated;
  logic [15:0]  held;
  logic [15:0]  live;
  logic [31:0]  span;
  logic [15:0]  written;
  logic [127:0] merged;
  logic [127:0] next_block;
  logic         wrap;
  logic         emit;

  assign slot_free = !block_valid_q || block_take;
  assign beat_ready = slot_free && !remainder_q;
  assign accept = beat_valid && beat_ready;
  assign count = accept ? beat_bytes : 4'd0;
  assign total = 5'(fill_q) + 5'(count);
  assign wrap = total[4];

  // Byte k of the beat goes to ring byte fill_q + k, the same rotation for both ring halves
  assign rotated = (beat_data << (8 * fill_q[2:0])) | (beat_data >> (64 - 8 * fill_q[2:0]));

  // Byte masks: ring bytes below fill_q, bytes below total, and the ring bytes the beat writes
  assign held = ~(16'hffff << fill_q);
  assign live = ~(16'hffff << total);
  assign span = {16'h0000, ~(16'hffff << count)} << fill_q;
  assign written = span[15:0] | span[31:16];

  for (genvar q = 0; q < 16; q++) begin : g_byte
    assign merged[8*q +: 8] = written[q] ? rotated[8*(q % 8) +: 8] : ring_q[8*q +: 8];
    assign next_block[8*q +: 8] = held[q] ? ring_q[8*q +: 8] : live[q] ? rotated[8*(q % 8) +: 8] : 8'h00;
  end

  assign emit = slot_free && (remainder_q || (accept && (wrap || (beat_flush && total != 5'd0))));

  // Ring
  always_ff @(posedge clk) begin
    if (accept) begin
      ring_q <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fill_q <= 4'd0;
      remainder_q <= 1'b0;
    end else if (remainder_q) begin
      if (slot_free) begin
        fill_q <= 4'd0;
        remainder_q <= 1'b0;
      end
    end else if (accept) begin
      if (wrap) begin
        fill_q <= total[3:0];
        remainder_q <= beat_flush && (total[3:0] != 4'd0);
      end else if (beat_flush) begin
        fill_q <= 4'd0;
      end else begin
        fill_q <= total[3:0];
      end
    end
  end

  // Block register
  always_ff @(posedge clk) begin
    if (emit) begin
      block_q <= next_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      block_valid_q <= 1'b0;
    end else if (emit) begin
      block_valid_q <= 1'b1;
    end else if (block_take) begin
      block_valid_q <= 1'b0;
    end
  end

  assign block_valid = block_valid_q;
  assign block = block_q;
  assign empty = !block_valid_q && !remainder_q && (fill_q == 4'd0);

endmodule
