// ----------------------------------------------------------------------------
// texture_address.sv   Per-lane offset, wrap or clamp, footprint
// ----------------------------------------------------------------------------

module texture_address (
    input                   clk,
    input                   rst_n,
    input                   scan_en,

    // P1
    input                   load_p2,
    input  [31:0]           coord,
    input  [31:0]           matrix,
    input  [7:0]            offset_r,
    input  [7:0]            offset_g,

    // P2
    input                   load_p3,

    // P3
    input                   load_p4,
    input                   indirect,
    input  [2:0]            width_log,
    input  [2:0]            height_log,
    input  [2:0]            row_shift,
    input                   rgb565,
    input                   clamp_s,
    input                   clamp_t,
    input  [2:0]            tex,

    // P4, tile k in row k/2 and column k%2
    output [4*14-1:0]       tile_offset,
    output [2*2-1:0]        row_set,
    output [2*2-1:0]        column_set,
    output [4*8-1:0]        bank_addr,
    output [3:0]            frac_u,
    output [3:0]            frac_v,
    output [7:0]            tap_bank,
    output [1:0]            tap_half
);

    // ========================================================================
    // P2: offset products
    // ========================================================================

    logic        p2_clk;
    logic [15:0] p2_s;
    logic [15:0] p2_t;
    logic [31:0] p2_matrix;
    logic [7:0]  p2_r;
    logic [7:0]  p2_g;

    clock_gate u_p2_gate (
        .clk         (clk),
        .enable      (load_p2),
        .test_enable (scan_en),
        .gated_clk   (p2_clk)
    );

    // Coordinates come straight from the macro, with no logic ahead
    always_ff @(posedge p2_clk) begin
        p2_s      <= coord[15:0];
        p2_t      <= coord[31:16];
        p2_matrix <= matrix;
        p2_r      <= offset_r;
        p2_g      <= offset_g;
    end

    // The two products of each coordinate are summed in one tree
    logic signed [16:0] s_shift;
    logic signed [16:0] t_shift;

    always_comb begin
        s_shift = 17'($signed(p2_matrix[7:0]) * $signed(p2_r))
                + 17'($signed(p2_matrix[15:8]) * $signed(p2_g));
        t_shift = 17'($signed(p2_matrix[23:16]) * $signed(p2_r))
                + 17'($signed(p2_matrix[31:24]) * $signed(p2_g));
    end

    // ========================================================================
    // P3: coordinate sum, range, wrap or clamp, footprint
    // ========================================================================

    logic               p3_clk;
    logic signed [15:0] p3_s;
    logic signed [15:0] p3_t;
    logic signed [16:0] p3_s_shift;
    logic signed [16:0] p3_t_shift;

    clock_gate u_p3_gate (
        .clk         (clk),
        .enable      (load_p3),
        .test_enable (scan_en),
        .gated_clk   (p3_clk)
    );

    always_ff @(posedge p3_clk) begin
        p3_s       <= p2_s;
        p3_t       <= p2_t;
        p3_s_shift <= s_shift;
        p3_t_shift <= t_shift;
    end

    logic signed [17:0] s_offset;
    logic signed [17:0] t_offset;

    assign s_offset = 18'(p3_s) + 18'(p3_s_shift);
    assign t_offset = 18'(p3_t) + 18'(p3_t_shift);

    // Texel columns and rows of the footprint, 0 and 1
    logic [9:0] u [2];
    logic [9:0] v [2];
    logic       u_outside;
    logic       v_outside;

    texel_wrap u_wrap_u (
        .coord   (s_offset[17:4]),
        .size    (width_log),
        .clamp   (clamp_s),
        .first   (u[0]),
        .second  (u[1]),
        .outside (u_outside)
    );

    texel_wrap u_wrap_v (
        .coord   (t_offset[17:4]),
        .size    (height_log),
        .clamp   (clamp_t),
        .first   (v[0]),
        .second  (v[1]),
        .outside (v_outside)
    );

    // Word column, tile and set part of each column and row
    logic [2:0]  column [2];
    logic [6:0]  tile_x [2];
    logic [6:0]  tile_y [2];
    logic [1:0]  tile_row_set [2];
    logic [1:0]  tile_column_set [2];
    logic [13:0] offset [4];
    logic [3:0]  tile_set [4];

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            column[i]          = rgb565 ? u[i][3:1] : u[i][2:0];
            tile_x[i]          = rgb565 ? {1'b0, u[i][9:4]} : u[i][9:3];
            tile_y[i]          = v[i][9:3];
            tile_row_set[i]    = tile_y[i][1:0] ^ tex[2:1];
            tile_column_set[i] = tile_x[i][1:0] ^ {tex[0], 1'b0};
        end
        for (int k = 0; k < 4; k++) begin
            offset[k]   = (14'(tile_y[k/2]) << row_shift) | 14'(tile_x[k%2]);
            tile_set[k] = {tile_row_set[k/2], tile_column_set[k%2]};
        end
    end

    // Bank {bv, bx} reads the row and column whose low bits match it
    logic [7:0] address [4];
    logic [7:0] bank_of_tap;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            logic row;
            logic col;
            row = v[0][0] != bank[1];
            col = column[0][0] != bank[0];
            address[bank] = {tile_set[{row, col}], v[row][2:1], column[col][2:1]};
        end
        for (int k = 0; k < 4; k++) begin
            bank_of_tap[k*2 +: 2] = {v[k/2][0], column[k%2][0]};
        end
    end

    // ========================================================================
    // P4: line addresses
    // ========================================================================

    logic        p4_clk;
    logic [13:0] p4_offset [4];
    logic [1:0]  p4_row_set [2];
    logic [1:0]  p4_column_set [2];
    logic [7:0]  p4_address [4];
    logic [3:0]  p4_frac_u;
    logic [3:0]  p4_frac_v;
    logic [7:0]  p4_tap_bank;
    logic [1:0]  p4_tap_half;

    clock_gate u_p4_gate (
        .clk         (clk),
        .enable      (load_p4),
        .test_enable (scan_en),
        .gated_clk   (p4_clk)
    );

    always_ff @(posedge p4_clk) begin
        for (int k = 0; k < 4; k++) begin
            p4_offset[k]  <= offset[k];
            p4_address[k] <= address[k];
        end
        for (int i = 0; i < 2; i++) begin
            p4_row_set[i]    <= tile_row_set[i];
            p4_column_set[i] <= tile_column_set[i];
        end
        p4_frac_u   <= s_offset[3:0];
        p4_frac_v   <= t_offset[3:0];
        p4_tap_bank <= bank_of_tap;
        p4_tap_half <= {u[1][0], u[0][0]};
    end

    // Kept for the range flag of a later stepping, with no load in this one
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic range_flag;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            range_flag <= 1'b0;
        end else begin
            range_flag <= load_p4 && indirect && (u_outside || v_outside);
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_outputs
        assign tile_offset[k*14 +: 14] = p4_offset[k];
        assign bank_addr[k*8 +: 8]     = p4_address[k];
    end

    assign row_set    = {p4_row_set[1], p4_row_set[0]};
    assign column_set = {p4_column_set[1], p4_column_set[0]};
    assign frac_u     = p4_frac_u;
    assign frac_v     = p4_frac_v;
    assign tap_bank   = p4_tap_bank;
    assign tap_half   = p4_tap_half;

endmodule
