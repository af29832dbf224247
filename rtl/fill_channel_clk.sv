// ----------------------------------------------------------------------------
// fill_channel_clk.sv   Fill request toggle and FIFO read side
// ----------------------------------------------------------------------------

module fill_channel_clk (
    input                   clk,
    input                   core_clear_n,
    input                   mem_rst_n_clk,

    // Fill engine
    input                   req_valid,
    input  [23:0]           req_addr,
    output                  req_ready,
    output [3:0]            avail,
    output [63:0]           head_data,
    output                  head_last,
    input                   pop,

    // To and from the mclk half
    output logic            req_toggle,
    output logic [23:0]     req_addr_held,
    input                   ack_toggle,
    output logic [3:0]      read_gray,
    input  [3:0]            write_gray,
    input  [8*65-1:0]       fifo_words
);

    // The engine stays out of the memory reset. This half takes it from a
    // synchronizer that retimes the assertion too, so the flops that the
    // engine sees clear on one edge. The core reset comes as the engine's
    // retimed copy, through a synchronizer of this half's own.

    // ========================================================================
    // Crossings from mclk
    // ========================================================================

    logic       ack_sync;
    logic [3:0] write_gray_sync;

    logic core_live;

    sync_bit u_core_clear_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (core_clear_n),
        .q     (core_live)
    );

    sync_bit u_ack_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    for (genvar i = 0; i < 4; i++) begin : g_write_sync
        sync_bit u_sync (
            .clk   (clk),
            .rst_n (1'b1),
            .d     (write_gray[i]),
            .q     (write_gray_sync[i])
        );
    end

    // A memory reset clears the mclk half's pointer at once, and its Gray code
    // jumps. One more stage holds that jump back until the retimed reset has
    // closed this half to the engine.
    logic [3:0] write_gray_late;

    always_ff @(posedge clk) begin
        write_gray_late <= write_gray_sync;
    end

    // ========================================================================
    // Pointers and head
    // ========================================================================

    logic       live;
    logic       serving;
    logic [3:0] write_count;
    logic [3:0] read_count;
    logic [3:0] read_next;
    logic [3:0] count;
    logic [64:0] head;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            write_count[i] = ^(write_gray_late >> i);
        end
    end

    assign count     = write_count - read_count;
    assign read_next = read_count + 4'd1;
    assign head      = fifo_words[read_count[2:0]*65 +: 65];
    assign head_data = head[63:0];
    assign head_last = head[64];

    // ========================================================================
    // Request and drop control
    // ========================================================================

    logic line_pending;
    logic dropping;
    logic accept;
    logic do_pop;
    logic popped_last;

    assign serving     = live && mem_rst_n_clk;
    assign req_ready   = serving && req_toggle == ack_sync && !line_pending && !dropping;
    assign accept      = req_valid && req_ready && core_live;
    assign avail       = (serving && !dropping) ? count : 4'd0;
    assign do_pop      = dropping ? count != 4'd0 : pop;
    assign popped_last = do_pop && head_last;

    always_ff @(posedge clk) begin
        live <= mem_rst_n_clk;
    end

    // A core reset cancels the line in flight, and its remaining beats are
    // dropped up to the last one before a new request may leave.
    always_ff @(posedge clk) begin
        if (!mem_rst_n_clk) begin
            req_toggle    <= 1'b0;
            req_addr_held <= '0;
            line_pending  <= 1'b0;
            dropping      <= 1'b0;
            read_count    <= '0;
            read_gray     <= '0;
        end else begin
            if (accept) begin
                req_toggle    <= !req_toggle;
                req_addr_held <= req_addr;
                line_pending  <= 1'b1;
            end else if (popped_last) begin
                line_pending <= 1'b0;
            end
            dropping <= (dropping || (!core_live && line_pending)) && !popped_last;
            if (do_pop) begin
                read_count <= read_next;
                read_gray  <= read_next ^ (read_next >> 1);
            end
        end
    end

endmodule
