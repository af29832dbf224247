// ----------------------------------------------------------------------------
// sram_check.sv   SRAM macro ports in core reset
// ----------------------------------------------------------------------------

// The macros have no reset pin, so the testbench copies rst_n here. The
// variables are written through imported functions, as Icarus needs.
package sram_check;

    logic core_rst_n  = 1'b1;
    int   start_edges = 1;
    int   edges       = 0;
    int   errors      = 0;

    function automatic void set_reset(logic value);
        core_rst_n = value;
    endfunction

    // Core reset edges at the start of a run that are not judged
    function automatic void set_start_edges(int count);
        start_edges = count;
    endfunction

    function automatic void count_edge(bit active);
        edges++;
        if (active) errors++;
    endfunction

endpackage

module sram_reset_check (
    input clk,
    input select,
    input write,
    input bist
);

    import sram_check::*;

    int reset_edges = 0;
    bit active;

    // At every rising edge in core reset the port is deselected, known and
    // not under BIST.
    //
    // A two-state run skips the first edge of the power-on reset. It can
    // start a reset synchronizer low, and the flops behind it then see no
    // falling reset before that edge.
    always @(posedge clk) begin
        if (core_rst_n === 1'b0) begin
            reset_edges = reset_edges + 1;
            if (reset_edges > start_edges) begin
                active = select !== 1'b0 || write !== 1'b0 || bist !== 1'b0;
                count_edge(active);
                if (active && errors <= 20) begin
                    $display("ERROR at %0t: %m port in core reset, MEN %b, WEN %b, BIST_EN %b",
                             $realtime, select, write, bist);
                end
            end
        end
    end

endmodule
