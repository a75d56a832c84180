// FIFO write side on clk_sw: AXI4-Stream slave, byte parity and the Gray write pointer.
module ingress_write (
    input  logic        clk_sw,
    input  logic        sw_rst_n,

    input  logic        s_axis_tvalid,
    input  logic [63:0] s_axis_tdata,
    input  logic [7:0]  s_axis_tkeep,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tuser,
    output logic        s_axis_tready,

    input  logic [5:0]  read_gray,
    output logic [5:0]  write_gray,

    output logic        fifo_we,
    output logic [4:0]  fifo_waddr,
    output logic [91:0] fifo_wdata
);

    logic [5:0] write_pointer;
    logic [5:0] write_next;
    logic [5:0] read_pointer;
    logic       not_full;
    logic       accept;
    logic [7:0] parity;

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            read_pointer[i] = ^(read_gray >> i);
        end
    end

    // The ready flop resets to 1 and is masked by the reset, so a beat offered in
    // the first cycle after the reset is taken.
    assign s_axis_tready = not_full && sw_rst_n;
    assign accept = s_axis_tvalid && s_axis_tready;
    assign write_next = write_pointer + {5'd0, accept};

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            parity[i] = ^s_axis_tdata[8*i +: 8];
        end
    end

    always_ff @(posedge clk_sw) begin
        if (!sw_rst_n) begin
            write_pointer <= 6'd0;
            write_gray <= 6'd0;
            not_full <= 1'b1;
        end else begin
            write_pointer <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
            not_full <= !(write_next[5] != read_pointer[5] && write_next[4:0] == read_pointer[4:0]);
        end
    end

    assign fifo_we = accept;
    assign fifo_waddr = write_pointer[4:0];
    assign fifo_wdata = {10'd0, parity, s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata};

endmodule
