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
    input                               rob_free_two,
    input  [3:0]                        rob_tail,
    output logic                        rob_reserve,

    output logic                        coord_read_enable,
    output logic [7:0]                  coord_read_addr,

    output logic                        iss_valid,
    output logic [3:0]                  iss_slot,
    output logic                        iss_pair,
    output logic [3:0]                  iss_stage,
    output logic [1:0]                  iss_lanes,

    output logic                        result_valid,
    output logic [3:0]                  result_rob,
    output logic                        result_pair,
    output logic [1:0]                  result_lanes,
    output logic                        writeback_next,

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
    // P0 pick
    // ========================================================================

    // Readiness is registered a cycle ahead. The issue of the cycle before
    // is booked only in P1, so its context is masked here and its
    // reservation counts against the free entries.
    logic [C-1:0] ready;
    logic [C-1:0] issued;
    logic [C-1:0] turn_after;
    logic [C-1:0] turn_open;
    logic [C-1:0] eligible;
    logic [C-1:0] older;
    logic [3:0]   oldest_slot;

    // Age order is taken a cycle late, which only steers the choice among
    // eligible contexts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            oldest_slot <= '0;
            older       <= '1;
        end else begin
            oldest_slot <= alloc_slot;
            for (int c = 0; c < C; c++) begin
                older[c] <= c[4:1] >= alloc_slot;
            end
        end
    end

    logic [3:0] turn_moves;

    assign turn_after = {reserve_turn[C-2:0], reserve_turn[C-1]};
    assign turn_open  = turn_moves[0] ? (turn_after & {C{rob_free_two}}) : (reserve_turn & {C{rob_free}});

    // A first issue of a last stage needs its turn in arrival order and a free entry
    always_comb begin
        for (int c = 0; c < C; c++) begin
            eligible[c] = ready[c] && !issued[c] && (!at_last[c] || reserved[c] || turn_open[c]);
        end
    end

    // Fields carried with the pick
    localparam int FIELDS = 10;

    logic [C-1:0]        owner_context;
    logic [C*FIELDS-1:0] fields;

    always_comb begin
        for (int c = 0; c < C; c++) begin
            owner_context[c] = owner_valid && {owner_slot, owner_pair} == 5'(c);
            fields[c*FIELDS +: FIELDS] = {stage[c], done_lanes[c], at_last[c], at_last[c] && !reserved[c],
                                          owner_context[c], coord_set[c]};
        end
    end

    // First request by a tree of choices, node n over 2n and 2n + 1
    function automatic logic [FIELDS+5:0] first_of(input logic [C-1:0] request,
                                                    input logic [C*FIELDS-1:0] values);
        logic              valid [2*C];
        logic [4:0]        index [2*C];
        logic [FIELDS-1:0] value [2*C];
        for (int c = 0; c < C; c++) begin
            valid[C + c] = request[c];
            index[C + c] = 5'(c);
            value[C + c] = values[c*FIELDS +: FIELDS];
        end
        for (int n = C - 1; n >= 1; n--) begin
            valid[n] = valid[2*n] || valid[2*n+1];
            index[n] = valid[2*n] ? index[2*n] : index[2*n+1];
            value[n] = valid[2*n] ? value[2*n] : value[2*n+1];
        end
        return {valid[1], index[1], value[1]};
    endfunction

    // Both age classes side by side
    logic [FIELDS+5:0] older_first;
    logic [FIELDS+5:0] any_first;
    logic [FIELDS+4:0] first;
    logic              pick_valid;
    logic [4:0]        pick_index;
    logic [3:0]        pick_stage;
    logic [1:0]        pick_done;
    logic              pick_last;
    logic              pick_first_last;
    logic              owner_picked;
    logic              pick_coord;

    assign older_first = first_of(eligible & older, fields);
    assign any_first   = first_of(eligible, fields);
    assign first       = older_first[FIELDS+5] ? older_first[FIELDS+4:0] : any_first[FIELDS+4:0];
    assign pick_valid  = any_first[FIELDS+5];

    assign {pick_index, pick_stage, pick_done, pick_last, pick_first_last, owner_picked, pick_coord} = first;

    // The fill's held pick gates only the final valid
    assign coord_read_enable = pick_valid && !pick_hold;
    assign coord_read_addr   = {2'b00, pick_index, pick_coord};

    // Issue registers for the texture unit alone
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iss_valid <= 1'b0;
        end else begin
            iss_valid <= coord_read_enable;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        iss_slot  <= pick_index[4:1];
        iss_pair  <= pick_index[0];
        iss_stage <= pick_stage;
        iss_lanes <= owner_picked ? owner_lanes : ~pick_done;
    end

    // ========================================================================
    // P1 booking
    // ========================================================================

    logic       p1_valid;
    logic [4:0] p1_index;
    logic [3:0] p1_stage;
    logic [1:0] p1_done;
    logic       p1_last;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid    <= 1'b0;
            rob_reserve <= 1'b0;
        end else begin
            p1_valid    <= coord_read_enable;
            rob_reserve <= coord_read_enable && pick_first_last;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        p1_index <= pick_index;
        p1_stage <= pick_stage;
        p1_done  <= pick_done;
        p1_last  <= pick_last;
    end

    // Copies of the reservation flag
    for (genvar k = 0; k < 4; k++) begin : g_turn_copy
        logic moves;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                moves <= 1'b0;
            end else begin
                moves <= coord_read_enable && pick_first_last;
            end
        end

        assign turn_moves[k] = moves;
    end

    always_comb begin
        for (int c = 0; c < C; c++) begin
            issued[c] = p1_valid && p1_index == 5'(c);
        end
    end

    logic [3:0] booked_rob;

    always_comb begin
        booked_rob = '0;
        for (int c = 0; c < C; c++) begin
            booked_rob = booked_rob | (issued[c] ? rob_index[c] : 4'd0);
        end
        if (rob_reserve) begin
            booked_rob = rob_tail;
        end
    end

    // ========================================================================
    // P2 to P5 issue tracking
    // ========================================================================

    logic         track_valid [2:5];
    logic [4:0]   track_index [2:5];
    logic [3:0]   track_stage [2:5];
    logic [1:0]   track_done  [2:5];
    logic         track_last  [2:5];
    logic [3:0]   track_rob   [2:5];
    logic [3:0]   next_stage  [3:5];
    logic         next_last   [3:5];
    logic         next_coord  [3:5];
    logic         next_after  [3:5];
    logic [C-1:0] lookup_context;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 2; k <= 5; k++) begin
                track_valid[k] <= 1'b0;
            end
        end else begin
            track_valid[2] <= p1_valid;
            for (int k = 3; k <= 5; k++) begin
                track_valid[k] <= track_valid[k-1];
            end
        end
    end

    // Properties of the next stage
    logic [3:0] stage_plus_one;
    logic [3:0] stage_plus_two;

    assign stage_plus_one = track_stage[2] + 4'd1;
    assign stage_plus_two = track_stage[2] + 4'd2;

    always_ff @(posedge clk) begin
        track_index[2] <= p1_index;
        track_stage[2] <= p1_stage;
        track_done[2]  <= p1_done;
        track_last[2]  <= p1_last;
        track_rob[2]   <= booked_rob;
        for (int k = 3; k <= 5; k++) begin
            track_index[k] <= track_index[k-1];
            track_stage[k] <= track_stage[k-1];
            track_done[k]  <= track_done[k-1];
            track_last[k]  <= track_last[k-1];
            track_rob[k]   <= track_rob[k-1];
        end

        next_stage[3] <= stage_plus_one;
        next_last[3]  <= stage_plus_one == last_stage;
        next_coord[3] <= stage_coord[stage_plus_one];
        next_after[3] <= stage_indirect[stage_plus_two] && stage_plus_two != 4'd0;
        for (int k = 4; k <= 5; k++) begin
            next_stage[k] <= next_stage[k-1];
            next_last[k]  <= next_last[k-1];
            next_coord[k] <= next_coord[k-1];
            next_after[k] <= next_after[k-1];
        end

        for (int c = 0; c < C; c++) begin
            lookup_context[c] <= track_valid[4] && track_index[4] == 5'(c);
        end
    end

    // ========================================================================
    // P5 lookup result
    // ========================================================================

    // One broadcast signal per outcome
    logic [1:0] lk_lanes_now;
    logic       lk_complete;
    logic       lk_finish;
    logic       lk_advance;
    logic [1:0] lk_lanes_kept;
    logic       lk_parks;

    assign lk_lanes_now  = track_done[5] | lk_done;
    assign lk_complete   = lk_valid && lk_lanes_now == 2'b11;
    assign lk_finish     = lk_complete && track_last[5];
    assign lk_advance    = lk_complete && !track_last[5];
    assign lk_lanes_kept = lk_complete ? 2'b00 : lk_lanes_now;
    assign lk_parks      = lk_valid && lk_park && !wake;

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
        finish_context[0] <= track_index[5];
        for (int k = 1; k < 4; k++) begin
            finish_context[k] <= finish_context[k-1];
        end
    end

    // ========================================================================
    // Context update
    // ========================================================================

    logic [C-1:0] activating;
    logic [C-1:0] runnable_next;
    logic [C-1:0] parked_next;
    logic [C-1:0] cooled_next;

    always_comb begin
        for (int c = 0; c < C; c++) begin
            activating[c]    = activate && c[4:1] == activate_slot;
            runnable_next[c] = activating[c] || (runnable[c] && !(lookup_context[c] && lk_finish));
            parked_next[c]   = !activating[c] && ((lookup_context[c] && lk_parks) || (parked[c] && !wake));
            cooled_next[c]   = activating[c] || (!issued[c] && spacing[c] <= 3'd1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            runnable     <= '0;
            ready        <= '0;
            busy         <= '0;
            reserve_turn <= C'(1);
        end else begin
            runnable <= runnable_next;
            ready    <= runnable_next & ~parked_next & cooled_next;
            if (turn_moves[1]) begin
                reserve_turn[C/2-1:0] <= turn_after[C/2-1:0];
            end
            if (turn_moves[2]) begin
                reserve_turn[C-1:C/2] <= turn_after[C-1:C/2];
            end
            for (int c = 0; c < C; c++) begin
                if (finish_valid[3] && finish_context[3] == 5'(c)) begin
                    busy[c] <= 1'b0;
                end
                if (activating[c]) begin
                    busy[c] <= 1'b1;
                end
            end
        end
    end

    // These fields need no reset, because activation sets them
    always_ff @(posedge clk) begin
        parked <= parked_next;

        for (int c = 0; c < C; c++) begin
            if (issued[c]) begin
                spacing[c] <= next_indirect[c] ? 3'd6 : 3'd4;
            end else if (spacing[c] != 3'd0) begin
                spacing[c] <= spacing[c] - 3'd1;
            end

            if (turn_moves[3] && issued[c]) begin
                reserved[c]  <= 1'b1;
                rob_index[c] <= rob_tail;
            end

            // Lookup result of the context's previous issue
            if (lookup_context[c] && lk_valid) begin
                done_lanes[c] <= lk_lanes_kept;
            end
            if (lookup_context[c] && lk_advance) begin
                stage[c]         <= next_stage[5];
                at_last[c]       <= next_last[5];
                coord_set[c]     <= next_coord[5];
                next_indirect[c] <= next_after[5];
            end

            if (activating[c]) begin
                reserved[c]      <= 1'b0;
                at_last[c]       <= last_stage == 4'd0;
                coord_set[c]     <= stage_coord[0];
                next_indirect[c] <= stage_indirect[1];
                stage[c]         <= '0;
                done_lanes[c]    <= '0;
                spacing[c]       <= '0;
            end
        end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot_busy
        assign slot_busy[s] = busy[2*s] || busy[2*s+1];
    end

    assign all_reserved = !(|(runnable & ~reserved));

    // ========================================================================
    // P6 to P13 result tracking
    // ========================================================================

    // Copies for the output and input units, which lie far from the combiner
    logic       result_track [6:13];
    logic       write_track  [6:13];
    logic [1:0] lanes_track  [6:13];
    logic       pair_track   [6:13];
    logic [3:0] rob_track    [6:13];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 6; k <= 13; k++) begin
                result_track[k] <= 1'b0;
                write_track[k]  <= 1'b0;
            end
        end else begin
            result_track[6] <= lk_valid && lk_done != 2'b00 && track_last[5];
            write_track[6]  <= lk_valid && lk_done != 2'b00 && !track_last[5];
            for (int k = 7; k <= 13; k++) begin
                result_track[k] <= result_track[k-1];
                write_track[k]  <= write_track[k-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        lanes_track[6] <= lk_done;
        pair_track[6]  <= track_index[5][0];
        rob_track[6]   <= track_rob[5];
        for (int k = 7; k <= 13; k++) begin
            lanes_track[k] <= lanes_track[k-1];
            pair_track[k]  <= pair_track[k-1];
            rob_track[k]   <= rob_track[k-1];
        end
    end

    assign result_valid   = result_track[13];
    assign result_rob     = rob_track[13];
    assign result_pair    = pair_track[13];
    assign result_lanes   = lanes_track[13];
    assign writeback_next = write_track[11];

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
            c = {oldest_slot, 1'b0} + 5'(k);
            if (eligible[c]) begin
                reference_index = c;
                reference_valid = 1'b1;
            end
        end
    end

    // Cycles since each context's previous issue, saturating at 7
    logic [C-1:0] pick;
    logic [2:0]   since_issue [C];

    always_comb begin
        for (int c = 0; c < C; c++) begin
            pick[c] = coord_read_enable && pick_index == 5'(c);
        end
    end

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

    logic [4:0] lk_context;

    assign lk_context = {lk_slot, lk_pair};

    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int c = 0; c < C; c++) begin
                assert (!pick[c] || since_issue[c] >= 3'd6)
                    else $error("context %0d issued again within 6 cycles", c);
            end
            assert (!lk_valid || lk_stage == stage[lk_context])
                else $error("lookup result for a stage the context is not in");
            assert (lk_valid == track_valid[5])
                else $error("lookup result out of step with the issue");
            assert (!lk_valid || (lk_context == track_index[5] && lk_stage == track_stage[5]))
                else $error("lookup result for another issue");
            assert (coord_read_enable == (reference_valid && !pick_hold))
                else $error("pick valid differs from the scoreboard");
            assert (!reference_valid || coord_read_addr == {2'b00, reference_index, coord_set[reference_index]})
                else $error("coordinate read address differs from the pick");
            assert (!activate || !slot_busy[activate_slot])
                else $error("activation of a busy slot");
        end
    end

endmodule
