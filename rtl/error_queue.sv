// Error event queue of 16 entries, taking up to two errors a cycle and losing those that find it full
module error_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        first_valid,
  input  logic [12:0] first_entry,
  input  logic        second_valid,
  input  logic [12:0] second_entry,
  input  logic        take,
  input  logic [1:0]  held,
  output logic        head_valid,
  output logic [12:0] head_entry,
  output logic [1:0]  lost,
  output logic        active
);

  logic [15:0][12:0] entry_q;
  logic [3:0]        head_q;
  logic [3:0]        tail_q;
  logic [4:0]        count_q;

  logic [1:0]  arriving;
  logic [1:0]  stored;
  logic [4:0]  free_slots;
  logic [12:0] store_a;
  logic [12:0] store_b;
  logic        take_valid;

  // arrivals packed to the front, the first one in a
  assign arriving = {1'b0, first_valid} + {1'b0, second_valid};
  assign store_a = first_valid ? first_entry : second_entry;
  assign store_b = second_entry;

  // Errors already in the event port's two registers count against the 16, so that the port never
  // holds more than 16 errors whatever else is waiting.
  assign free_slots = 5'd16 - count_q - {3'd0, held};
  assign stored = (free_slots >= {3'd0, arriving}) ? arriving : free_slots[1:0];
  assign lost = arriving - stored;

  assign take_valid = take & (count_q != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      head_q <= head_q + {3'd0, take_valid};
      tail_q <= tail_q + {2'd0, stored};
      count_q <= count_q + {3'd0, stored} - {4'd0, take_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (stored != 2'd0) begin
      entry_q[tail_q] <= store_a;
    end
    if (stored == 2'd2) begin
      entry_q[tail_q + 4'd1] <= store_b;
    end
  end

  assign head_valid = count_q != 5'd0;
  assign head_entry = entry_q[head_q];
  assign active = head_valid;

endmodule
