// ----------------------------------------------------------------------------
// texel_cache.sv   Lookup result, fill ownership and bank ports
// ----------------------------------------------------------------------------

module texel_cache (
    input                   clk,
    input                   rst_n,

    // Lookup in P4, lane-major, tile k of a lane in row k/2 and column k%2
    input                   p4_valid,
    input  [3:0]            p4_slot,
    input                   p4_pair,
    input  [3:0]            p4_stage,
    input  [1:0]            p4_lanes,
    input  [1:0]            read_lanes,
    input  [7:0]            hit,
    input  [23:0]           base,
    input  [8*14-1:0]       tile_offset,
    input  [2*2*2-1:0]      row_set,
    input  [2*2*2-1:0]      column_set,
    input  [2*4*8-1:0]      bank_addr,

    // Lookup result, P5
    output logic            lk_valid,
    output logic [3:0]      lk_slot,
    output logic            lk_pair,
    output logic [3:0]      lk_stage,
    output logic [1:0]      lk_done,
    output logic            lk_park,

    // Ownership and wake
    output logic            wake,
    output logic            owner_valid,
    output [3:0]            owner_slot,
    output                  owner_pair,
    output logic [1:0]      owner_lanes,

    // Fill engine, start in P6
    input                   fill_idle,
    output logic            fill_start,
    output logic [23:0]     fill_line,
    output logic [3:0]      fill_set,
    input                   fill_wake,
    input                   write_issue,
    input  [7:0]            write_addr,

    // Texel banks, lane-major, bank {v[0], x[0]}
    output logic [7:0]      bank_enable,
    output logic [7:0]      bank_write,
    output logic [8*8-1:0]  bank_address
);

    // ========================================================================
    // P4: hit
    // ========================================================================

    logic [1:0] lane_hit;
    logic       all_hit;
    logic [7:0] missing;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            lane_hit[lane] = &hit[lane*4 +: 4];
            for (int tile = 0; tile < 4; tile++) begin
                missing[lane*4 + tile] = p4_lanes[lane] && !hit[lane*4 + tile];
            end
        end
        all_hit = (lane_hit[0] || !p4_lanes[0]) && (lane_hit[1] || !p4_lanes[1]);
    end

    // ========================================================================
    // P5: lookup result and first missing line
    // ========================================================================

    // The tile offsets move on with the result, and the missing line is
    // picked and added up in P5 to keep P4 to the compare.
    logic [1:0]  p5_lanes;
    logic [7:0]  p5_missing;
    logic [23:0] p5_base;
    logic [13:0] p5_offset [8];
    logic [7:0]  p5_row_set;
    logic [7:0]  p5_column_set;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lk_valid <= 1'b0;
            lk_done  <= '0;
            lk_park  <= 1'b0;
        end else begin
            lk_valid <= p4_valid;
            lk_done  <= (p4_valid && all_hit) ? p4_lanes : 2'b00;
            lk_park  <= p4_valid && !all_hit;
        end
    end

    always_ff @(posedge clk) begin
        if (p4_valid) begin
            lk_slot       <= p4_slot;
            lk_pair       <= p4_pair;
            lk_stage      <= p4_stage;
            p5_lanes      <= p4_lanes;
            p5_missing    <= missing;
            p5_base       <= base;
            p5_row_set    <= row_set;
            p5_column_set <= column_set;
            for (int k = 0; k < 8; k++) begin
                p5_offset[k] <= tile_offset[k*14 +: 14];
            end
        end
    end

    // Lane order, then tile order
    logic [13:0] miss_offset;
    logic [3:0]  miss_set;
    logic        miss_lane;

    always_comb begin
        miss_offset = p5_offset[7];
        miss_set    = {p5_row_set[7:6], p5_column_set[7:6]};
        miss_lane   = 1'b1;
        for (int k = 6; k >= 0; k--) begin
            if (p5_missing[k]) begin
                miss_offset = p5_offset[k];
                miss_set    = {p5_row_set[(k/4*2 + k%4/2)*2 +: 2], p5_column_set[(k/4*2 + k%2)*2 +: 2]};
                miss_lane   = k >= 4;
            end
        end
    end

    // ========================================================================
    // Fill ownership
    // ========================================================================

    // One pair context at a time owns the fill. Every other context that
    // misses sets its want bit, and ownership passes on in round-robin order
    // when the owner has completed its stage.
    logic [31:0] want;
    logic [4:0]  owner;
    logic [1:0]  owner_remaining;
    logic [4:0]  p5_context;
    logic        p5_owner;
    logic [1:0]  remaining_after;
    logic        release_owner;
    logic        start_now;

    assign p5_context      = {lk_slot, lk_pair};
    assign p5_owner        = owner_valid && owner == p5_context;
    assign remaining_after = owner_remaining & ~p5_lanes;
    assign release_owner   = lk_valid && !lk_park && p5_owner && remaining_after == 2'b00;
    assign start_now       = lk_valid && lk_park && fill_idle && !fill_start && (p5_owner || !owner_valid);
    assign owner_slot      = owner[4:1];
    assign owner_pair      = owner[0];

    // Only the owner's own lookup is in P5 when it releases, so the next
    // owner is searched from the registers alone, alongside the release.
    logic [31:0] want_above;
    logic        next_found;
    logic [4:0]  next_owner;
    logic [4:0]  first_above;
    logic [4:0]  first_any;

    always_comb begin
        want_above  = want & ~((32'd2 << owner) - 32'd1);
        first_above = '0;
        first_any   = '0;
        for (int k = 31; k >= 0; k--) begin
            if (want_above[k]) begin
                first_above = 5'(k);
            end
            if (want[k]) begin
                first_any = 5'(k);
            end
        end
        next_found = want != 32'd0;
        next_owner = (want_above != 32'd0) ? first_above : first_any;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            want            <= '0;
            owner_valid     <= 1'b0;
            owner           <= '0;
            owner_remaining <= '0;
            owner_lanes     <= '0;
            wake            <= 1'b0;
        end else begin
            wake <= fill_wake || (release_owner && next_found);
            if (lk_valid && !lk_park) begin
                if (p5_owner) begin
                    owner_remaining <= remaining_after;
                    owner_lanes     <= remaining_after[0] ? 2'b01 : 2'b10;
                end else begin
                    want[p5_context] <= 1'b0;
                end
            end else if (lk_valid && lk_park) begin
                if (p5_owner) begin
                    owner_lanes <= miss_lane ? 2'b10 : 2'b01;
                end else if (!owner_valid) begin
                    owner_valid     <= 1'b1;
                    owner           <= p5_context;
                    owner_remaining <= p5_lanes;
                    owner_lanes     <= miss_lane ? 2'b10 : 2'b01;
                end else begin
                    want[p5_context] <= 1'b1;
                end
            end

            // The new owner is parked, so the hand-over wakes every context
            if (release_owner) begin
                owner_valid      <= next_found;
                owner            <= next_owner;
                owner_remaining  <= 2'b11;
                owner_lanes      <= 2'b01;
                want[next_owner] <= 1'b0;
            end
        end
    end

    // ========================================================================
    // P6: fill start
    // ========================================================================

    // The tag is cleared one cycle after the miss. Lookups that still hit
    // the old line read it long before the first fill write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_start <= 1'b0;
        end else begin
            fill_start <= start_now;
        end
    end

    always_ff @(posedge clk) begin
        if (start_now) begin
            fill_line <= p5_base + 24'(miss_offset);
            fill_set  <= miss_set;
        end
    end

    // ========================================================================
    // Bank ports
    // ========================================================================

    // Fill writes take the slot of a pick that the scheduler skipped, and
    // write the same word address in both copies of each bank. A lane's
    // banks are read only when the issue completes and the stage uses its
    // texel, so the tag compare reaches these flops as it reaches lk_done.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= '0;
            bank_write  <= '0;
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                for (int bank = 0; bank < 4; bank++) begin
                    bank_enable[lane*4 + bank] <= write_issue || (read_lanes[lane] && all_hit);
                    bank_write[lane*4 + bank]  <= write_issue;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (write_issue) begin
                bank_address[k*8 +: 8] <= write_addr;
            end else if (read_lanes[k/4]) begin
                bank_address[k*8 +: 8] <= bank_addr[k*8 +: 8];
            end
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(write_issue && p4_valid))
                else $error("fill write in a lookup slot");
            assert ((read_lanes & ~(p4_valid ? p4_lanes : 2'b00)) == 2'b00)
                else $error("bank read for lanes %b outside the lookup", read_lanes);
            assert (owner_valid || want == 32'd0)
                else $error("want bits set with no owner");
            assert (!(owner_valid && want[owner]))
                else $error("owner also wants the fill");
        end
    end

endmodule
