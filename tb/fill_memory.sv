// ----------------------------------------------------------------------------
// fill_memory.sv   Memory controller fill port model
// ----------------------------------------------------------------------------

module fill_memory (
    input  logic        mclk,
    input  logic        mrst_n,

    input  logic        fill_req_valid,
    output logic        fill_req_ready,
    input  logic [23:0] fill_req_addr,
    output logic        fill_rsp_valid,
    input  logic        fill_rsp_ready,
    output logic [63:0] fill_rsp_data,
    output logic        fill_rsp_last,

    // Pacing, in percent and cycles
    input  int          ready_delay_max,
    input  int          gap_percent,
    input  int          latency_max,
    input  logic        hold_beats,

    output logic        line_active,
    output int          beats_taken,
    output int          lines_requested,
    output int          lines_completed,
    output logic [23:0] last_line,
    output int          errors
);

    import sloe_pxp_ref::*;

    localparam realtime DRIVE_DELAY = 1.0;

    logic [23:0] line;
    int          latency;
    int          ready_delay;
    logic        request_taken;
    logic        beat_taken;
    logic        request_waiting;
    logic        counting;
    logic [23:0] waiting_addr;

    initial begin
        fill_req_ready  = 1'b0;
        fill_rsp_valid  = 1'b0;
        fill_rsp_data   = '0;
        fill_rsp_last   = 1'b0;
        line_active     = 1'b0;
        beats_taken     = 0;
        lines_requested = 0;
        lines_completed = 0;
        last_line       = '0;
        errors          = 0;
        line            = '0;
        latency         = 0;
        ready_delay     = 0;
        request_taken   = 1'b0;
        beat_taken      = 1'b0;
        request_waiting = 1'b0;
        waiting_addr    = '0;
        counting        = 1'b0;
    end

    task automatic fail(string text);
        errors++;
        if (errors <= 10) $display("ERROR fill port at %0t: %s", $realtime, text);
    endtask

    // ------------------------------------------------------------------------
    // Reset of the port
    // ------------------------------------------------------------------------

    // The port is cleared at once, so no beat of an abandoned line is returned.
    always @(negedge mrst_n) begin
        fill_req_ready  = 1'b0;
        fill_rsp_valid  = 1'b0;
        fill_rsp_last   = 1'b0;
        line_active     = 1'b0;
        beats_taken     = 0;
        request_taken   = 1'b0;
        beat_taken      = 1'b0;
        request_waiting = 1'b0;
    end

    // Ready from the first edge after release when no delay is asked for
    always @(posedge mrst_n) begin
        counting       = 1'b0;
        fill_req_ready = ready_delay_max == 0;
    end

    // ------------------------------------------------------------------------
    // Sample before the edge
    // ------------------------------------------------------------------------

    always @(negedge mclk) begin
        request_taken = 1'b0;
        beat_taken    = 1'b0;
        if (!mrst_n) begin
            if (fill_req_valid) fail("fill_req_valid high in memory reset");
            if (fill_rsp_ready) fail("fill_rsp_ready high in memory reset");
        end else begin
            if (request_waiting && !(fill_req_valid && fill_req_addr == waiting_addr)) begin
                fail($sformatf("request for line %06h withdrawn or changed", waiting_addr));
            end
            request_waiting = 1'b0;

            if (fill_req_valid && line_active) begin
                fail($sformatf("request for line %06h before beat 31 of line %06h", fill_req_addr, line));
            end

            if (fill_req_valid && fill_req_ready) begin
                request_taken = 1'b1;
            end else if (fill_req_valid) begin
                request_waiting = 1'b1;
                waiting_addr    = fill_req_addr;
            end

            if (fill_rsp_valid && fill_rsp_ready) begin
                beat_taken = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Drive after the edge
    // ------------------------------------------------------------------------

    always @(posedge mclk) begin
        #(DRIVE_DELAY);
        if (mrst_n) begin

            // Request side
            if (request_taken) begin
                line            = fill_req_addr;
                last_line       = fill_req_addr;
                line_active     = 1'b1;
                beats_taken     = 0;
                lines_requested++;
                latency         = latency_max == 0 ? 0 : int'($urandom_range(latency_max, 0));
                fill_req_ready  = 1'b0;
                counting        = 1'b0;
            end else if (!line_active) begin
                if (ready_delay_max == 0) begin
                    fill_req_ready = 1'b1;
                end else if (fill_req_valid) begin
                    if (!counting) begin
                        counting    = 1'b1;
                        ready_delay = int'($urandom_range(ready_delay_max, 0));
                    end else if (ready_delay > 0) begin
                        ready_delay--;
                    end
                    fill_req_ready = ready_delay == 0;
                end else begin
                    fill_req_ready = 1'b0;
                end
            end

            // Beats
            if (beat_taken) begin
                beats_taken++;
                fill_rsp_valid = 1'b0;
                fill_rsp_last  = 1'b0;
                if (beats_taken == 32) begin
                    line_active = 1'b0;
                    lines_completed++;
                end
            end
            // A held line offers no new beat, and a beat already offered stays
            if (line_active && !request_taken && !fill_rsp_valid && !hold_beats) begin
                if (latency > 0) begin
                    latency--;
                end else if (int'($urandom_range(99, 0)) >= gap_percent) begin
                    fill_rsp_valid = 1'b1;
                    fill_rsp_last  = beats_taken == 31;
                    fill_rsp_data  = {memory_word(line, 2 * beats_taken + 1),
                                      memory_word(line, 2 * beats_taken)};
                end
            end
        end
    end

endmodule
