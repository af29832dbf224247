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

    input                               lk_valid,
    input  [3:0]                        lk_slot,
    input                               lk_pair,
    input  [3:0]                        lk_stage,
    input  [1:0]                        lk_done,

    output [4:0]                        rob_lookup_context,
    input  [3:0]                        rob_lookup_index,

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

    output logic                        wb_valid,
    output logic [7:0]                  wb_addr,
    output logic [1:0]                  wb_lanes,
    output logic [87:0]                 wb_data,

    output logic                        result_valid,
    output logic [3:0]                  result_rob,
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
    logic [3:0] rob      [7:14];
    logic [1:0] x_source [7:10];
    logic [1:0] y_source [7:10];
    logic [1:0] x_reg    [7:10];
    logic [1:0] y_reg    [7:10];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 6; k <= 14; k++) begin
                valid[k] <= 1'b0;
            end
        end else begin
            valid[6] <= lk_valid && lk_done != 2'b00;
            for (int k = 7; k <= 14; k++) begin
                valid[k] <= valid[k-1];
            end
        end
    end

    // Register sources by the initial-value rule
    logic [2:0] reg_x_6;
    logic [2:0] reg_y_6;
    logic [3:0] written_6;
    logic [1:0] x_source_6;
    logic [1:0] y_source_6;

    always_comb begin
        reg_x_6   = word[stage[6]][REG_X_LSB +: 3];
        reg_y_6   = word[stage[6]][REG_Y_LSB +: 3];
        written_6 = written_before[stage[6]*4 +: 4];

        if (reg_x_6 == 3'd4 || (!reg_x_6[2] && written_6[reg_x_6[1:0]])) begin
            x_source_6 = SOURCE_FILE;
        end else if (!reg_x_6[2]) begin
            x_source_6 = SOURCE_INIT;
        end else begin
            x_source_6 = SOURCE_ZERO;
        end

        if (reg_y_6 == 3'd4 || (!reg_y_6[2] && written_6[reg_y_6[1:0]])) begin
            y_source_6 = SOURCE_FILE;
        end else if (!reg_y_6[2]) begin
            y_source_6 = SOURCE_INIT;
        end else begin
            y_source_6 = SOURCE_ZERO;
        end
    end

    assign rob_lookup_context = {slot[6], pair[6]};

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

        last[7]     <= stage[6] == last_stage;
        rob[7]      <= rob_lookup_index;
        x_source[7] <= x_source_6;
        y_source[7] <= y_source_6;
        x_reg[7]    <= reg_x_6[1:0];
        y_reg[7]    <= reg_y_6[1:0];

        for (int k = 8; k <= 14; k++) begin
            last[k] <= last[k-1];
            rob[k]  <= rob[k-1];
        end

        for (int k = 8; k <= 10; k++) begin
            x_source[k] <= x_source[k-1];
            y_source[k] <= y_source[k-1];
            x_reg[k]    <= x_reg[k-1];
            y_reg[k]    <= y_reg[k-1];
        end
    end

    // Colour file read, address registered in the colour file for C0
    assign read_enable_x = valid[7] && x_source[7] == SOURCE_FILE;
    assign read_enable_y = valid[7] && y_source[7] == SOURCE_FILE;
    assign read_addr_x   = {slot[7], pair[7], word[stage[7]][REG_X_LSB +: 3]};
    assign read_addr_y   = {slot[7], pair[7], word[stage[7]][REG_Y_LSB +: 3]};

    // ========================================================================
    // Lane data path
    // ========================================================================

    logic [2:0] sel_a_10;
    logic [2:0] sel_b_10;
    logic [2:0] sel_c_10;
    logic [2:0] sel_d_10;
    logic [1:0] ksel_10;
    logic [1:0] bias_11;
    logic [1:0] scale_12;
    logic       clamp_12;
    logic [1:0] dest_12;
    logic       round;

    // Each field is looked up a cycle ahead of its use
    always_ff @(posedge clk) begin
        sel_a_10 <= word[stage[9]][SEL_A_LSB +: 3];
        sel_b_10 <= word[stage[9]][SEL_B_LSB +: 3];
        sel_c_10 <= word[stage[9]][SEL_C_LSB +: 3];
        sel_d_10 <= word[stage[9]][SEL_D_LSB +: 3];
        ksel_10  <= word[stage[9]][KSEL_LSB +: 2];
        bias_11  <= word[stage[10]][BIAS_LSB +: 2];
        scale_12 <= word[stage[11]][SCALE_LSB +: 2];
        clamp_12 <= word[stage[11]][CLAMP_BIT];
        dest_12  <= word[stage[11]][DEST_LSB +: 2];
    end

    // Rounding input of the lerp, tied low in this stepping
    tie_low u_round_tie (
        .value (round)
    );

    logic [COLOR_BITS-1:0] lane_result [LANES];
    logic [31:0]           lane_pixel  [LANES];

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

        // C2 operand select
        logic [COLOR_BITS-1:0] operand_x;
        logic [COLOR_BITS-1:0] operand_y;

        always_comb begin
            case (x_source[10])
                SOURCE_FILE: operand_x = color_x;
                SOURCE_INIT: operand_x = initial_value[x_reg[10]];
                default:     operand_x = '0;
            endcase
            case (y_source[10])
                SOURCE_FILE: operand_y = color_y;
                SOURCE_INIT: operand_y = initial_value[y_reg[10]];
                default:     operand_y = '0;
            endcase
        end

        logic signed [10:0] a_11    [4];
        logic signed [11:0] diff_11 [4];
        logic        [7:0]  c_11    [4];
        logic signed [10:0] d_11    [4];

        for (genvar ch = 0; ch < 4; ch++) begin : g_select

            logic        [10:0] source [8];
            logic signed [10:0] a;
            logic signed [10:0] b;
            logic signed [10:0] c;
            logic signed [10:0] d;
            logic        [7:0]  c_clamped;

            assign source[0] = 11'd0;
            assign source[1] = operand_x[ch*CHANNEL_BITS +: CHANNEL_BITS];
            assign source[2] = operand_y[ch*CHANNEL_BITS +: CHANNEL_BITS];
            assign source[3] = {3'b000, texel[ch*8 +: 8]};
            assign source[4] = constant[ksel_10][ch*CHANNEL_BITS +: CHANNEL_BITS];
            assign source[5] = 11'd255;
            assign source[6] = 11'd128;
            assign source[7] = {3'b000, texel[31:24]};

            assign a = source[sel_a_10];
            assign b = source[sel_b_10];
            assign c = source[sel_c_10];
            assign d = source[sel_d_10];

            assign c_clamped = c[10] ? 8'd0 : (c[9:8] != 2'b00) ? 8'd255 : c[7:0];

            // The lerp is taken as 256 a + (b - a) c', so one product per channel
            always_ff @(posedge lane_clk) begin
                a_11[ch]    <= a;
                diff_11[ch] <= 12'(b) - 12'(a);
                c_11[ch]    <= c_clamped;
                d_11[ch]    <= d;
            end
        end

        // C3 multiply, and a + d + bias beside it. Bits 6:0 of the product
        // never reach the result, so they are not kept.
        logic signed [19:7] product_12 [4];
        logic signed [12:0] base_12    [4];

        for (genvar ch = 0; ch < 4; ch++) begin : g_multiply

            logic signed [12:0] bias;

            always_comb begin
                case (bias_11)
                    2'd1:    bias = 13'sd128;
                    2'd2:    bias = -13'sd128;
                    default: bias = 13'sd0;
                endcase
            end

            always_ff @(posedge lane_clk) begin
                product_12[ch] <= 13'((20'(diff_11[ch]) * 20'($signed({1'b0, c_11[ch]}))) >>> 7);
                base_12[ch]    <= 13'(a_11[ch]) + 13'(d_11[ch]) + bias;
            end
        end

        // C4 lerp sum with ROUND at bit 7, scale and clamp
        for (genvar ch = 0; ch < 4; ch++) begin : g_sum

            logic               carry;
            logic signed [13:0] value;
            logic signed [15:0] scaled;
            logic signed [10:0] clamped;

            // ROUND is added at bit 7 of the lerp sum, which reaches bit 8 only as this carry
            assign carry = round & product_12[ch][7];
            assign value = 14'(base_12[ch]) + 14'($signed(product_12[ch][19:8])) + 14'(carry);

            always_comb begin
                case (scale_12)
                    2'd1:    scaled = 16'(value) <<< 1;
                    2'd2:    scaled = 16'(value) <<< 2;
                    2'd3:    scaled = 16'(value >>> 1);
                    default: scaled = 16'(value);
                endcase

                if (clamp_12) begin
                    if (scaled < 0) begin
                        clamped = 11'sd0;
                    end else if (scaled > 255) begin
                        clamped = 11'sd255;
                    end else begin
                        clamped = scaled[10:0];
                    end
                end else begin
                    if (scaled < -1024) begin
                        clamped = -11'sd1024;
                    end else if (scaled > 1023) begin
                        clamped = 11'sd1023;
                    end else begin
                        clamped = scaled[10:0];
                    end
                end
            end

            // Either clamp range contains 0 to 255, so the pixel clamp works on the scaled value
            assign lane_result[lane][ch*CHANNEL_BITS +: CHANNEL_BITS] = clamped;
            assign lane_pixel[lane][ch*8 +: 8] = scaled[15] ? 8'd0
                                               : (scaled[14:8] != 7'd0) ? 8'd255
                                               : scaled[7:0];
        end

        // C5 result and transport towards the output unit
        logic [31:0] pixel_13;
        logic [31:0] transport;

        always_ff @(posedge lane_clk) begin
            pixel_13  <= lane_pixel[lane];
            transport <= pixel_13;
        end

        assign result_pixels[lane*32 +: 32] = transport;
    end

    // ========================================================================
    // Write-back and result
    // ========================================================================

    assign wb_valid = valid[12] && !last[12];
    assign wb_addr  = {slot[12], pair[12], 1'b0, dest_12};
    assign wb_lanes = lanes[12];
    assign wb_data  = {lane_result[1], lane_result[0]};

    assign result_valid = valid[14] && last[14];
    assign result_rob   = rob[14];
    assign result_pair  = pair[14];
    assign result_lanes = lanes[14];

    always_comb begin
        busy = 1'b0;
        for (int k = 6; k <= 14; k++) begin
            busy = busy || valid[k];
        end
    end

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
                    assert (!(x_source[8] == SOURCE_FILE
                              && word[stage[8]][REG_X_LSB +: 3] == {1'b0, word[stage[k]][DEST_LSB +: 2]}))
                        else $error("operand X read ahead of a pending write");
                    assert (!(y_source[8] == SOURCE_FILE
                              && word[stage[8]][REG_Y_LSB +: 3] == {1'b0, word[stage[k]][DEST_LSB +: 2]}))
                        else $error("operand Y read ahead of a pending write");
                end
            end
        end
    end

endmodule
