// ----------------------------------------------------------------------------
// texel_model_pkg.sv   Texture memory and texel arithmetic for unit tests
// ----------------------------------------------------------------------------

package texel_model_pkg;

    // Lines are taken modulo 4096 in the test memory
    localparam int MODEL_LINES = 4096;

    logic [31:0] texture_words [MODEL_LINES * 64];

    function automatic logic [31:0] line_word(input logic [23:0] line, input int word);
        return texture_words[int'(line[11:0]) * 64 + word];
    endfunction

    function automatic int wrap_or_clamp(input int x, input int size, input logic clamp);
        if (clamp) begin
            if (x < 0) begin
                return 0;
            end
            if (x > size - 1) begin
                return size - 1;
            end
            return x;
        end
        return x & (size - 1);
    endfunction

    // One unfiltered texel as RGBA8
    function automatic logic [31:0] fetch(input logic [32:0] desc, input int u_raw, input int v_raw);
        int          wlog;
        int          width;
        int          height;
        int          tile_width;
        int          u;
        int          v;
        logic [23:0] line;
        logic [31:0] word;
        logic [15:0] half;

        wlog       = int'(desc[26:24]);
        if (desc[30] && wlog == 0) begin
            wlog = 1;
        end
        width      = 8 << wlog;
        height     = 8 << int'(desc[29:27]);
        tile_width = desc[30] ? 16 : 8;
        u          = wrap_or_clamp(u_raw, width, desc[31]);
        v          = wrap_or_clamp(v_raw, height, desc[32]);
        line       = desc[23:0] + 24'((v >> 3) * (width / tile_width) + u / tile_width);
        if (!desc[30]) begin
            return line_word(line, (v % 8) * 8 + (u % 8));
        end
        word = line_word(line, (v % 8) * 8 + (u % 16) / 2);
        half = (u % 2 == 1) ? word[31:16] : word[15:0];
        return {8'hFF, half[4:0], half[4:2], half[10:5], half[10:9], half[15:11], half[15:13]};
    endfunction

    // Bilinear texel at 12.4 coordinates, offsets already added
    function automatic logic [31:0] filtered(input logic [32:0] desc, input int s, input int t);
        int          u0;
        int          v0;
        int          fu;
        int          fv;
        logic [31:0] t00;
        logic [31:0] t10;
        logic [31:0] t01;
        logic [31:0] t11;
        logic [31:0] result;
        int          sum;

        u0  = s >>> 4;
        v0  = t >>> 4;
        fu  = s & 15;
        fv  = t & 15;
        t00 = fetch(desc, u0, v0);
        t10 = fetch(desc, u0 + 1, v0);
        t01 = fetch(desc, u0, v0 + 1);
        t11 = fetch(desc, u0 + 1, v0 + 1);
        for (int ch = 0; ch < 4; ch++) begin
            sum = int'(t00[ch*8 +: 8]) * (16 - fu) * (16 - fv)
                + int'(t10[ch*8 +: 8]) * fu * (16 - fv)
                + int'(t01[ch*8 +: 8]) * (16 - fu) * fv
                + int'(t11[ch*8 +: 8]) * fu * fv;
            result[ch*8 +: 8] = 8'(sum >> 8);
        end
        return result;
    endfunction

    // Coordinates after the indirect offset of section 5.2
    function automatic void offset(input logic [31:0] matrix, input logic [7:0] r, input logic [7:0] g,
                                   input int s, input int t, output int s_out, output int t_out);
        int rs;
        int gs;
        rs    = int'($signed(r));
        gs    = int'($signed(g));
        s_out = s + int'($signed(matrix[7:0])) * rs + int'($signed(matrix[15:8])) * gs;
        t_out = t + int'($signed(matrix[23:16])) * rs + int'($signed(matrix[31:24])) * gs;
    endfunction

endpackage
