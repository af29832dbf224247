// ----------------------------------------------------------------------------
// fill_engine.sv   Line fill into the eight texel banks
// ----------------------------------------------------------------------------

module fill_engine (
    input                   clk,
    input                   core_rst_n,
    input                   mem_rst_n_clk,
    input                   scan_en,
    output                  core_clear_n,

    // Start from the owner logic
    input                   start_valid,
    input  [23:0]           start_line,
    input  [3:0]            start_set,
    output                  idle,

    // Pipeline slots, a bubble in each stage
    input                   bubble_p1,
    input                   bubble_p2,
    input                   bubble_p3,
    input                   bubble_p4,
    output logic            pick_hold,

    // Bank writes
    output                  write_issue,
    output [7:0]            write_addr,
    output logic [127:0]    write_data,

    // Tag and wake
    output                  tag_finish,
    output [3:0]            tag_set,
    output                  wake,

    // Fill channel
    output                  req_valid,
    output logic [23:0]     req_addr,
    input                   req_ready,
    input  [3:0]            avail,
    input  [63:0]           head_data,
    input                   head_last,
    output                  pop
);

    // The channel stays out of the core reset, so the flops behind the
    // request and the pop clear from a retimed copy of it and change only on
    // clock edges. The channel takes that copy through a synchronizer of its
    // own, two cycles later.

    localparam logic [1:0] IDLE    = 2'd0;
    localparam logic [1:0] REQUEST = 2'd1;
    localparam logic [1:0] RECEIVE = 2'd2;
    localparam logic [1:0] ABANDON = 2'd3;

    logic [1:0]       state;
    logic [3:0]       set;
    logic [4:0]       beat;
    logic [3:0]       held;
    /* verilator lint_off MULTIDRIVEN */
    logic [3:0][63:0] holding;
    /* verilator lint_on MULTIDRIVEN */
    logic             pending;
    logic [3:0]       pending_word;
    logic [4:0]       writes;

    logic        mem_live;
    logic        mem_lost;
    logic        odd_row;
    logic [1:0]  column;
    logic        take_even;
    logic        take_odd;
    logic        last_write;

    sync_bit u_core_retime_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (core_rst_n),
        .q     (core_clear_n)
    );

    sync_bit u_mem_clear_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (mem_rst_n_clk),
        .q     (mem_live)
    );

    assign mem_lost = !mem_live;
    assign odd_row  = beat[2];
    assign column   = beat[1:0];

    // ========================================================================
    // Beat intake
    // ========================================================================

    // Rows v and v+1 of one line pair up: even-row beats wait in the holding
    // buffer, and each odd-row beat completes one write of four words.
    assign take_even = !odd_row && !held[column];
    assign take_odd  = odd_row && held[column] && !pending;
    assign pop       = state == RECEIVE && avail != 4'd0 && (take_even || take_odd);

    // The tag turns valid as the last write cycle leaves P4, since a lookup
    // one pick behind it reads the banks after that write.
    assign write_issue = state == RECEIVE && pending && bubble_p4;
    assign write_addr  = {set, pending_word};
    assign last_write  = write_issue && writes == 5'd15;
    assign idle        = state == IDLE && core_clear_n;
    assign req_valid   = state == REQUEST;
    assign tag_finish  = last_write;
    assign tag_set     = set;
    assign wake        = last_write || (state == ABANDON && req_ready);

    // The line and set load in every idle cycle, so a start that a core
    // reset cuts short can change the state bit alone, never part of the
    // address.
    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            set      <= start_set;
            req_addr <= start_line;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_clear_n) begin
            state   <= IDLE;
            beat    <= '0;
            held    <= '0;
            pending <= 1'b0;
            writes  <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (start_valid) begin
                        state <= REQUEST;
                    end
                end
                // A memory reset that clears the channel in the cycle of the
                // accept reaches this side two cycles later, so the engine
                // follows the accept and abandons the fill from RECEIVE.
                REQUEST: begin
                    if (req_ready) begin
                        state   <= RECEIVE;
                        beat    <= '0;
                        held    <= '0;
                        pending <= 1'b0;
                        writes  <= '0;
                    end
                end
                RECEIVE: begin
                    if (last_write) begin
                        state   <= IDLE;
                        pending <= 1'b0;
                    end else if (mem_lost) begin
                        state   <= ABANDON;
                        pending <= 1'b0;
                    end else begin
                        if (pop) begin
                            beat         <= beat + 5'd1;
                            held[column] <= !odd_row;
                        end
                        if (pop && odd_row) begin
                            pending <= 1'b1;
                        end else if (write_issue) begin
                            pending <= 1'b0;
                        end
                        if (write_issue) begin
                            writes <= writes + 5'd1;
                        end
                    end
                end
                ABANDON: begin
                    if (req_ready) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // ========================================================================
    // Holding buffer and write data
    // ========================================================================

    for (genvar c = 0; c < 4; c++) begin : g_column
        logic column_clk;

        clock_gate u_holding_gate (
            .clk         (clk),
            .enable      (pop && !odd_row && column == 2'(c)),
            .test_enable (scan_en),
            .gated_clk   (column_clk)
        );

        always_ff @(posedge column_clk) begin
            holding[c] <= head_data;
        end
    end

    logic write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (pop && odd_row),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // Banks 0 to 3 are {v[0], x[0]}: the held beat is row v, the new one v+1
    always_ff @(posedge write_clk) begin
        write_data   <= {head_data, holding[column]};
        pending_word <= {beat[4:3], column};
    end

    // ========================================================================
    // Bank slots
    // ========================================================================

    // Ask for a free pick while a write waits or its beat is at hand, unless
    // a bubble is already on its way to P4. Holds never come in two cycles
    // running, because a write needs its data register for two cycles.
    logic write_wanted;
    logic bubble_coming;

    assign write_wanted  = pending || (odd_row && held[column] && avail != 4'd0);
    assign bubble_coming = bubble_p1 || bubble_p2 || bubble_p3;

    always_ff @(posedge clk) begin
        if (!core_clear_n) begin
            pick_hold <= 1'b0;
        end else begin
            pick_hold <= state == RECEIVE && !mem_lost && write_wanted && !bubble_coming && !pick_hold;
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    always_ff @(posedge clk) begin
        if (core_clear_n && mem_live && pop) begin
            assert (head_last == (beat == 5'd31))
                else $error("fill beat %0d with last flag %0b", beat, head_last);
        end
    end

endmodule
