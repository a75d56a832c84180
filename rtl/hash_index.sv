// Hash slot of one way, two cycles after the key.
// Each seeded key word is multiplied by its constant as a carry-save tree of shifted copies, one row
// per set bit of the constant. Only bits 15:8 of a product reach the slot, so the first cycle keeps
// the two rows' upper halves and the carry out of their lower halves, and the second cycle adds
// them and folds the seven products.
module hash_index #(
  parameter logic [111:0] MULTIPLIERS = '0
) (
  input  logic        clk,
  input  logic [15:0] writer_id,
  input  logic [15:0] group_id,
  input  logic [63:0] publisher_id,
  input  logic [1:0]  publisher_type,
  input  logic [15:0] seed,
  output logic [7:0]  index
);

  function automatic int set_bits(logic [15:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      count += int'(value[bit_index]);
    end
    return count;
  endfunction

  // shift of the row'th set bit
  function automatic int row_shift(logic [15:0] value, int row);
    int seen;
    int shift;
    seen = 0;
    shift = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (value[bit_index]) begin
        if (seen == row) begin
          shift = bit_index;
        end
        seen++;
      end
    end
    return shift;
  endfunction

  // rows left after some levels of 3:2 compression
  function automatic int rows_after(int rows, int levels);
    int remaining;
    remaining = rows;
    for (int level = 0; level < levels; level++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int levels_for(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  logic [6:0][15:0] words;
  logic [6:0][7:0]  sum_high_q;
  logic [6:0][7:0]  carry_high_q;
  logic [6:0]       carry_in_q;
  logic [6:0][7:0]  product_high;
  logic [7:0]       fold;
  logic [7:0]       index_q;

  assign words = {14'd0, publisher_type, publisher_id, group_id, writer_id};

  for (genvar word = 0; word < 7; word++) begin : g_word
    localparam logic [15:0] MULTIPLIER = MULTIPLIERS[16*word +: 16];
    localparam int ROWS = set_bits(MULTIPLIER);
    localparam int LEVELS = levels_for(ROWS);

    logic [15:0] seeded;
    logic [15:0] final_sum;
    logic [15:0] final_carry;
    logic        low_carry;

    assign seeded = words[word] ^ seed;

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(ROWS, level);
      logic [COUNT-1:0][15:0] rows;

      if (level == 0) begin : g_products
        for (genvar row = 0; row < COUNT; row++) begin : g_row
          assign rows[row] = seeded << row_shift(MULTIPLIER, row);
        end
      end else begin : g_compress
        localparam int GROUPS = rows_after(ROWS, level - 1) / 3;
        for (genvar group = 0; group < GROUPS; group++) begin : g_adder
          logic [15:0] a;
          logic [15:0] b;
          logic [15:0] c;
          assign a = g_level[level-1].rows[3*group];
          assign b = g_level[level-1].rows[3*group+1];
          assign c = g_level[level-1].rows[3*group+2];
          assign rows[2*group] = a ^ b ^ c;
          assign rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
        for (genvar row = 2 * GROUPS; row < COUNT; row++) begin : g_pass
          assign rows[row] = g_level[level-1].rows[row+GROUPS];
        end
      end
    end

    assign final_sum = g_level[LEVELS].rows[0];
    if (ROWS > 1) begin : g_two_rows
      assign final_carry = g_level[LEVELS].rows[1];
    end else begin : g_one_row
      assign final_carry = '0;
    end

    // The lower halves carry out exactly when b > ~a, so a comparator gives the carry without the sum.
    assign low_carry = final_carry[7:0] > ~final_sum[7:0];

    always_ff @(posedge clk) begin
      sum_high_q[word] <= final_sum[15:8];
      carry_high_q[word] <= final_carry[15:8];
      carry_in_q[word] <= low_carry;
    end

    assign product_high[word] = sum_high_q[word] + carry_high_q[word] + {7'd0, carry_in_q[word]};
  end

  // XOR fold
  always_comb begin
    fold = '0;
    for (int word = 0; word < 7; word++) begin
      fold = fold ^ product_high[word];
    end
  end

  always_ff @(posedge clk) begin
    index_q <= fold;
  end

  assign index = index_q;

endmodule
