// One step of the AES-128/AES-256 key expansion on the {next, current} round-key pair

module aes_key_step (
  input  logic [255:0] key,
  input  logic         key_256,
  input  logic         rotate,
  input  logic [7:0]   rcon,
  output logic [255:0] next_key
);

  logic [31:0]  last_word;
  logic [31:0]  substituted;
  logic [31:0]  temp;
  logic [127:0] expanded;

  assign last_word = key_256 ? key[255:224] : key[127:96];

  // SubWord
  for (genvar i = 0; i < 4; i++) begin : g_sub
    aes_sbox u_sbox (
      .in (last_word[8*i +: 8]),
      .out(substituted[8*i +: 8])
    );
  end

  // RotWord commutes with SubWord, and rotating after the S-boxes keeps the rotate select off their inputs
  assign temp = rotate ? {substituted[7:0], substituted[31:8]} ^ {24'h000000, rcon} : substituted;

  // Prefix sums of the old words are ready before the S-boxes settle and leave one XOR after them
  assign expanded[31:0] = temp ^ key[31:0];
  assign expanded[63:32] = temp ^ (key[31:0] ^ key[63:32]);
  assign expanded[95:64] = temp ^ (key[31:0] ^ key[63:32] ^ key[95:64]);
  assign expanded[127:96] = temp ^ (key[31:0] ^ key[63:32] ^ key[95:64] ^ key[127:96]);

  // AES-256 shifts the pair down by one round key, AES-128 only uses the lower half
  assign next_key = {expanded, key_256 ? key[255:128] : expanded};

endmodule
