// ----------------------------------------------------------------------------
// offset_registers.sv   Indirect offset source of every pair context
// ----------------------------------------------------------------------------

module offset_registers (
    input                   clk,
    input                   scan_en,

    // Texel of a KEEP stage, end of P8
    input                   write_valid,
    input  [4:0]            write_context,
    input  [1:0]            write_lanes,
    input  [15:0]           write_l0,
    input  [15:0]           write_l1,

    // Read in P1
    input  [4:0]            read_context,
    output [15:0]           read_l0,
    output [15:0]           read_l1
);

    // Red in bits 7:0, green in 15:8, one gated word per context and lane
    logic [32*16-1:0] offset_l0;
    logic [32*16-1:0] offset_l1;

    for (genvar c = 0; c < 32; c++) begin : g_context
        logic        select;
        logic        lane0_clk;
        logic        lane1_clk;
        logic [15:0] value_l0;
        logic [15:0] value_l1;

        assign select = write_valid && write_context == 5'(c);

        clock_gate u_gate_l0 (
            .clk         (clk),
            .enable      (select && write_lanes[0]),
            .test_enable (scan_en),
            .gated_clk   (lane0_clk)
        );

        clock_gate u_gate_l1 (
            .clk         (clk),
            .enable      (select && write_lanes[1]),
            .test_enable (scan_en),
            .gated_clk   (lane1_clk)
        );

        always_ff @(posedge lane0_clk) begin
            value_l0 <= write_l0;
        end

        always_ff @(posedge lane1_clk) begin
            value_l1 <= write_l1;
        end

        assign offset_l0[c*16 +: 16] = value_l0;
        assign offset_l1[c*16 +: 16] = value_l1;
    end

    assign read_l0 = offset_l0[read_context*16 +: 16];
    assign read_l1 = offset_l1[read_context*16 +: 16];

endmodule
