// ----------------------------------------------------------------------------
// fill_channel_mclk.sv   Fill request and beat FIFO write side
// ----------------------------------------------------------------------------

module fill_channel_mclk (
    input                   mclk,
    input                   mem_rst_n,
    input                   scan_en,

    // From the clk half
    input                   req_toggle,
    input  [23:0]           req_addr,
    input  [3:0]            read_gray,
    output                  ack_toggle,
    output logic [3:0]      write_gray,
    output logic [7:0][64:0] words,

    // Memory controller
    output logic            fill_req_valid,
    input                   fill_req_ready,
    output logic [23:0]     fill_req_addr,
    input                   fill_rsp_valid,
    output logic            fill_rsp_ready,
    input  [63:0]           fill_rsp_data,
    input                   fill_rsp_last
);

    // ========================================================================
    // Crossings from clk
    // ========================================================================

    logic       toggle_sync;
    logic [3:0] read_gray_sync;

    sync_bit u_toggle_sync (
        .clk   (mclk),
        .rst_n (mem_rst_n),
        .d     (req_toggle),
        .q     (toggle_sync)
    );

    for (genvar i = 0; i < 4; i++) begin : g_read_sync
        sync_bit u_sync (
            .clk   (mclk),
            .rst_n (mem_rst_n),
            .d     (read_gray[i]),
            .q     (read_gray_sync[i])
        );
    end

    // ========================================================================
    // Request
    // ========================================================================

    logic live;
    logic toggle_seen;
    logic line_open;
    logic take_request;

    assign take_request = live && toggle_sync != toggle_seen && !fill_req_valid && !line_open;
    assign ack_toggle   = toggle_seen;

    // The address was loaded with the toggle and holds until the ack returns
    always_ff @(posedge mclk or negedge mem_rst_n) begin
        if (!mem_rst_n) begin
            live           <= 1'b0;
            toggle_seen    <= 1'b0;
            fill_req_valid <= 1'b0;
            fill_req_addr  <= '0;
        end else begin
            live <= 1'b1;
            if (take_request) begin
                toggle_seen    <= toggle_sync;
                fill_req_valid <= 1'b1;
                fill_req_addr  <= req_addr;
            end else if (fill_req_ready) begin
                fill_req_valid <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Beat FIFO
    // ========================================================================

    // Beats land in port registers and enter the FIFO one cycle later.
    // Ready is a register too, so it is raised only while the FIFO has room
    // for every beat already taken plus one more.
    logic [3:0]       write_count;
    logic [3:0]       write_next;
    logic [3:0]       read_count;
    logic [3:0]       committed;
    logic             beat;
    logic             open_next;
    logic             port_valid;
    logic [63:0]      port_data;
    logic             port_last;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            read_count[i] = ^(read_gray_sync >> i);
        end
    end

    assign beat       = fill_rsp_valid && fill_rsp_ready;
    assign write_next = write_count + 4'd1;
    assign committed  = write_count - read_count + 4'(port_valid) + 4'(beat);
    assign open_next  = (line_open && !(beat && fill_rsp_last)) || (fill_req_valid && fill_req_ready);

    always_ff @(posedge mclk or negedge mem_rst_n) begin
        if (!mem_rst_n) begin
            line_open      <= 1'b0;
            fill_rsp_ready <= 1'b0;
            port_valid     <= 1'b0;
            write_count    <= '0;
            write_gray     <= '0;
        end else begin
            line_open      <= open_next;
            fill_rsp_ready <= live && open_next && committed <= 4'd7;
            port_valid     <= beat;
            if (port_valid) begin
                write_count <= write_next;
                write_gray  <= write_next ^ (write_next >> 1);
            end
        end
    end

    always_ff @(posedge mclk) begin
        port_data <= fill_rsp_data;
        port_last <= fill_rsp_last;
    end

    for (genvar i = 0; i < 8; i++) begin : g_words
        logic entry_clk;

        clock_gate u_entry_gate (
            .clk         (mclk),
            .enable      (port_valid && write_count[2:0] == 3'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            words[i] <= {port_last, port_data};
        end
    end

endmodule
