// Ingress unit: AXI4-Stream slave on clk_sw and the two-clock FIFO of 32 words of
// 92 bits in fifo_lo (bits 45:0) and fifo_hi (bits 91:46). The Gray pointers cross
// through two-flop synchronizers, each in the domain that reads them.
module ingress (
    input  logic        clk_sw,
    input  logic        sw_rst_n,
    input  logic        s_axis_tvalid,
    input  logic [63:0] s_axis_tdata,
    input  logic [7:0]  s_axis_tkeep,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tuser,
    output logic        s_axis_tready,

    input  logic        clk,
    input  logic        rst_n,
    output logic        rd_valid,
    output logic [63:0] rd_data,
    output logic [7:0]  rd_keep,
    output logic        rd_last,
    output logic        rd_user,
    output logic        rd_perr,
    input  logic        rd_take,
    input  logic        rd_rewind,
    input  logic        rd_release,
    output logic        rd_in_reset,
    output logic        fifo_empty
);

    logic [5:0]  write_gray;
    logic [5:0]  write_gray_core;
    logic [5:0]  read_gray;
    logic [5:0]  read_gray_sw;
    logic        fifo_we;
    logic [4:0]  fifo_waddr;
    logic [91:0] fifo_wdata;
    logic        fifo_re;
    logic [4:0]  fifo_raddr;
    logic [91:0] fifo_rdata;

    ingress_write u_write (
        .clk_sw        (clk_sw),
        .sw_rst_n      (sw_rst_n),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tready (s_axis_tready),
        .read_gray     (read_gray_sw),
        .write_gray    (write_gray),
        .fifo_we       (fifo_we),
        .fifo_waddr    (fifo_waddr),
        .fifo_wdata    (fifo_wdata)
    );

    sync_2ff #(
        .WIDTH(6)
    ) u_read_sync (
        .clk   (clk_sw),
        .rst_n (sw_rst_n),
        .d     (read_gray),
        .q     (read_gray_sw)
    );

    sync_2ff #(
        .WIDTH(6)
    ) u_write_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_gray),
        .q     (write_gray_core)
    );

    regfile_32x46 fifo_lo (
        .wclk  (clk_sw),
        .we    (fifo_we),
        .waddr (fifo_waddr),
        .wdata (fifo_wdata[45:0]),
        .rclk  (clk),
        .re    (fifo_re),
        .raddr (fifo_raddr),
        .rdata (fifo_rdata[45:0])
    );

    regfile_32x46 fifo_hi (
        .wclk  (clk_sw),
        .we    (fifo_we),
        .waddr (fifo_waddr),
        .wdata (fifo_wdata[91:46]),
        .rclk  (clk),
        .re    (fifo_re),
        .raddr (fifo_raddr),
        .rdata (fifo_rdata[91:46])
    );

    ingress_read u_read (
        .clk         (clk),
        .rst_n       (rst_n),
        .write_gray  (write_gray_core),
        .read_gray   (read_gray),
        .fifo_re     (fifo_re),
        .fifo_raddr  (fifo_raddr),
        .fifo_rdata  (fifo_rdata),
        .rd_valid    (rd_valid),
        .rd_data     (rd_data),
        .rd_keep     (rd_keep),
        .rd_last     (rd_last),
        .rd_user     (rd_user),
        .rd_perr     (rd_perr),
        .rd_take     (rd_take),
        .rd_rewind   (rd_rewind),
        .rd_release  (rd_release),
        .rd_in_reset (rd_in_reset),
        .fifo_empty  (fifo_empty)
    );

endmodule
