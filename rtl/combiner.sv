// ----------------------------------------------------------------------------
// combiner.sv   Colour read, operand select and lerp pipeline
// ----------------------------------------------------------------------------

module combiner
    import sloe_pxp_pkg::*;
(
    input                               clk,
    input                               rst_n,
    input                               scan_en,

    input  [STAGES*STAGE_BITS-1:0]      stage_words,
    input  [4*COLOR_BITS-1:0]           constants,
    input  [4*COLOR_BITS-1:0]           inits,
    input  [3:0]                        last_stage,
    input  [STAGES*4-1:0]               written_before,
    input  [STAGES*2-1:0]               dest_copies,

    input                               lk_valid,
    input  [3:0]                        lk_slot,
    input                               lk_pair,
    input  [3:0]                        lk_stage,
    input  [1:0]                        lk_done,

    output logic                        read_enable_x,
    output logic [7:0]                  read_addr_x,
    output logic                        read_enable_y,
    output logic [7:0]                  read_addr_y,
    input  [87:0]                       read_x,
    input  [87:0]                       read_y,

    input                               tex_valid,
    input  [3:0]                        tex_slot,
    input                               tex_pair,
    input  [3:0]                        tex_stage,
    input  [1:0]                        tex_lanes,
    input  [31:0]                       texel_l0,
    input  [31:0]                       texel_l1,

    output logic                        wb_next,
    output logic                        wb_valid,
    output logic [7:0]                  wb_addr,
    output logic [1:0]                  wb_lanes,
    output logic [1:0]                  wb_copies,
    output logic [87:0]                 wb_data,

    output logic                        result_valid,
    output logic                        result_pair,
    output logic [1:0]                  result_lanes,
    output       [63:0]                 result_pixels,

    output logic                        busy
);

    localparam logic [1:0] SOURCE_ZERO = 2'd0;
    localparam logic [1:0] SOURCE_FILE = 2'd1;
    localparam logic [1:0] SOURCE_INIT = 2'd2;

    logic [STAGE_BITS-1:0] word          [STAGES];
    logic [COLOR_BITS-1:0] constant      [4];
    logic [COLOR_BITS-1:0] initial_value [4];

    for (genvar n = 0; n < STAGES; n++) begin : g_word
        assign word[n] = stage_words[n*STAGE_BITS +: STAGE_BITS];
    end

    for (genvar k = 0; k < 4; k++) begin : g_color
        assign constant[k]      = constants[k*COLOR_BITS +: COLOR_BITS];
        assign initial_value[k] = inits[k*COLOR_BITS +: COLOR_BITS];
    end

    // ========================================================================
    // Issue tracking, P6 to P14
    // ========================================================================

    // Stage k of the pipeline holds the issue that is in cycle Pk
    logic       valid    [6:14];
    logic [3:0] slot     [6:12];
    logic       pair     [6:14];
    logic [3:0] stage    [6:12];
    logic [1:0] lanes    [6:14];
    logic       last     [7:14];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 6; k <= 14; k++) begin
                valid[k] <= 1'b0;
            end
            busy <= 1'b0;
        end else begin
            valid[6] <= lk_valid && lk_done != 2'b00;
            for (int k = 7; k <= 14; k++) begin
                valid[k] <= valid[k-1];
            end
            busy <= lk_valid && lk_done != 2'b00;
            for (int k = 6; k <= 13; k++) begin
                if (valid[k]) begin
                    busy <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        slot[6]  <= lk_slot;
        pair[6]  <= lk_pair;
        stage[6] <= lk_stage;
        lanes[6] <= lk_done;

        for (int k = 7; k <= 12; k++) begin
            slot[k]  <= slot[k-1];
            stage[k] <= stage[k-1];
        end

        for (int k = 7; k <= 14; k++) begin
            pair[k]  <= pair[k-1];
            lanes[k] <= lanes[k-1];
        end

        last[7] <= stage[6] == last_stage;
        for (int k = 8; k <= 14; k++) begin
            last[k] <= last[k-1];
        end
    end

    // ========================================================================
    // Stage fields
    // ========================================================================

    // One lookup of every field in P6
    logic [STAGES-1:0] stage_select;

    always_ff @(posedge clk) begin
        for (int n = 0; n < STAGES; n++) begin
            stage_select[n] <= lk_stage == 4'(n);
        end
    end

    logic [2:0] reg_x_6;
    logic [2:0] reg_y_6;
    logic [3:0] written_6;
    logic [2:0] sel_a_6;
    logic [2:0] sel_b_6;
    logic [2:0] sel_c_6;
    logic [2:0] sel_d_6;
    logic [1:0] ksel_6;
    logic [1:0] bias_6;
    logic [1:0] scale_6;
    logic       clamp_6;
    logic [1:0] dest_6;
    logic [1:0] copies_6;

    always_comb begin
        reg_x_6   = '0;
        reg_y_6   = '0;
        written_6 = '0;
        sel_a_6   = '0;
        sel_b_6   = '0;
        sel_c_6   = '0;
        sel_d_6   = '0;
        ksel_6    = '0;
        bias_6    = '0;
        scale_6   = '0;
        clamp_6   = '0;
        dest_6    = '0;
        copies_6  = '0;
        for (int n = 0; n < STAGES; n++) begin
            if (stage_select[n]) begin
                reg_x_6   = reg_x_6   | word[n][REG_X_LSB +: 3];
                reg_y_6   = reg_y_6   | word[n][REG_Y_LSB +: 3];
                written_6 = written_6 | written_before[n*4 +: 4];
                sel_a_6   = sel_a_6   | word[n][SEL_A_LSB +: 3];
                sel_b_6   = sel_b_6   | word[n][SEL_B_LSB +: 3];
                sel_c_6   = sel_c_6   | word[n][SEL_C_LSB +: 3];
                sel_d_6   = sel_d_6   | word[n][SEL_D_LSB +: 3];
                ksel_6    = ksel_6    | word[n][KSEL_LSB +: 2];
                bias_6    = bias_6    | word[n][BIAS_LSB +: 2];
                scale_6   = scale_6   | word[n][SCALE_LSB +: 2];
                clamp_6   = clamp_6   | word[n][CLAMP_BIT];
                dest_6    = dest_6    | word[n][DEST_LSB +: 2];
                copies_6  = copies_6  | dest_copies[n*2 +: 2];
            end
        end
    end

    logic [2:0] reg_x    [7:8];
    logic [2:0] reg_y    [7:8];
    logic [3:0] written_7;
    logic [2:0] sel_a    [7:8];
    logic [2:0] sel_b    [7:8];
    logic [2:0] sel_c    [7:8];
    logic [2:0] sel_d    [7:8];
    logic [1:0] ksel     [7:8];
    logic [1:0] bias     [7:10];
    logic [1:0] scale    [7:11];
    logic       clamp    [7:11];
    logic [1:0] dest     [7:12];
    logic [1:0] copies   [7:12];
    logic [1:0] x_source_7;
    logic [1:0] y_source_7;
    logic [1:0] x_source_8;
    logic [1:0] y_source_8;

    always_ff @(posedge clk) begin
        reg_x[7]   <= reg_x_6;
        reg_y[7]   <= reg_y_6;
        written_7  <= written_6;
        sel_a[7]   <= sel_a_6;
        sel_b[7]   <= sel_b_6;
        sel_c[7]   <= sel_c_6;
        sel_d[7]   <= sel_d_6;
        ksel[7]    <= ksel_6;
        bias[7]    <= bias_6;
        scale[7]   <= scale_6;
        clamp[7]   <= clamp_6;
        dest[7]    <= dest_6;
        copies[7]  <= copies_6;

        sel_a[8] <= sel_a[7];
        sel_b[8] <= sel_b[7];
        sel_c[8] <= sel_c[7];
        sel_d[8] <= sel_d[7];
        ksel[8]  <= ksel[7];
        reg_x[8] <= reg_x[7];
        reg_y[8] <= reg_y[7];
        for (int k = 8; k <= 10; k++) begin
            bias[k] <= bias[k-1];
        end
        for (int k = 8; k <= 11; k++) begin
            scale[k] <= scale[k-1];
            clamp[k] <= clamp[k-1];
        end
        for (int k = 8; k <= 12; k++) begin
            dest[k]   <= dest[k-1];
            copies[k] <= copies[k-1];
        end

        x_source_8 <= x_source_7;
        y_source_8 <= y_source_7;
    end

    // Register sources by the initial-value rule
    always_comb begin
        if (reg_x[7] == 3'd4 || (!reg_x[7][2] && written_7[reg_x[7][1:0]])) begin
            x_source_7 = SOURCE_FILE;
        end else if (!reg_x[7][2]) begin
            x_source_7 = SOURCE_INIT;
        end else begin
            x_source_7 = SOURCE_ZERO;
        end

        if (reg_y[7] == 3'd4 || (!reg_y[7][2] && written_7[reg_y[7][1:0]])) begin
            y_source_7 = SOURCE_FILE;
        end else if (!reg_y[7][2]) begin
            y_source_7 = SOURCE_INIT;
        end else begin
            y_source_7 = SOURCE_ZERO;
        end
    end

    // Colour file read, address registered in the colour file for C0. A copy
    // is read only when some source selects its operand.
    logic x_used_7;
    logic y_used_7;

    assign x_used_7 = sel_a[7] == 3'd1 || sel_b[7] == 3'd1 || sel_c[7] == 3'd1 || sel_d[7] == 3'd1;
    assign y_used_7 = sel_a[7] == 3'd2 || sel_b[7] == 3'd2 || sel_c[7] == 3'd2 || sel_d[7] == 3'd2;

    assign read_enable_x = valid[7] && x_used_7 && x_source_7 == SOURCE_FILE;
    assign read_enable_y = valid[7] && y_used_7 && y_source_7 == SOURCE_FILE;
    assign read_addr_x   = {slot[7], pair[7], reg_x[7]};
    assign read_addr_y   = {slot[7], pair[7], reg_y[7]};

    // Rounding input of the lerp, tied low in this stepping
    logic round;

    tie_low u_round_tie (
        .value (round)
    );

    // Row of full adders, sum in the upper half
    function automatic logic [43:0] compress(input logic [21:0] x, input logic [21:0] y, input logic [21:0] z);
        logic [21:0] sum;
        logic [21:0] carry;
        sum   = x ^ y ^ z;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {sum, carry};
    endfunction

    logic [COLOR_BITS-1:0] lane_result [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

        logic lane_clk;
        logic lane_enable;

        assign lane_enable = (valid[9]  && lanes[9][lane])
                          || (valid[10] && lanes[10][lane])
                          || (valid[11] && lanes[11][lane])
                          || (valid[12] && lanes[12][lane])
                          || (valid[13] && lanes[13][lane]);

        clock_gate u_lane_gate (
            .clk         (clk),
            .enable      (lane_enable),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
        );

        // C1 capture
        logic [COLOR_BITS-1:0] color_x;
        logic [COLOR_BITS-1:0] color_y;
        logic [31:0]           texel;

        always_ff @(posedge lane_clk) begin
            color_x <= read_x[lane*COLOR_BITS +: COLOR_BITS];
            color_y <= read_y[lane*COLOR_BITS +: COLOR_BITS];
            texel   <= (lane == 0) ? texel_l0 : texel_l1;
        end

        logic bias_up;
        logic bias_down;

        (* keep *)
        always_ff @(posedge clk) begin
            bias_up   <= bias[10] == 2'd1;
            bias_down <= bias[10] == 2'd2;
        end

        logic [31:0] pixel_13;
        logic [31:0] transport;

        for (genvar ch = 0; ch < 4; ch++) begin : g_channel

            // ================================================================
            // C2 operand select
            // ================================================================

            // Every channel keeps its own fields from P9 on, as the channels
            // of a lane lie along the width of the colour rows. Selects are
            // decoded, and initial values and the constant looked up, a cycle
            // ahead of their use.
            logic [2:0] sel_a_9;
            logic [2:0] sel_b_9;
            logic [2:0] sel_c_9;
            logic [2:0] sel_d_9;
            logic [1:0] x_source_9;
            logic [1:0] y_source_9;
            logic [3:0] x_pick_9;
            logic [3:0] y_pick_9;
            logic [3:0] k_pick_9;

            (* keep *)
            always_ff @(posedge clk) begin
                sel_a_9    <= sel_a[8];
                sel_b_9    <= sel_b[8];
                sel_c_9    <= sel_c[8];
                sel_d_9    <= sel_d[8];
                x_source_9 <= x_source_8;
                y_source_9 <= y_source_8;
                x_pick_9   <= (x_source_8 == SOURCE_INIT) ? 4'd1 << reg_x[8][1:0] : 4'd0;
                y_pick_9   <= (y_source_8 == SOURCE_INIT) ? 4'd1 << reg_y[8][1:0] : 4'd0;
                k_pick_9   <= 4'd1 << ksel[8];
            end

            logic [10:0] x_initial_9;
            logic [10:0] y_initial_9;
            logic [10:0] constant_9;

            always_comb begin
                x_initial_9 = '0;
                y_initial_9 = '0;
                constant_9  = '0;
                for (int r = 0; r < 4; r++) begin
                    logic [10:0] initial_r;
                    logic [10:0] constant_r;
                    initial_r   = initial_value[r][ch*CHANNEL_BITS +: CHANNEL_BITS];
                    constant_r  = constant[r][ch*CHANNEL_BITS +: CHANNEL_BITS];
                    x_initial_9 = x_initial_9 | (x_pick_9[r] ? initial_r : 11'd0);
                    y_initial_9 = y_initial_9 | (y_pick_9[r] ? initial_r : 11'd0);
                    constant_9  = constant_9  | (k_pick_9[r] ? constant_r : 11'd0);
                end
            end

            logic [7:0]  select_a;
            logic [7:0]  select_b;
            logic [7:0]  select_c;
            logic [7:0]  select_d;
            logic        x_file;
            logic        y_file;
            logic [10:0] x_initial;
            logic [10:0] y_initial;
            logic [10:0] constant_k;
            logic [3:0]  scale_by;
            logic        clamp_pixel;

            (* keep *)
            always_ff @(posedge clk) begin
                select_a    <= 8'd1 << sel_a_9;
                select_b    <= 8'd1 << sel_b_9;
                select_c    <= 8'd1 << sel_c_9;
                select_d    <= 8'd1 << sel_d_9;
                x_file      <= x_source_9 == SOURCE_FILE;
                y_file      <= y_source_9 == SOURCE_FILE;
                x_initial   <= x_initial_9;
                y_initial   <= y_initial_9;
                constant_k  <= constant_9;
                scale_by    <= 4'd1 << scale[11];
                clamp_pixel <= clamp[11];
            end

            logic        [10:0] source [8];
            logic signed [10:0] a;
            logic signed [10:0] b;
            logic signed [10:0] c;
            logic signed [10:0] d;
            logic        [7:0]  c_clamped;

            assign source[0] = 11'd0;
            assign source[1] = x_file ? color_x[ch*CHANNEL_BITS +: CHANNEL_BITS] : x_initial;
            assign source[2] = y_file ? color_y[ch*CHANNEL_BITS +: CHANNEL_BITS] : y_initial;
            assign source[3] = {3'b000, texel[ch*8 +: 8]};
            assign source[4] = constant_k;
            assign source[5] = 11'd255;
            assign source[6] = 11'd128;
            assign source[7] = {3'b000, texel[31:24]};

            always_comb begin
                a = '0;
                b = '0;
                c = '0;
                d = '0;
                for (int k = 0; k < 8; k++) begin
                    a = a | (select_a[k] ? source[k] : 11'd0);
                    b = b | (select_b[k] ? source[k] : 11'd0);
                    c = c | (select_c[k] ? source[k] : 11'd0);
                    d = d | (select_d[k] ? source[k] : 11'd0);
                end
            end

            assign c_clamped = c[10] ? 8'd0 : (c[9:8] != 2'b00) ? 8'd255 : c[7:0];

            // The lerp is taken as 256 a + (b - a) c', so one product per channel
            logic signed [10:0] a_11;
            logic signed [11:0] diff_11;
            logic        [7:0]  c_11;
            logic signed [10:0] d_11;

            always_ff @(posedge lane_clk) begin
                a_11    <= a;
                diff_11 <= 12'(b) - 12'(a);
                c_11    <= c_clamped;
                d_11    <= d;
            end

            // ================================================================
            // C3 multiply
            // ================================================================

            // The product and 256 (a + d + bias) are reduced by full adders to
            // a sum and a carry word, 22 bits wide so that their upper bits
            // add up modulo 2^14 like the result itself. The low byte is added
            // here, and its carry, with ROUND at bit 7, joins the upper bits
            // through one more row of full adders.
            logic signed [12:0] offset;
            logic        [21:0] term [11];
            logic        [43:0] level_1 [3];
            logic        [43:0] level_2 [2];
            logic        [43:0] level_3 [2];
            logic        [43:0] level_4;
            logic        [43:0] level_5;
            logic        [1:0]  low_top;
            logic        [1:0]  low_carry;
            logic        [13:0] upper_sum;
            logic        [13:0] upper_carry;

            assign offset = bias_down ? -13'sd128 : bias_up ? 13'sd128 : 13'sd0;

            always_comb begin
                for (int i = 0; i < 8; i++) begin
                    term[i] = c_11[i] ? (22'(diff_11) << i) : 22'd0;
                end
                term[8]     = 22'(a_11) << 8;
                term[9]     = 22'(d_11) << 8;
                term[10]    = 22'(offset) << 8;
                level_1[0]  = compress(term[0], term[1], term[2]);
                level_1[1]  = compress(term[3], term[4], term[5]);
                level_1[2]  = compress(term[6], term[7], term[8]);
                level_2[0]  = compress(level_1[0][43:22], level_1[0][21:0], level_1[1][43:22]);
                level_2[1]  = compress(level_1[1][21:0], level_1[2][43:22], level_1[2][21:0]);
                level_3[0]  = compress(level_2[0][43:22], level_2[0][21:0], level_2[1][43:22]);
                level_3[1]  = compress(level_2[1][21:0], term[9], term[10]);
                level_4     = compress(level_3[0][43:22], level_3[0][21:0], level_3[1][43:22]);
                level_5     = compress(level_4[43:22], level_4[21:0], level_3[1][21:0]);
                low_top     = 2'((9'(level_5[29:22]) + 9'(level_5[7:0])) >> 7);
                low_carry   = 2'(low_top[1]) + 2'(round & low_top[0]);
                upper_sum   = level_5[43:30] ^ level_5[21:8] ^ 14'(low_carry);
                upper_carry = ((level_5[43:30] & level_5[21:8]) | (level_5[43:30] & 14'(low_carry))
                              | (level_5[21:8] & 14'(low_carry))) << 1;
            end

            logic [13:0] sum_12;
            logic [13:0] carry_12;

            always_ff @(posedge lane_clk) begin
                sum_12   <= upper_sum;
                carry_12 <= upper_carry;
            end

            // ================================================================
            // C4 lerp sum, scale and clamp
            // ================================================================

            logic        [7:0]  value_low;
            logic        [6:0]  value_high [2];
            logic signed [13:0] value;
            logic        [10:0] scaled;
            logic               negative;
            logic        [3:0]  over_pixel;
            logic        [3:0]  over_wide;
            logic        [3:0]  under_wide;
            logic               above_pixel;
            logic               above_wide;
            logic               below_wide;
            logic signed [10:0] clamped;

            // Carry select
            assign value_low     = 8'(sum_12[6:0]) + 8'(carry_12[6:0]);
            assign value_high[0] = sum_12[13:7] + carry_12[13:7];
            assign value_high[1] = sum_12[13:7] + carry_12[13:7] + 7'd1;
            assign value         = {value_low[7] ? value_high[1] : value_high[0], value_low[6:0]};

            // Clamp bounds on the unscaled value, one per scale
            always_comb begin
                scaled = (scale_by[0] ? 11'(value) : 11'd0)
                       | (scale_by[1] ? 11'(value <<< 1) : 11'd0)
                       | (scale_by[2] ? 11'(value <<< 2) : 11'd0)
                       | (scale_by[3] ? 11'(value >>> 1) : 11'd0);

                negative   = value < 0;
                over_pixel = {value > 511,  value > 63,   value > 127,  value > 255};
                over_wide  = {value > 2047, value > 255,  value > 511,  value > 1023};
                under_wide = {value < -2048, value < -256, value < -512, value < -1024};

                above_pixel = |(over_pixel & scale_by);
                above_wide  = |(over_wide & scale_by);
                below_wide  = |(under_wide & scale_by);

                if (clamp_pixel) begin
                    if (negative) begin
                        clamped = 11'sd0;
                    end else if (above_pixel) begin
                        clamped = 11'sd255;
                    end else begin
                        clamped = scaled[10:0];
                    end
                end else begin
                    if (below_wide) begin
                        clamped = -11'sd1024;
                    end else if (above_wide) begin
                        clamped = 11'sd1023;
                    end else begin
                        clamped = scaled[10:0];
                    end
                end
            end

            assign lane_result[lane][ch*CHANNEL_BITS +: CHANNEL_BITS] = clamped;

            // ================================================================
            // C5 result
            // ================================================================

            // The pixel clamp to 0 to 255 follows in the cycle after. Either
            // clamp range contains 0 to 255, so it works on the scaled value.
            logic       below_13;
            logic       above_13;
            logic [7:0] low_13;

            always_ff @(posedge lane_clk) begin
                below_13 <= negative;
                above_13 <= above_pixel;
                low_13   <= scaled[7:0];
            end

            assign pixel_13[ch*8 +: 8] = below_13 ? 8'd0 : above_13 ? 8'd255 : low_13;
        end

        // Transport towards the output unit
        always_ff @(posedge lane_clk) begin
            transport <= pixel_13;
        end

        assign result_pixels[lane*32 +: 32] = transport;
    end

    // ========================================================================
    // Write-back and result
    // ========================================================================

    assign wb_next   = valid[11] && !last[11];
    assign wb_valid  = valid[12] && !last[12];
    assign wb_addr   = {slot[12], pair[12], 1'b0, dest[12]};
    assign wb_lanes  = lanes[12];
    assign wb_copies = copies[12];
    assign wb_data   = {lane_result[1], lane_result[0]};

    assign result_valid = valid[14] && last[14];
    assign result_pair  = pair[14];
    assign result_lanes = lanes[14];

    // ========================================================================
    // Assertions
    // ========================================================================

    logic tex_delivered;

    assign tex_delivered = tex_valid && tex_lanes != 2'b00;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (tex_delivered == valid[9])
                else $error("texel delivery out of step with the combiner pipeline");
            assert (!valid[9] || (tex_slot == slot[9] && tex_pair == pair[9]
                                  && tex_stage == stage[9] && tex_lanes == lanes[9]))
                else $error("texel belongs to another issue");
        end
    end

    // A colour read in C0 must not meet a write still pending in C1 to C4
    always_ff @(posedge clk) begin
        if (rst_n && valid[8]) begin
            for (int k = 9; k <= 12; k++) begin
                if (valid[k] && !last[k] && slot[k] == slot[8] && pair[k] == pair[8]) begin
                    assert (!(x_source_8 == SOURCE_FILE
                              && word[stage[8]][REG_X_LSB +: 3] == {1'b0, word[stage[k]][DEST_LSB +: 2]}))
                        else $error("operand X read ahead of a pending write");
                    assert (!(y_source_8 == SOURCE_FILE
                              && word[stage[8]][REG_Y_LSB +: 3] == {1'b0, word[stage[k]][DEST_LSB +: 2]}))
                        else $error("operand Y read ahead of a pending write");
                end
            end
        end
    end

endmodule
