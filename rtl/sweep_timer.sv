// Sweep period counter on the ungated clock, raising a request every sweep_ticks ticks that is held until taken
module sweep_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick,
  input  logic [15:0] sweep_ticks,
  input  logic        sweep_start,
  output logic        sweep_request
);

  logic [15:0] tick_count_q;
  logic [15:0] last_count_q;
  logic        period_end;
  logic        request_q;

  // The last count of a period is registered, because ticks are far apart and a register write may
  // take one cycle longer to act. A lowered sweep_ticks ends the period at the next tick.
  always_ff @(posedge clk) begin
    last_count_q <= sweep_ticks - 16'd1;
  end

  assign period_end = tick & (sweep_ticks != 16'd0) & (tick_count_q >= last_count_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count_q <= '0;
      request_q <= 1'b0;
    end else begin
      if (period_end | (tick & (sweep_ticks == 16'd0))) begin
        tick_count_q <= '0;
      end else if (tick) begin
        tick_count_q <= tick_count_q + 16'd1;
      end

      if (period_end) begin
        request_q <= 1'b1;
      end else if (sweep_start) begin
        request_q <= 1'b0;
      end
    end
  end

  assign sweep_request = request_q;

endmodule
