// ----------------------------------------------------------------------------
// scheduler.sv   Pair context scoreboard and oldest-first pick
// ----------------------------------------------------------------------------

module scheduler
    import sloe_pxp_pkg::*;
(
    input                               clk,
    input                               rst_n,

    input  [STAGES*STAGE_BITS-1:0]      stage_words,
    input  [3:0]                        last_stage,

    input                               activate,
    input  [3:0]                        activate_slot,
    input  [3:0]                        alloc_slot,

    input                               lk_valid,
    input  [3:0]                        lk_slot,
    input                               lk_pair,
    input  [3:0]                        lk_stage,
    input  [1:0]                        lk_done,
    input                               lk_park,
    input                               wake,
    input                               owner_valid,
    input  [3:0]                        owner_slot,
    input                               owner_pair,
    input  [1:0]                        owner_lanes,
    input                               pick_hold,

    input                               rob_free,
    input  [3:0]                        rob_tail,
    output logic                        rob_reserve,

    output logic                        coord_read_enable,
    output logic [7:0]                  coord_read_addr,

    output logic                        iss_valid,
    output logic [3:0]                  iss_slot,
    output logic                        iss_pair,
    output logic [3:0]                  iss_stage,
    output logic [1:0]                  iss_lanes,

    input  [4:0]                        rob_lookup_context,
    output [3:0]                        rob_lookup_index,

    output logic [SLOTS-1:0]            slot_busy,
    output logic                        all_reserved
);

    localparam int C = CONTEXTS;

    // Context state, index {slot, pair}
    logic [C-1:0] runnable;
    logic [C-1:0] busy;
    logic [C-1:0] parked;
    logic [C-1:0] reserved;
    logic [C-1:0] at_last;
    logic [C-1:0] coord_set;
    logic [C-1:0] next_indirect;
    logic [C-1:0] reserve_turn;
    logic [3:0]   stage      [C];
    logic [1:0]   done_lanes [C];
    logic [2:0]   spacing    [C];
    logic [3:0]   rob_index  [C];

    // ========================================================================
    // Stage tables
    // ========================================================================

    logic [STAGES-1:0] stage_coord;
    logic [STAGES-1:0] stage_indirect;

    for (genvar n = 0; n < STAGES; n++) begin : g_stage_table
        assign stage_coord[n]    = stage_words[n*STAGE_BITS + COORD_BIT];
        assign stage_indirect[n] = stage_words[n*STAGE_BITS + MATRIX_LSB +: 2] != 2'd0;
    end

    // ========================================================================
    // Pick
    // ========================================================================

    logic [C-1:0] eligible;
    logic [C-1:0] older;
    logic [C-1:0] older_eligible;
    logic [C-1:0] candidates;
    logic [C-1:0] prefix;
    logic [C-1:0] pick;
    logic         pick_valid;
    logic [4:0]   pick_index;

    // A first issue of a last stage needs its turn in arrival order and a free entry
    always_comb begin
        for (int c = 0; c < C; c++) begin
            eligible[c] = runnable[c] && !parked[c] && spacing[c] == 3'd0 && !pick_hold
                          && (!at_last[c] || reserved[c] || (reserve_turn[c] && rob_free));
            older[c]    = c[4:1] >= alloc_slot;
        end
    end

    assign older_eligible = eligible & older;
    assign candidates     = (|older_eligible) ? older_eligible : eligible;

    // Parallel prefix of the candidates below each position
    always_comb begin
        logic [C-1:0] level;
        level = candidates;
        for (int step = 1; step < C; step = step * 2) begin
            level = level | (level << step);
        end
        prefix = level << 1;
    end

    assign pick       = candidates & ~prefix;
    assign pick_valid = |candidates;

    always_comb begin
        pick_index = '0;
        for (int c = 0; c < C; c++) begin
            pick_index = pick_index | (pick[c] ? 5'(c) : 5'd0);
        end
    end

    assign coord_read_enable = pick_valid;
    assign coord_read_addr   = {2'b00, pick_index, |(pick & coord_set)};

    logic [3:0] pick_stage;
    logic [1:0] pick_done;
    logic       owner_match;

    always_comb begin
        pick_stage = '0;
        pick_done  = '0;
        for (int c = 0; c < C; c++) begin
            pick_stage = pick_stage | (pick[c] ? stage[c] : 4'd0);
            pick_done  = pick_done  | (pick[c] ? done_lanes[c] : 2'd0);
        end
    end

    assign owner_match = owner_valid && {owner_slot, owner_pair} == pick_index;
    assign rob_reserve = |(pick & at_last & ~reserved);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iss_valid <= 1'b0;
        end else begin
            iss_valid <= pick_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pick_valid) begin
            iss_slot  <= pick_index[4:1];
            iss_pair  <= pick_index[0];
            iss_stage <= pick_stage;
            iss_lanes <= owner_match ? owner_lanes : ~pick_done;
        end
    end

    // ========================================================================
    // Lookup results
    // ========================================================================

    logic [4:0] lk_context;
    logic [1:0] lk_lanes_now;
    logic       lk_complete;
    logic       lk_finish;
    logic [3:0] lk_next_stage;
    logic [3:0] lk_after_next;

    always_comb begin
        lk_context    = {lk_slot, lk_pair};
        lk_lanes_now  = done_lanes[lk_context] | lk_done;
        lk_complete   = lk_valid && lk_lanes_now == 2'b11;
        lk_finish     = lk_complete && at_last[lk_context];
        lk_next_stage = stage[lk_context] + 4'd1;
        lk_after_next = stage[lk_context] + 4'd2;
    end

    // Finished pairs hold their slot until the last colour read has passed C1
    logic [3:0] finish_valid;
    logic [4:0] finish_context [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish_valid <= '0;
        end else begin
            finish_valid <= {finish_valid[2:0], lk_finish};
        end
    end

    always_ff @(posedge clk) begin
        finish_context[0] <= lk_context;
        for (int k = 1; k < 4; k++) begin
            finish_context[k] <= finish_context[k-1];
        end
    end

    // ========================================================================
    // Context update
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            runnable      <= '0;
            busy          <= '0;
            parked        <= '0;
            reserved      <= '0;
            at_last       <= '0;
            coord_set     <= '0;
            next_indirect <= '0;
            reserve_turn  <= C'(1);
            for (int c = 0; c < C; c++) begin
                stage[c]      <= '0;
                done_lanes[c] <= '0;
                spacing[c]    <= '0;
                rob_index[c]  <= '0;
            end
        end else begin
            if (wake) begin
                parked <= '0;
            end

            for (int c = 0; c < C; c++) begin
                if (pick[c]) begin
                    spacing[c] <= next_indirect[c] ? 3'd7 : 3'd5;
                end else if (spacing[c] != 3'd0) begin
                    spacing[c] <= spacing[c] - 3'd1;
                end
            end

            if (rob_reserve) begin
                reserve_turn <= {reserve_turn[C-2:0], reserve_turn[C-1]};
                for (int c = 0; c < C; c++) begin
                    if (pick[c]) begin
                        reserved[c]  <= 1'b1;
                        rob_index[c] <= rob_tail;
                    end
                end
            end

            // Lookup result of the context's previous issue
            if (lk_valid) begin
                if (lk_park && !wake) begin
                    parked[lk_context] <= 1'b1;
                end
                if (lk_complete) begin
                    done_lanes[lk_context] <= 2'b00;
                end else begin
                    done_lanes[lk_context] <= lk_lanes_now;
                end
                if (lk_finish) begin
                    runnable[lk_context] <= 1'b0;
                end else if (lk_complete) begin
                    stage[lk_context]         <= lk_next_stage;
                    at_last[lk_context]       <= lk_next_stage == last_stage;
                    coord_set[lk_context]     <= stage_coord[lk_next_stage];
                    next_indirect[lk_context] <= stage_indirect[lk_after_next] && lk_after_next != 4'd0;
                end
            end

            if (finish_valid[3]) begin
                busy[finish_context[3]] <= 1'b0;
            end

            // New quad in both pairs of its slot
            if (activate) begin
                for (int pair = 0; pair < 2; pair++) begin
                    runnable[{activate_slot, pair[0]}]      <= 1'b1;
                    busy[{activate_slot, pair[0]}]          <= 1'b1;
                    parked[{activate_slot, pair[0]}]        <= 1'b0;
                    reserved[{activate_slot, pair[0]}]      <= 1'b0;
                    at_last[{activate_slot, pair[0]}]       <= last_stage == 4'd0;
                    coord_set[{activate_slot, pair[0]}]     <= stage_coord[0];
                    next_indirect[{activate_slot, pair[0]}] <= stage_indirect[1];
                    stage[{activate_slot, pair[0]}]         <= '0;
                    done_lanes[{activate_slot, pair[0]}]    <= '0;
                end
            end
        end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot_busy
        assign slot_busy[s] = busy[2*s] || busy[2*s+1];
    end

    assign all_reserved     = !(|(runnable & ~reserved));
    assign rob_lookup_index = rob_index[rob_lookup_context];

    // ========================================================================
    // Assertions
    // ========================================================================

    // Reference pick: oldest eligible context by a plain walk in age order
    logic [4:0] reference_index;
    logic       reference_valid;

    always_comb begin
        reference_index = '0;
        reference_valid = 1'b0;
        for (int k = C - 1; k >= 0; k--) begin
            logic [4:0] c;
            c = {alloc_slot, 1'b0} + 5'(k);
            if (eligible[c]) begin
                reference_index = c;
                reference_valid = 1'b1;
            end
        end
    end

    // Cycles since each context's previous issue, saturating at 7
    logic [2:0] since_issue [C];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < C; c++) begin
                since_issue[c] <= 3'd7;
            end
        end else begin
            for (int c = 0; c < C; c++) begin
                if (pick[c]) begin
                    since_issue[c] <= 3'd1;
                end else if (since_issue[c] != 3'd7) begin
                    since_issue[c] <= since_issue[c] + 3'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int c = 0; c < C; c++) begin
                assert (!pick[c] || since_issue[c] >= 3'd6)
                    else $error("context %0d issued again within 6 cycles", c);
            end
            assert (!lk_valid || lk_stage == stage[lk_context])
                else $error("lookup result for a stage the context is not in");
            assert (coord_read_enable == reference_valid)
                else $error("pick valid differs from the scoreboard");
            assert (!reference_valid || coord_read_addr == {2'b00, reference_index, coord_set[reference_index]})
                else $error("coordinate read address differs from the pick");
            assert (!activate || !slot_busy[activate_slot])
                else $error("activation of a busy slot");
        end
    end

endmodule
