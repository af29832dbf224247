// ----------------------------------------------------------------------------
// colour_programs.sv   Stage programs that read the colour copies
// ----------------------------------------------------------------------------

package colour_programs;

    import sloe_pxp_stimulus::*;

    // The copies that a program reads: X alone reads copy A only, Y
    // alone copy B only
    typedef enum int {COPY_A, COPY_B, COPY_BOTH} copy_use_t;

    localparam int SOURCE_ZERO  = 0;
    localparam int SOURCE_X     = 1;
    localparam int SOURCE_Y     = 2;
    localparam int SOURCE_TEXEL = 3;
    localparam int SOURCE_CONST = 4;
    localparam int SOURCE_FULL  = 5;
    localparam int SOURCE_HALF  = 6;
    localparam int SOURCE_ALPHA = 7;

    class colour_program;

        // --------------------------------------------------------------------
        // Operands
        // --------------------------------------------------------------------

        static function int plain_source();
            int codes [6] = '{SOURCE_ZERO, SOURCE_TEXEL, SOURCE_CONST, SOURCE_FULL, SOURCE_HALF, SOURCE_ALPHA};
            return codes[$urandom_range(5, 0)];
        endfunction

        static function int colour_source(copy_use_t copies);
            case (copies)
                COPY_A:  return SOURCE_X;
                COPY_B:  return SOURCE_Y;
                default: return $urandom_range(1, 0) ? SOURCE_X : SOURCE_Y;
            endcase
        endfunction

        // Operand positions a, b, c, d (bits 0 to 3) that take a colour. A
        // third of the stages take it in d alone, where a read decision that
        // leaves out SEL_D shows at once.
        static function bit [3:0] colour_positions();
            int pick;
            pick = $urandom_range(19, 0);
            if (pick < 7)  return 4'b1000;
            if (pick < 9)  return 4'b0001;
            if (pick < 11) return 4'b0010;
            if (pick < 13) return 4'b0100;
            if (pick < 15) return 4'b1001;
            if (pick < 16) return 4'b1100;
            if (pick < 17) return 4'b0011;
            if (pick < 18) return 4'b1110;
            if (pick < 19) return 4'b1111;
            return 4'b0000;
        endfunction

        // The other operands are chosen so that the colour reaches the
        // result: c' = 0 passes a, c' = 255 passes b, and a zero lerp passes d
        // unchanged.
        static function void operands(copy_use_t copies, output int sel_a, output int sel_b,
                                      output int sel_c, output int sel_d);
            bit [3:0] positions;
            positions = colour_positions();
            sel_a = positions[0] ? colour_source(copies) : plain_source();
            sel_b = positions[1] ? colour_source(copies) : plain_source();
            sel_c = positions[2] ? colour_source(copies) : plain_source();
            sel_d = positions[3] ? colour_source(copies) : plain_source();
            if (positions[0] && !positions[2]) sel_c = SOURCE_ZERO;
            if (positions[1] && !positions[2] && !positions[0]) sel_c = SOURCE_FULL;
            if (positions[2] && !positions[0]) sel_a = SOURCE_ZERO;
            if (positions[2] && !positions[1]) sel_b = SOURCE_FULL;
            if (positions == 4'b1000 && $urandom_range(1, 0)) begin
                sel_a = SOURCE_ZERO;
                sel_b = SOURCE_ZERO;
            end
        endfunction

        // --------------------------------------------------------------------
        // Registers
        // --------------------------------------------------------------------

        // Mostly a register that an earlier stage wrote, or register 4, so
        // that the read takes a word from the copy
        static function int pick_register(bit [3:0] written);
            int pick;
            int choice;
            pick = $urandom_range(19, 0);
            if (written != 4'b0000 && pick < 10) begin
                do choice = $urandom_range(3, 0);
                while (!written[choice]);
                return choice;
            end
            if (pick < 17) return 4;
            if (pick < 19) return $urandom_range(3, 0);
            return $urandom_range(7, 5);
        endfunction

        // --------------------------------------------------------------------
        // Programs
        // --------------------------------------------------------------------

        static function bit [35:0] colour_stage(copy_use_t copies, bit [3:0] written, bit last,
                                                int textures);
            int sel_a, sel_b, sel_c, sel_d;
            int scale;
            operands(copies, sel_a, sel_b, sel_c, sel_d);
            scale = $urandom_range(3, 0) == 0 ? 3 : 0;
            return stimulus::stage(pick_register(written), pick_register(written), sel_a, sel_b, sel_c,
                                   sel_d, $urandom_range(3, 0), $urandom_range(7, 0) == 0 ? 2 : 0,
                                   scale, last || $urandom_range(4, 0) != 0, $urandom_range(3, 0), last,
                                   $urandom_range(textures - 1, 0), 1'($urandom), 0, 1'b0);
        endfunction

        // Stages 0 to stages - 1, and noise in the words past the last stage,
        // which no table may take into account
        static function void compose(copy_use_t copies, int stages, int textures,
                                     output bit [35:0] words [16]);
            bit [3:0] written;
            written = 4'b0000;
            for (int n = 0; n < 16; n++) begin
                if (n < stages) begin
                    words[n] = colour_stage(copies, written, n == stages - 1, textures);
                    if (n != stages - 1) written[words[n][26:25]] = 1'b1;
                end else begin
                    words[n] = {4'($urandom), $urandom};
                end
            end
        endfunction

        // The copies that the program after this one reads, so that a table
        // left behind by the old program misses words the new one reads
        static function copy_use_t other_use(copy_use_t copies);
            case (copies)
                COPY_A:  return $urandom_range(3, 0) == 0 ? COPY_BOTH : COPY_B;
                COPY_B:  return $urandom_range(3, 0) == 0 ? COPY_BOTH : COPY_A;
                default: return $urandom_range(1, 0) ? COPY_A : COPY_B;
            endcase
        endfunction

    endclass

endpackage
