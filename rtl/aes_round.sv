// One AES encryption round, MixColumns skipped in the final round

module aes_round (
  input  logic [127:0] state,
  input  logic [127:0] round_key,
  input  logic         final_round,
  output logic [127:0] next_state
);

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] mixed;

  // SubBytes
  for (genvar i = 0; i < 16; i++) begin : g_sub
    aes_sbox u_sbox (
      .in (state[8*i +: 8]),
      .out(substituted[8*i +: 8])
    );
  end

  // ShiftRows, byte r of column c comes from column c + r
  for (genvar c = 0; c < 4; c++) begin : g_shift_col
    for (genvar r = 0; r < 4; r++) begin : g_shift_row
      assign shifted[8*(4*c + r) +: 8] = substituted[8*(4*((c + r) % 4) + r) +: 8];
    end
  end

  // MixColumns
  for (genvar c = 0; c < 4; c++) begin : g_mix
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] b3;

    assign b0 = shifted[32*c +: 8];
    assign b1 = shifted[32*c + 8 +: 8];
    assign b2 = shifted[32*c + 16 +: 8];
    assign b3 = shifted[32*c + 24 +: 8];

    assign mixed[32*c +: 8] = xtime(b0) ^ xtime(b1) ^ b1 ^ b2 ^ b3;
    assign mixed[32*c + 8 +: 8] = b0 ^ xtime(b1) ^ xtime(b2) ^ b2 ^ b3;
    assign mixed[32*c + 16 +: 8] = b0 ^ b1 ^ xtime(b2) ^ xtime(b3) ^ b3;
    assign mixed[32*c + 24 +: 8] = xtime(b0) ^ b0 ^ b1 ^ b2 ^ xtime(b3);
  end

  // AddRoundKey
  assign next_state = (final_round ? shifted : mixed) ^ round_key;

endmodule
