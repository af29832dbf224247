// ----------------------------------------------------------------------------
// coordinate_file.sv   Texture coordinates of every pair, per lane
// ----------------------------------------------------------------------------

module coordinate_file (
    input         clk,

    input         read_enable,
    input  [7:0]  read_addr,
    output [31:0] read_l0,
    output [31:0] read_l1,

    input         write_enable,
    input  [7:0]  write_addr,
    input  [31:0] write_l0,
    input  [31:0] write_l1
);

    // Read address comes straight from the pick, by design of the one-cycle pick
    ram_2p_256x32 u_coord_l0 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (read_l0),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_l0),
        .write_mask   (32'hFFFF_FFFF)
    );

    ram_2p_256x32 u_coord_l1 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (read_l1),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_l1),
        .write_mask   (32'hFFFF_FFFF)
    );

endmodule
