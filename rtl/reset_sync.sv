// Synchronizer of a raw active-low reset pin into one clock domain
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic sync_meta_q;
  logic sync_q;

  // The pin level is sampled like any asynchronous input, so the domain leaves reset on its own clock edge.
  always_ff @(posedge clk) begin
    sync_meta_q <= raw_rst_n;
    sync_q <= sync_meta_q;
  end

  assign rst_n = sync_q;

endmodule
