// ----------------------------------------------------------------------------
// input_unit.sv   Rasterizer link, quad assembly and config decode
// ----------------------------------------------------------------------------

module input_unit
    import sloe_pxp_pkg::*;
(
    input                     clk,
    input                     rst_n,

    input                     rast_valid,
    output logic              rast_ready,
    input        [1:0]        rast_kind,
    input        [191:0]      rast_data,

    input        [1:0]        uses_set,
    input                     uses_reg4,
    input        [SLOTS-1:0]  slot_busy,
    input                     core_idle,
    input                     all_reserved,
    input                     rob_free,
    input                     color_port_busy,

    output logic              coord_write_enable,
    output logic [7:0]        coord_write_addr,
    output logic [31:0]       coord_write_l0,
    output logic [31:0]       coord_write_l1,

    output logic              reg4_write_valid,
    output logic [7:0]        reg4_write_addr,
    output logic [87:0]       reg4_write_data,

    output logic              activate,
    output logic [3:0]        activate_slot,
    output logic [3:0]        alloc_slot,

    output logic              cfg_write_valid,
    output logic [7:0]        cfg_write_addr,
    output logic [COLOR_BITS-1:0] cfg_write_data,
    output logic              cfg_read_valid,
    output logic [7:0]        cfg_read_addr,

    output logic              error_set,
    output logic              quad_accepted
);

    // ========================================================================
    // Skid buffer
    // ========================================================================

    logic [1:0]   entry_kind [2];
    logic [191:0] entry_data [2];
    logic         write_ptr;
    logic         read_ptr;
    logic [1:0]   entry_count;
    logic [1:0]   write_count;
    logic         push;
    logic         pop;
    logic [1:0]   head_kind;
    logic [191:0] head_data;
    logic         head_valid;

    assign push       = rast_valid && rast_ready;
    assign head_valid = entry_count != 2'd0;
    assign head_kind  = entry_kind[read_ptr];
    assign head_data  = entry_data[read_ptr];

    always_ff @(posedge clk) begin
        if (push) begin
            entry_kind[write_ptr] <= rast_kind;
            entry_data[write_ptr] <= rast_data;
        end
    end

    // A waiting config write holds rast_ready low until it takes effect
    logic [1:0] count_next;
    logic [1:0] write_count_next;

    always_comb begin
        count_next       = entry_count + {1'b0, push} - {1'b0, pop};
        write_count_next = write_count + {1'b0, push && rast_kind == KIND_WRITE}
                                       - {1'b0, pop && head_kind == KIND_WRITE};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr   <= 1'b0;
            read_ptr    <= 1'b0;
            entry_count <= '0;
            write_count <= '0;
            rast_ready  <= 1'b0;
        end else begin
            write_ptr   <= write_ptr ^ push;
            read_ptr    <= read_ptr ^ pop;
            entry_count <= count_next;
            write_count <= write_count_next;
            rast_ready  <= count_next != 2'd2 && write_count_next == 2'd0;
        end
    end

    // ========================================================================
    // Packet processing
    // ========================================================================

    // Register 4 writes that found port B busy queue in the spill buffer, so
    // the coordinate writes of the following pairs need not wait for them.
    localparam int SPILL_DEPTH = 2;
    localparam int SPILL_BITS  = $clog2(SPILL_DEPTH);

    logic                  quad_open;
    logic                  started;
    logic [2:0]            pending;
    logic [1:0]            settle;
    logic [SPILL_BITS:0]   spill_count;
    logic [SPILL_BITS-1:0] spill_head;
    logic [SPILL_BITS-1:0] spill_tail;
    logic [4:0]            spill_addr   [SPILL_DEPTH];
    logic [87:0]           spill_data   [SPILL_DEPTH];
    logic                  spill_starts [SPILL_DEPTH];
    logic                  spill_valid;
    logic                  spill_drain;
    logic                  spill_activate;
    logic [3:0]            spill_slot;

    logic        is_pair;
    logic        second;
    logic        drop_open;
    logic        stray_second;
    logic        slot_ready;
    logic [2:0]  needed;
    logic        do_set0;
    logic        do_set1;
    logic        do_reg4;
    logic [2:0]  remaining;
    logic        spill_room;
    logic        pair_done;
    logic        spill_load;
    logic        take_write;
    logic        take_read;

    always_comb begin
        is_pair      = head_kind == KIND_FIRST || head_kind == KIND_SECOND;
        second       = head_kind == KIND_SECOND;
        drop_open    = head_valid && quad_open && !second;
        stray_second = head_valid && !quad_open && second;

        // Pair writes: coordinate sets one a cycle, register 4 when port B is free
        slot_ready = head_valid && is_pair && !drop_open && !stray_second && settle == 2'd0
                     && (second || !slot_busy[alloc_slot]);
        needed     = started ? pending : {uses_reg4, uses_set};
        do_set0    = slot_ready && needed[0];
        do_set1    = slot_ready && !needed[0] && needed[1];
        do_reg4    = slot_ready && needed[2] && !color_port_busy && !spill_valid;
        remaining  = needed & ~{do_reg4, do_set1, do_set0};
        spill_room = spill_count != (SPILL_BITS+1)'(SPILL_DEPTH) || spill_drain;
        pair_done  = slot_ready && remaining[1:0] == 2'b00 && (!remaining[2] || spill_room);
        spill_load = pair_done && remaining[2];

        take_write = head_valid && head_kind == KIND_WRITE && !quad_open && settle == 2'd0
                     && core_idle && !activate && !spill_valid;
        take_read  = head_valid && head_kind == KIND_READ && !quad_open && settle == 2'd0
                     && all_reserved && !activate && !spill_valid && rob_free;

        pop = pair_done || stray_second || take_write || take_read;
    end

    assign error_set     = drop_open || stray_second;
    assign quad_accepted = pair_done && second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quad_open     <= 1'b0;
            started       <= 1'b0;
            pending       <= '0;
            settle        <= '0;
            alloc_slot    <= '0;
            activate      <= 1'b0;
            activate_slot <= '0;
        end else begin
            if (drop_open) begin
                quad_open <= 1'b0;
            end else if (pair_done) begin
                quad_open <= !second;
            end

            if (pair_done) begin
                started <= 1'b0;
            end else if (slot_ready) begin
                started <= 1'b1;
                pending <= remaining;
            end

            if (take_write) begin
                settle <= 2'd2;
            end else if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end

            // A quad whose last register 4 write was spilled starts when the spill drains
            activate <= (quad_accepted && !spill_load) || (spill_drain && spill_activate);
            if (quad_accepted) begin
                alloc_slot <= alloc_slot + 4'd1;
            end
            if (quad_accepted && !spill_load) begin
                activate_slot <= alloc_slot;
            end else if (spill_drain && spill_activate) begin
                activate_slot <= spill_slot;
            end
        end
    end

    // ========================================================================
    // Coordinate and register 4 writes
    // ========================================================================

    logic set_select;

    assign set_select = do_set1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coord_write_enable <= 1'b0;
        end else begin
            coord_write_enable <= do_set0 || do_set1;
        end
    end

    always_ff @(posedge clk) begin
        if (do_set0 || do_set1) begin
            coord_write_addr <= {2'b00, alloc_slot, second, set_select};
            coord_write_l0   <= set_select ? head_data[63:32]  : head_data[31:0];
            coord_write_l1   <= set_select ? head_data[159:128] : head_data[127:96];
        end
    end

    logic [87:0] raster_color;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_raster_color
        for (genvar ch = 0; ch < 4; ch++) begin : g_channel
            assign raster_color[lane*COLOR_BITS + ch*CHANNEL_BITS +: CHANNEL_BITS] =
                {3'b000, head_data[lane*96 + 64 + ch*8 +: 8]};
        end
    end

    // Spilled register 4 writes drain ahead of new ones, in order
    assign spill_valid    = spill_count != '0;
    assign spill_drain    = spill_valid && !color_port_busy;
    assign spill_activate = spill_starts[spill_head];
    assign spill_slot     = spill_addr[spill_head][4:1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spill_count <= '0;
            spill_head  <= '0;
            spill_tail  <= '0;
        end else begin
            spill_count <= spill_count + (SPILL_BITS+1)'(spill_load) - (SPILL_BITS+1)'(spill_drain);
            if (spill_load) begin
                spill_tail <= spill_tail + 1'b1;
            end
            if (spill_drain) begin
                spill_head <= spill_head + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (spill_load) begin
            spill_addr[spill_tail]   <= {alloc_slot, second};
            spill_data[spill_tail]   <= raster_color;
            spill_starts[spill_tail] <= second;
        end
    end

    assign reg4_write_valid = spill_drain || do_reg4;
    assign reg4_write_addr  = spill_valid ? {spill_addr[spill_head], 3'd4} : {alloc_slot, second, 3'd4};
    assign reg4_write_data  = spill_valid ? spill_data[spill_head] : raster_color;

    // ========================================================================
    // Configuration packets
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_write_valid <= 1'b0;
        end else begin
            cfg_write_valid <= take_write;
        end
    end

    always_ff @(posedge clk) begin
        if (take_write) begin
            cfg_write_addr <= head_data[71:64];
            cfg_write_data <= head_data[COLOR_BITS-1:0];
        end
    end

    assign cfg_read_valid = take_read;
    assign cfg_read_addr  = head_data[71:64];

endmodule
