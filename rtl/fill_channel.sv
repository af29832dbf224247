// ----------------------------------------------------------------------------
// fill_channel.sv   Fill link crossing between clk and mclk
// ----------------------------------------------------------------------------

module fill_channel (
    input           clk,
    input           core_clear_n,
    input           mem_rst_n_clk,
    input           mclk,
    input           mem_rst_n,
    input           scan_en,

    // Fill engine, clk
    input           req_valid,
    input  [23:0]   req_addr,
    output          req_ready,
    output [3:0]    avail,
    output [63:0]   head_data,
    output          head_last,
    input           pop,

    // Memory controller, mclk
    output          fill_req_valid,
    input           fill_req_ready,
    output [23:0]   fill_req_addr,
    input           fill_rsp_valid,
    output          fill_rsp_ready,
    input  [63:0]   fill_rsp_data,
    input           fill_rsp_last
);

    logic            req_toggle;
    logic [23:0]     req_addr_held;
    logic            ack_toggle;
    logic [3:0]      read_gray;
    logic [3:0]      write_gray;
    logic [8*65-1:0] fifo_words;

    fill_channel_clk u_clk_half (
        .clk           (clk),
        .core_clear_n  (core_clear_n),
        .mem_rst_n_clk (mem_rst_n_clk),
        .req_valid     (req_valid),
        .req_addr      (req_addr),
        .req_ready     (req_ready),
        .avail         (avail),
        .head_data     (head_data),
        .head_last     (head_last),
        .pop           (pop),
        .req_toggle    (req_toggle),
        .req_addr_held (req_addr_held),
        .ack_toggle    (ack_toggle),
        .read_gray     (read_gray),
        .write_gray    (write_gray),
        .fifo_words    (fifo_words)
    );

    fill_channel_mclk u_mclk_half (
        .mclk           (mclk),
        .mem_rst_n      (mem_rst_n),
        .scan_en        (scan_en),
        .req_toggle     (req_toggle),
        .req_addr       (req_addr_held),
        .read_gray      (read_gray),
        .ack_toggle     (ack_toggle),
        .write_gray     (write_gray),
        .words          (fifo_words),
        .fill_req_valid (fill_req_valid),
        .fill_req_ready (fill_req_ready),
        .fill_req_addr  (fill_req_addr),
        .fill_rsp_valid (fill_rsp_valid),
        .fill_rsp_ready (fill_rsp_ready),
        .fill_rsp_data  (fill_rsp_data),
        .fill_rsp_last  (fill_rsp_last)
    );

endmodule
