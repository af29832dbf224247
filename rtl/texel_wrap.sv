// ----------------------------------------------------------------------------
// texel_wrap.sv   Wrap or clamp of a footprint column pair
// ----------------------------------------------------------------------------

module texel_wrap (
    input        [13:0] coord,
    input        [2:0]  size,
    input               clamp,
    output logic [9:0]  first,
    output logic [9:0]  second,
    output              outside
);

    // The texture spans 8 << size texels
    logic [9:0]  mask;
    logic        negative;
    logic        beyond;
    logic        at_edge;
    logic [9:0]  next;

    assign mask     = 10'((11'd8 << size) - 11'd1);
    assign negative = coord[13];
    assign beyond   = !negative && (coord[12:0] & ~{3'b000, mask}) != 13'd0;
    assign at_edge  = !negative && coord[12:0] == {3'b000, mask};
    assign next     = coord[9:0] + 10'd1;
    assign outside  = negative || beyond;

    always_comb begin
        if (!clamp) begin
            first  = coord[9:0] & mask;
            second = next & mask;
        end else if (negative) begin
            first  = '0;
            second = '0;
        end else if (beyond || at_edge) begin
            first  = beyond ? mask : coord[9:0];
            second = mask;
        end else begin
            first  = coord[9:0];
            second = next;
        end
    end

endmodule
