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
    input                     writeback_next,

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

    // Pointer copies per 16 bits, the last for the kind
    localparam int READ_COPIES  = 13;
    localparam int WRITE_COPIES = 13;

    logic [1:0]              entry_kind [2];
    logic [191:0]            entry_data [2];
    logic                    write_ptr;
    logic                    read_ptr;
    logic [WRITE_COPIES-1:0] entry_open [2];
    logic [READ_COPIES-1:0]  read_copy;
    logic [1:0]              entry_count;
    logic [1:0]              write_count;
    logic                    push;
    logic                    pop;
    logic [1:0]              head_kind;
    logic [191:0]            head_data;
    logic                    head_valid;

    assign push       = rast_valid && rast_ready;
    assign head_valid = entry_count != 2'd0;
    assign head_kind  = entry_kind[read_copy[READ_COPIES-1]];

    for (genvar k = 0; k < 12; k++) begin : g_head
        assign head_data[k*16 +: 16] = entry_data[read_copy[k]][k*16 +: 16];
    end

    // While rast_ready is high the entry at the write pointer is free, so it
    // is loaded whether or not a packet comes, and rast_valid steers only
    // the pointers.
    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            for (int k = 0; k < 12; k++) begin
                if (entry_open[e][k]) begin
                    entry_data[e][k*16 +: 16] <= rast_data[k*16 +: 16];
                end
            end
            if (entry_open[e][WRITE_COPIES-1]) begin
                entry_kind[e] <= rast_kind;
            end
        end
    end

    // A waiting config write holds rast_ready low until it takes effect.
    // rast_valid and rast_kind arrive late, so the outcomes with and without
    // a packet are prepared and the port chooses between them.
    logic       pop_write;
    logic [1:0] count_next;
    logic [1:0] write_count_next;
    logic       write_ptr_next;
    logic       read_ptr_next;
    logic       ready_hold;
    logic       ready_take;
    logic       ready_next;

    always_comb begin
        pop_write        = pop && head_kind == KIND_WRITE;
        count_next       = entry_count + {1'b0, push} - {1'b0, pop};
        write_count_next = write_count + {1'b0, push && rast_kind == KIND_WRITE} - {1'b0, pop_write};
        write_ptr_next   = write_ptr ^ push;
        read_ptr_next    = read_ptr ^ pop;
        ready_hold       = entry_count - {1'b0, pop} != 2'd2 && write_count - {1'b0, pop_write} == 2'd0;
        ready_take       = entry_count + 2'd1 - {1'b0, pop} != 2'd2 && write_count - {1'b0, pop_write} == 2'd0;
        ready_next       = push ? ready_take && rast_kind != KIND_WRITE : ready_hold;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr   <= 1'b0;
            read_ptr    <= 1'b0;
            entry_count <= '0;
            write_count <= '0;
            rast_ready  <= 1'b0;
        end else begin
            write_ptr   <= write_ptr_next;
            read_ptr    <= read_ptr_next;
            entry_count <= count_next;
            write_count <= write_count_next;
            rast_ready  <= ready_next;
        end
    end

    for (genvar k = 0; k < READ_COPIES; k++) begin : g_read_copy
        logic read_at;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_at <= 1'b0;
            end else begin
                read_at <= read_ptr_next;
            end
        end

        assign read_copy[k] = read_at;
    end

    for (genvar k = 0; k < WRITE_COPIES; k++) begin : g_write_copy
        logic open_0;
        logic open_1;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                open_0 <= 1'b0;
                open_1 <= 1'b0;
            end else if (push) begin
                open_0 <= ready_take && rast_kind != KIND_WRITE && write_ptr;
                open_1 <= ready_take && rast_kind != KIND_WRITE && !write_ptr;
            end else begin
                open_0 <= ready_hold && !write_ptr;
                open_1 <= ready_hold && write_ptr;
            end
        end

        assign entry_open[0][k] = open_0;
        assign entry_open[1][k] = open_1;
    end

    // ========================================================================
    // Packet processing
    // ========================================================================

    // Register 4 writes that found port B busy queue in the spill buffer, so
    // the coordinate writes of the following pairs need not wait for them.
    localparam int SPILL_DEPTH = 2;
    localparam int SPILL_BITS  = $clog2(SPILL_DEPTH);

    logic                  quad_open;
    logic                  alloc_free;
    logic                  started;
    logic [2:0]            pending;
    logic [1:0]            settle;
    logic [1:0]            read_gap;
    logic [SPILL_BITS:0]   spill_count;
    logic [SPILL_BITS-1:0] spill_head [5];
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
                     && (second || alloc_free);
        needed     = started ? pending : {uses_reg4, uses_set};
        do_set0    = slot_ready && needed[0];
        do_set1    = slot_ready && !needed[0] && needed[1];
        do_reg4    = slot_ready && needed[2] && !writeback_next && !spill_valid;
        remaining  = needed & ~{do_reg4, do_set1, do_set0};
        spill_room = spill_count != (SPILL_BITS+1)'(SPILL_DEPTH) || spill_drain;
        pair_done  = slot_ready && remaining[1:0] == 2'b00 && (!remaining[2] || spill_room);
        spill_load = pair_done && remaining[2];

        take_write = head_valid && head_kind == KIND_WRITE && !quad_open && settle == 2'd0
                     && core_idle && !activate && !spill_valid;
        take_read  = head_valid && head_kind == KIND_READ && !quad_open && settle == 2'd0
                     && all_reserved && !activate && !spill_valid && rob_free && read_gap == 2'd0;

        pop = pair_done || stray_second || take_write || take_read;
    end

    logic quad_done;

    assign quad_done = pair_done && second;

    // Status events are registered. A read cannot see the delay, because it
    // leaves the buffer in a cycle of its own.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_set     <= 1'b0;
            quad_accepted <= 1'b0;
        end else begin
            error_set     <= drop_open || stray_second;
            quad_accepted <= quad_done;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quad_open     <= 1'b0;
            alloc_free    <= 1'b0;
            started       <= 1'b0;
            pending       <= '0;
            settle        <= '0;
            read_gap      <= '0;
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
                settle <= 2'd3;
            end else if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end

            // Reads are three cycles apart, the length of the read pipeline
            if (take_read) begin
                read_gap <= 2'd2;
            end else if (read_gap != 2'd0) begin
                read_gap <= read_gap - 2'd1;
            end

            // A quad whose last register 4 write was spilled starts when the spill drains
            activate <= (quad_done && !spill_load) || (spill_drain && spill_activate);
            if (quad_done) begin
                alloc_slot <= alloc_slot + 4'd1;
            end

            // A released slot is seen a cycle late. No slot turns busy while
            // it is the one to allocate.
            alloc_free <= quad_done ? !slot_busy[alloc_slot + 4'd1] : !slot_busy[alloc_slot];
            if (quad_done && !spill_load) begin
                activate_slot <= alloc_slot;
            end else if (spill_drain && spill_activate) begin
                activate_slot <= spill_slot;
            end
        end
    end

    // ========================================================================
    // Coordinate and register 4 writes
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coord_write_enable <= 1'b0;
        end else begin
            coord_write_enable <= do_set0 || do_set1;
        end
    end

    // The set to write next is registered a cycle ahead. It reads the flags
    // of the configuration, which is why a config write settles for three
    // cycles.
    logic       set_zero_next;
    logic [4:0] set_one;

    always_comb begin
        if (pair_done) begin
            set_zero_next = uses_set[0];
        end else if (slot_ready) begin
            set_zero_next = remaining[0];
        end else begin
            set_zero_next = needed[0];
        end
    end

    for (genvar k = 0; k < 5; k++) begin : g_set_copy
        logic select;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                select <= 1'b0;
            end else begin
                select <= !set_zero_next;
            end
        end

        assign set_one[k] = select;
    end

    // The macros write only with the enable, so address and data load freely
    always_ff @(posedge clk) begin
        coord_write_addr      <= {2'b00, alloc_slot, second, set_one[4]};
        coord_write_l0[15:0]  <= set_one[0] ? head_data[47:32]   : head_data[15:0];
        coord_write_l0[31:16] <= set_one[1] ? head_data[63:48]   : head_data[31:16];
        coord_write_l1[15:0]  <= set_one[2] ? head_data[143:128] : head_data[111:96];
        coord_write_l1[31:16] <= set_one[3] ? head_data[159:144] : head_data[127:112];
    end

    logic [87:0] raster_color;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_raster_color
        for (genvar ch = 0; ch < 4; ch++) begin : g_channel
            assign raster_color[lane*COLOR_BITS + ch*CHANNEL_BITS +: CHANNEL_BITS] =
                {3'b000, head_data[lane*96 + 64 + ch*8 +: 8]};
        end
    end

    // Spilled register 4 writes drain ahead of new ones, in order. A write
    // is registered here and reaches port B a cycle later, so it checks the
    // write-back of that cycle.
    assign spill_valid    = spill_count != '0;
    assign spill_drain    = spill_valid && !writeback_next;
    assign spill_activate = spill_starts[spill_head[4]];
    assign spill_slot     = spill_addr[spill_head[4]][4:1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spill_count <= '0;
            spill_tail  <= '0;
        end else begin
            spill_count <= spill_count + (SPILL_BITS+1)'(spill_load) - (SPILL_BITS+1)'(spill_drain);
            if (spill_load) begin
                spill_tail <= spill_tail + 1'b1;
            end
        end
    end

    // Head pointer copies
    for (genvar k = 0; k < 5; k++) begin : g_spill_copy
        logic [SPILL_BITS-1:0] head_at;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head_at <= '0;
            end else if (spill_drain) begin
                head_at <= head_at + 1'b1;
            end
        end

        assign spill_head[k] = head_at;
    end

    always_ff @(posedge clk) begin
        // The tail entry is free whenever there is room, so it loads before
        // the decision to spill
        if (spill_room) begin
            spill_addr[spill_tail]   <= {alloc_slot, second};
            spill_data[spill_tail]   <= raster_color;
            spill_starts[spill_tail] <= second;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg4_write_valid <= 1'b0;
        end else begin
            reg4_write_valid <= spill_drain || do_reg4;
        end
    end

    always_ff @(posedge clk) begin
        reg4_write_addr        <= spill_valid ? {spill_addr[spill_head[4]], 3'd4} : {alloc_slot, second, 3'd4};
        reg4_write_data[21:0]  <= spill_valid ? spill_data[spill_head[0]][21:0]  : raster_color[21:0];
        reg4_write_data[43:22] <= spill_valid ? spill_data[spill_head[1]][43:22] : raster_color[43:22];
        reg4_write_data[65:44] <= spill_valid ? spill_data[spill_head[2]][65:44] : raster_color[65:44];
        reg4_write_data[87:66] <= spill_valid ? spill_data[spill_head[3]][87:66] : raster_color[87:66];
    end

    // ========================================================================
    // Configuration packets
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_write_valid <= 1'b0;
            cfg_read_valid  <= 1'b0;
        end else begin
            cfg_write_valid <= take_write;
            cfg_read_valid  <= take_read;
        end
    end

    always_ff @(posedge clk) begin
        if (take_write) begin
            cfg_write_addr <= head_data[71:64];
            cfg_write_data <= head_data[COLOR_BITS-1:0];
        end
        if (take_read) begin
            cfg_read_addr <= head_data[71:64];
        end
    end

endmodule
