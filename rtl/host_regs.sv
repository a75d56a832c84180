// Register file and table access of the host interface, clk_core half.
// A request from the hclk half is seen when the synchronized request toggle differs from the
// acknowledge toggle. Its words are captured, decoded, and served from the local registers or
// through one unit's host port, and the answer is returned by toggling the acknowledge. During
// a core reset every request is answered with an error, and during a bus reset the hclk half
// takes over the acknowledge value, so no half sees a stale toggle when the resets end.
module host_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_rst_n,

  // handshake with the hclk half
  input  logic         req_toggle,
  input  logic [15:3]  req_addr,
  input  logic         req_write,
  input  logic         req_wide,
  input  logic [63:0]  req_wdata,
  output logic         ack_toggle,
  output logic         resp_error,
  output logic [63:0]  resp_rdata,

  // control registers
  output logic         rx_enable,
  output logic [15:0]  sweep_ticks,
  output logic [15:1]  event_mask,
  output logic [31:0]  hash_seed,
  output logic         hold_valid,
  output logic [7:0]   hold_reader,

  // status
  input  logic [255:0] copy_bits,
  input  logic [255:0] committed_bits,
  output logic [4:0]   cnt_index,
  input  logic [31:0]  cnt_value,

  // match tables
  output logic         hash_host_req,
  output logic         hash_host_way,
  output logic         hash_host_write,
  output logic [7:0]   hash_host_addr,
  output logic [127:0] hash_host_wdata,
  input  logic         hash_host_done,
  input  logic [127:0] hash_host_rdata,
  output logic         cfg_host_req,
  output logic         cfg_host_write,
  output logic [7:0]   cfg_host_addr,
  output logic [63:0]  cfg_host_wdata,
  input  logic         cfg_host_done,
  input  logic [63:0]  cfg_host_rdata,

  // writer states
  output logic         state_host_req,
  output logic         state_host_write,
  output logic [7:0]   state_host_addr,
  output logic [63:0]  state_host_wdata,
  input  logic         state_host_done,
  input  logic [63:0]  state_host_rdata,

  // key window, write only
  output logic         key_host_req,
  output logic [5:0]   key_host_addr,
  output logic [255:0] key_host_wdata,
  input  logic         key_host_done,

  // process image, read only
  output logic         img_host_req,
  output logic [9:0]   img_host_addr,
  input  logic         img_host_done,
  input  logic [63:0]  img_host_rdata
);

  // register word addresses (byte address / 8)
  localparam logic [15:3] COPY_WORD = 13'h400;
  localparam logic [15:3] COMMITTED_WORD = 13'h404;
  localparam logic [15:3] HOLD_WORD = 13'h408;
  localparam logic [15:3] CTRL_WORD = 13'h409;
  localparam logic [15:3] SWEEP_WORD = 13'h40A;
  localparam logic [15:3] SEED_WORD = 13'h40B;
  localparam logic [15:3] MASK_WORD = 13'h40C;
  localparam logic [15:3] COUNT_FIRST = 13'h410;
  localparam logic [15:3] COUNT_LAST = 13'h423;
  localparam logic [15:0] SWEEP_TICKS_RESET = 16'd1000;

  logic link_rst_n;
  logic req_sync;
  logic pending;
  logic start;
  logic echo;
  logic finish;
  logic finish_local;
  logic finish_unit;

  logic op_valid_q;
  logic op_wait_q;
  logic discard_q;
  logic [15:3] op_addr_q;
  logic op_write_q;
  logic op_wide_q;
  logic [63:0] op_wdata_q;
  logic [191:0] staging_q;

  logic in_image;
  logic in_copy;
  logic in_committed;
  logic in_hold;
  logic in_ctrl;
  logic in_sweep;
  logic in_seed;
  logic in_mask;
  logic in_count;
  logic in_hash;
  logic in_cfg;
  logic in_state;
  logic in_key;
  logic mapped;
  logic read_only;
  logic op_error;
  logic hash_stage;
  logic key_stage;
  logic use_unit;
  logic [63:0] status_word;
  logic [63:0] local_rdata;
  logic [63:0] unit_rdata;

  assign link_rst_n = rst_n & bus_rst_n;

  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign pending = req_sync ^ ack_toggle;
  assign start = pending & ~op_valid_q & link_rst_n;

  // The acknowledge is held at 0 while both resets are asserted. In a core reset alone it
  // follows the request toggle, which answers a caught transfer with an error and never
  // repeats an old one. In a bus reset alone it stays, and the hclk half copies it.
  assign echo = ~rst_n & bus_rst_n & pending;

  // address decode
  assign in_image = (op_addr_q[15:13] == 3'b000);
  assign in_copy = (op_addr_q[15:5] == COPY_WORD[15:5]);
  assign in_committed = (op_addr_q[15:5] == COMMITTED_WORD[15:5]);
  assign in_hold = (op_addr_q == HOLD_WORD);
  assign in_ctrl = (op_addr_q == CTRL_WORD);
  assign in_sweep = (op_addr_q == SWEEP_WORD);
  assign in_seed = (op_addr_q == SEED_WORD);
  assign in_mask = (op_addr_q == MASK_WORD);
  assign in_count = (op_addr_q >= COUNT_FIRST) && (op_addr_q <= COUNT_LAST);
  assign in_hash = (op_addr_q[15:13] == 3'b010);
  assign in_cfg = (op_addr_q[15:11] == 5'b01100);
  assign in_state = (op_addr_q[15:11] == 5'b01101);
  assign in_key = (op_addr_q[15:11] == 5'b10000);

  assign mapped = in_image | in_copy | in_committed | in_hold | in_ctrl | in_sweep | in_seed
                | in_mask | in_count | in_hash | in_cfg | in_state | in_key;
  assign read_only = in_image | in_copy | in_committed | in_count;
  assign op_error = ~mapped | (op_write_q & (~op_wide_q | read_only));

  // Low hash halves and key parts 0 to 2 only load the staging register.
  assign hash_stage = in_hash & op_write_q & ~op_addr_q[3];
  assign key_stage = in_key & op_write_q & (op_addr_q[4:3] != 2'd3);
  assign use_unit = ~op_error & (in_image | (in_hash & ~hash_stage) | in_cfg | in_state
                  | (in_key & op_write_q & ~key_stage));

  // local read data
  assign cnt_index = {~op_addr_q[7], op_addr_q[6:3]};

  always_comb begin
    case (op_addr_q[4:3])
      2'd0: status_word = in_copy ? copy_bits[63:0] : committed_bits[63:0];
      2'd1: status_word = in_copy ? copy_bits[127:64] : committed_bits[127:64];
      2'd2: status_word = in_copy ? copy_bits[191:128] : committed_bits[191:128];
      default: status_word = in_copy ? copy_bits[255:192] : committed_bits[255:192];
    endcase
  end

  always_comb begin
    local_rdata = '0;
    if (in_copy || in_committed) begin
      local_rdata = status_word;
    end
    if (in_hold) begin
      local_rdata[8] = hold_valid;
      local_rdata[7:0] = hold_reader;
    end
    if (in_ctrl) begin
      local_rdata[0] = rx_enable;
    end
    if (in_sweep) begin
      local_rdata[15:0] = sweep_ticks;
    end
    if (in_seed) begin
      local_rdata[31:0] = hash_seed;
    end
    if (in_mask) begin
      local_rdata[15:1] = event_mask;
    end
    if (in_count) begin
      local_rdata[31:0] = cnt_value;
    end
  end

  // unit read data
  always_comb begin
    unit_rdata = '0;
    if (hash_host_done) begin
      unit_rdata = op_addr_q[3] ? hash_host_rdata[127:64] : hash_host_rdata[63:0];
    end
    if (cfg_host_done) begin
      unit_rdata = cfg_host_rdata;
    end
    if (state_host_done) begin
      unit_rdata = state_host_rdata;
    end
    if (img_host_done) begin
      unit_rdata = img_host_rdata;
    end
  end

  assign finish_local = op_valid_q & ~op_wait_q & ~use_unit;
  assign finish_unit = op_wait_q & (hash_host_done | cfg_host_done | state_host_done
                     | key_host_done | img_host_done);
  assign finish = finish_local | finish_unit;

  // operation state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
      op_wait_q <= 1'b0;
      discard_q <= 1'b0;
      hash_host_req <= 1'b0;
      cfg_host_req <= 1'b0;
      state_host_req <= 1'b0;
      key_host_req <= 1'b0;
      img_host_req <= 1'b0;
    end else begin
      if (start) begin
        op_valid_q <= 1'b1;
      end else if (finish) begin
        op_valid_q <= 1'b0;
      end

      if (op_valid_q && !op_wait_q && use_unit) begin
        op_wait_q <= 1'b1;
        hash_host_req <= in_hash;
        cfg_host_req <= in_cfg;
        state_host_req <= in_state;
        key_host_req <= in_key;
        img_host_req <= in_image;
      end else if (finish_unit) begin
        op_wait_q <= 1'b0;
        hash_host_req <= 1'b0;
        cfg_host_req <= 1'b0;
        state_host_req <= 1'b0;
        key_host_req <= 1'b0;
        img_host_req <= 1'b0;
      end

      // A bus reset cannot withdraw a unit request, so the access ends and its answer is dropped.
      if (finish) begin
        discard_q <= 1'b0;
      end else if (op_valid_q && !bus_rst_n) begin
        discard_q <= 1'b1;
      end
    end
  end

  // captured request
  always_ff @(posedge clk) begin
    if (start) begin
      op_addr_q <= req_addr;
      op_write_q <= req_write;
      op_wide_q <= req_wide;
      op_wdata_q <= req_wdata;
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n && !bus_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (!rst_n) begin
      ack_toggle <= req_sync;
    end else if (finish && bus_rst_n && !discard_q) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (echo) begin
      resp_error <= 1'b1;
      resp_rdata <= '0;
    end else if (finish && rst_n) begin
      resp_error <= op_error;
      resp_rdata <= op_wait_q ? unit_rdata : local_rdata;
    end
  end

  // staging register for wide entries
  always_ff @(posedge clk) begin
    if (finish_local && !op_error && hash_stage) begin
      staging_q[63:0] <= op_wdata_q;
    end
    if (finish_local && !op_error && key_stage) begin
      case (op_addr_q[4:3])
        2'd0: staging_q[63:0] <= op_wdata_q;
        2'd1: staging_q[127:64] <= op_wdata_q;
        default: staging_q[191:128] <= op_wdata_q;
      endcase
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_enable <= 1'b0;
      sweep_ticks <= SWEEP_TICKS_RESET;
      hash_seed <= '0;
    end else if (finish_local && op_write_q && !op_error) begin
      if (in_ctrl) begin
        rx_enable <= op_wdata_q[0];
      end
      if (in_sweep) begin
        sweep_ticks <= op_wdata_q[15:0];
      end
      if (in_seed) begin
        hash_seed <= op_wdata_q[31:0];
      end
    end
  end

  // Error event mask (release 1.2): cleared by the core reset like CTRL, not by a bus reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_mask <= '0;
    end else if (finish_local && op_write_q && !op_error && in_mask) begin
      event_mask <= op_wdata_q[15:1];
    end
  end

  // The hold is written with the answer, and the answer needs at least two hclk edges to
  // complete the transfer, so the hold is in force before the bus sees the write done.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      hold_valid <= 1'b0;
      hold_reader <= '0;
    end else if (finish_local && op_write_q && !op_error && in_hold) begin
      hold_valid <= op_wdata_q[8];
      hold_reader <= op_wdata_q[7:0];
    end
  end

  // unit ports
  assign hash_host_way = op_addr_q[12];
  assign hash_host_write = op_write_q;
  assign hash_host_addr = op_addr_q[11:4];
  assign hash_host_wdata = {op_wdata_q, staging_q[63:0]};
  assign cfg_host_write = op_write_q;
  assign cfg_host_addr = op_addr_q[10:3];
  assign cfg_host_wdata = op_wdata_q;
  assign state_host_write = op_write_q;
  assign state_host_addr = op_addr_q[10:3];
  assign state_host_wdata = op_wdata_q;
  assign key_host_addr = op_addr_q[10:5];
  assign key_host_wdata = {op_wdata_q, staging_q};
  assign img_host_addr = {op_addr_q[12], op_addr_q[11:3]};

endmodule
