// ----------------------------------------------------------------------------
// reset_sync.sv   Reset synchronizer
// ----------------------------------------------------------------------------

// ASYNC_ASSERT 0 retimes the assertion as well as the release, for logic that
// takes the reset as synchronous data beside logic that stays out of it.
module reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b1
) (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    logic [1:0] stages;

    if (ASYNC_ASSERT) begin : g_async_assert
        always_ff @(posedge clk or negedge rst_n_in) begin
            if (!rst_n_in) begin
                stages <= 2'b00;
            end else begin
                stages <= {stages[0], 1'b1};
            end
        end
    end else begin : g_sync_assert
        always_ff @(posedge clk) begin
            stages <= {stages[0], rst_n_in};
        end
    end

    // Scan controls the reset straight from the pin
    assign rst_n_out = test_mode ? rst_n_in : stages[1];

endmodule
