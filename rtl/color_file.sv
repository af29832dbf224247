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

    input               wb_next,
    input               wb_valid,
    input        [7:0]  wb_addr,
    input        [1:0]  wb_lanes,
    input        [1:0]  wb_copies,
    input        [87:0] wb_data,

    input               reg4_valid,
    input        [1:0]  reg4_copies,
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_enable <= 1'b0;
            y_enable <= 1'b0;
        end else begin
            x_enable <= read_enable_x;
            y_enable <= read_enable_y;
        end
    end

    always_ff @(posedge clk) begin
        if (read_enable_x) begin
            x_addr <= read_addr_x;
        end
        if (read_enable_y) begin
            y_addr <= read_addr_y;
        end
    end

    // Port B has one set of registers per copy, because the two copies lie
    // in rows on either side of the combiner band. Write-back has priority,
    // and the input unit only asks when port B is free. A copy is written
    // only when some stage reads the word from it.
    logic        write_enable [2];
    logic [7:0]  write_addr   [2];
    logic [95:0] write_data   [2];
    logic [95:0] write_mask   [2];

    for (genvar copy = 0; copy < 2; copy++) begin : g_write
        logic        enable;
        logic [5:0]  back;
        logic [7:0]  addr;
        logic [87:0] data;
        logic        mask_0;
        logic        mask_1;
        logic        mask_2;
        logic        mask_3;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                enable <= 1'b0;
            end else begin
                enable <= (wb_valid && wb_copies[copy]) || (reg4_valid && reg4_copies[copy]);
            end
        end

        for (genvar k = 0; k < 6; k++) begin : g_back
            logic take;

            (* keep *)
            always_ff @(posedge clk) begin
                take <= wb_next;
            end

            assign back[k] = take;
        end

        (* keep *)
        always_ff @(posedge clk) begin
            addr        <= back[0] ? wb_addr : reg4_addr;
            data[15:0]  <= back[1] ? wb_data[15:0]  : reg4_data[15:0];
            data[31:16] <= back[2] ? wb_data[31:16] : reg4_data[31:16];
            data[47:32] <= back[3] ? wb_data[47:32] : reg4_data[47:32];
            data[63:48] <= back[4] ? wb_data[63:48] : reg4_data[63:48];
            data[87:64] <= back[5] ? wb_data[87:64] : reg4_data[87:64];
        end

        // Mask per lane and macro
        (* keep *)
        always_ff @(posedge clk) begin
            mask_0 <= !back[0] || wb_lanes[0];
            mask_1 <= !back[0] || wb_lanes[0];
            mask_2 <= !back[0] || wb_lanes[1];
            mask_3 <= !back[0] || wb_lanes[1];
        end

        assign write_enable[copy] = enable;
        assign write_addr[copy]   = addr;
        assign write_data[copy]   = {8'h00, data};
        assign write_mask[copy]   = {8'h00, {24{mask_3}}, {20{mask_2}}, {12{mask_1}}, {32{mask_0}}};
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
        .write_enable (write_enable[0]),
        .write_addr   (write_addr[0]),
        .write_data   (write_data[0][31:0]),
        .write_mask   (write_mask[0][31:0])
    );

    ram_2p_256x32 u_color_a1 (
        .clk          (clk),
        .read_enable  (x_enable),
        .read_addr    (x_addr),
        .read_data    (data_a[63:32]),
        .write_enable (write_enable[0]),
        .write_addr   (write_addr[0]),
        .write_data   (write_data[0][63:32]),
        .write_mask   (write_mask[0][63:32])
    );

    ram_2p_256x32 u_color_a2 (
        .clk          (clk),
        .read_enable  (x_enable),
        .read_addr    (x_addr),
        .read_data    (data_a[95:64]),
        .write_enable (write_enable[0]),
        .write_addr   (write_addr[0]),
        .write_data   (write_data[0][95:64]),
        .write_mask   (write_mask[0][95:64])
    );

    ram_2p_256x32 u_color_b0 (
        .clk          (clk),
        .read_enable  (y_enable),
        .read_addr    (y_addr),
        .read_data    (data_b[31:0]),
        .write_enable (write_enable[1]),
        .write_addr   (write_addr[1]),
        .write_data   (write_data[1][31:0]),
        .write_mask   (write_mask[1][31:0])
    );

    ram_2p_256x32 u_color_b1 (
        .clk          (clk),
        .read_enable  (y_enable),
        .read_addr    (y_addr),
        .read_data    (data_b[63:32]),
        .write_enable (write_enable[1]),
        .write_addr   (write_addr[1]),
        .write_data   (write_data[1][63:32]),
        .write_mask   (write_mask[1][63:32])
    );

    ram_2p_256x32 u_color_b2 (
        .clk          (clk),
        .read_enable  (y_enable),
        .read_addr    (y_addr),
        .read_data    (data_b[95:64]),
        .write_enable (write_enable[1]),
        .write_addr   (write_addr[1]),
        .write_data   (write_data[1][95:64]),
        .write_mask   (write_mask[1][95:64])
    );

    // ========================================================================
    // Assertions
    // ========================================================================

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(x_enable && write_enable[0] && x_addr == write_addr[0]))
                else $error("colour copy A read and write meet on one word");
            assert (!(y_enable && write_enable[1] && y_addr == write_addr[1]))
                else $error("colour copy B read and write meet on one word");
        end
    end

endmodule
