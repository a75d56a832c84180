// AES-128/AES-256 encryption at one round per cycle, with the round keys expanded on the fly.
// load puts the cipher key in aes_key_q, and start whitens the block with it, after which 10 or 14
// rounds follow (11 or 15 cycles a block). The result waits in aes_state_q with done high until
// the next start. We reload aes_key_q with the cipher key during the final round, which lets the
// next block start in the cycle right after it. A block stopped before its final round leaves a
// round key in aes_key_q, so the cipher key is loaded again in the cycle after the stop, while
// running stays high and no block can start.

module aes_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic         start,
  input  logic         stop,
  input  logic [255:0] cipher_key,
  input  logic         key_256,
  input  logic [127:0] block,
  output logic         running,
  output logic         done,
  output logic [127:0] result
);

  // Loop registers, one scheduled clock group
  logic [127:0] aes_state_q;
  logic [255:0] aes_key_q;

  logic         running_q;
  logic         final_q;
  logic         done_q;
  logic [3:0]   round_q;
  logic [7:0]   rcon_q;
  logic         rotate_q;
  logic         reload_q;

  logic [127:0] round_out;
  logic [255:0] key_step_out;
  logic         key_step;
  logic         key_reload;

  aes_round u_round (
    .state      (aes_state_q),
    .round_key  (aes_key_q[127:0]),
    .final_round(final_q),
    .next_state (round_out)
  );

  aes_key_step u_key_step (
    .key     (aes_key_q),
    .key_256 (key_256),
    .rotate  (rotate_q),
    .rcon    (rcon_q),
    .next_key(key_step_out)
  );

  assign key_step = start || (running_q && !final_q);
  assign key_reload = load || reload_q || (running_q && final_q);

  // Datapath
  always_ff @(posedge clk) begin
    if (start) begin
      aes_state_q <= block ^ aes_key_q[127:0];
    end else if (running_q) begin
      aes_state_q <= round_out;
    end

    if (key_reload) begin
      aes_key_q <= cipher_key;
    end else if (key_step) begin
      aes_key_q <= key_step_out;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_q <= 1'b0;
    end else begin
      reload_q <= stop && running_q && !final_q;
    end
  end

  // Round control
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      running_q <= 1'b0;
      final_q <= 1'b0;
      done_q <= 1'b0;
      round_q <= 4'd0;
    end else if (start) begin
      running_q <= 1'b1;
      final_q <= 1'b0;
      done_q <= 1'b0;
      round_q <= 4'd1;
    end else if (running_q) begin
      running_q <= !final_q;
      final_q <= (round_q == (key_256 ? 4'd13 : 4'd9));
      done_q <= final_q;
      round_q <= round_q + 4'd1;
    end
  end

  // Round constants, AES-256 rotates and adds Rcon on every other step only
  always_ff @(posedge clk) begin
    if (!rst_n || key_reload) begin
      rcon_q <= 8'h01;
      rotate_q <= 1'b1;
    end else if (key_step) begin
      if (rotate_q) begin
        rcon_q <= {rcon_q[6:0], 1'b0} ^ (rcon_q[7] ? 8'h1b : 8'h00);
      end
      rotate_q <= !key_256 || !rotate_q;
    end
  end

  assign running = running_q || reload_q;
  assign done = done_q;
  assign result = aes_state_q;

endmodule
