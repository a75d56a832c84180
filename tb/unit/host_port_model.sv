// Table port model for the host interface testbench: answers each request after a random wait
module host_port_model #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 req,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] wdata,
  output logic                 done,
  output logic [DATA_BITS-1:0] rdata
);

  logic [DATA_BITS-1:0] mem [0:(1 << ADDR_BITS) - 1];
  logic [ADDR_BITS-1:0] held_addr;
  logic                 held_write;
  logic [DATA_BITS-1:0] held_wdata;
  bit busy;
  int wait_left;
  int accesses = 0;
  int errors = 0;
  int fixed_delay = 0;
  int max_delay = 4;

  initial begin
    for (int i = 0; i < (1 << ADDR_BITS); i++) begin
      mem[i] = {DATA_BITS / 32 {$urandom()}};
    end
    done = 1'b0;
  end

  // The request must stay unchanged from its first cycle to its done.
  always @(posedge clk) begin
    done <= 1'b0;
    if (!rst_n) begin
      busy = 1'b0;
    end else if (req && !done) begin
      if (!busy) begin
        busy = 1'b1;
        wait_left = fixed_delay + $urandom_range(0, max_delay);
        held_addr = addr;
        held_write = write;
        held_wdata = wdata;
      end else if (addr !== held_addr || write !== held_write || (write && wdata !== held_wdata)) begin
        $display("ERROR %m: request changed while it was held");
        errors++;
      end
      if (wait_left == 0) begin
        done <= 1'b1;
        busy = 1'b0;
        accesses++;
        if (write) begin
          mem[addr] = wdata;
        end else begin
          rdata <= mem[addr];
        end
      end else begin
        wait_left--;
      end
    end else if (!req && busy) begin
      $display("ERROR %m: request withdrawn before its done");
      errors++;
      busy = 1'b0;
    end
  end

endmodule
