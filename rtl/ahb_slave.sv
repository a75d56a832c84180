// AHB-Lite slave, hclk half of the host interface.
// Every transfer is captured, handed to the clk_core half by toggling req_toggle with the
// request words held, and answered once the acknowledge toggle comes back through a two-flop
// synchronizer. hreadyout stays low meanwhile. An error answer gives the two-cycle ERROR
// response, the first cycle with hreadyout low.
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  // Only htrans[1] and the word address are decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] ahb_hwdata,
  output logic [63:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        req_toggle,
  output logic [15:3] req_addr,
  output logic        req_write,
  output logic        req_wide,
  output logic [63:0] req_wdata,
  input  logic        ack_toggle,
  input  logic        resp_error,
  input  logic [63:0] resp_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    WAIT,
    OKAY,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state_q;
  logic ack_sync;
  logic address_phase;
  logic handshake_idle;
  logic ready;
  logic rst_seen_q;
  logic [1:0] reset_age_q;
  logic abandon;
  logic [63:0] rdata_q;

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign handshake_idle = (ack_sync == req_toggle);
  assign ready = (state_q == IDLE) || (state_q == OKAY) || (state_q == ERROR_LAST);

  // A reset abandons the transfer that it finds, in its first cycle, or after four cycles for
  // a state left from power-up. A transfer that starts while the synchronized reset is still
  // asserted is served, because the pin has already risen and the master may start in the
  // first cycle. A compliant master drives IDLE during the reset itself.
  always_ff @(posedge clk) begin
    rst_seen_q <= rst_n;
    if (rst_n || ready) begin
      reset_age_q <= '0;
    end else if (reset_age_q != 2'd3) begin
      reset_age_q <= reset_age_q + 2'd1;
    end
  end

  assign abandon = ~rst_n & (rst_seen_q | (reset_age_q == 2'd3));

  // transfer state
  always_ff @(posedge clk) begin
    if (abandon) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE, OKAY, ERROR_LAST: begin
          if (address_phase) begin
            state_q <= CAPTURE;
          end else begin
            state_q <= IDLE;
          end
        end
        CAPTURE: begin
          state_q <= WAIT;
        end
        WAIT: begin
          if (handshake_idle) begin
            if (resp_error) begin
              state_q <= ERROR_FIRST;
            end else begin
              state_q <= OKAY;
            end
          end
        end
        ERROR_FIRST: begin
          state_q <= ERROR_LAST;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // The request toggle copies the acknowledge while the reset is asserted and no transfer is
  // in flight, so the handshake is idle when the reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n && state_q == IDLE) begin
      req_toggle <= ack_sync;
    end else if (state_q == CAPTURE && !abandon) begin
      req_toggle <= ~req_toggle;
    end
  end

  // held request words
  always_ff @(posedge clk) begin
    if (address_phase && ready) begin
      req_addr <= ahb_haddr[15:3];
      req_write <= ahb_hwrite;
      req_wide <= (ahb_hsize == 3'd3);
    end
    if (state_q == CAPTURE && req_write) begin
      req_wdata <= ahb_hwdata;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (state_q == WAIT && handshake_idle) begin
      rdata_q <= resp_rdata;
    end
  end

  assign ahb_hrdata = rdata_q;
  assign ahb_hreadyout = ready;
  assign ahb_hresp = (state_q == ERROR_FIRST) || (state_q == ERROR_LAST);

endmodule
