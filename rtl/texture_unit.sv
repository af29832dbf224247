// ----------------------------------------------------------------------------
// texture_unit.sv   Texture address, texel cache, fill and filter
// ----------------------------------------------------------------------------

module texture_unit (
    input                   clk,
    /* verilator lint_off SYNCASYNCNET */ // also the fill engine's retiming synchronizer's data input
    input                   core_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input                   mclk,
    input                   mem_rst_n,
    input                   mem_rst_n_clk,
    input                   scan_en,

    // Configuration
    input  [16*36-1:0]      stage_words,
    input  [8*33-1:0]       tex_desc,
    input  [3*32-1:0]       matrices,
    input                   cache_invalidate,

    // Issue, P1
    input                   iss_valid,
    input  [3:0]            iss_slot,
    input                   iss_pair,
    input  [3:0]            iss_stage,
    input  [1:0]            iss_lanes,
    input  [31:0]           coord_l0,
    input  [31:0]           coord_l1,

    // Lookup result, P5
    output                  lk_valid,
    output [3:0]            lk_slot,
    output                  lk_pair,
    output [3:0]            lk_stage,
    output [1:0]            lk_done,
    output                  lk_park,

    // Fill ownership
    output                  wake,
    output                  owner_valid,
    output [3:0]            owner_slot,
    output                  owner_pair,
    output [1:0]            owner_lanes,
    output                  pick_hold,

    // Texel, P9
    output logic            tex_valid,
    output logic [3:0]      tex_slot,
    output logic            tex_pair,
    output logic [3:0]      tex_stage,
    output logic [1:0]      tex_lanes,
    output [31:0]           texel_l0,
    output [31:0]           texel_l1,

    // Fill link, mclk
    output                  fill_req_valid,
    input                   fill_req_ready,
    output [23:0]           fill_req_addr,
    input                   fill_rsp_valid,
    output                  fill_rsp_ready,
    input  [63:0]           fill_rsp_data,
    input                   fill_rsp_last
);

    // Stage word and descriptor fields
    localparam int STAGE_BITS = 36;
    localparam int DESC_BITS  = 33;
    localparam int TEX_LSB    = 28;
    localparam int SEL_LSB    = 6;
    localparam int MATRIX_LSB = 32;
    localparam int KEEP_BIT   = 34;

    // ========================================================================
    // P1: stage decode and offset read
    // ========================================================================

    logic [35:0] stage_word;
    logic [15:0] keep_before;
    logic [1:0]  matrix_select;
    logic        use_offset;
    logic [31:0] matrix;
    logic [15:0] offset_l0;
    logic [15:0] offset_l1;

    // A stage takes offsets only when an earlier stage of the quad keeps
    logic [15:0] keep_stage;

    always_comb begin
        for (int n = 0; n < 16; n++) begin
            keep_stage[n]  = stage_words[n*STAGE_BITS + KEEP_BIT];
            keep_before[n] = |(keep_stage & ((16'd1 << n) - 16'd1));
        end
    end

    // Stages whose texel is used, by an operand or by KEEP
    logic [15:0] texel_used_next;
    logic [15:0] texel_used;

    always_comb begin
        for (int n = 0; n < 16; n++) begin
            texel_used_next[n] = stage_words[n*STAGE_BITS + KEEP_BIT];
            for (int operand = 0; operand < 4; operand++) begin
                // Texel colour (3) or texel alpha (7)
                if (stage_words[n*STAGE_BITS + SEL_LSB + operand*3 +: 2] == 2'b11) begin
                    texel_used_next[n] = 1'b1;
                end
            end
        end
    end

    // The table follows a stage word write by one cycle, as the derived
    // flags of the configuration do. The input unit waits those out before
    // it takes the next pair, so no issue meets the old table.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            texel_used <= '0;
        end else begin
            texel_used <= texel_used_next;
        end
    end

    assign stage_word    = stage_words[iss_stage*STAGE_BITS +: STAGE_BITS];
    assign matrix_select = stage_word[MATRIX_LSB +: 2];
    assign use_offset    = matrix_select != 2'd0 && keep_before[iss_stage];

    always_comb begin
        case (matrix_select)
            2'd2:    matrix = matrices[32 +: 32];
            2'd3:    matrix = matrices[64 +: 32];
            default: matrix = matrices[0 +: 32];
        endcase
    end

    logic        tex_keep;
    logic [15:0] stored_l0;
    logic [15:0] stored_l1;
    logic        bypass;

    offset_registers u_offsets (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_valid   (tex_valid && tex_keep),
        .write_context ({tex_slot, tex_pair}),
        .write_lanes   (tex_lanes),
        .write_l0      (texel_l0[15:0]),
        .write_l1      (texel_l1[15:0]),
        .read_context  ({iss_slot, iss_pair}),
        .read_l0       (stored_l0),
        .read_l1       (stored_l1)
    );

    // A texel of a KEEP stage is written at the end of P9, so an issue whose
    // P1 falls in that P9 takes it from the texel register.
    assign bypass    = tex_valid && tex_keep && {tex_slot, tex_pair} == {iss_slot, iss_pair};
    assign offset_l0 = (bypass && tex_lanes[0]) ? texel_l0[15:0] : stored_l0;
    assign offset_l1 = (bypass && tex_lanes[1]) ? texel_l1[15:0] : stored_l1;

    // ========================================================================
    // Shared pipeline, P2 to P4
    // ========================================================================

    logic        p2_valid;
    logic [3:0]  p2_slot;
    logic        p2_pair;
    logic [3:0]  p2_stage;
    logic [1:0]  p2_lanes;
    logic        p2_keep;
    logic        p2_indirect;
    logic [2:0]  p2_tex;

    logic        p3_valid;
    logic [3:0]  p3_slot;
    logic        p3_pair;
    logic [3:0]  p3_stage;
    logic [1:0]  p3_lanes;
    logic        p3_keep;
    logic        p3_indirect;
    logic [2:0]  p3_tex;
    logic [23:0] p3_base;
    logic [2:0]  p3_width_log;
    logic [2:0]  p3_height_log;
    logic [2:0]  p3_row_shift;
    logic        p3_rgb565;
    logic        p3_clamp_s;
    logic        p3_clamp_t;

    logic        p4_valid;
    logic [3:0]  p4_slot;
    logic        p4_pair;
    logic [3:0]  p4_stage;
    logic [1:0]  p4_lanes;
    logic        p4_keep;
    logic [23:0] p4_base;
    logic        p4_rgb565;
    logic [1:0]  p4_read_lanes;

    // The texel use is looked up in P3, so the bank enables of P4 add only
    // the hit to it.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            p2_valid      <= 1'b0;
            p3_valid      <= 1'b0;
            p4_valid      <= 1'b0;
            p4_read_lanes <= '0;
        end else begin
            p2_valid      <= iss_valid;
            p3_valid      <= p2_valid;
            p4_valid      <= p3_valid;
            p4_read_lanes <= (p3_valid && texel_used[p3_stage]) ? p3_lanes : 2'b00;
        end
    end

    always_ff @(posedge clk) begin
        if (iss_valid) begin
            p2_slot     <= iss_slot;
            p2_pair     <= iss_pair;
            p2_stage    <= iss_stage;
            p2_lanes    <= iss_lanes;
            p2_keep     <= stage_word[KEEP_BIT];
            p2_indirect <= matrix_select != 2'd0;
            p2_tex      <= stage_word[TEX_LSB +: 3];
        end
    end

    // Descriptor fields, with the narrowest RGB565 texture 16 texels wide
    logic [32:0] desc;
    logic        desc_rgb565;
    logic [2:0]  desc_width_log;

    assign desc           = tex_desc[p2_tex*DESC_BITS +: DESC_BITS];
    assign desc_rgb565    = desc[30];
    assign desc_width_log = (desc_rgb565 && desc[26:24] == 3'd0) ? 3'd1 : desc[26:24];

    always_ff @(posedge clk) begin
        if (p2_valid) begin
            p3_slot       <= p2_slot;
            p3_pair       <= p2_pair;
            p3_stage      <= p2_stage;
            p3_lanes      <= p2_lanes;
            p3_keep       <= p2_keep;
            p3_indirect   <= p2_indirect;
            p3_tex        <= p2_tex;
            p3_base       <= desc[23:0];
            p3_width_log  <= desc_width_log;
            p3_height_log <= desc[29:27];
            p3_row_shift  <= desc_width_log - 3'(desc_rgb565);
            p3_rgb565     <= desc_rgb565;
            p3_clamp_s    <= desc[31];
            p3_clamp_t    <= desc[32];
        end
    end

    always_ff @(posedge clk) begin
        if (p3_valid) begin
            p4_slot   <= p3_slot;
            p4_pair   <= p3_pair;
            p4_stage  <= p3_stage;
            p4_lanes  <= p3_lanes;
            p4_keep   <= p3_keep;
            p4_base   <= p3_base;
            p4_rgb565 <= p3_rgb565;
        end
    end

    // ========================================================================
    // Texture address, one unit per lane
    // ========================================================================

    logic [8*14-1:0]  tile_offset;
    logic [7:0]       row_set;
    logic [7:0]       column_set;
    logic [2*32-1:0]  bank_addr;
    logic [3:0]       frac_u [2];
    logic [3:0]       frac_v [2];
    logic [7:0]       tap_bank [2];
    logic [1:0]       tap_half [2];

    texture_address u_address_l0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .load_p2    (iss_valid && iss_lanes[0]),
        .coord      (coord_l0),
        .matrix     (matrix),
        .offset_r   (use_offset ? offset_l0[7:0] : 8'd0),
        .offset_g   (use_offset ? offset_l0[15:8] : 8'd0),
        .load_p3    (p2_valid && p2_lanes[0]),
        .load_p4    (p3_valid && p3_lanes[0]),
        .indirect   (p3_indirect),
        .width_log  (p3_width_log),
        .height_log (p3_height_log),
        .row_shift  (p3_row_shift),
        .rgb565     (p3_rgb565),
        .clamp_s    (p3_clamp_s),
        .clamp_t    (p3_clamp_t),
        .tex        (p3_tex),
        .tile_offset (tile_offset[0 +: 56]),
        .row_set    (row_set[0 +: 4]),
        .column_set (column_set[0 +: 4]),
        .bank_addr  (bank_addr[0 +: 32]),
        .frac_u     (frac_u[0]),
        .frac_v     (frac_v[0]),
        .tap_bank   (tap_bank[0]),
        .tap_half   (tap_half[0])
    );

    texture_address u_address_l1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .load_p2    (iss_valid && iss_lanes[1]),
        .coord      (coord_l1),
        .matrix     (matrix),
        .offset_r   (use_offset ? offset_l1[7:0] : 8'd0),
        .offset_g   (use_offset ? offset_l1[15:8] : 8'd0),
        .load_p3    (p2_valid && p2_lanes[1]),
        .load_p4    (p3_valid && p3_lanes[1]),
        .indirect   (p3_indirect),
        .width_log  (p3_width_log),
        .height_log (p3_height_log),
        .row_shift  (p3_row_shift),
        .rgb565     (p3_rgb565),
        .clamp_s    (p3_clamp_s),
        .clamp_t    (p3_clamp_t),
        .tex        (p3_tex),
        .tile_offset (tile_offset[56 +: 56]),
        .row_set    (row_set[4 +: 4]),
        .column_set (column_set[4 +: 4]),
        .bank_addr  (bank_addr[32 +: 32]),
        .frac_u     (frac_u[1]),
        .frac_v     (frac_v[1]),
        .tap_bank   (tap_bank[1]),
        .tap_half   (tap_half[1])
    );

    // ========================================================================
    // Tags, lookup control and fill
    // ========================================================================

    logic [7:0]   hit;
    logic [15:0]  valid_sets;
    logic         fill_start;
    logic [23:0]  fill_line;
    logic [3:0]   fill_set;
    logic         fill_idle;
    logic         fill_wake;
    logic         write_issue;
    logic [7:0]   write_addr;
    logic [127:0] write_data;
    logic         tag_finish;
    logic [3:0]   tag_set;
    logic [7:0]   bank_enable;
    logic [7:0]   bank_write;
    logic [63:0]  bank_address;

    texel_tags u_tags (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .lookup_base       (p4_base),
        .lookup_offset     (tile_offset),
        .lookup_row_set    (row_set),
        .lookup_column_set (column_set),
        .lookup_hit        (hit),
        .invalidate_all    (cache_invalidate),
        .start_valid       (fill_start),
        .start_set         (fill_set),
        .start_line        (fill_line),
        .finish_valid      (tag_finish),
        .finish_set        (tag_set),
        .valid_sets        (valid_sets)
    );

    texel_cache u_cache (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .p4_valid     (p4_valid),
        .p4_slot      (p4_slot),
        .p4_pair      (p4_pair),
        .p4_stage     (p4_stage),
        .p4_lanes     (p4_lanes),
        .read_lanes   (p4_read_lanes),
        .hit          (hit),
        .base         (p4_base),
        .tile_offset  (tile_offset),
        .row_set      (row_set),
        .column_set   (column_set),
        .bank_addr    (bank_addr),
        .lk_valid     (lk_valid),
        .lk_slot      (lk_slot),
        .lk_pair      (lk_pair),
        .lk_stage     (lk_stage),
        .lk_done      (lk_done),
        .lk_park      (lk_park),
        .wake         (wake),
        .owner_valid  (owner_valid),
        .owner_slot   (owner_slot),
        .owner_pair   (owner_pair),
        .owner_lanes  (owner_lanes),
        .fill_idle    (fill_idle),
        .fill_start   (fill_start),
        .fill_line    (fill_line),
        .fill_set     (fill_set),
        .fill_wake    (fill_wake),
        .write_issue  (write_issue),
        .write_addr   (write_addr),
        .bank_enable  (bank_enable),
        .bank_write   (bank_write),
        .bank_address (bank_address)
    );

    logic        fill_core_clear_n;
    logic        req_valid;
    logic [23:0] req_addr;
    logic        req_ready;
    logic [3:0]  avail;
    logic [63:0] head_data;
    logic        head_last;
    logic        pop;

    fill_engine u_fill_engine (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .mem_rst_n_clk (mem_rst_n_clk),
        .scan_en       (scan_en),
        .core_clear_n  (fill_core_clear_n),
        .start_valid   (fill_start),
        .start_line    (fill_line),
        .start_set     (fill_set),
        .idle          (fill_idle),
        .bubble_p1     (!iss_valid),
        .bubble_p2     (!p2_valid),
        .bubble_p3     (!p3_valid),
        .bubble_p4     (!p4_valid),
        .pick_hold     (pick_hold),
        .write_issue   (write_issue),
        .write_addr    (write_addr),
        .write_data    (write_data),
        .tag_finish    (tag_finish),
        .tag_set       (tag_set),
        .wake          (fill_wake),
        .req_valid     (req_valid),
        .req_addr      (req_addr),
        .req_ready     (req_ready),
        .avail         (avail),
        .head_data     (head_data),
        .head_last     (head_last),
        .pop           (pop)
    );

    fill_channel u_fill_channel (
        .clk            (clk),
        .core_clear_n   (fill_core_clear_n),
        .mem_rst_n_clk  (mem_rst_n_clk),
        .mclk           (mclk),
        .mem_rst_n      (mem_rst_n),
        .scan_en        (scan_en),
        .req_valid      (req_valid),
        .req_addr       (req_addr),
        .req_ready      (req_ready),
        .avail          (avail),
        .head_data      (head_data),
        .head_last      (head_last),
        .pop            (pop),
        .fill_req_valid (fill_req_valid),
        .fill_req_ready (fill_req_ready),
        .fill_req_addr  (fill_req_addr),
        .fill_rsp_valid (fill_rsp_valid),
        .fill_rsp_ready (fill_rsp_ready),
        .fill_rsp_data  (fill_rsp_data),
        .fill_rsp_last  (fill_rsp_last)
    );

    // ========================================================================
    // Texel banks
    // ========================================================================

    logic [4*32-1:0] read_l0;
    logic [4*32-1:0] read_l1;

    ram_1p_256x32 u_texel_bank_l0_b0 (
        .clk          (clk),
        .enable       (bank_enable[0]),
        .write_enable (bank_write[0]),
        .addr         (bank_address[0*8 +: 8]),
        .write_data   (write_data[0*32 +: 32]),
        .read_data    (read_l0[0*32 +: 32])
    );

    ram_1p_256x32 u_texel_bank_l0_b1 (
        .clk          (clk),
        .enable       (bank_enable[1]),
        .write_enable (bank_write[1]),
        .addr         (bank_address[1*8 +: 8]),
        .write_data   (write_data[1*32 +: 32]),
        .read_data    (read_l0[1*32 +: 32])
    );

    ram_1p_256x32 u_texel_bank_l0_b2 (
        .clk          (clk),
        .enable       (bank_enable[2]),
        .write_enable (bank_write[2]),
        .addr         (bank_address[2*8 +: 8]),
        .write_data   (write_data[2*32 +: 32]),
        .read_data    (read_l0[2*32 +: 32])
    );

    ram_1p_256x32 u_texel_bank_l0_b3 (
        .clk          (clk),
        .enable       (bank_enable[3]),
        .write_enable (bank_write[3]),
        .addr         (bank_address[3*8 +: 8]),
        .write_data   (write_data[3*32 +: 32]),
        .read_data    (read_l0[3*32 +: 32])
    );

    ram_1p_256x32 u_texel_bank_l1_b0 (
        .clk          (clk),
        .enable       (bank_enable[4]),
        .write_enable (bank_write[4]),
        .addr         (bank_address[4*8 +: 8]),
        .write_data   (write_data[0*32 +: 32]),
        .read_data    (read_l1[0*32 +: 32])
    );

    ram_1p_256x32 u_texel_bank_l1_b1 (
        .clk          (clk),
        .enable       (bank_enable[5]),
        .write_enable (bank_write[5]),
        .addr         (bank_address[5*8 +: 8]),
        .write_data   (write_data[1*32 +: 32]),
        .read_data    (read_l1[1*32 +: 32])
    );

    ram_1p_256x32 u_texel_bank_l1_b2 (
        .clk          (clk),
        .enable       (bank_enable[6]),
        .write_enable (bank_write[6]),
        .addr         (bank_address[6*8 +: 8]),
        .write_data   (write_data[2*32 +: 32]),
        .read_data    (read_l1[2*32 +: 32])
    );

    ram_1p_256x32 u_texel_bank_l1_b3 (
        .clk          (clk),
        .enable       (bank_enable[7]),
        .write_enable (bank_write[7]),
        .addr         (bank_address[7*8 +: 8]),
        .write_data   (write_data[3*32 +: 32]),
        .read_data    (read_l1[3*32 +: 32])
    );

    // ========================================================================
    // Filter pipeline, P5 to P9
    // ========================================================================

    logic        p5_keep;
    logic [1:0]  p5_read_lanes;
    logic [1:0]  p6_read_lanes;
    logic [1:0]  p7_read_lanes;
    logic [1:0]  p8_read_lanes;
    logic [1:0]  p6_lanes;
    logic [3:0]  p6_slot;
    logic        p6_pair;
    logic [3:0]  p6_stage;
    logic        p6_keep;
    logic [1:0]  p7_lanes;
    logic [3:0]  p7_slot;
    logic        p7_pair;
    logic [3:0]  p7_stage;
    logic        p7_keep;
    logic [1:0]  p8_lanes;
    logic [3:0]  p8_slot;
    logic        p8_pair;
    logic [3:0]  p8_stage;
    logic        p8_keep;

    // The footprint moves to P6 for every lane whose stage uses its texel,
    // hit or not, so the clock gate of that stage does not wait for the
    // compare. From F1 the filter runs only for lanes whose banks were read.
    // A lane that completes with its texel unused still gets tex_valid, but
    // its texel register keeps the last texel it used.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            p5_read_lanes <= '0;
            p6_read_lanes <= '0;
            p7_read_lanes <= '0;
            p8_read_lanes <= '0;
            p6_lanes      <= '0;
            p7_lanes      <= '0;
            p8_lanes      <= '0;
            tex_valid     <= 1'b0;
            tex_lanes     <= '0;
        end else begin
            p5_read_lanes <= p4_read_lanes;
            p6_read_lanes <= p5_read_lanes & lk_done;
            p7_read_lanes <= p6_read_lanes;
            p8_read_lanes <= p7_read_lanes;
            p6_lanes      <= lk_done;
            p7_lanes      <= p6_lanes;
            p8_lanes      <= p7_lanes;
            tex_valid     <= p8_lanes != 2'b00;
            tex_lanes     <= p8_lanes;
        end
    end

    always_ff @(posedge clk) begin
        if (p4_valid) begin
            p5_keep <= p4_keep;
        end
        if (lk_done != 2'b00) begin
            p6_slot  <= lk_slot;
            p6_pair  <= lk_pair;
            p6_stage <= lk_stage;
            p6_keep  <= p5_keep;
        end
        if (p6_lanes != 2'b00) begin
            p7_slot  <= p6_slot;
            p7_pair  <= p6_pair;
            p7_stage <= p6_stage;
            p7_keep  <= p6_keep;
        end
        if (p7_lanes != 2'b00) begin
            p8_slot  <= p7_slot;
            p8_pair  <= p7_pair;
            p8_stage <= p7_stage;
            p8_keep  <= p7_keep;
        end
        if (p8_lanes != 2'b00) begin
            tex_slot  <= p8_slot;
            tex_pair  <= p8_pair;
            tex_stage <= p8_stage;
            tex_keep  <= p8_keep;
        end
    end

    texel_filter u_filter_l0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .load_p5    (p4_read_lanes[0]),
        .load_p6    (p5_read_lanes[0]),
        .load_p7    (p6_read_lanes[0]),
        .load_p8    (p7_read_lanes[0]),
        .load_p9    (p8_read_lanes[0]),
        .frac_u     (frac_u[0]),
        .frac_v     (frac_v[0]),
        .tap_bank   (tap_bank[0]),
        .tap_half   (tap_half[0]),
        .rgb565     (p4_rgb565),
        .bank_data  (read_l0),
        .texel      (texel_l0)
    );

    texel_filter u_filter_l1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .load_p5    (p4_read_lanes[1]),
        .load_p6    (p5_read_lanes[1]),
        .load_p7    (p6_read_lanes[1]),
        .load_p8    (p7_read_lanes[1]),
        .load_p9    (p8_read_lanes[1]),
        .frac_u     (frac_u[1]),
        .frac_v     (frac_v[1]),
        .tap_bank   (tap_bank[1]),
        .tap_half   (tap_half[1]),
        .rgb565     (p4_rgb565),
        .bank_data  (read_l1),
        .texel      (texel_l1)
    );

    // ========================================================================
    // Assertions
    // ========================================================================

    // A texel leaves a fixed four cycles after the F0 slot of its lookup.
    // In that slot all four banks of a lane are read exactly when the lane
    // completes and its stage uses the texel.
    logic [7:0] bank_reads;
    logic [7:0] reads_wanted;
    logic [1:0] done_history [4];

    assign bank_reads   = bank_enable & ~bank_write;
    assign reads_wanted = {{4{lk_done[1] && p5_read_lanes[1]}}, {4{lk_done[0] && p5_read_lanes[0]}}};

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (int k = 0; k < 4; k++) begin
                done_history[k] <= '0;
            end
        end else begin
            done_history[0] <= lk_done;
            for (int k = 1; k < 4; k++) begin
                done_history[k] <= done_history[k-1];
            end
            assert (bank_reads == reads_wanted)
                else $error("bank reads %b in F0, lookup wants %b", bank_reads, reads_wanted);
            assert (fill_idle || !valid_sets[tag_set])
                else $error("set %0d valid while its fill runs", tag_set);
            assert (tex_lanes == done_history[3] && tex_valid == (done_history[3] != 2'b00))
                else $error("texel did not follow its fetch by four cycles");
        end
    end

endmodule
