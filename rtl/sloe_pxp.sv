// ----------------------------------------------------------------------------
// sloe_pxp.sv   Pixel combiner and texture unit, top level
// ----------------------------------------------------------------------------

module sloe_pxp
    import sloe_pxp_pkg::*;
(
    input          clk,
    input          rst_n,

    input          rast_valid,
    output         rast_ready,
    input  [1:0]   rast_kind,
    input  [191:0] rast_data,

    output         pix_valid,
    input          pix_ready,
    output [79:0]  pix_data,

    input          mclk,
    input          mrst_n,
    output         fill_req_valid,
    input          fill_req_ready,
    output [23:0]  fill_req_addr,
    input          fill_rsp_valid,
    output         fill_rsp_ready,
    input  [63:0]  fill_rsp_data,
    input          fill_rsp_last,

    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // ========================================================================
    // Resets and scan
    // ========================================================================

    logic core_rst_n;
    logic mem_rst_n;
    logic mem_rst_n_clk;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_mem_reset (
        .clk       (mclk),
        .rst_n_in  (mrst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_rst_n)
    );

    // The fill channel's clk half clears synchronously, and the fill engine
    // beside it stays out of the memory reset.
    reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_mem_reset_clk (
        .clk       (clk),
        .rst_n_in  (mrst_n),
        .test_mode (test_mode),
        .rst_n_out (mem_rst_n_clk)
    );

    // Chains are stitched after synthesis, which connects these ports
    logic [7:0] unused_scan_in;

    assign unused_scan_in = scan_in;
    assign scan_out       = 8'h00;

    // ========================================================================
    // Configuration
    // ========================================================================

    logic [STAGES*STAGE_BITS-1:0]     stage_words;
    logic [DESCRIPTORS*DESC_BITS-1:0] tex_desc;
    logic [3*32-1:0]                  matrices;
    logic [4*COLOR_BITS-1:0]          constants;
    logic [4*COLOR_BITS-1:0]          inits;
    logic                             cache_invalidate;
    logic [3:0]                       last_stage;
    logic [1:0]                       uses_set;
    logic                             uses_reg4;
    logic [STAGES*4-1:0]              written_before;
    logic [STAGES*2-1:0]              dest_copies;
    logic [1:0]                       reg4_copies;

    logic        cfg_write_valid;
    logic [7:0]  cfg_write_addr;
    logic [43:0] cfg_write_data;
    logic        cfg_read_valid;
    logic [7:0]  cfg_read_addr;
    logic        status_next;
    logic        status_valid;
    logic [7:0]  status_addr;
    logic [43:0] status_value;
    logic        error_set;
    logic        quad_accepted;

    config_regs u_config (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .write_valid      (cfg_write_valid),
        .write_addr       (cfg_write_addr),
        .write_data       (cfg_write_data),
        .read_valid       (cfg_read_valid),
        .read_addr        (cfg_read_addr),
        .status_next      (status_next),
        .status_valid     (status_valid),
        .status_addr      (status_addr),
        .status_value     (status_value),
        .error_set        (error_set),
        .quad_accepted    (quad_accepted),
        .stage_words      (stage_words),
        .tex_desc         (tex_desc),
        .matrices         (matrices),
        .constants        (constants),
        .inits            (inits),
        .cache_invalidate (cache_invalidate),
        .last_stage       (last_stage),
        .uses_set         (uses_set),
        .uses_reg4        (uses_reg4),
        .written_before   (written_before),
        .dest_copies      (dest_copies),
        .reg4_copies      (reg4_copies)
    );

    // ========================================================================
    // Input unit
    // ========================================================================

    logic [SLOTS-1:0] slot_busy;
    logic             combiner_busy;
    logic             core_idle;
    logic             all_reserved;
    logic             rob_free;
    logic             pick_free;
    logic             pick_free_two;
    logic [3:0]       rob_tail;
    logic             rob_reserve;
    logic             writeback_next;

    logic        coord_write_enable;
    logic [7:0]  coord_write_addr;
    logic [31:0] coord_write_l0;
    logic [31:0] coord_write_l1;
    logic        reg4_write_valid;
    logic [7:0]  reg4_write_addr;
    logic [87:0] reg4_write_data;
    logic        activate;
    logic [3:0]  activate_slot;
    logic [3:0]  alloc_slot;

    logic        wb_next;
    logic        wb_valid;
    logic [7:0]  wb_addr;
    logic [1:0]  wb_lanes;
    logic [1:0]  wb_copies;
    logic [87:0] wb_data;

    assign core_idle = !(|slot_busy) && !combiner_busy;

    input_unit u_input (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .rast_valid         (rast_valid),
        .rast_ready         (rast_ready),
        .rast_kind          (rast_kind),
        .rast_data          (rast_data),
        .uses_set           (uses_set),
        .uses_reg4          (uses_reg4),
        .slot_busy          (slot_busy),
        .core_idle          (core_idle),
        .all_reserved       (all_reserved),
        .rob_free           (rob_free),
        .writeback_next     (writeback_next),
        .coord_write_enable (coord_write_enable),
        .coord_write_addr   (coord_write_addr),
        .coord_write_l0     (coord_write_l0),
        .coord_write_l1     (coord_write_l1),
        .reg4_write_valid   (reg4_write_valid),
        .reg4_write_addr    (reg4_write_addr),
        .reg4_write_data    (reg4_write_data),
        .activate           (activate),
        .activate_slot      (activate_slot),
        .alloc_slot         (alloc_slot),
        .cfg_write_valid    (cfg_write_valid),
        .cfg_write_addr     (cfg_write_addr),
        .cfg_write_data     (cfg_write_data),
        .cfg_read_valid     (cfg_read_valid),
        .cfg_read_addr      (cfg_read_addr),
        .error_set          (error_set),
        .quad_accepted      (quad_accepted)
    );

    // ========================================================================
    // Scheduler and coordinate file
    // ========================================================================

    logic        lk_valid;
    logic [3:0]  lk_slot;
    logic        lk_pair;
    logic [3:0]  lk_stage;
    logic [1:0]  lk_done;
    logic        lk_park;
    logic        wake;
    logic        owner_valid;
    logic [3:0]  owner_slot;
    logic        owner_pair;
    logic [1:0]  owner_lanes;
    logic        pick_hold;

    logic        coord_read_enable;
    logic [7:0]  coord_read_addr;
    logic [31:0] coord_l0;
    logic [31:0] coord_l1;
    logic        iss_valid;
    logic [3:0]  iss_slot;
    logic        iss_pair;
    logic [3:0]  iss_stage;
    logic [1:0]  iss_lanes;

    logic        write_valid;
    logic [3:0]  write_rob;
    logic        write_pair;
    logic [1:0]  write_lanes;

    scheduler u_scheduler (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .stage_words        (stage_words),
        .last_stage         (last_stage),
        .activate           (activate),
        .activate_slot      (activate_slot),
        .alloc_slot         (alloc_slot),
        .lk_valid           (lk_valid),
        .lk_slot            (lk_slot),
        .lk_pair            (lk_pair),
        .lk_stage           (lk_stage),
        .lk_done            (lk_done),
        .lk_park            (lk_park),
        .wake               (wake),
        .owner_valid        (owner_valid),
        .owner_slot         (owner_slot),
        .owner_pair         (owner_pair),
        .owner_lanes        (owner_lanes),
        .pick_hold          (pick_hold),
        .rob_free           (pick_free),
        .rob_free_two       (pick_free_two),
        .rob_tail           (rob_tail),
        .rob_reserve        (rob_reserve),
        .coord_read_enable  (coord_read_enable),
        .coord_read_addr    (coord_read_addr),
        .iss_valid          (iss_valid),
        .iss_slot           (iss_slot),
        .iss_pair           (iss_pair),
        .iss_stage          (iss_stage),
        .iss_lanes          (iss_lanes),
        .result_valid       (write_valid),
        .result_rob         (write_rob),
        .result_pair        (write_pair),
        .result_lanes       (write_lanes),
        .writeback_next     (writeback_next),
        .slot_busy          (slot_busy),
        .all_reserved       (all_reserved)
    );

    coordinate_file u_coord_file (
        .clk          (clk),
        .read_enable  (coord_read_enable),
        .read_addr    (coord_read_addr),
        .read_l0      (coord_l0),
        .read_l1      (coord_l1),
        .write_enable (coord_write_enable),
        .write_addr   (coord_write_addr),
        .write_l0     (coord_write_l0),
        .write_l1     (coord_write_l1)
    );

    // ========================================================================
    // Texture unit
    // ========================================================================

    logic        tex_valid;
    logic [3:0]  tex_slot;
    logic        tex_pair;
    logic [3:0]  tex_stage;
    logic [1:0]  tex_lanes;
    logic [31:0] texel_l0;
    logic [31:0] texel_l1;

    texture_unit u_texture (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .mclk             (mclk),
        .mem_rst_n        (mem_rst_n),
        .mem_rst_n_clk    (mem_rst_n_clk),
        .scan_en          (scan_en),
        .stage_words      (stage_words),
        .tex_desc         (tex_desc),
        .matrices         (matrices),
        .cache_invalidate (cache_invalidate),
        .iss_valid        (iss_valid),
        .iss_slot         (iss_slot),
        .iss_pair         (iss_pair),
        .iss_stage        (iss_stage),
        .iss_lanes        (iss_lanes),
        .coord_l0         (coord_l0),
        .coord_l1         (coord_l1),
        .lk_valid         (lk_valid),
        .lk_slot          (lk_slot),
        .lk_pair          (lk_pair),
        .lk_stage         (lk_stage),
        .lk_done          (lk_done),
        .lk_park          (lk_park),
        .wake             (wake),
        .owner_valid      (owner_valid),
        .owner_slot       (owner_slot),
        .owner_pair       (owner_pair),
        .owner_lanes      (owner_lanes),
        .pick_hold        (pick_hold),
        .tex_valid        (tex_valid),
        .tex_slot         (tex_slot),
        .tex_pair         (tex_pair),
        .tex_stage        (tex_stage),
        .tex_lanes        (tex_lanes),
        .texel_l0         (texel_l0),
        .texel_l1         (texel_l1),
        .fill_req_valid   (fill_req_valid),
        .fill_req_ready   (fill_req_ready),
        .fill_req_addr    (fill_req_addr),
        .fill_rsp_valid   (fill_rsp_valid),
        .fill_rsp_ready   (fill_rsp_ready),
        .fill_rsp_data    (fill_rsp_data),
        .fill_rsp_last    (fill_rsp_last)
    );

    // ========================================================================
    // Colour file and combiner
    // ========================================================================

    logic        read_enable_x;
    logic [7:0]  read_addr_x;
    logic        read_enable_y;
    logic [7:0]  read_addr_y;
    logic [87:0] read_x;
    logic [87:0] read_y;

    logic        result_valid;
    logic        result_pair;
    logic [1:0]  result_lanes;
    logic [63:0] result_pixels;

    color_file u_color_file (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .read_enable_x (read_enable_x),
        .read_addr_x   (read_addr_x),
        .read_enable_y (read_enable_y),
        .read_addr_y   (read_addr_y),
        .read_x        (read_x),
        .read_y        (read_y),
        .wb_next       (wb_next),
        .wb_valid      (wb_valid),
        .wb_addr       (wb_addr),
        .wb_lanes      (wb_lanes),
        .wb_copies     (wb_copies),
        .wb_data       (wb_data),
        .reg4_valid    (reg4_write_valid),
        .reg4_copies   (reg4_copies),
        .reg4_addr     (reg4_write_addr),
        .reg4_data     (reg4_write_data)
    );

    combiner u_combiner (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .stage_words        (stage_words),
        .constants          (constants),
        .inits              (inits),
        .last_stage         (last_stage),
        .written_before     (written_before),
        .dest_copies        (dest_copies),
        .lk_valid           (lk_valid),
        .lk_slot            (lk_slot),
        .lk_pair            (lk_pair),
        .lk_stage           (lk_stage),
        .lk_done            (lk_done),
        .read_enable_x      (read_enable_x),
        .read_addr_x        (read_addr_x),
        .read_enable_y      (read_enable_y),
        .read_addr_y        (read_addr_y),
        .read_x             (read_x),
        .read_y             (read_y),
        .tex_valid          (tex_valid),
        .tex_slot           (tex_slot),
        .tex_pair           (tex_pair),
        .tex_stage          (tex_stage),
        .tex_lanes          (tex_lanes),
        .texel_l0           (texel_l0),
        .texel_l1           (texel_l1),
        .wb_next            (wb_next),
        .wb_valid           (wb_valid),
        .wb_addr            (wb_addr),
        .wb_lanes           (wb_lanes),
        .wb_copies          (wb_copies),
        .wb_data            (wb_data),
        .result_valid       (result_valid),
        .result_pair        (result_pair),
        .result_lanes       (result_lanes),
        .result_pixels      (result_pixels),
        .busy               (combiner_busy)
    );

    // ========================================================================
    // Output unit
    // ========================================================================

    output_unit u_output (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .reserve_pair   (rob_reserve),
        .reserve_status (cfg_read_valid),
        .rob_free       (rob_free),
        .pick_free      (pick_free),
        .pick_free_two  (pick_free_two),
        .rob_tail       (rob_tail),
        .write_valid    (write_valid),
        .write_rob      (write_rob),
        .write_pair     (write_pair),
        .write_lanes    (write_lanes),
        .result_valid   (result_valid),
        .result_pair    (result_pair),
        .result_lanes   (result_lanes),
        .result_pixels  (result_pixels),
        .status_next    (status_next),
        .status_valid   (status_valid),
        .status_addr    (status_addr),
        .status_value   (status_value),
        .pix_valid      (pix_valid),
        .pix_ready      (pix_ready),
        .pix_data       (pix_data)
    );

endmodule
