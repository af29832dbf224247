// ----------------------------------------------------------------------------
// output_unit.sv   Reorder buffer and blender link
// ----------------------------------------------------------------------------

module output_unit
    import sloe_pxp_pkg::*;
(
    input               clk,
    input               rst_n,

    input               reserve_pair,
    input               reserve_status,
    output logic        rob_free,
    output logic [3:0]  rob_tail,

    input               result_valid,
    input        [3:0]  result_rob,
    input               result_pair,
    input        [1:0]  result_lanes,
    input        [63:0] result_pixels,

    input               status_valid,
    input        [7:0]  status_addr,
    input        [43:0] status_value,

    output logic        pix_valid,
    input               pix_ready,
    output logic [79:0] pix_data
);

    localparam int E = ROB_ENTRIES;

    logic [1:0]  written   [E];
    logic        is_status [E];
    logic        second    [E];
    logic [63:0] data      [E];
    logic [3:0]  head;
    logic [4:0]  count;
    logic [3:0]  status_entry;
    logic [11:0] quad_number;

    // ========================================================================
    // Reservation
    // ========================================================================

    logic       pop;
    logic [4:0] count_next;

    assign count_next = count + 5'(reserve_pair) + 5'(reserve_status) - 5'(pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count        <= '0;
            rob_free     <= 1'b0;
            rob_tail     <= '0;
            status_entry <= '0;
        end else begin
            count    <= count_next;
            rob_free <= count_next != 5'(E);
            if (reserve_pair || reserve_status) begin
                rob_tail <= rob_tail + 4'd1;
            end
            if (reserve_status) begin
                status_entry <= rob_tail;
            end
        end
    end

    // ========================================================================
    // Entries
    // ========================================================================

    // A status entry keeps its address in the top byte, which a value never uses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < E; e++) begin
                written[e] <= 2'b00;
            end
        end else begin
            for (int e = 0; e < E; e++) begin
                if (result_valid && result_rob == 4'(e)) begin
                    written[e] <= written[e] | result_lanes;
                end else if (status_valid && status_entry == 4'(e)) begin
                    written[e] <= 2'b11;
                end else if (pop && head == 4'(e)) begin
                    written[e] <= 2'b00;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < E; e++) begin
            if (result_valid && result_rob == 4'(e)) begin
                is_status[e] <= 1'b0;
                second[e]    <= result_pair;
                if (result_lanes[0]) begin
                    data[e][31:0] <= result_pixels[31:0];
                end
                if (result_lanes[1]) begin
                    data[e][63:32] <= result_pixels[63:32];
                end
            end else if (status_valid && status_entry == 4'(e)) begin
                is_status[e] <= 1'b1;
                data[e]      <= {status_addr, 12'd0, status_value};
            end
        end
    end

    // ========================================================================
    // Blender link
    // ========================================================================

    // The head moves on only when the skid register is empty, so pix_ready
    // steers the two output registers and never reaches the reorder buffer.
    logic [15:0] header;
    logic [79:0] head_packet;
    logic        skid_valid;
    logic [79:0] skid_data;

    assign pop         = written[head] == 2'b11 && !skid_valid;
    assign header      = is_status[head] ? {8'h80, data[head][63:56]}
                                         : {1'b0, second[head], 2'b00, quad_number};
    assign head_packet = {header, is_status[head] ? {8'h00, data[head][55:0]} : data[head]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head        <= '0;
            quad_number <= '0;
            pix_valid   <= 1'b0;
            skid_valid  <= 1'b0;
        end else begin
            if (pop) begin
                head <= head + 4'd1;
                if (!is_status[head] && second[head]) begin
                    quad_number <= quad_number + 12'd1;
                end
            end
            if (pix_valid && !pix_ready) begin
                skid_valid <= skid_valid || pop;
            end else begin
                pix_valid  <= skid_valid || pop;
                skid_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pix_valid && !pix_ready) begin
            if (pop) begin
                skid_data <= head_packet;
            end
        end else if (skid_valid) begin
            pix_data <= skid_data;
        end else if (pop) begin
            pix_data <= head_packet;
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(reserve_pair && reserve_status))
                else $error("two reservations in one cycle");
            assert (count <= 5'(E))
                else $error("reorder buffer over-reserved");
            assert (!result_valid || (written[result_rob] & result_lanes) == 2'b00)
                else $error("reorder entry lane written twice");
        end
    end

endmodule
