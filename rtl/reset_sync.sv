// ----------------------------------------------------------------------------
// reset_sync.sv   Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    logic [1:0] stages;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    // Scan controls the reset straight from the pin
    assign rst_n_out = test_mode ? rst_n_in : stages[1];

endmodule
