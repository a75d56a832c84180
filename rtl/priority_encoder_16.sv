// Lowest set bit of 16, as a two-level tree of 4-bit encoders
module priority_encoder_16 (
  input  logic [15:0] request,
  output logic        found,
  output logic [3:0]  index
);

  logic [3:0]      quad_any;
  logic [3:0][1:0] quad_index;
  logic [1:0]      quad_select;

  // lowest bit within each quad
  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    logic [3:0] bits;
    assign bits = request[4*quad +: 4];
    assign quad_any[quad] = |bits;
    assign quad_index[quad][0] = ~bits[0] & (bits[1] | ~bits[2]);
    assign quad_index[quad][1] = ~bits[0] & ~bits[1];
  end

  // lowest quad with a bit
  assign quad_select[0] = ~quad_any[0] & (quad_any[1] | ~quad_any[2]);
  assign quad_select[1] = ~quad_any[0] & ~quad_any[1];

  assign found = |quad_any;
  assign index = {quad_select, quad_index[quad_select]};

endmodule
