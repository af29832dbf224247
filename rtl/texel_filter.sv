// ----------------------------------------------------------------------------
// texel_filter.sv   Per-lane format conversion and bilinear blend
// ----------------------------------------------------------------------------

module texel_filter (
    input                   clk,
    input                   scan_en,

    // Stage loads of this lane
    input                   load_p5,
    input                   load_p6,
    input                   load_p7,
    input                   load_p8,
    input                   load_p9,

    // Footprint from P4
    input  [3:0]            frac_u,
    input  [3:0]            frac_v,
    input  [7:0]            tap_bank,
    input  [1:0]            tap_half,
    input                   rgb565,

    // Bank read data in F1
    input  [4*32-1:0]       bank_data,

    // Texel register, P9
    output logic [31:0]     texel
);

    // ========================================================================
    // Footprint delay to F2
    // ========================================================================

    logic p5_clk;
    logic p6_clk;
    logic p7_clk;
    logic p8_clk;
    logic p9_clk;

    clock_gate u_p5_gate (
        .clk         (clk),
        .enable      (load_p5),
        .test_enable (scan_en),
        .gated_clk   (p5_clk)
    );

    clock_gate u_p6_gate (
        .clk         (clk),
        .enable      (load_p6),
        .test_enable (scan_en),
        .gated_clk   (p6_clk)
    );

    clock_gate u_p7_gate (
        .clk         (clk),
        .enable      (load_p7),
        .test_enable (scan_en),
        .gated_clk   (p7_clk)
    );

    clock_gate u_p8_gate (
        .clk         (clk),
        .enable      (load_p8),
        .test_enable (scan_en),
        .gated_clk   (p8_clk)
    );

    clock_gate u_p9_gate (
        .clk         (clk),
        .enable      (load_p9),
        .test_enable (scan_en),
        .gated_clk   (p9_clk)
    );

    logic [18:0] p5_shape;
    logic [18:0] p6_shape;

    always_ff @(posedge p5_clk) begin
        p5_shape <= {rgb565, tap_half, tap_bank, frac_v, frac_u};
    end

    always_ff @(posedge p6_clk) begin
        p6_shape <= p5_shape;
    end

    // Bank selects of the four taps are decoded here, one-hot, to shorten F2
    logic [3:0]  p6_frac_u;
    logic [3:0]  p6_frac_v;
    logic [7:0]  p6_tap_bank;
    logic [1:0]  p6_tap_half;
    logic        p6_rgb565;
    logic [15:0] p6_select;
    logic [3:0]  p6_high;

    assign {p6_rgb565, p6_tap_half, p6_tap_bank, p6_frac_v, p6_frac_u} = p6_shape;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            p6_select[k*4 +: 4] = 4'b0001 << p6_tap_bank[k*2 +: 2];
            p6_high[k]          = p6_tap_half[k%2];
        end
    end

    // ========================================================================
    // F1: read data capture
    // ========================================================================

    // Bank outputs go straight into flops, because the macro access takes
    // most of the cycle.
    logic [31:0] word [4];
    logic [3:0]  f2_frac_u;
    logic [3:0]  f2_frac_v;
    logic        f2_rgb565;
    logic [15:0] f2_select;
    logic [3:0]  f2_high;

    always_ff @(posedge p7_clk) begin
        f2_frac_u <= p6_frac_u;
        f2_frac_v <= p6_frac_v;
        f2_rgb565 <= p6_rgb565;
        f2_select <= p6_select;
        f2_high   <= p6_high;
        for (int bank = 0; bank < 4; bank++) begin
            word[bank] <= bank_data[bank*32 +: 32];
        end
    end

    // ========================================================================
    // F2: swizzle, conversion, horizontal blend
    // ========================================================================

    logic [31:0] tap [4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [31:0] raw;
            logic [15:0] half;
            raw = '0;
            for (int bank = 0; bank < 4; bank++) begin
                raw = raw | ({32{f2_select[k*4 + bank]}} & word[bank]);
            end
            half = f2_high[k] ? raw[31:16] : raw[15:0];
            if (f2_rgb565) begin
                tap[k] = {8'hFF,
                          half[4:0], half[4:2],
                          half[10:5], half[10:9],
                          half[15:11], half[15:13]};
            end else begin
                tap[k] = raw;
            end
        end
    end

    // a (16 - f) + b f is summed as a plus, for each bit i of f, 2^i times
    // b where the bit is set and a where it is clear. There is no product
    // and no subtraction, only five addends.
    function automatic logic [15:0] blend(input logic [11:0] a, input logic [11:0] b, input logic [3:0] f);
        logic [15:0] sum;
        sum = 16'(a);
        for (int i = 0; i < 4; i++) begin
            sum = sum + (16'(f[i] ? b : a) << i);
        end
        return sum;
    endfunction

    logic [11:0] row_next [2][4];

    always_comb begin
        for (int row = 0; row < 2; row++) begin
            for (int ch = 0; ch < 4; ch++) begin
                row_next[row][ch] = 12'(blend(12'(tap[row*2][ch*8 +: 8]), 12'(tap[row*2+1][ch*8 +: 8]), f2_frac_u));
            end
        end
    end

    logic [11:0] p8_row [2][4];
    logic [3:0]  p8_frac_v;

    always_ff @(posedge p8_clk) begin
        p8_row    <= row_next;
        p8_frac_v <= f2_frac_v;
    end

    // ========================================================================
    // F3: vertical blend
    // ========================================================================

    logic [31:0] texel_next;

    always_comb begin
        for (int ch = 0; ch < 4; ch++) begin
            texel_next[ch*8 +: 8] = 8'(blend(p8_row[0][ch], p8_row[1][ch], p8_frac_v) >> 8);
        end
    end

    always_ff @(posedge p9_clk) begin
        texel <= texel_next;
    end

endmodule
