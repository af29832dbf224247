// ----------------------------------------------------------------------------
// color_file.sv   Colour registers in two read copies
// ----------------------------------------------------------------------------

module color_file (
    input               clk,
    input               rst_n,

    input               read_enable_x,
    input        [7:0]  read_addr_x,
    input               read_enable_y,
    input        [7:0]  read_addr_y,
    output       [87:0] read_x,
    output       [87:0] read_y,

    input               wb_valid,
    input        [7:0]  wb_addr,
    input        [1:0]  wb_lanes,
    input        [87:0] wb_data,

    input               reg4_valid,
    input        [7:0]  reg4_addr,
    input        [87:0] reg4_data
);

    // ========================================================================
    // Port registers
    // ========================================================================

    logic        x_enable;
    logic [7:0]  x_addr;
    logic        y_enable;
    logic [7:0]  y_addr;
    logic        write_enable;
    logic [7:0]  write_addr;
    logic [95:0] write_data;
    logic [95:0] write_mask;

    // Write-back has priority; the input unit only asks when port B is free
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_enable     <= 1'b0;
            y_enable     <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            x_enable     <= read_enable_x;
            y_enable     <= read_enable_y;
            write_enable <= wb_valid || reg4_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (read_enable_x) begin
            x_addr <= read_addr_x;
        end
        if (read_enable_y) begin
            y_addr <= read_addr_y;
        end
        if (wb_valid) begin
            write_addr <= wb_addr;
            write_data <= {8'h00, wb_data};
            write_mask <= {8'h00, {44{wb_lanes[1]}}, {44{wb_lanes[0]}}};
        end else if (reg4_valid) begin
            write_addr <= reg4_addr;
            write_data <= {8'h00, reg4_data};
            write_mask <= {8'h00, {88{1'b1}}};
        end
    end

    // ========================================================================
    // Macros
    // ========================================================================

    logic [95:0] data_a;
    logic [95:0] data_b;
    logic [15:0] unused_top_bytes;

    assign read_x           = data_a[87:0];
    assign read_y           = data_b[87:0];
    assign unused_top_bytes = {data_a[95:88], data_b[95:88]};

    ram_2p_256x32 u_color_a0 (
        .clk          (clk),
        .read_enable  (x_enable),
        .read_addr    (x_addr),
        .read_data    (data_a[31:0]),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data[31:0]),
        .write_mask   (write_mask[31:0])
    );

    ram_2p_256x32 u_color_a1 (
        .clk          (clk),
        .read_enable  (x_enable),
        .read_addr    (x_addr),
        .read_data    (data_a[63:32]),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data[63:32]),
        .write_mask   (write_mask[63:32])
    );

    ram_2p_256x32 u_color_a2 (
        .clk          (clk),
        .read_enable  (x_enable),
        .read_addr    (x_addr),
        .read_data    (data_a[95:64]),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data[95:64]),
        .write_mask   (write_mask[95:64])
    );

    ram_2p_256x32 u_color_b0 (
        .clk          (clk),
        .read_enable  (y_enable),
        .read_addr    (y_addr),
        .read_data    (data_b[31:0]),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data[31:0]),
        .write_mask   (write_mask[31:0])
    );

    ram_2p_256x32 u_color_b1 (
        .clk          (clk),
        .read_enable  (y_enable),
        .read_addr    (y_addr),
        .read_data    (data_b[63:32]),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data[63:32]),
        .write_mask   (write_mask[63:32])
    );

    ram_2p_256x32 u_color_b2 (
        .clk          (clk),
        .read_enable  (y_enable),
        .read_addr    (y_addr),
        .read_data    (data_b[95:64]),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data[95:64]),
        .write_mask   (write_mask[95:64])
    );

    // ========================================================================
    // Assertions
    // ========================================================================

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(x_enable && write_enable && x_addr == write_addr))
                else $error("colour copy A read and write meet on one word");
            assert (!(y_enable && write_enable && y_addr == write_addr))
                else $error("colour copy B read and write meet on one word");
        end
    end

endmodule
