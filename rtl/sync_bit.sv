// ----------------------------------------------------------------------------
// sync_bit.sv   Two-flop synchronizer for one bit
// ----------------------------------------------------------------------------

module sync_bit (
    input  clk,
    input  rst_n,
    input  d,
    output q
);

    logic first;
    logic second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= d;
            second <= first;
        end
    end

    assign q = second;

endmodule
