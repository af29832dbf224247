// ----------------------------------------------------------------------------
// texel_tags.sv   Texel cache tags in flops and lookup compares
// ----------------------------------------------------------------------------

module texel_tags (
    input               clk,
    input               rst_n,
    input               scan_en,

    // Four tiles of each lane, tile k in row k/2 and column k%2, at line
    // base plus tile offset
    input  [23:0]       lookup_base,
    input  [8*14-1:0]   lookup_offset,
    input  [2*2*2-1:0]  lookup_row_set,
    input  [2*2*2-1:0]  lookup_column_set,
    output logic [7:0]  lookup_hit,

    // Updates
    input               invalidate_all,
    input               start_valid,
    input  [3:0]        start_set,
    input  [23:0]       start_line,
    input               finish_valid,
    input  [3:0]        finish_set,
    output [15:0]       valid_sets
);

    logic [23:0] tag_line  [16];
    logic [15:0] tag_valid;
    logic        tag_clk;
    logic        tag_enable;

    assign tag_enable = invalidate_all || start_valid || finish_valid;
    assign valid_sets = tag_valid;

    clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (tag_enable),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    // ========================================================================
    // Compare
    // ========================================================================

    // Tests a + b == sum modulo 2^24 with no carry chain: the carry into
    // each bit that the sum asks for must be the carry out of the bit below.
    function automatic logic sum_matches(input logic [23:0] a, input logic [23:0] b, input logic [23:0] sum);
        logic [23:0] carry_in;
        logic [23:0] carry_out;
        carry_in  = a ^ b ^ sum;
        carry_out = (a & b) | ((a ^ b) & ~sum);
        return carry_in == (carry_out << 1);
    endfunction

    // The two tiles of a footprint row share the row part of their set, so
    // the four tags of that row are selected once for both.
    logic [24:0] row_tags [2][2][4];
    logic [24:0] tile_tag [8];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int row = 0; row < 2; row++) begin
                logic [1:0] row_bits;
                row_bits = lookup_row_set[(lane*2 + row)*2 +: 2];
                for (int column = 0; column < 4; column++) begin
                    row_tags[lane][row][column] = {tag_valid[{row_bits, 2'(column)}], tag_line[{row_bits, 2'(column)}]};
                end
            end
            for (int tile = 0; tile < 4; tile++) begin
                logic [1:0] column_bits;
                column_bits = lookup_column_set[(lane*2 + tile%2)*2 +: 2];
                tile_tag[lane*4 + tile] = row_tags[lane][tile/2][column_bits];
            end
        end
        for (int k = 0; k < 8; k++) begin
            lookup_hit[k] = tile_tag[k][24] && sum_matches(lookup_base, 24'(lookup_offset[k*14 +: 14]), tile_tag[k][23:0]);
        end
    end

    // ========================================================================
    // Update
    // ========================================================================

    // A fill start clears the valid bit and records the line, so the banks
    // can be written while the tag misses.
    always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
        end else begin
            for (int set = 0; set < 16; set++) begin
                if (invalidate_all || (start_valid && start_set == 4'(set))) begin
                    tag_valid[set] <= 1'b0;
                end else if (finish_valid && finish_set == 4'(set)) begin
                    tag_valid[set] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge tag_clk) begin
        for (int set = 0; set < 16; set++) begin
            if (start_valid && start_set == 4'(set)) begin
                tag_line[set] <= start_line;
            end
        end
    end

endmodule
