// ----------------------------------------------------------------------------
// output_unit.sv   Reorder buffer and blender link
// ----------------------------------------------------------------------------

module output_unit
    import sloe_pxp_pkg::*;
(
    input               clk,
    input               rst_n,
    input               scan_en,

    input               reserve_pair,
    input               reserve_status,
    output logic        rob_free,
    output logic        pick_free,
    output logic        pick_free_two,
    output logic [3:0]  rob_tail,

    input               write_valid,
    input        [3:0]  write_rob,
    input               write_pair,
    input        [1:0]  write_lanes,

    input               result_valid,
    input               result_pair,
    input        [1:0]  result_lanes,
    input        [63:0] result_pixels,

    input               status_next,
    input               status_valid,
    input        [7:0]  status_addr,
    input        [43:0] status_value,

    output logic        pix_valid,
    input               pix_ready,
    output logic [79:0] pix_data
);

    localparam int E = ROB_ENTRIES;

    logic [1:0]         written [E];
    // One gated clock per entry or part
    /* verilator lint_off MULTIDRIVEN */
    logic [E-1:0]       is_status;
    logic [E-1:0]       second;
    logic [E-1:0][63:0] data;
    /* verilator lint_on MULTIDRIVEN */
    logic [4:0]         count;
    logic [E-1:0]       status_entry;

    // ========================================================================
    // Reservation
    // ========================================================================

    // Pair reservations arrive a cycle after their pick, so the scheduler
    // also needs to know whether two entries are free.
    logic       pop;
    logic [4:0] count_next;

    assign count_next = count + 5'(reserve_pair) + 5'(reserve_status) - 5'(pop);

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count    <= '0;
            rob_free <= 1'b0;
            rob_tail <= '0;
        end else begin
            count    <= count_next;
            rob_free <= count_next < 5'(E);
            if (reserve_pair || reserve_status) begin
                rob_tail <= rob_tail + 4'd1;
            end
        end
    end

    // Own copies for the pick
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_free     <= 1'b0;
            pick_free_two <= 1'b0;
        end else begin
            pick_free     <= count_next < 5'(E);
            pick_free_two <= count_next < 5'(E - 1);
        end
    end

    always_ff @(posedge clk) begin
        if (reserve_status) begin
            for (int e = 0; e < E; e++) begin
                status_entry[e] <= rob_tail == 4'(e);
            end
        end
    end

    // ========================================================================
    // Entry writes
    // ========================================================================

    // Write enables a cycle ahead, per 16 bits
    logic [1:0] write_entry [E];
    logic [3:0] write_part  [E];
    logic [3:0] status_part [E];
    logic       write_second;
    logic [1:0] write_lanes_held;

    for (genvar e = 0; e < E; e++) begin : g_write
        logic lane_0;
        logic lane_1;
        logic part_0;
        logic part_1;
        logic part_2;
        logic part_3;
        logic status_0;
        logic status_1;
        logic status_2;
        logic status_3;

        (* keep *)
        always_ff @(posedge clk) begin
            lane_0   <= write_valid && write_rob == 4'(e) && write_lanes[0];
            lane_1   <= write_valid && write_rob == 4'(e) && write_lanes[1];
            part_0   <= write_valid && write_rob == 4'(e) && write_lanes[0];
            part_1   <= write_valid && write_rob == 4'(e) && write_lanes[0];
            part_2   <= write_valid && write_rob == 4'(e) && write_lanes[1];
            part_3   <= write_valid && write_rob == 4'(e) && write_lanes[1];
            status_0 <= status_next && status_entry[e];
            status_1 <= status_next && status_entry[e];
            status_2 <= status_next && status_entry[e];
            status_3 <= status_next && status_entry[e];
        end

        assign write_entry[e] = {lane_1, lane_0};
        assign write_part[e]  = {part_3, part_2, part_1, part_0};
        assign status_part[e] = {status_3, status_2, status_1, status_0};
    end

    always_ff @(posedge clk) begin
        write_second     <= write_pair;
        write_lanes_held <= write_valid ? write_lanes : 2'b00;
    end

    // Status write enables
    logic [E-1:0] status_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_write <= '0;
        end else begin
            status_write <= status_next ? status_entry : '0;
        end
    end

    // A status entry keeps its address in the top byte, which a value never uses
    logic [63:0] status_word;

    assign status_word = {status_addr, 12'd0, status_value};

    logic [E-1:0] head;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < E; e++) begin
                written[e] <= 2'b00;
            end
        end else begin
            for (int e = 0; e < E; e++) begin
                if (write_entry[e] != 2'b00) begin
                    written[e] <= written[e] | write_entry[e];
                end else if (status_write[e]) begin
                    written[e] <= 2'b11;
                end else if (pop && head[e]) begin
                    written[e] <= 2'b00;
                end
            end
        end
    end

    // Entry registers, gated per entry and per 16-bit part
    for (genvar e = 0; e < E; e++) begin : g_entry
        logic pair_write;
        logic flag_clk;

        assign pair_write = write_entry[e] != 2'b00;

        clock_gate u_flag_gate (
            .clk         (clk),
            .enable      (pair_write || status_write[e]),
            .test_enable (scan_en),
            .gated_clk   (flag_clk)
        );

        always_ff @(posedge flag_clk) begin
            is_status[e] <= !pair_write;
            if (pair_write) begin
                second[e] <= write_second;
            end
        end

        for (genvar k = 0; k < 4; k++) begin : g_part
            logic part_clk;

            clock_gate u_part_gate (
                .clk         (clk),
                .enable      (write_part[e][k] || status_part[e][k]),
                .test_enable (scan_en),
                .gated_clk   (part_clk)
            );

            always_ff @(posedge part_clk) begin
                data[e][k*16 +: 16] <= write_part[e][k] ? result_pixels[k*16 +: 16]
                                                        : status_word[k*16 +: 16];
            end
        end
    end

    // ========================================================================
    // Head register
    // ========================================================================

    // The head entry is held in a register of its own, which takes the
    // writes to the head and loads the entry after it when the head moves
    // on, so the blender side never reads the buffer.
    logic [E-1:0] after;
    logic [E-1:0] after_part [4];

    for (genvar k = 0; k < 4; k++) begin : g_after
        logic [E-1:0] pointer;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pointer <= E'(2);
            end else if (pop) begin
                pointer <= {pointer[E-2:0], pointer[E-1]};
            end
        end

        assign after_part[k] = pointer;
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head  <= E'(1);
            after <= E'(2);
        end else if (pop) begin
            head  <= {head[E-2:0], head[E-1]};
            after <= {after[E-2:0], after[E-1]};
        end
    end

    // Head and next entry
    logic [1:0]  head_hit;
    logic        head_status_hit;
    logic [1:0]  after_hit;
    logic        after_status_hit;
    logic [1:0]  after_written;
    logic        after_status;
    logic        after_second;
    logic [63:0] after_data;

    always_comb begin
        head_hit         = 2'b00;
        head_status_hit  = 1'b0;
        after_hit        = 2'b00;
        after_status_hit = 1'b0;
        after_written    = 2'b00;
        after_status     = 1'b0;
        after_second     = 1'b0;
        after_data       = '0;
        for (int e = 0; e < E; e++) begin
            head_hit         = head_hit  | (head[e]  ? write_entry[e] : 2'b00);
            after_hit        = after_hit | (after[e] ? write_entry[e] : 2'b00);
            head_status_hit  = head_status_hit  || (head[e] && status_write[e]);
            after_status_hit = after_status_hit || (after[e] && status_write[e]);
            after_written    = after_written | (after[e] ? written[e] : 2'b00);
            after_status     = after_status  || (after[e] && is_status[e]);
            after_second     = after_second  || (after[e] && second[e]);
            for (int k = 0; k < 4; k++) begin
                after_data[k*16 +: 16] = after_data[k*16 +: 16]
                                       | (after_part[k][e] ? data[e][k*16 +: 16] : 16'd0);
            end
        end
    end

    logic [1:0]  stage_written;
    logic        stage_status;
    logic        packet_status;
    logic        kind_next;
    logic        stage_second;
    logic [63:0] stage_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_written <= 2'b00;
        end else if (pop) begin
            stage_written <= after_status_hit ? 2'b11 : after_written | after_hit;
        end else begin
            stage_written <= head_status_hit ? 2'b11 : stage_written | head_hit;
        end
    end

    always_comb begin
        if (pop) begin
            kind_next = after_hit == 2'b00 && (after_status || after_status_hit);
        end else if (head_hit != 2'b00) begin
            kind_next = 1'b0;
        end else begin
            kind_next = stage_status || head_status_hit;
        end
    end

    // Second copy of the kind for the packet
    (* keep *)
    always_ff @(posedge clk) begin
        stage_status  <= kind_next;
        packet_status <= kind_next;
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            if (after_hit != 2'b00) begin
                stage_second <= write_second;
            end else begin
                stage_second <= after_second;
            end
            for (int lane = 0; lane < 2; lane++) begin
                if (after_hit[lane]) begin
                    stage_data[lane*32 +: 32] <= result_pixels[lane*32 +: 32];
                end else if (after_status_hit) begin
                    stage_data[lane*32 +: 32] <= status_word[lane*32 +: 32];
                end else begin
                    stage_data[lane*32 +: 32] <= after_data[lane*32 +: 32];
                end
            end
        end else begin
            if (head_hit != 2'b00) begin
                stage_second <= write_second;
            end
            for (int lane = 0; lane < 2; lane++) begin
                if (head_hit[lane]) begin
                    stage_data[lane*32 +: 32] <= result_pixels[lane*32 +: 32];
                end else if (head_status_hit) begin
                    stage_data[lane*32 +: 32] <= status_word[lane*32 +: 32];
                end
            end
        end
    end

    // ========================================================================
    // Blender link
    // ========================================================================

    // The head moves on only when the skid register is empty, so pix_ready
    // steers the two output registers and never reaches the reorder buffer.
    // Both output registers load freely while their valid flag is low.
    logic [11:0] quad_number;
    logic [11:0] quad_following;
    logic [15:0] header;
    logic [79:0] head_packet;
    logic        skid_valid;
    logic [79:0] skid_data;

    assign pop         = stage_written == 2'b11 && !skid_valid;
    assign header      = packet_status ? {8'h80, stage_data[63:56]}
                                       : {1'b0, stage_second, 2'b00, quad_number};
    assign head_packet = {header, packet_status ? {8'h00, stage_data[55:0]} : stage_data};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quad_number    <= '0;
            quad_following <= 12'd1;
            pix_valid      <= 1'b0;
            skid_valid     <= 1'b0;
        end else begin
            if (pop && !stage_status && stage_second) begin
                quad_number    <= quad_following;
                quad_following <= quad_following + 12'd1;
            end
            if (pix_valid && !pix_ready) begin
                skid_valid <= skid_valid || pop;
            end else begin
                pix_valid  <= skid_valid || pop;
                skid_valid <= 1'b0;
            end
        end
    end

    // Skid flag copies
    logic [2:0] skid_full;

    for (genvar k = 0; k < 3; k++) begin : g_skid
        logic full;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                full <= 1'b0;
            end else if (pix_valid && !pix_ready) begin
                full <= skid_valid || pop;
            end else begin
                full <= 1'b0;
            end
        end

        assign skid_full[k] = full;
    end

    always_ff @(posedge clk) begin
        if (pix_valid && !pix_ready) begin
            if (!skid_valid) begin
                skid_data <= head_packet;
            end
        end else begin
            pix_data[26:0]  <= skid_full[0] ? skid_data[26:0]  : head_packet[26:0];
            pix_data[53:27] <= skid_full[1] ? skid_data[53:27] : head_packet[53:27];
            pix_data[79:54] <= skid_full[2] ? skid_data[79:54] : head_packet[79:54];
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    logic [1:0] written_now;
    logic [1:0] head_written;

    always_comb begin
        written_now  = 2'b00;
        head_written = 2'b00;
        for (int e = 0; e < E; e++) begin
            written_now  = written_now | ((write_entry[e] != 2'b00) ? written[e] & write_entry[e] : 2'b00);
            head_written = head_written | (head[e] ? written[e] : 2'b00);
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(reserve_pair && reserve_status))
                else $error("two reservations in one cycle");
            assert (count <= 5'(E))
                else $error("reorder buffer over-reserved");
            assert (written_now == 2'b00)
                else $error("reorder entry lane written twice");
            assert ((status_write != '0) == status_valid)
                else $error("status value out of step with its entry");
            assert (stage_written == head_written)
                else $error("head register differs from the head entry");
            assert (result_valid == (write_lanes_held != 2'b00))
                else $error("combiner result out of step with the tracked issue");
            assert (!result_valid || (result_lanes == write_lanes_held && result_pair == write_second))
                else $error("combiner result differs from the tracked issue");
            for (int k = 0; k < 4; k++) begin
                assert (after_part[k] == after && after == {head[E-2:0], head[E-1]})
                    else $error("head pointer copies differ");
            end
        end
    end

endmodule
