// ----------------------------------------------------------------------------
// unit_fill_memory.sv   Fill port of the memory controller, unit tests
// ----------------------------------------------------------------------------

module unit_fill_memory (
    input               mclk,
    input               mrst_n,

    input               fill_req_valid,
    output logic        fill_req_ready,
    input        [23:0] fill_req_addr,
    output logic        fill_rsp_valid,
    input               fill_rsp_ready,
    output logic [63:0] fill_rsp_data,
    output logic        fill_rsp_last,

    // Pacing in percent
    input  int          ready_percent,
    input  int          valid_percent,
    input  int          latency_max,

    output logic        line_open,
    output int          lines_taken,
    output int          lines_finished,
    output int          errors
);

    import texel_model_pkg::*;

    logic [23:0] line;
    int          beat;
    int          wait_cycles;

    // The port follows the memory reset, so no beat of an abandoned line
    // comes back after it.
    always @(posedge mclk or negedge mrst_n) begin
        if (!mrst_n) begin
            fill_req_ready <= 1'b0;
            fill_rsp_valid <= 1'b0;
            fill_rsp_data  <= '0;
            fill_rsp_last  <= 1'b0;
            line_open      <= 1'b0;
            beat           <= 0;
            wait_cycles    <= 0;
        end else begin
            // Request
            if (fill_req_valid && fill_req_ready) begin
                if (line_open) begin
                    $error("fill request for line %06h while line %06h is open", fill_req_addr, line);
                    errors <= errors + 1;
                end
                line        <= fill_req_addr;
                line_open   <= 1'b1;
                beat        <= 0;
                wait_cycles <= $urandom_range(latency_max);
                lines_taken <= lines_taken + 1;
            end
            fill_req_ready <= $urandom_range(99) < ready_percent;

            // Beats
            if (fill_rsp_valid && fill_rsp_ready) begin
                fill_rsp_valid <= 1'b0;
                if (fill_rsp_last) begin
                    line_open      <= 1'b0;
                    lines_finished <= lines_finished + 1;
                end
                beat <= beat + 1;
            end
            if (line_open && !(fill_rsp_valid && !fill_rsp_ready) && !(fill_rsp_valid && fill_rsp_last)) begin
                if (wait_cycles > 0) begin
                    wait_cycles <= wait_cycles - 1;
                end else if ($urandom_range(99) < valid_percent) begin
                    int next;
                    next = (fill_rsp_valid && fill_rsp_ready) ? beat + 1 : beat;
                    if (next < 32) begin
                        fill_rsp_valid <= 1'b1;
                        fill_rsp_data  <= {line_word(line, 2*next + 1), line_word(line, 2*next)};
                        fill_rsp_last  <= next == 31;
                    end
                end
            end
        end
    end

    initial begin
        lines_taken    = 0;
        lines_finished = 0;
        errors         = 0;
    end

endmodule
