// Key window lookup and host writes on the key_window SRAM (64 x 256).
// A lookup reads the group entry, matches the token ID against the three slots from the
// registered entry in the next cycle, then reads the key entry of the first matching slot. The
// SRAM stays reserved for the whole lookup and host writes wait for it, because a message must
// never see a group entry and a key entry from different host updates.

module key_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lookup,
  input  logic         abort,
  input  logic [3:0]   group,
  input  logic [31:0]  token,
  output logic         done,
  output logic         hit,
  output logic [255:0] key,
  output logic         key_256,
  output logic [31:0]  key_nonce,
  output logic         busy,
  input  logic         host_req,
  input  logic [5:0]   host_addr,
  input  logic [255:0] host_wdata,
  output logic         host_done
);

  typedef enum logic [2:0] {
    IDLE,
    GROUP_READ,
    GROUP_WAIT,
    MATCH,
    KEY_READ,
    KEY_WAIT
  } state_t;

  state_t       state_q;
  logic [3:0]   group_q;
  logic [31:0]  token_q;
  logic [1:0]   slot_q;
  logic [255:0] entry_q;
  logic         key_256_q;
  logic [31:0]  key_nonce_q;
  logic         done_q;
  logic         hit_q;
  logic         host_done_q;

  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_rdata;
  logic         sram_held;
  logic         host_write;
  logic [2:0]   slot_match;

  // SRAM port, the lookup has priority
  assign sram_held = (state_q == GROUP_READ) || (state_q == GROUP_WAIT) || (state_q == MATCH) || (state_q == KEY_READ);
  // No write while the requester resets, because the key window keeps its contents through a reset
  assign host_write = rst_n && host_req && !host_done_q && !sram_held;
  assign sram_ce = (state_q == GROUP_READ) || (state_q == KEY_READ) || host_write;
  assign sram_we = host_write;
  assign sram_addr = host_write ? host_addr : {group_q, (state_q == GROUP_READ) ? 2'd3 : slot_q};

  sram_64x256 key_window (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (sram_we),
    .addr (sram_addr),
    .wdata(host_wdata),
    .rdata(sram_rdata)
  );

  // Slot match on the registered group entry
  for (genvar i = 0; i < 3; i++) begin : g_slot
    assign slot_match[i] = entry_q[192 + i] && (entry_q[32*i +: 32] == token_q);
  end

  // Entry register, holds the group entry during the lookup and the key afterwards
  always_ff @(posedge clk) begin
    if (state_q == GROUP_WAIT || state_q == KEY_WAIT) begin
      entry_q <= sram_rdata;
    end

    if (lookup) begin
      group_q <= group;
      token_q <= token;
    end

    if (state_q == MATCH) begin
      if (slot_match[0]) begin
        slot_q <= 2'd0;
        key_nonce_q <= entry_q[127:96];
        key_256_q <= entry_q[195];
      end else if (slot_match[1]) begin
        slot_q <= 2'd1;
        key_nonce_q <= entry_q[159:128];
        key_256_q <= entry_q[196];
      end else begin
        slot_q <= 2'd2;
        key_nonce_q <= entry_q[191:160];
        key_256_q <= entry_q[197];
      end
    end
  end

  // Lookup sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      done_q <= 1'b0;
      hit_q <= 1'b0;
    end else begin
      done_q <= 1'b0;

      if (lookup) begin
        state_q <= GROUP_READ;
      end else if (abort) begin
        state_q <= IDLE;
      end else begin
        case (state_q)
          GROUP_READ: state_q <= GROUP_WAIT;
          GROUP_WAIT: state_q <= MATCH;
          MATCH: begin
            if (slot_match != 3'b000) begin
              state_q <= KEY_READ;
            end else begin
              state_q <= IDLE;
              done_q <= 1'b1;
              hit_q <= 1'b0;
            end
          end
          KEY_READ: state_q <= KEY_WAIT;
          KEY_WAIT: begin
            state_q <= IDLE;
            done_q <= 1'b1;
            hit_q <= 1'b1;
          end
          default: state_q <= IDLE;
        endcase
      end
    end
  end

  // Host write handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_done_q <= 1'b0;
    end else begin
      host_done_q <= host_write;
    end
  end

  assign done = done_q;
  assign hit = hit_q;
  assign key = entry_q;
  assign key_256 = key_256_q;
  assign key_nonce = key_nonce_q;
  assign busy = (state_q != IDLE) || done_q || host_done_q;
  assign host_done = host_done_q;

endmodule
