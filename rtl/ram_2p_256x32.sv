// ----------------------------------------------------------------------------
// ram_2p_256x32.sv   Two-port 256x32 SRAM wrapper
// ----------------------------------------------------------------------------

module ram_2p_256x32 (
    input         clk,
    input         read_enable,
    input  [7:0]  read_addr,
    output [31:0] read_data,
    input         write_enable,
    input  [7:0]  write_addr,
    input  [31:0] write_data,
    input  [31:0] write_mask
);

    logic [31:0] unused_port_b_data;

    // Port A reads, port B writes
    RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (read_enable),
        .A_ADDR      (read_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (write_enable),
        .B_REN       (1'b0),
        .B_ADDR      (write_addr),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_port_b_data),
        .B_BM        (write_mask),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
