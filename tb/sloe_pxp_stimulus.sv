// ----------------------------------------------------------------------------
// sloe_pxp_stimulus.sv   Packet builders and the rasterizer queue
// ----------------------------------------------------------------------------

package sloe_pxp_stimulus;

    import sloe_pxp_ref::*;

    // Class methods keep Verilator from inlining every call site
    class stimulus;

        // --------------------------------------------------------------------
        // Pixels
        // --------------------------------------------------------------------

        static function bit [95:0] pixel(int s0, int t0, int s1, int t1, bit [31:0] colour);
            return {colour, 16'(t1), 16'(s1), 16'(t0), 16'(s0)};
        endfunction

        static function bit [95:0] random_pixel();
            return pixel($urandom, $urandom, $urandom, $urandom, $urandom);
        endfunction

        // Both coordinate sets inside a box, in 12.4 units
        static function bit [95:0] box_pixel(int s_low, int s_high, int t_low, int t_high);
            return pixel(s_low + int'($urandom_range(s_high - s_low, 0)),
                         t_low + int'($urandom_range(t_high - t_low, 0)),
                         s_low + int'($urandom_range(s_high - s_low, 0)),
                         t_low + int'($urandom_range(t_high - t_low, 0)), $urandom);
        endfunction

        // Texel (u, v) on set 0 and (u1, v1) on set 1, half a texel in
        static function bit [95:0] texel_pixel(int u, int v, int u1, int v1);
            return pixel(u * 16 + 8, v * 16 + 8, u1 * 16 + 8, v1 * 16 + 8, $urandom);
        endfunction

        static function bit [191:0] random_pair();
            return {random_pixel(), random_pixel()};
        endfunction

        static function bit [383:0] random_quad();
            return {random_pixel(), random_pixel(), random_pixel(), random_pixel()};
        endfunction

        static function bit [383:0] box_quad(int s_low, int s_high, int t_low, int t_high);
            return {box_pixel(s_low, s_high, t_low, t_high), box_pixel(s_low, s_high, t_low, t_high),
                    box_pixel(s_low, s_high, t_low, t_high), box_pixel(s_low, s_high, t_low, t_high)};
        endfunction

        // --------------------------------------------------------------------
        // Registers
        // --------------------------------------------------------------------

        static function bit [35:0] stage(int reg_x, int reg_y, int sel_a, int sel_b, int sel_c,
                                         int sel_d, int ksel, int bias, int scale, bit clamp,
                                         int dest, bit last, int tex, bit coord, int matrix,
                                         bit keep);
            return {1'b0, keep, 2'(matrix), coord, 3'(tex), last, 2'(dest), clamp, 2'(scale),
                    2'(bias), 2'(ksel), 3'(sel_d), 3'(sel_c), 3'(sel_b), 3'(sel_a), 3'(reg_y),
                    3'(reg_x)};
        endfunction

        // Random combiner fields around the given sampling fields. Every code
        // stays reachable, but the weights keep most results inside 0 to 255,
        // because a saturated output hides the arithmetic behind it. The last
        // stage mostly adds nothing and scales by one or one half.
        static function bit [35:0] random_stage(bit last, int tex, bit coord, int matrix, bit keep);
            bit [35:0] word;
            int        pick;
            word       = {4'($urandom), $urandom};
            word[2:0]  = $urandom_range(9, 0) == 0 ? 3'($urandom_range(7, 5)) : 3'($urandom_range(4, 0));
            word[5:3]  = $urandom_range(9, 0) == 0 ? 3'($urandom_range(7, 5)) : 3'($urandom_range(4, 0));

            // Operand d mostly zero or a register
            pick = $urandom_range(19, 0);
            if (last) pick = pick < 10 ? 0 : pick;
            word[17:15] = pick < 9 ? 3'd0 : pick < 14 ? 3'($urandom_range(2, 1)) : pick < 16 ? 3'd3
                                                      : 3'($urandom_range(7, 4));

            // Bias mostly none, scale mostly one or one half
            pick = $urandom_range(9, 0);
            if (last) pick = pick < 4 ? 0 : pick;
            word[21:20] = pick < 5 ? 2'd0 : pick < 6 ? 2'd3 : pick < 8 ? 2'd1 : 2'd2;
            pick = $urandom_range(19, 0);
            word[23:22] = pick < 11 ? 2'd0 : pick < 17 ? 2'd3 : pick < 19 ? 2'd1 : 2'd2;
            word[24]    = last || $urandom_range(9, 0) < 6;

            word[27]    = last;
            word[30:28] = 3'(tex);
            word[31]    = coord;
            word[33:32] = 2'(matrix);
            word[34]    = keep;
            return word;
        endfunction

        // Result equal to the stage's texel
        static function bit [35:0] texel_stage(bit last, int tex, bit coord, int matrix, bit keep);
            return stage(0, 0, 0, 0, 0, 3, 0, 0, 0, 1'b1, 0, last, tex, coord, matrix, keep);
        endfunction

        static function bit [32:0] descriptor(int base, int wlog, int hlog, bit rgb565,
                                              bit clamp_s, bit clamp_t);
            return {clamp_t, clamp_s, rgb565, 3'(hlog), 3'(wlog), 24'(base)};
        endfunction

        // Mostly small textures, so hot spots stay in the cache
        static function bit [32:0] random_descriptor();
            int wlog;
            int hlog;
            wlog = $urandom_range(3, 0) == 0 ? $urandom_range(7, 0) : $urandom_range(2, 0);
            hlog = $urandom_range(3, 0) == 0 ? $urandom_range(7, 0) : $urandom_range(2, 0);
            return descriptor($urandom, wlog, hlog, 1'($urandom), 1'($urandom), 1'($urandom));
        endfunction

        static function bit [43:0] colour(int red, int green, int blue, int alpha);
            return {11'(alpha), 11'(blue), 11'(green), 11'(red)};
        endfunction

        // Mostly 0 to 255, sometimes the whole signed range
        static function bit [43:0] random_colour();
            bit [43:0] value;
            for (int ch = 0; ch < 4; ch++) begin
                if ($urandom_range(3, 0) != 0) value[11*ch +: 11] = 11'($urandom_range(255, 0));
                else value[11*ch +: 11] = 11'($urandom);
            end
            return value;
        endfunction

    endclass

    // ------------------------------------------------------------------------
    // Rasterizer queue
    // ------------------------------------------------------------------------

    class rasterizer_queue;

        bit [193:0] packets [$];

        function void send(bit [1:0] kind, bit [191:0] data);
            packets.push_back({kind, data});
        endfunction

        // Ignored bits of a config packet carry noise
        function void write_register(bit [7:0] address, bit [63:0] value);
            send(KIND_WRITE, {{$urandom, $urandom, $urandom, 24'($urandom)}, address, value});
        endfunction

        function void read_register(bit [7:0] address);
            send(KIND_READ, {{$urandom, $urandom, $urandom, 24'($urandom)}, address,
                             {$urandom, $urandom}});
        endfunction

        function void quad(bit [383:0] pixels);
            send(KIND_FIRST, pixels[191:0]);
            send(KIND_SECOND, pixels[383:192]);
        endfunction

        function void random_quads(int count);
            for (int q = 0; q < count; q++) quad(stimulus::random_quad());
        endfunction

        function void stages(bit [35:0] words [16]);
            for (int n = 0; n < 16; n++) write_register(ADDR_STAGE + 8'(n), 64'(words[n]));
        endfunction

        function void random_colours();
            for (int k = 0; k < 4; k++) write_register(ADDR_CONST + 8'(k), 64'(stimulus::random_colour()));
            for (int r = 0; r < 4; r++) write_register(ADDR_INIT + 8'(r), 64'(stimulus::random_colour()));
        endfunction

        function void texture(int index, bit [32:0] descriptor);
            write_register(ADDR_TEXDESC + 8'(index), 64'(descriptor));
        endfunction

    endclass

endpackage
