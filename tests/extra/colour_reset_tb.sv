// ----------------------------------------------------------------------------
// colour_reset_tb.sv   Colour copy reads across reconfiguration and core reset
// ----------------------------------------------------------------------------

module colour_reset_tb;

    import sloe_pxp_ref::*;
    import sloe_pxp_stimulus::*;
    import colour_programs::*;

    // ========================================================================
    // Clocks, resets and ports
    // ========================================================================

    real clk_period;
    real mclk_period;
    real drive_delay;

    logic         clk;
    logic         mclk;
    logic         rst_n;
    logic         mrst_n;

    logic         rast_valid;
    logic         rast_ready;
    logic [1:0]   rast_kind;
    logic [191:0] rast_data;
    logic         pix_valid;
    logic         pix_ready;
    logic [79:0]  pix_data;
    logic         fill_req_valid;
    logic         fill_req_ready;
    logic [23:0]  fill_req_addr;
    logic         fill_rsp_valid;
    logic         fill_rsp_ready;
    logic [63:0]  fill_rsp_data;
    logic         fill_rsp_last;
    logic         scan_en;
    logic         test_mode;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    sloe_pxp dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rast_valid     (rast_valid),
        .rast_ready     (rast_ready),
        .rast_kind      (rast_kind),
        .rast_data      (rast_data),
        .pix_valid      (pix_valid),
        .pix_ready      (pix_ready),
        .pix_data       (pix_data),
        .mclk           (mclk),
        .mrst_n         (mrst_n),
        .fill_req_valid (fill_req_valid),
        .fill_req_ready (fill_req_ready),
        .fill_req_addr  (fill_req_addr),
        .fill_rsp_valid (fill_rsp_valid),
        .fill_rsp_ready (fill_rsp_ready),
        .fill_rsp_data  (fill_rsp_data),
        .fill_rsp_last  (fill_rsp_last),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Memory controller
    // ========================================================================

    int          fill_ready_delay_max;
    int          fill_gap_percent;
    int          fill_latency_max;
    logic        fill_hold;
    logic        fill_line_active;
    int          fill_beats_taken;
    int          fill_lines_requested;
    int          fill_lines_completed;
    logic [23:0] fill_last_line;
    int          fill_errors;

    fill_memory u_memory (
        .mclk            (mclk),
        .mrst_n          (mrst_n),
        .fill_req_valid  (fill_req_valid),
        .fill_req_ready  (fill_req_ready),
        .fill_req_addr   (fill_req_addr),
        .fill_rsp_valid  (fill_rsp_valid),
        .fill_rsp_ready  (fill_rsp_ready),
        .fill_rsp_data   (fill_rsp_data),
        .fill_rsp_last   (fill_rsp_last),
        .ready_delay_max (fill_ready_delay_max),
        .gap_percent     (fill_gap_percent),
        .latency_max     (fill_latency_max),
        .hold_beats      (fill_hold),
        .line_active     (fill_line_active),
        .beats_taken     (fill_beats_taken),
        .lines_requested (fill_lines_requested),
        .lines_completed (fill_lines_completed),
        .last_line       (fill_last_line),
        .errors          (fill_errors)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    localparam int STALL_CYCLES = 5000;
    localparam int CYCLE_LIMIT  = 150000;

    pxp_model        model;
    rasterizer_queue raster;
    string           test_name;
    string           stepping;
    int              seed;
    int              errors;
    longint          cycle;
    longint          last_progress;

    int              rast_gap_percent;
    bit              rast_taken;
    int              packets_accepted;
    int              writes_accepted;
    int              pix_ready_percent;
    bit              pix_hold;
    bit [79:0]       pix_held_data;
    int              packets_checked;
    int              pairs_checked;

    // Stages of the accepted quads that read each copy, and resets
    int              reads_copy_a;
    int              reads_copy_b;
    int              reads_d_alone;
    int              core_resets;
    longint          release_cycle;
    int              accepted_at_release;
    bit              release_pending;
    int              first_pair_after_release [$];

    always @(rst_n) sram_check::set_reset(rst_n);

    task automatic fail(string text);
        errors++;
        if (errors <= 20) $display("ERROR at %0t (cycle %0d): %s", $realtime, cycle, text);
    endtask

    // ========================================================================
    // Link monitors, half a cycle ahead of the edge
    // ========================================================================

    // Copies read by one quad under the model's configuration
    function automatic void count_reads();
        bit [35:0] word;
        bit        uses_x;
        bit        uses_y;
        for (int n = 0; n <= model.last_stage(); n++) begin
            word   = model.stage[n];
            uses_x = word[8:6] == 3'd1 || word[11:9] == 3'd1 || word[14:12] == 3'd1 || word[17:15] == 3'd1;
            uses_y = word[8:6] == 3'd2 || word[11:9] == 3'd2 || word[14:12] == 3'd2 || word[17:15] == 3'd2;
            if (uses_x) reads_copy_a++;
            if (uses_y) reads_copy_b++;
            if (word[17:15] == 3'd1 && word[8:6] != 3'd1 && word[11:9] != 3'd1 && word[14:12] != 3'd1) begin
                reads_d_alone++;
            end
        end
    endfunction

    always @(negedge clk) begin
        cycle++;
        rast_taken = 1'b0;
        if (!rst_n) begin
            if (rast_ready) fail("rast_ready high in core reset");
            if (pix_valid) fail("pix_valid high in core reset");
            pix_hold = 1'b0;
        end else begin
            if (rast_valid && rast_ready) begin
                rast_taken = 1'b1;
                packets_accepted++;
                if (rast_kind == KIND_WRITE) writes_accepted++;
                if (rast_kind == KIND_SECOND && model.quad_open) count_reads();
                last_progress = cycle;
                model.accept(rast_kind, rast_data);
            end

            if (pix_hold && !(pix_valid && pix_data == pix_held_data)) begin
                fail("blender packet withdrawn or changed before its transfer");
            end
            pix_hold = 1'b0;
            if (pix_valid && pix_ready) begin
                check_output(pix_data);
            end else if (pix_valid) begin
                pix_hold      = 1'b1;
                pix_held_data = pix_data;
            end
        end
    end

    task automatic check_output(bit [79:0] data);
        bit [79:0] value;
        bit [79:0] mask;
        last_progress = cycle;
        packets_checked++;
        if (!data[79]) pairs_checked++;
        if (!data[79] && release_pending) begin
            first_pair_after_release.push_back(int'(cycle - release_cycle));
            $display("first pair out %0d cycles after the release, %0d packets taken", cycle - release_cycle,
                     packets_accepted - accepted_at_release);
            release_pending = 1'b0;
        end
        if (model.expected_value.size() == 0) begin
            fail($sformatf("unexpected packet %020h", data));
            return;
        end
        value = model.expected_value.pop_front();
        mask  = model.expected_mask.pop_front();
        model.packet_left();
        if (((data ^ value) & mask) != '0) begin
            fail($sformatf("packet %020h, expected %020h", data, value));
        end
    endtask

    // ========================================================================
    // Link drivers, a short time after the edge
    // ========================================================================

    // A packet is presented in core reset as well, so that the first one is
    // taken on the edge at which rast_ready rises
    always @(posedge clk) begin
        #(drive_delay);
        pix_ready = int'($urandom_range(99, 0)) < pix_ready_percent;
        if (rast_taken) rast_valid = 1'b0;
        if (!rast_valid && raster.packets.size() != 0
                && int'($urandom_range(99, 0)) >= rast_gap_percent) begin
            {rast_kind, rast_data} = raster.packets.pop_front();
            rast_valid = 1'b1;
        end
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    function automatic bit busy();
        return raster.packets.size() != 0 || rast_valid || model.expected_value.size() != 0;
    endfunction

    always @(negedge clk) begin
        if (busy() && rst_n && cycle - last_progress > STALL_CYCLES) begin
            fail($sformatf("no packet moved on either link for %0d cycles", STALL_CYCLES));
            end_run();
        end
        if (cycle > CYCLE_LIMIT) begin
            fail("cycle limit reached");
            end_run();
        end
    end

    // ========================================================================
    // Waits and resets
    // ========================================================================

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_drained(int limit);
        int waited;
        waited = 0;
        while (busy() && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (busy()) fail($sformatf("not drained after %0d cycles", limit));
    endtask

    // Away from both clk edges, as a fraction of the period after the edge
    function automatic real random_phase();
        return real'($urandom_range(450, 50) + 500 * $urandom_range(1, 0)) / 1000.0;
    endfunction

    // The core reset alone. What the link had not taken is lost with the
    // quads in flight.
    task automatic core_reset_assert(real phase);
        @(posedge clk);
        #(phase * clk_period);
        rst_n      = 1'b0;
        rast_valid = 1'b0;
        rast_taken = 1'b0;
        raster.packets.delete();
        model.reset();
        core_resets++;
    endtask

    task automatic core_reset_release(real phase);
        @(posedge clk);
        #(phase * clk_period);
        rst_n               = 1'b1;
        release_cycle       = cycle;
        accepted_at_release = packets_accepted;
        release_pending     = 1'b1;
    endtask

    // ========================================================================
    // Configuration
    // ========================================================================

    // One-tile textures, so that lines stay in the cache after their fill
    task automatic small_textures();
        for (int d = 0; d < 2; d++) begin
            raster.texture(d, stimulus::descriptor($urandom, 0, 0, 1'($urandom), 1'($urandom), 1'($urandom)));
        end
    endtask

    task automatic write_words(bit [35:0] words [16], int first, int count);
        for (int n = first; n < first + count; n++) raster.write_register(ADDR_STAGE + 8'(n), 64'(words[n]));
    endtask

    // Stage 0 nearly always reads register 4, so its word goes last, just
    // ahead of quads whose register 4 writes must follow the new tables
    task automatic write_stage_zero_last(bit [35:0] words [16], int stages);
        if (stages > 1) write_words(words, 1, stages - 1);
        write_words(words, 0, 1);
    endtask

    task automatic colour_quads(int count);
        raster.random_quads(count);
    endtask

    function automatic int random_stages();
        int pick;
        pick = $urandom_range(9, 0);
        return pick < 2 ? 1 : pick < 5 ? 2 : pick < 8 ? 3 : 4;
    endfunction

    // ========================================================================
    // Run copies: programs that move between copy A, copy B and both
    // ========================================================================

    task automatic test_copies();
        bit [35:0] words [16];
        copy_use_t copies;
        int        stages;
        int        quads;

        small_textures();
        raster.random_colours();
        copies = COPY_A;

        for (int epoch = 0; epoch < 40; epoch++) begin
            copies            = colour_program::other_use(copies);
            stages            = random_stages();
            quads             = $urandom_range(10, 4);
            pix_ready_percent = $urandom_range(3, 0) == 0 ? 40 : 95;
            rast_gap_percent  = $urandom_range(3, 0) == 0 ? 20 : 0;
            colour_program::compose(copies, stages, 2, words);

            // Each word written back to back, then the quads behind them
            case (epoch % 4)
                0: begin
                    raster.stages(words);
                    colour_quads(quads);
                end
                1: begin
                    write_stage_zero_last(words, stages);
                    colour_quads(quads);
                end
                2: begin
                    for (int n = stages - 1; n >= 0; n--) write_words(words, n, 1);
                    colour_quads(quads);
                end

                // One word between quads, so that every mixed program in
                // between runs too
                default: begin
                    for (int n = 0; n < stages; n++) begin
                        write_words(words, n, 1);
                        colour_quads($urandom_range(2, 1));
                    end
                    colour_quads(quads / 2);
                end
            endcase

            if ($urandom_range(2, 0) == 0) begin
                raster.write_register(ADDR_INIT + 8'($urandom_range(3, 0)), 64'(stimulus::random_colour()));
                colour_quads(2);
            end
            if (epoch % 6 == 5) wait_drained(20000);
        end
    endtask

    // ========================================================================
    // Run reset: core resets among colour-reading quads
    // ========================================================================

    // The packets that wait at the link while rst_n is low, in one of three
    // orders. The first colour read comes after the fill of line 0, because
    // the reset clears the tags, but the register 4 writes come with the
    // first quads.
    task automatic after_reset(int order, copy_use_t copies);
        bit [35:0] words [16];
        int        stages;
        stages = random_stages();
        colour_program::compose(copies, stages, 2, words);
        case (order)
            0: write_stage_zero_last(words, stages);
            1: begin
                raster.random_colours();
                write_stage_zero_last(words, stages);
            end
            default: begin
                colour_quads(1);
                write_stage_zero_last(words, stages);
            end
        endcase
        colour_quads($urandom_range(8, 4));
    endtask

    // Config writes still in the rasterizer queue
    function automatic int queued_writes();
        int count;
        count = 0;
        foreach (raster.packets[i]) if (raster.packets[i][193:192] == KIND_WRITE) count++;
        return count;
    endfunction

    task automatic test_reset();
        bit [35:0] words [16];
        copy_use_t copies;
        int        stages;
        int        target;
        int        pairs;
        int        in_flight;
        real       phase;
        copy_use_t after;

        // Quick fills, so that the first colour reads after a reset come soon
        pix_ready_percent    = 90;
        fill_ready_delay_max = 0;
        fill_gap_percent     = 0;
        fill_latency_max     = 0;

        for (int round = 0; round < 15; round++) begin
            copies = round % 2 ? COPY_B : COPY_A;
            small_textures();
            raster.random_colours();
            stages = random_stages();
            colour_program::compose(copies, stages, 2, words);
            raster.stages(words);
            target = writes_accepted + queued_writes();
            colour_quads($urandom_range(14, 8));

            // Every third round resets while the next program's first write
            // waits for the quads ahead of it, the others once pairs of the
            // stream have left, and a third of the rounds between fills
            if (round % 3 == 1) begin
                colour_program::compose(colour_program::other_use(copies), random_stages(), 2, words);
                write_words(words, 0, 4);
                colour_quads(4);
                while (writes_accepted <= target) @(posedge clk);
                wait_cycles($urandom_range(3, 0));
            end else begin
                while (writes_accepted < target) @(posedge clk);
                pairs = pairs_checked;
                while (pairs_checked == pairs) @(posedge clk);
                wait_cycles($urandom_range(12, 0));

                // With no line in flight the first fill after the reset
                // starts at once
                while (round % 3 == 0 && fill_line_active) @(posedge clk);
            end
            in_flight = model.expected_value.size();
            if (in_flight == 0) fail("no quad in flight to reset into");

            phase = random_phase();
            core_reset_assert(phase);
            $display("core reset at cycle %0d, phase %.3f, %0d packets in flight", cycle, phase, in_flight);
            after = colour_program::other_use(copies);
            after_reset(round % 3, after);
            wait_cycles($urandom_range(16, 3));
            core_reset_release(random_phase());

            // A second program in mid-traffic
            colour_program::compose(colour_program::other_use(after), random_stages(), 2, words);
            if (round % 2) write_stage_zero_last(words, 4);
            else raster.stages(words);
            colour_quads($urandom_range(6, 3));
            wait_drained(20000);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    task automatic end_run();
        int total;
        int earliest;
        int latest;
        if (sram_check::edges == 0) fail("no SRAM macro port seen in core reset");
        total = errors + fill_errors + sram_check::errors;
        $display("cycles %0d, core resets %0d", cycle, core_resets);
        $display("quad stages reading copy A %0d, copy B %0d, copy A for d alone %0d",
                 reads_copy_a, reads_copy_b, reads_d_alone);
        if (first_pair_after_release.size() != 0) begin
            earliest = first_pair_after_release[0];
            latest   = first_pair_after_release[0];
            foreach (first_pair_after_release[i]) begin
                if (first_pair_after_release[i] < earliest) earliest = first_pair_after_release[i];
                if (first_pair_after_release[i] > latest) latest = first_pair_after_release[i];
            end
            $display("first pair out %0d to %0d cycles after a core reset", earliest, latest);
        end
        $display("%0d SRAM port edges in core reset, %0d with the port active",
                 sram_check::edges, sram_check::errors);
        $display("%0d packets accepted, %0d packets checked, %0d pairs, %0d lines filled, %0d errors",
                 packets_accepted, packets_checked, pairs_checked, fill_lines_completed, total);
        if (total == 0 && pairs_checked > 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    endtask

    task automatic run_test(string name);
        case (name)
            "copies": test_copies();
            "reset":  test_reset();
            default:  fail($sformatf("unknown test %s", name));
        endcase
    endtask

    initial begin
        string name;

        clk_period  = 7.407;
        mclk_period = 10.0;
        test_name   = "copies";
        stepping    = "a";
        seed        = 1;
        void'($value$plusargs("period_ns=%f", clk_period));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("stepping=%s", stepping));
        void'($urandom(seed));
        $timeformat(-9, 1, " ns", 0);
        drive_delay = clk_period / 8.0;

        model             = new();
        raster            = new();
        errors            = 0;
        cycle             = 0;
        last_progress     = 0;
        rast_gap_percent  = 0;
        rast_taken        = 1'b0;
        packets_accepted  = 0;
        writes_accepted   = 0;
        pix_ready_percent = 100;
        pix_hold          = 1'b0;
        pix_held_data     = '0;
        packets_checked   = 0;
        pairs_checked     = 0;
        reads_copy_a      = 0;
        reads_copy_b      = 0;
        reads_d_alone     = 0;
        core_resets       = 0;
        release_cycle     = 0;
        accepted_at_release = 0;
        release_pending   = 1'b0;

        fill_ready_delay_max = 2;
        fill_gap_percent     = 10;
        fill_latency_max     = 3;
        fill_hold            = 1'b0;

        case (stepping)
            "a", "A": model.stepping_b = 1'b0;
            "b", "B": model.stepping_b = 1'b1;
            default:  fail($sformatf("unknown stepping %s", stepping));
        endcase

        clk        = 1'b0;
        mclk       = 1'b0;
        rst_n      = 1'b1;
        mrst_n     = 1'b1;
        rast_valid = 1'b0;
        rast_kind  = '0;
        rast_data  = '0;
        pix_ready  = 1'b0;
        scan_en    = 1'b0;
        test_mode  = 1'b0;
        scan_in    = '0;

        fork
            forever #(clk_period / 2.0) clk = ~clk;
            forever #(mclk_period / 2.0) mclk = ~mclk;
        join_none

        // Power-on: both resets fall after time zero, so that flops with a
        // random start see an edge. mrst_n stays high from then on.
        #(1.0);
        rst_n  = 1'b0;
        mrst_n = 1'b0;
        $display("test %s, seed %0d, stepping %s, clk %.3f ns", test_name, seed,
                 model.stepping_b ? "B" : "A", clk_period);
        wait_cycles(8);
        @(posedge mclk);
        #(2.0);
        mrst_n = 1'b1;
        @(posedge clk);
        #(0.25 * clk_period);
        rst_n = 1'b1;
        wait_cycles(4);

        name = "";
        for (int i = 0; i <= test_name.len(); i++) begin
            if (i == test_name.len() || test_name[i] == ",") begin
                run_test(name);
                name = "";
            end else begin
                name = {name, test_name.substr(i, i)};
            end
        end

        wait_drained(20000);
        end_run();
    end

endmodule
