// ----------------------------------------------------------------------------
// sloe_pxp_tb.sv   Self-checking top-level testbench
// ----------------------------------------------------------------------------

module sloe_pxp_tb;

    import sloe_pxp_ref::*;
    import sloe_pxp_stimulus::*;

    // ------------------------------------------------------------------------
    // Clocks, resets and ports
    // ------------------------------------------------------------------------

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

    // ------------------------------------------------------------------------
    // Memory controller
    // ------------------------------------------------------------------------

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

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    localparam int WATCHDOG_CYCLES = 40000;
    localparam int CYCLE_LIMIT     = 600000;

    pxp_model        model;
    string           test_name;
    string           stepping;
    int              seed;
    int              errors;
    longint          cycle;

    rasterizer_queue raster;
    int              rast_gap_percent;
    bit              rast_taken;
    int              packets_accepted;

    typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW, READY_BURSTS} ready_mode_t;

    ready_mode_t     pix_mode;
    int              pix_ready_percent;
    int              pix_burst;
    bit              pix_hold;
    bit [79:0]       pix_held_data;
    int              packets_checked;
    longint          pair_cycle [$];
    longint          last_progress;

    // Core reset for the SRAM models' check
    always @(rst_n) sram_check::set_reset(rst_n);

    task automatic fail(string text);
        errors++;
        if (errors <= 20) $display("ERROR at %0t (cycle %0d): %s", $realtime, cycle, text);
    endtask

    // ------------------------------------------------------------------------
    // Link monitors, sampled half a cycle before the edge
    // ------------------------------------------------------------------------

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
        if (!data[79]) pair_cycle.push_back(cycle);
        if (model.expected_value.size() == 0) begin
            fail($sformatf("unexpected packet %020h", data));
            return;
        end
        value = model.expected_value.pop_front();
        mask  = model.expected_mask.pop_front();
        model.packet_left();
        if (((data ^ value) & mask) != '0) begin
            fail($sformatf("packet %020h, expected %020h (mask %020h)", data, value, mask));
        end
    endtask

    // ------------------------------------------------------------------------
    // Link drivers, a short time after the edge
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        #(drive_delay);

        // Blender ready
        case (pix_mode)
            READY_HIGH:   pix_ready = 1'b1;
            READY_RANDOM: pix_ready = int'($urandom_range(99, 0)) < pix_ready_percent;
            READY_LOW:    pix_ready = 1'b0;
            default: begin
                if (pix_burst > 0) begin
                    pix_burst--;
                end else begin
                    pix_ready = !pix_ready;
                    pix_burst = pix_ready ? int'($urandom_range(60, 1)) : int'($urandom_range(900, 0));
                end
            end
        endcase

        // Rasterizer packet
        if (rast_taken) rast_valid = 1'b0;
        if (!rast_valid && raster.packets.size() != 0
                && int'($urandom_range(99, 0)) >= rast_gap_percent) begin
            {rast_kind, rast_data} = raster.packets.pop_front();
            rast_valid = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        if (busy() && pix_mode != READY_LOW && cycle - last_progress > WATCHDOG_CYCLES) begin
            fail("no packet moved on either link for too long");
            end_run();
        end
        if (cycle > CYCLE_LIMIT) begin
            fail("cycle limit reached");
            end_run();
        end
    end

    function automatic bit busy();
        return raster.packets.size() != 0 || rast_valid || model.expected_value.size() != 0;
    endfunction

    // ------------------------------------------------------------------------
    // Waits and resets
    // ------------------------------------------------------------------------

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

    task automatic wait_fill_idle(int limit);
        int waited;
        waited = 0;
        while (fill_line_active && waited < limit) begin
            @(posedge mclk);
            waited++;
        end
        if (fill_line_active) fail("fill line still open");
    endtask

    // The phase is a fraction of a clk period after the edge
    task automatic core_reset_assert(real phase = 0.25);
        @(posedge clk);
        #(phase * clk_period);
        rst_n      = 1'b0;
        rast_valid = 1'b0;
        raster.packets.delete();
        model.reset();
    endtask

    task automatic core_reset_release(real phase = 0.25);
        @(posedge clk);
        #(phase * clk_period);
        rst_n = 1'b1;
    endtask

    // Away from both clk edges
    function automatic real random_phase();
        return real'($urandom_range(450, 50) + 500 * $urandom_range(1, 0)) / 1000.0;
    endfunction

    // ------------------------------------------------------------------------
    // Release edges
    // ------------------------------------------------------------------------

    localparam int CORE_READY_EDGE = 3;
    localparam int FILL_VALID_EDGE = 5;
    localparam int FILL_READY_EDGE = 6;

    // Called just after rst_n rises, with a packet waiting
    task automatic check_core_release();
        int edges;
        edges = 0;
        do begin
            @(posedge clk);
            edges++;
            @(negedge clk);
        end while (!rast_ready && edges < 100);
        $display("rast_ready rose on clk edge %0d after the core reset", edges);
        if (!rast_ready) fail("rast_ready did not rise after the core reset");
        else if (edges != CORE_READY_EDGE) begin
            fail($sformatf("rast_ready rose on clk edge %0d after rst_n, expected %0d",
                           edges, CORE_READY_EDGE));
        end
        if (rast_ready && !rast_valid) fail("first packet not presented when rast_ready rose");
    endtask

    // Called just after mrst_n rises. The bound is met exactly only when a
    // request waits on the clk side and mclk is slow enough for it to cross
    // before the mclk side leaves reset.
    task automatic check_memory_release(bit check_line, bit [23:0] line);
        int edges;
        int valid_edge;
        int ready_edge;
        edges      = 0;
        valid_edge = 0;
        ready_edge = 0;
        while (ready_edge == 0 && edges < 2000) begin
            @(posedge mclk);
            edges++;
            @(negedge mclk);
            if (fill_req_valid && valid_edge == 0) begin
                valid_edge = edges;
                if (fill_ready_delay_max == 0 && !fill_req_ready) begin
                    fail("fill port not ready in the first request cycle");
                end else if (check_line && fill_req_addr != line) begin
                    fail($sformatf("first request %06h after the memory reset, expected %06h",
                                   fill_req_addr, line));
                end
            end
            if (fill_rsp_ready && ready_edge == 0) ready_edge = edges;
        end
        $display("after the memory reset fill_req_valid rose on mclk edge %0d, fill_rsp_ready on %0d",
                 valid_edge, ready_edge);
        if (valid_edge == 0) fail("no request after the memory reset");
        else if (valid_edge < FILL_VALID_EDGE) begin
            fail($sformatf("fill_req_valid rose on mclk edge %0d after mrst_n, before edge %0d",
                           valid_edge, FILL_VALID_EDGE));
        end
        if (ready_edge == 0) fail("fill_rsp_ready did not rise after the memory reset");
        else if (ready_edge < FILL_READY_EDGE) begin
            fail($sformatf("fill_rsp_ready rose on mclk edge %0d after mrst_n, before edge %0d",
                           ready_edge, FILL_READY_EDGE));
        end
    endtask

    task automatic memory_reset_assert();
        @(posedge mclk);
        #(2.0);
        mrst_n = 1'b0;
    endtask

    task automatic memory_reset_release();
        @(posedge mclk);
        #(2.0);
        mrst_n = 1'b1;
    endtask

    task automatic end_run();
        int total;
        if (sram_check::edges == 0) fail("no SRAM macro port seen in core reset");
        total = errors + fill_errors + sram_check::errors;
        $display("FIGURE cycles %0d", cycle);
        $display("%0d SRAM port edges in core reset, %0d with the port active",
                 sram_check::edges, sram_check::errors);
        $display("%0d packets accepted, %0d packets checked, %0d lines filled, %0d errors",
                 packets_accepted, packets_checked, fill_lines_completed, total);
        if (total == 0 && packets_checked > 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Steady rate
    // ------------------------------------------------------------------------

    // Each quad is sent twice and the first pass warms the cache. The rate is
    // taken over whole quads in the middle of the second pass, away from
    // warm-up and drain.
    task automatic warm_rate(bit [383:0] quads [$], int stages, output real rate);
        int base;
        int first;
        int last;
        base = pair_cycle.size();
        for (int pass = 0; pass < 2; pass++) begin
            foreach (quads[q]) raster.quad(quads[q]);
        end
        wait_drained(200000);
        first = base + 2 * (quads.size() + quads.size() / 8);
        last  = base + 2 * (2 * quads.size() - quads.size() / 8);
        if (pair_cycle.size() < base + 4 * quads.size() || last <= first) begin
            fail("too few pairs for a rate");
            rate = 0.0;
            return;
        end
        rate = real'((last - first) * 2 * stages) / real'(pair_cycle[last] - pair_cycle[first]);
    endtask

    // ------------------------------------------------------------------------
    // Run workload: sustained rate at S = 8, 2 and 1
    // ------------------------------------------------------------------------

    localparam real PEAK_RATE = 2.0;

    task automatic test_workload();
        int         stage_counts [3];
        int         quad_counts [3];
        int         textures [8];
        real        rate;
        real        lowest;
        bit [35:0]  words [16];
        bit [383:0] quads [$];

        stage_counts = '{8, 2, 1};
        quad_counts  = '{64, 160, 320};
        textures     = '{1, 2, 3, 4, 1, 2, 3, 4};
        lowest       = 99.0;

        // 32 x 32 RGBA8 fills the cache, the others are one tile each
        raster.texture(0, stimulus::descriptor($urandom, 2, 2, 0, 0, 0));
        raster.texture(1, stimulus::descriptor($urandom, 1, 0, 1, 0, 0));
        raster.texture(2, stimulus::descriptor($urandom, 0, 0, 0, 0, 0));
        raster.texture(3, stimulus::descriptor($urandom, 0, 0, 1, 1, 1));
        raster.texture(4, stimulus::descriptor($urandom, 0, 0, 0, 1, 0));
        raster.random_colours();

        for (int phase = 0; phase < 3; phase++) begin

            // Words past the last stage alternate the coordinate set and read
            // register 4. The later phases write only their own stages, so these
            // stay behind and must not cost a coordinate write.
            if (stage_counts[phase] == 8) begin
                for (int n = 0; n < 16; n++) begin
                    words[n] = stimulus::random_stage(n == 7, textures[n % 8], 1'($urandom), 0, 1'b0);
                end
                for (int n = 8; n < 16; n++) begin
                    words[n][31]  = 1'(n);
                    words[n][2:0] = 3'd4;
                end
                raster.stages(words);
            end

            // Texel times rasterized colour, then a blend with a second texture
            // on the other coordinate set
            if (stage_counts[phase] == 1) begin
                words[0] = stimulus::stage(4, 0, 0, 3, 1, 0, 0, 0, 0, 1'b1, 0, 1'b1, 0, 1'($urandom), 0, 1'b0);
                raster.write_register(ADDR_STAGE, 64'(words[0]));
            end
            if (stage_counts[phase] == 2) begin
                words[0] = stimulus::stage(4, 0, 0, 3, 1, 0, 0, 0, 0, 1'b1, 0, 1'b0, 1, 1'b0, 0, 1'b0);
                words[1] = stimulus::stage(0, 4, 1, 3, 7, 0, 0, 0, 0, 1'b1, 0, 1'b1, 2, 1'b1, 0, 1'b0);
                raster.write_register(ADDR_STAGE, 64'(words[0]));
                raster.write_register(ADDR_STAGE + 1, 64'(words[1]));
            end
            quads.delete();
            for (int q = 0; q < quad_counts[phase]; q++) quads.push_back(stimulus::random_quad());
            warm_rate(quads, stage_counts[phase], rate);
            $display("rate at S = %0d: %.3f pixel stages per cycle", stage_counts[phase], rate);
            if (rate < 0.99 * PEAK_RATE) begin
                fail($sformatf("rate at S = %0d is %.3f, below the peak of %.1f",
                               stage_counts[phase], rate, PEAK_RATE));
            end
            if (rate < lowest) lowest = rate;
        end
        $display("FIGURE pixel_stages_per_cycle %.3f", lowest);
    endtask

    // ------------------------------------------------------------------------
    // Run random: misses, replays and reconfiguration
    // ------------------------------------------------------------------------

    task automatic test_random();
        int        stages;
        int        textures;
        int        quads;
        int        centre_s [2];
        int        centre_t [2];
        int        spot;
        bit [35:0] words [16];
        bit [95:0] pixels [4];

        // Every third seed stalls the blender in long bursts
        pix_mode             = seed % 3 == 0 ? READY_BURSTS : READY_RANDOM;
        pix_ready_percent    = $urandom_range(100, 60);
        rast_gap_percent     = $urandom_range(30, 0);
        fill_gap_percent     = $urandom_range(40, 0);
        fill_ready_delay_max = $urandom_range(8, 0);

        for (int epoch = 0; epoch < 20; epoch++) begin
            textures = $urandom_range(4, 1);
            for (int d = 0; d < 8; d++) raster.texture(d, stimulus::random_descriptor());
            for (int m = 0; m < 3; m++) raster.write_register(ADDR_MATRIX + 8'(m), {$urandom, $urandom});
            raster.random_colours();
            stages = $urandom_range(16, 1);
            for (int n = 0; n < 16; n++) begin
                words[n] = stimulus::random_stage(n == stages - 1, $urandom_range(textures - 1, 0),
                                                  1'($urandom), $urandom_range(3, 0), 1'($urandom));
            end
            if (stages == 16 && $urandom_range(1, 0) == 1) words[15][27] = 1'b0;
            raster.stages(words);
            if ($urandom_range(3, 0) == 0) raster.write_register(ADDR_CACHE_CTRL, {$urandom, $urandom});

            // Hot spots give hits, the rest lands anywhere
            for (int h = 0; h < 2; h++) begin
                centre_s[h] = int'($urandom_range(2048, 0)) - 1024;
                centre_t[h] = int'($urandom_range(2048, 0)) - 1024;
            end
            quads = stages > 8 ? $urandom_range(6, 3) : $urandom_range(14, 6);
            for (int q = 0; q < quads; q++) begin
                for (int p = 0; p < 4; p++) begin
                    spot = $urandom_range(1, 0);
                    if ($urandom_range(9, 0) < 8) begin
                        pixels[p] = stimulus::box_pixel(centre_s[spot] - 48, centre_s[spot] + 48,
                                                        centre_t[spot] - 48, centre_t[spot] + 48);
                    end else begin
                        pixels[p] = stimulus::random_pixel();
                    end
                end
                raster.quad({pixels[3], pixels[2], pixels[1], pixels[0]});
                if ($urandom_range(9, 0) == 0) raster.read_register(8'($urandom_range(8'h2F, 0)));
            end
            if (epoch % 4 == 3) wait_drained(200000);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run indirect: two textures at the same coordinates
    // ------------------------------------------------------------------------

    task automatic test_indirect();
        bit [35:0]  words [16];
        bit [383:0] quads [$];
        real        rate;

        // One tile each, so the pair stays warm at every coordinate
        raster.texture(0, stimulus::descriptor($urandom, 0, 0, 0, 0, 0));
        raster.texture(1, stimulus::descriptor($urandom, 1, 0, 1, 0, 0));
        raster.write_register(ADDR_MATRIX + 0, {$urandom, $urandom});
        raster.random_colours();
        for (int n = 0; n < 16; n++) words[n] = stimulus::random_stage(1'b0, 0, 1'b0, 0, 1'b0);
        words[0] = stimulus::random_stage(1'b0, 0, 1'b0, 0, 1'b1);
        words[1] = stimulus::random_stage(1'b1, 1, 1'b0, 1, 1'b0);
        raster.stages(words);
        for (int q = 0; q < 64; q++) quads.push_back(stimulus::random_quad());
        warm_rate(quads, 2, rate);
        $display("rate of the two-texture indirect pair: %.3f pixel stages per cycle", rate);
        $display("FIGURE indirect_pixel_stages_per_cycle %.3f", rate);

        // Larger textures from cold, and a second indirect stage on the same texel
        pix_mode          = READY_RANDOM;
        pix_ready_percent = 80;
        raster.texture(2, stimulus::descriptor($urandom, 3, 3, 0, 0, 0));
        raster.texture(3, stimulus::descriptor($urandom, 3, 2, 1, 1, 0));
        raster.texture(4, stimulus::descriptor($urandom, 2, 3, 1, 0, 1));
        for (int m = 0; m < 3; m++) raster.write_register(ADDR_MATRIX + 8'(m), {$urandom, $urandom});
        for (int n = 0; n < 16; n++) words[n] = stimulus::random_stage(1'b0, 2, 1'b0, 0, 1'b0);
        words[0] = stimulus::random_stage(1'b0, 2, 1'b0, 0, 1'b1);
        words[1] = stimulus::random_stage(1'b0, 3, 1'b0, 1, 1'b0);
        words[2] = stimulus::random_stage(1'b1, 4, 1'b0, 3, 1'b0);
        raster.stages(words);
        for (int q = 0; q < 24; q++) raster.quad(stimulus::box_quad(256, 1024, 256, 1024));
        wait_drained(200000);
    endtask

    // ------------------------------------------------------------------------
    // Run wrap: wrap, clamp and the largest offsets
    // ------------------------------------------------------------------------

    task automatic test_wrap();
        bit [7:0]   extremes [6];
        bit [32:0]  targets [$];
        bit [35:0]  words [16];
        bit [95:0]  pixels [4];
        bit [23:0]  keep_base;
        int         coordinates [8];
        int         edges_u [8];
        int         edges_v [8];
        int         width;
        int         height;
        int         u;
        int         v;

        pix_mode          = READY_RANDOM;
        pix_ready_percent = 90;
        extremes    = '{8'h80, 8'h7F, 8'h00, 8'hFF, 8'h81, 8'h01};
        coordinates = '{0, -1, 32767, -32768, 15, 16, -16, -17};

        // Offset source tile, red and green from the extremes
        keep_base = 24'($urandom);
        for (int w = 0; w < 64; w++) begin
            load_word(keep_base, w, {8'($urandom), 8'($urandom),
                                     extremes[$urandom_range(5, 0)], extremes[$urandom_range(5, 0)]});
        end
        load_word(keep_base, 0, 32'h55AA_8080);
        load_word(keep_base, 1, 32'h55AA_7F7F);
        load_word(keep_base, 2, 32'h55AA_7F80);
        load_word(keep_base, 3, 32'h55AA_807F);
        raster.texture(0, stimulus::descriptor(keep_base, 0, 0, 0, 0, 0));

        // -8.0 everywhere, mixed extremes, and random
        raster.write_register(ADDR_MATRIX + 0, 64'h8080_8080);
        raster.write_register(ADDR_MATRIX + 1, 64'h7F80_807F);
        raster.write_register(ADDR_MATRIX + 2, 64'($urandom));
        raster.random_colours();

        // Narrow and wide, both formats, each mode on each axis
        for (int mode = 0; mode < 4; mode++) begin
            targets.push_back(stimulus::descriptor($urandom, 0, 0, 0, mode[0], mode[1]));
            targets.push_back(stimulus::descriptor($urandom, 0, 0, 1, mode[0], mode[1]));
            targets.push_back(stimulus::descriptor($urandom, 7, 7, 0, mode[0], mode[1]));
            targets.push_back(stimulus::descriptor($urandom, 7, 0, 1, mode[0], mode[1]));
        end
        targets.push_back(stimulus::descriptor(24'hFFFFFF, 7, 7, 1, 1'b0, 1'b0));
        targets.push_back(stimulus::descriptor(24'hFFFFF0, 2, 7, 0, 1'b0, 1'b1));

        // The texel of stage 1 is the output when stage 1 is last
        foreach (targets[k]) begin
            raster.texture(1, targets[k]);
            for (int n = 0; n < 16; n++) words[n] = stimulus::random_stage(1'b0, 1, 1'b0, 0, 1'b0);
            words[0] = stimulus::random_stage(1'b0, 0, 1'b1, 0, 1'b1);
            words[1] = stimulus::texel_stage(k % 2 == 0, 1, 1'b0, (k % 3) + 1, 1'b0);
            words[2] = stimulus::random_stage(1'b1, 1, 1'b0, 3 - k % 3, 1'b0);
            raster.stages(words);
            for (int q = 0; q < 3; q++) begin
                for (int p = 0; p < 4; p++) begin
                    u = q == 0 && p < 2 ? p + 2 * (k % 2) : $urandom_range(7, 0);
                    v = q == 0 && p < 2 ? 0 : $urandom_range(7, 0);
                    pixels[p] = stimulus::pixel(coordinates[$urandom_range(7, 0)],
                                                coordinates[$urandom_range(7, 0)],
                                                u * 16, v * 16, $urandom);
                    if (q == 2) pixels[p][31:0] = $urandom;
                end
                raster.quad({pixels[3], pixels[2], pixels[1], pixels[0]});
            end
        end

        // Footprints on the last column and row, before the first, and far out
        foreach (targets[k]) begin
            width  = texture_width(targets[k]);
            height = texture_height(targets[k]);
            edges_u = '{width - 1, width - 1, -1, -1, 0, width, -(width + 1), -2048};
            edges_v = '{height - 1, height - 1, -1, -1, 0, height, -(height + 1), -2048};
            raster.texture(1, targets[k]);
            raster.write_register(ADDR_STAGE, 64'(stimulus::texel_stage(1'b1, 1, 1'b1, 0, 1'b0)));
            for (int q = 0; q < 4; q++) begin
                for (int p = 0; p < 4; p++) begin
                    u = q == 0 ? width - 1 : edges_u[$urandom_range(7, 0)];
                    v = q == 1 ? height - 1 : edges_v[$urandom_range(7, 0)];
                    pixels[p] = stimulus::pixel($urandom, $urandom,
                                                u * 16 + $urandom_range(15, 1), v * 16 + $urandom_range(15, 1),
                                                $urandom);
                end
                raster.quad({pixels[3], pixels[2], pixels[1], pixels[0]});
            end
        end
        wait_drained(200000);
    endtask

    // ------------------------------------------------------------------------
    // Run config: register access between quads
    // ------------------------------------------------------------------------

    task automatic test_config();
        bit [35:0]  words [16];
        bit [383:0] quads [$];
        bit [23:0]  base;
        bit [7:0]   address;

        // Every register written with full-width noise, then read back
        for (int a = 0; a < 8'h2C; a++) begin
            if (a != ADDR_CACHE_CTRL && a != ADDR_STATUS) raster.write_register(8'(a), {$urandom, $urandom});
        end
        for (int a = 0; a < 8'h2C; a++) raster.read_register(8'(a));
        raster.read_register(8'hFF);
        raster.read_register(8'h80);
        raster.write_register(ADDR_STATUS, 64'hFFFF_FFFF_FFFF_FFFE);
        raster.read_register(ADDR_STATUS);
        wait_drained(20000);

        // A working configuration on a one-tile texture
        base = 24'($urandom);
        raster.texture(0, stimulus::descriptor(base, 0, 0, 0, 0, 0));
        raster.texture(1, stimulus::descriptor($urandom, 2, 1, 1, 0, 1));
        raster.random_colours();
        for (int n = 0; n < 16; n++) words[n] = stimulus::random_stage(n == 2, n == 1, 1'($urandom), 0, 1'b0);
        raster.stages(words);
        for (int q = 0; q < 12; q++) quads.push_back(stimulus::random_quad());

        // Reads and writes between quads
        for (int q = 0; q < 12; q++) begin
            raster.quad(quads[q]);
            raster.read_register(ADDR_STATUS);
            if (q % 3 == 1) begin
                address = 8'($urandom_range(8'h22, 0));
                raster.write_register(address, {$urandom, $urandom});
                raster.read_register(address);
                raster.read_register(ADDR_STATUS);
            end
            if (q % 4 == 2) begin
                for (int n = 0; n < 3; n++) raster.write_register(8'(n), 64'(words[n]));
                raster.texture(0, stimulus::descriptor(base, 0, 0, 0, 0, 0));
            end
        end
        raster.read_register(ADDR_CACHE_CTRL);
        wait_drained(100000);

        // Warm lines, then new memory behind them
        raster.texture(0, stimulus::descriptor(base, 0, 0, 0, 0, 0));
        for (int n = 0; n < 16; n++) words[n] = stimulus::random_stage(1'b0, 0, 1'b0, 0, 1'b0);
        words[0] = stimulus::texel_stage(1'b1, 0, 1'b0, 0, 1'b0);
        raster.stages(words);
        for (int q = 0; q < 12; q++) raster.quad(quads[q]);
        wait_drained(100000);
        wait_fill_idle(5000);
        for (int w = 0; w < 64; w++) load_word(base, w, $urandom);
        raster.write_register(ADDR_CACHE_CTRL, {$urandom, $urandom});
        for (int q = 0; q < 12; q++) raster.quad(quads[q]);
        raster.read_register(ADDR_STATUS);
        wait_drained(100000);

        // Invalidation queued behind quads still in flight
        for (int q = 0; q < 6; q++) raster.quad(quads[q]);
        raster.write_register(ADDR_CACHE_CTRL, 64'd0);
        raster.read_register(ADDR_STATUS);
        wait_drained(100000);
        wait_fill_idle(5000);
        for (int w = 0; w < 64; w++) load_word(base, w, $urandom);
        raster.write_register(ADDR_CACHE_CTRL, 64'd1);
        for (int q = 0; q < 12; q++) raster.quad(quads[q]);
        wait_drained(100000);

        // Quad numbers wrap at 4096, QUADS does not
        for (int q = 0; q < 4200; q++) begin
            raster.quad(quads[q % 12]);
            if (q % 700 == 0 || (q > 4050 && q % 16 == 0)) raster.read_register(ADDR_STATUS);
        end
        raster.read_register(ADDR_STATUS);
        wait_drained(100000);
    endtask

    // ------------------------------------------------------------------------
    // Run backpressure: blender stalls
    // ------------------------------------------------------------------------

    task automatic test_backpressure();
        bit [35:0] words [16];
        int        stages;
        int        accepted;

        raster.texture(0, stimulus::descriptor($urandom, 1, 1, 0, 0, 0));
        raster.texture(1, stimulus::descriptor($urandom, 1, 0, 1, 1, 0));
        raster.random_colours();
        for (int n = 0; n < 16; n++) words[n] = stimulus::random_stage(n == 1, n % 2, 1'($urandom), 0, 1'b0);
        raster.stages(words);

        // Long stall behind a full rasterizer queue
        pix_mode = READY_LOW;
        raster.random_quads(100);
        wait_cycles(1500);
        accepted = packets_accepted;
        wait_cycles(500);
        if (packets_accepted != accepted) fail("packets still accepted 1,500 cycles into a stall");
        if (rast_ready) fail("rast_ready high 2,000 cycles into a stall");
        pix_mode = READY_HIGH;
        wait_drained(100000);

        // Random ready, then long bursts
        for (int round = 0; round < 2; round++) begin
            pix_mode          = round == 0 ? READY_RANDOM : READY_BURSTS;
            pix_ready_percent = 30;
            rast_gap_percent  = round * 20;
            for (int q = 0; q < 150; q++) begin
                if (q % 50 == 0) begin
                    stages = $urandom_range(4, 1);
                    for (int n = 0; n < 16; n++) begin
                        words[n] = stimulus::random_stage(n == stages - 1, n % 2, 1'($urandom), 0, 1'b0);
                    end
                    raster.stages(words);
                end
                raster.quad(stimulus::random_quad());
                if (q % 7 == 0) raster.read_register(ADDR_STATUS);
            end
            wait_drained(400000);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run core_reset: core reset alone during a fill and in a stream of quads
    // ------------------------------------------------------------------------

    // Large textures at random coordinates, so nearly every lookup misses
    task automatic cold_traffic(int quads, int stages);
        bit [35:0] words [16];
        raster.texture(0, stimulus::descriptor($urandom, 6, 6, 0, 0, 0));
        raster.texture(1, stimulus::descriptor($urandom, 5, 6, 1, 1, 0));
        raster.random_colours();
        for (int n = 0; n < 16; n++) begin
            words[n] = stimulus::random_stage(n == stages - 1, n % 2, 1'($urandom), 0, 1'b0);
        end
        raster.stages(words);
        raster.random_quads(quads);
    endtask

    task automatic test_core_reset();
        int  completed;
        int  waited;
        real phase;

        pix_mode          = READY_RANDOM;
        pix_ready_percent = 80;
        fill_gap_percent  = 30;

        // Round 0 resets before the first beat, 1 in mid-line, 2 before the
        // last beat, 3 in mid-line off the clk grid
        for (int round = 0; round < 4; round++) begin
            cold_traffic(20, 3);
            wait_cycles(100);
            waited = 0;
            if (round == 0) begin
                while (fill_line_active && waited < 20000) begin
                    @(posedge mclk);
                    waited++;
                end
                fill_hold = 1'b1;
            end
            while (waited < 20000 && !(fill_line_active
                       && (round == 0 ? 1'b1 : round == 2 ? fill_beats_taken >= 30
                                                          : fill_beats_taken >= 4 && fill_beats_taken <= 24))) begin
                @(posedge mclk);
                waited++;
            end

            // Beats held back. In round 2 the beat on offer is still taken.
            if (round == 2) fill_hold = 1'b1;
            if (round != 1 && round != 3) repeat (20) @(posedge mclk);
            if (!fill_line_active) fail("no fill in flight to reset into");
            completed = fill_lines_completed;
            phase     = round == 3 ? random_phase() : 0.25;
            core_reset_assert(phase);
            $display("core reset at cycle %0d, phase %.3f, beat %0d of line %06h",
                     cycle, phase, fill_beats_taken, fill_last_line);
            fork
                begin
                    repeat (60) @(posedge mclk);
                    fill_hold = 1'b0;
                end
            join_none

            // A quad waits at the link, under the reset configuration
            raster.random_quads(1);
            for (int a = 0; a < 8'h2A; a++) raster.read_register(8'(a));
            wait_cycles(12);
            core_reset_release(round == 3 ? random_phase() : 0.25);
            check_core_release();

            // The line in flight is taken to its last beat
            waited = 0;
            while (fill_lines_completed == completed && waited < 2000) begin
                @(posedge mclk);
                waited++;
            end
            if (fill_lines_completed == completed) fail("line in flight at the core reset not taken to its end");

            // The first line filled after the reset is the one at address 0,
            // and these quads read it back
            raster.write_register(ADDR_STAGE, 64'(stimulus::texel_stage(1'b1, 0, 1'b0, 0, 1'b0)));
            raster.random_quads(4);
            wait_drained(200000);
        end
        stream_resets();
        cold_traffic(12, 2);
        raster.read_register(ADDR_STATUS);
        wait_drained(200000);
    endtask

    // Resets in a stream of quads that use both coordinate sets, one on each
    // of the first clk edges after a pair is taken, so that one of them meets
    // a coordinate write
    task automatic stream_resets();
        bit [35:0] words [16];
        int        start;

        for (int offset = 0; offset < 4; offset++) begin
            raster.texture(0, stimulus::descriptor($urandom, 0, 0, 0, 0, 0));
            raster.random_colours();
            for (int n = 0; n < 16; n++) words[n] = stimulus::random_stage(n == 1, 0, n == 1, 0, 1'b0);
            raster.stages(words);
            start = packets_accepted;
            raster.random_quads(12);

            // Past the configuration and the first fill
            do @(negedge clk);
            while (!(rast_valid && rast_ready && rast_kind == KIND_SECOND && packets_accepted >= start + 33));
            repeat (offset) @(posedge clk);
            core_reset_assert();
            $display("core reset at cycle %0d, %0d clk edges after a pair", cycle, offset + 1);

            raster.random_quads(1);
            wait_cycles(12);
            core_reset_release();
            check_core_release();
            wait_drained(100000);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run mem_reset: memory reset alone during a fill
    // ------------------------------------------------------------------------

    task automatic test_memory_reset();
        bit [35:0] words [16];
        int        waited;
        int        requested;
        int        column;
        real       mclk_nominal;
        bit [23:0] abandoned;

        pix_mode         = READY_HIGH;
        fill_gap_percent = 30;

        // 256 x 256 RGBA8, warm only in tile (0, 0)
        raster.texture(0, stimulus::descriptor($urandom, 5, 5, 0, 0, 0));
        raster.random_colours();
        for (int n = 0; n < 16; n++) words[n] = stimulus::random_stage(1'b0, 0, 1'b0, 0, 1'b0);
        raster.stages(words);
        for (int q = 0; q < 4; q++) raster.quad(stimulus::box_quad(0, 111, 0, 111));
        wait_drained(100000);

        for (int round = 0; round < 2; round++) begin

            // Hits ahead of one miss in tile (5, 9) or (9, 9)
            for (int q = 0; q < 6; q++) raster.quad(stimulus::box_quad(0, 111, 0, 111));
            column = 8 * (5 + 4 * round);
            raster.quad(stimulus::box_quad((column + 1) * 16, (column + 6) * 16, 73 * 16, 78 * 16));

            // Round 0 resets in mid-line, round 1 with the request waiting.
            // Round 1 runs mclk at 12.5 MHz through the release, so the request
            // crosses from clk before the mclk side leaves reset and the
            // release edges meet their bounds.
            fill_ready_delay_max = round == 0 ? 0 : 1000000;
            waited = 0;
            while (waited < 20000 && !(round == 0
                       ? fill_line_active && fill_beats_taken >= 4 && fill_beats_taken <= 24
                       : fill_req_valid && !fill_req_ready)) begin
                @(posedge mclk);
                waited++;
            end
            if (waited >= 20000) fail("no fill to reset into");
            abandoned = round == 0 ? fill_last_line : fill_req_addr;
            memory_reset_assert();
            $display("memory reset at cycle %0d, line %06h, beat %0d", cycle, abandoned, fill_beats_taken);
            fill_ready_delay_max = 0;
            repeat (400) @(posedge mclk);

            // Hits have left, only the miss quad remains
            if (model.expected_value.size() != 2) begin
                fail($sformatf("%0d packets waiting at the end of the memory reset, expected 2",
                               model.expected_value.size()));
            end
            requested = fill_lines_requested;
            mclk_nominal = mclk_period;
            if (round == 1) mclk_period = 80.0;
            memory_reset_release();

            // The abandoned line is asked for again, and taken at once
            check_memory_release(1'b1, abandoned);
            mclk_period = mclk_nominal;
            wait_drained(100000);
            if (fill_lines_requested == requested) fail("miss quad completed without a new fill");
        end

        // Both resets together in mid-line
        fill_ready_delay_max = 4;
        cold_traffic(16, 2);
        waited = 0;
        while (!(fill_line_active && fill_beats_taken >= 4 && fill_beats_taken <= 24) && waited < 20000) begin
            @(posedge mclk);
            waited++;
        end
        if (!fill_line_active) fail("no fill in flight to reset into");
        fork
            core_reset_assert();
            memory_reset_assert();
        join
        $display("both resets at cycle %0d", cycle);
        cold_traffic(10, 2);
        raster.read_register(ADDR_STATUS);
        wait_cycles(20);
        fork
            begin
                core_reset_release();
                check_core_release();
            end
            begin
                memory_reset_release();
                check_memory_release(1'b0, '0);
            end
        join
        wait_drained(200000);
    endtask

    // ------------------------------------------------------------------------
    // Run link_errors: protocol errors on the rasterizer link
    // ------------------------------------------------------------------------

    task automatic check_link_error(bit expected);
        raster.read_register(ADDR_STATUS);
        wait_drained(100000);
        if (model.link_error != expected) fail("sequence did not leave LINK_ERROR as planned");
        raster.write_register(ADDR_STATUS, 64'h1);
        raster.read_register(ADDR_STATUS);
    endtask

    task automatic test_link_errors();
        bit [35:0] words [16];

        raster.texture(0, stimulus::descriptor($urandom, 1, 1, 0, 0, 0));
        raster.texture(1, stimulus::descriptor($urandom, 1, 1, 1, 0, 0));
        raster.random_colours();
        for (int n = 0; n < 16; n++) words[n] = stimulus::random_stage(n == 1, n % 2, 1'($urandom), 0, 1'b0);
        raster.stages(words);

        for (int round = 0; round < 2; round++) begin
            rast_gap_percent  = round * 40;
            pix_mode          = round == 0 ? READY_HIGH : READY_RANDOM;
            pix_ready_percent = 50;
            raster.random_quads(4);
            check_link_error(1'b0);

            // Second pair with no open quad
            raster.send(KIND_SECOND, stimulus::random_pair());
            raster.random_quads(2);
            check_link_error(1'b1);
            raster.send(KIND_SECOND, stimulus::random_pair());
            raster.send(KIND_SECOND, stimulus::random_pair());
            check_link_error(1'b1);

            // First pair while a quad is open
            raster.send(KIND_FIRST, stimulus::random_pair());
            raster.random_quads(3);
            check_link_error(1'b1);

            // Config write while a quad is open
            raster.send(KIND_FIRST, stimulus::random_pair());
            raster.write_register(ADDR_CONST + 1, 64'(stimulus::random_colour()));
            raster.random_quads(3);
            check_link_error(1'b1);

            // Config read while a quad is open
            raster.send(KIND_FIRST, stimulus::random_pair());
            raster.read_register(ADDR_CONST + 1);
            raster.random_quads(3);
            check_link_error(1'b1);

            // Writing bit 1 leaves the flag, writing bit 0 clears it
            raster.send(KIND_SECOND, stimulus::random_pair());
            raster.write_register(ADDR_STATUS, 64'h2);
            raster.read_register(ADDR_STATUS);
            raster.write_register(ADDR_STATUS, 64'h1);
            raster.read_register(ADDR_STATUS);
            raster.random_quads(2);
            check_link_error(1'b0);
        end
        wait_drained(100000);
        if (model.dropped_pairs != 14) begin
            fail($sformatf("sequence dropped %0d pairs, planned 14", model.dropped_pairs));
        end
    endtask

    // ------------------------------------------------------------------------
    // Run order: output order and replay hazards
    // ------------------------------------------------------------------------

    task automatic warm_quads(int count);
        bit [95:0] pixels [4];
        for (int q = 0; q < count; q++) begin
            for (int p = 0; p < 4; p++) begin
                pixels[p] = stimulus::texel_pixel($urandom_range(5, 0), $urandom_range(5, 0), p, 1);
            end
            raster.quad({pixels[3], pixels[2], pixels[1], pixels[0]});
        end
    endtask

    task automatic test_order();
        bit [35:0] words [16];
        bit [95:0] pixels [4];
        int        cold;

        pix_mode = READY_HIGH;

        // 512 x 512 RGBA8 for the misses, one warm RGB565 tile beside it
        raster.texture(0, stimulus::descriptor($urandom, 6, 6, 0, 0, 0));
        raster.texture(1, stimulus::descriptor($urandom, 1, 0, 1, 0, 0));
        raster.random_colours();

        // Last-stage miss ahead of younger hits
        for (int n = 0; n < 16; n++) words[n] = stimulus::random_stage(1'b0, 1, 1'b0, 0, 1'b0);
        words[1] = stimulus::random_stage(1'b1, 0, 1'b1, 0, 1'b0);
        raster.stages(words);
        warm_quads(2);
        wait_drained(100000);
        for (int round = 0; round < 6; round++) begin
            cold = 16 + 8 * round;
            for (int p = 0; p < 4; p++) pixels[p] = stimulus::texel_pixel(p, 0, cold + p % 2, cold);
            raster.quad({pixels[3], pixels[2], pixels[1], pixels[0]});
            warm_quads(5);
        end
        wait_drained(200000);

        // Three pairs over six lines in sets 0 and 1, lanes split on set 1
        for (int n = 0; n < 16; n++) words[n] = stimulus::random_stage(n == 1, 0, 1'(n), 0, 1'b0);
        raster.stages(words);
        for (int round = 0; round < 3; round++) begin
            for (int k = 0; k < 3; k++) begin
                for (int p = 0; p < 4; p++) begin
                    pixels[p] = stimulus::texel_pixel(7 + 32 * ((k + p / 2) % 3) + 96 * round, 3 + 32 * round,
                                                      7 + 32 * ((k + p) % 3), 3);
                end
                raster.quad({pixels[3], pixels[2], pixels[1], pixels[0]});
            end
        end
        wait_drained(200000);

        // First pair hits, second pair misses on stage 0, which reads INIT[1]
        for (int r = 0; r < 4; r++) raster.write_register(ADDR_INIT + 8'(r), 64'(stimulus::random_colour()));
        words[0] = stimulus::stage(1, 4, 3, 1, 7, 1, 0, 0, 0, 1'b0, 1, 1'b0, 0, 1'b0, 0, 1'b0);
        words[1] = stimulus::stage(1, 2, 1, 3, 3, 2, 1, 1, 3, 1'b0, 0, 1'b1, 0, 1'b1, 0, 1'b0);
        raster.stages(words);
        for (int q = 0; q < 20; q++) begin
            for (int p = 0; p < 4; p++) pixels[p] = stimulus::texel_pixel(2, 2, 3, 3);
            raster.quad({pixels[3], pixels[2], pixels[1], pixels[0]});
        end
        for (int round = 0; round < 8; round++) begin
            cold = 40 + 16 * round;
            for (int p = 0; p < 4; p++) begin
                pixels[p] = p < 2 ? stimulus::texel_pixel(2, 2, 3, 3) : stimulus::texel_pixel(cold, cold + p, 3, 3);
            end
            raster.quad({pixels[3], pixels[2], pixels[1], pixels[0]});
            for (int p = 0; p < 4; p++) pixels[p] = stimulus::texel_pixel(2, 2, 3, 3);
            raster.quad({pixels[3], pixels[2], pixels[1], pixels[0]});
        end
        wait_drained(200000);

        // Every slot busy, the last stage reads the rasterized colour
        pix_mode          = READY_RANDOM;
        pix_ready_percent = 40;
        for (int n = 0; n < 16; n++) words[n] = stimulus::random_stage(1'b0, 0, 1'b0, 0, 1'b0);
        for (int n = 0; n < 5; n++) words[n][5:0] = {3'd1, 3'd0};
        words[5] = stimulus::stage(4, 0, 1, 3, 7, 1, 2, 0, 0, 1'b0, 0, 1'b1, 1, 1'b1, 0, 1'b0);
        raster.stages(words);
        for (int q = 0; q < 48; q++) begin
            for (int p = 0; p < 4; p++) begin
                pixels[p] = q % 3 == 0 ? stimulus::texel_pixel(200 + 8 * q + p, 100 + 8 * q, 1, 1)
                                       : stimulus::texel_pixel(p, 1, 1, 1);
                pixels[p][95:64] = {8'(q), 8'(p), 8'(255 - q), 8'(q * 4 + p)};
            end
            raster.quad({pixels[3], pixels[2], pixels[1], pixels[0]});
        end
        wait_drained(300000);
    endtask

    // ------------------------------------------------------------------------
    // Run rounding: lerp sums at and beside exact halves
    // ------------------------------------------------------------------------

    // Every truncated lerp of the run lies inside this window, and the texel
    // operand d brings it to about 128, so neither stepping meets a clamp
    localparam int LERP_WINDOW = 250;

    int rounding_halves;
    int rounding_below;
    int rounding_above;
    int rounding_c_low;
    int rounding_c_high;

    function automatic int lerp_residue(int a, int b, int c);
        int c_clamped;
        int sum;
        c_clamped = clamp_int(c, 0, 255);
        sum = a * (256 - c_clamped) + b * c_clamped;
        return ((sum % 256) + 256) % 256;
    endfunction

    function automatic bit in_window(int a, int b, int c);
        int lerp;
        lerp = lerp_of(a, b, c, 1'b0);
        return lerp >= -LERP_WINDOW && lerp <= LERP_WINDOW;
    endfunction

    // Lowest c from 1 to 255 whose lerp sum leaves the residue, -1 if none
    function automatic int c_for_residue(int a, int b, int residue);
        for (int c = 1; c < 256; c++) begin
            if (lerp_residue(a, b, c) == residue && in_window(a, b, c)) return c;
        end
        return -1;
    endfunction

    function automatic void count_rounding(int a, int b, int c);
        case (lerp_residue(a, b, c))
            128: rounding_halves++;
            127: rounding_below++;
            129: rounding_above++;
            default: ;
        endcase
        if (c <= 0) rounding_c_low++;
        if (c >= 255) rounding_c_high++;
    endfunction

    // Pixel n samples texel n of a 64 x 64 RGBA8 texture, which is loaded here
    function automatic bit [95:0] rounding_pixel(bit [32:0] descriptor, int n, bit [31:0] colour,
                                                 bit [31:0] texel_value);
        int u;
        int v;
        u = n % 64;
        v = n / 64;
        load_word(texel_line(descriptor, u, v), (v % 8) * 8 + u % 8, texel_value);
        return stimulus::pixel(u * 16, v * 16, $urandom, $urandom, colour);
    endfunction

    function automatic bit [7:0] rounding_texel(int a, int b, int c, int shift);
        return 8'(clamp_int(128 + shift - lerp_of(a, b, c, 1'b0), 0, 255));
    endfunction

    task automatic test_rounding();
        int         pair_a [$];
        int         pair_b [$];
        int         triples [16][3];
        int         residues [3];
        bit [35:0]  words [16];
        int         columns [4][4];
        int         a;
        int         b;
        int         c;
        int         pixel_count;
        bit [32:0]  descriptor;
        bit [43:0]  init_value;
        bit [43:0]  const_value;
        bit [43:0]  c_value;
        bit [31:0]  colour;
        bit [31:0]  texel_value;
        bit [95:0]  pixels [4];

        rounding_halves = 0;
        rounding_below  = 0;
        rounding_above  = 0;
        rounding_c_low  = 0;
        rounding_c_high = 0;
        pixel_count     = 0;
        pix_mode        = READY_HIGH;

        descriptor = stimulus::descriptor($urandom, 3, 3, 0, 1'b0, 1'b0);
        raster.texture(0, descriptor);

        // Pairs of a and b, then random ones with b - a odd
        residues = '{128, 127, 129};
        pair_a = {0, 1, -1, 0, -128, 100, -200, 37, 250, -3, 17, -250, 128, -77, 5, -1024,
                   1023, -999, -60, 200};
        pair_b = {1, 0, 2, -1, 127, -27, 57, -90, -5, -250, 200, 249, -129, -18, 6, 1023,
                   -1024, 998, -61, 199};
        for (int k = 0; k < 12; k++) begin
            a = int'($urandom_range(2 * LERP_WINDOW, 0)) - LERP_WINDOW;
            b = int'($urandom_range(2 * LERP_WINDOW, 0)) - LERP_WINDOW;
            if ((b - a) % 2 == 0) b = b > 0 ? b - 1 : b + 1;
            pair_a.push_back(a);
            pair_b.push_back(b);
        end

        // a from INIT[0], b from CONST[0], c from the rasterized colour, d the texel.
        // Per channel, pixels 0 to 2 sit on residues 128, 127 and 129 and pixel 3
        // on c = 0 or 255.
        words[0] = stimulus::stage(4, 0, 2, 4, 1, 3, 0, 0, 0, 1'b1, 0, 1'b1, 0, 1'b0, 0, 1'b0);
        raster.write_register(ADDR_STAGE, 64'(words[0]));
        for (int q = 0; q < pair_a.size() / 4; q++) begin
            for (int ch = 0; ch < 4; ch++) begin
                a = pair_a[4 * q + ch];
                b = pair_b[4 * q + ch];
                init_value[11*ch +: 11]  = 11'(a);
                const_value[11*ch +: 11] = 11'(b);
                for (int p = 0; p < 3; p++) columns[p][ch] = c_for_residue(a, b, residues[p]);
                columns[3][ch] = (4 * q + ch) % 2 == 0 ? 0 : 255;
                if (!in_window(a, b, columns[3][ch])) columns[3][ch] = 255 - columns[3][ch];
                if (!in_window(a, b, columns[3][ch])) columns[3][ch] = columns[0][ch];
                for (int p = 0; p < 3; p++) begin
                    if (columns[p][ch] < 0) begin
                        fail($sformatf("no c for residue %0d with a = %0d, b = %0d", residues[p], a, b));
                        columns[p][ch] = 128;
                    end
                end
            end
            raster.write_register(ADDR_INIT, 64'(init_value));
            raster.write_register(ADDR_CONST, 64'(const_value));
            for (int p = 0; p < 4; p++) begin
                for (int ch = 0; ch < 4; ch++) begin
                    a = pair_a[4 * q + ch];
                    b = pair_b[4 * q + ch];
                    c = columns[p][ch];
                    colour[8*ch +: 8]      = 8'(c);
                    texel_value[8*ch +: 8] = rounding_texel(a, b, c, 0);
                    count_rounding(a, b, c);
                end
                pixels[p] = rounding_pixel(descriptor, pixel_count, colour, texel_value);
                pixel_count++;
            end
            raster.quad({pixels[3], pixels[2], pixels[1], pixels[0]});
        end

        // c from CONST[0], out of range in some channels, a from INIT[0], b from
        // INIT[1]. The texel differs by pixel.
        triples = '{'{100, -28, 255}, '{99, -28, 255}, '{101, -28, 255}, '{-28, -156, 255},
                    '{-156, -28, 999}, '{99, -28, 1023}, '{101, -28, 256}, '{100, -28, 300},
                    '{-27, 5, -1}, '{200, 3, -1024}, '{-250, 7, 0}, '{-1, 1, -512},
                    '{-3, -2, 128}, '{3, 2, 128}, '{-1, 0, 129}, '{-1, 0, 127}};
        words[0] = stimulus::stage(1, 0, 2, 1, 4, 3, 0, 0, 0, 1'b1, 0, 1'b1, 0, 1'b0, 0, 1'b0);
        raster.write_register(ADDR_STAGE, 64'(words[0]));
        for (int q = 0; q < 4; q++) begin
            for (int ch = 0; ch < 4; ch++) begin
                init_value[11*ch +: 11]  = 11'(triples[4 * q + ch][0]);
                const_value[11*ch +: 11] = 11'(triples[4 * q + ch][1]);
                c_value[11*ch +: 11]     = 11'(triples[4 * q + ch][2]);
            end
            raster.write_register(ADDR_INIT, 64'(init_value));
            raster.write_register(ADDR_INIT + 1, 64'(const_value));
            raster.write_register(ADDR_CONST, 64'(c_value));
            for (int p = 0; p < 4; p++) begin
                for (int ch = 0; ch < 4; ch++) begin
                    a = triples[4 * q + ch][0];
                    b = triples[4 * q + ch][1];
                    c = triples[4 * q + ch][2];
                    texel_value[8*ch +: 8] = rounding_texel(a, b, c, 20 * (p - 2));
                    count_rounding(a, b, c);
                end
                pixels[p] = rounding_pixel(descriptor, pixel_count, $urandom, texel_value);
                pixel_count++;
            end
            raster.quad({pixels[3], pixels[2], pixels[1], pixels[0]});
        end
        wait_drained(100000);

        $display("rounding: %0d lerps at exact halves, %0d one step below, %0d one step above",
                 rounding_halves, rounding_below, rounding_above);
        $display("rounding: %0d lerps at c' = 0, %0d at c' = 255", rounding_c_low, rounding_c_high);
        if (rounding_halves == 0 || rounding_below == 0 || rounding_above == 0
                || rounding_c_low == 0 || rounding_c_high == 0) begin
            fail("rounding plan left a case empty");
        end
    endtask

    // ------------------------------------------------------------------------
    // Run range: STATUS.RANGE at the texture's edges and through both resets
    // ------------------------------------------------------------------------

    // Offsets in texels that the keep texel gives pixels 0 to 3
    localparam int KEEP_R [4] = '{3, -5, 2, -4};
    localparam int KEEP_G [4] = '{-2, 7, -3, 1};

    int range_planned_quads;
    int range_planned_set;

    // Stage 0 keeps a texel of an 8 x 8 texture on set 1 at u = p - 2, so
    // pixels 0 and 1 sample outside it without an offset. Stage 1 is the last
    // and takes the identity offset on set 0. The stages after it would move
    // every pixel outside its texture, but never run.
    task automatic range_setup(bit [23:0] keep_base, bit [32:0] target);
        bit [35:0] words [16];
        for (int p = 0; p < 4; p++) begin
            load_word(keep_base, (p + 6) % 8, {16'hFF00, 8'(KEEP_G[p]), 8'(KEEP_R[p])});
        end
        raster.texture(0, stimulus::descriptor(keep_base, 0, 0, 0, 1'b0, 1'b0));
        raster.texture(1, target);
        raster.write_register(ADDR_MATRIX, 64'h1000_0010);
        raster.write_register(ADDR_MATRIX + 2, 64'h7F00_007F);
        words[0] = stimulus::texel_stage(1'b0, 0, 1'b1, 0, 1'b1);
        words[1] = stimulus::texel_stage(1'b1, 1, 1'b0, 1, 1'b0);
        for (int n = 2; n < 16; n++) words[n] = stimulus::texel_stage(1'b0, 1, 1'b1, 3, 1'b0);
        raster.stages(words);
    endtask

    function automatic bit [95:0] range_pixel(int p, int s_offset, int t_offset);
        return stimulus::pixel(s_offset - 16 * KEEP_R[p], t_offset - 16 * KEEP_G[p],
                               16 * (p - 2), 0, $urandom);
    endfunction

    // The tested pixel lies on an edge of axis u (0) or v (1), low (0) or
    // high (1), just inside or just past it. The others sample the middle.
    function automatic bit [383:0] range_quad(bit [32:0] target, int tested, int axis, int edge_high,
                                              bit past);
        int        width;
        int        height;
        int        s_offset;
        int        t_offset;
        int        edge_value;
        bit [95:0] pixels [4];
        width  = texture_width(target);
        height = texture_height(target);
        for (int p = 0; p < 4; p++) begin
            s_offset = 8 * width + 5;
            t_offset = 8 * height + 3;
            if (p == tested) begin
                edge_value = edge_high ? 16 * (axis == 0 ? width : height) - 1 + int'(past) : -int'(past);
                if (axis == 0) s_offset = edge_value;
                else t_offset = edge_value;
            end
            pixels[p] = range_pixel(p, s_offset, t_offset);
        end
        return {pixels[3], pixels[2], pixels[1], pixels[0]};
    endfunction

    task automatic range_offence(bit [32:0] target, int tested);
        raster.quad(range_quad(target, tested, 0, 0, 1'b1));
        range_planned_quads++;
    endtask

    // A read once every quad ahead has left, so its RANGE is fixed
    task automatic range_read(bit set);
        wait_drained(100000);
        raster.read_register(ADDR_STATUS);
        if (set) range_planned_set++;
        wait_drained(100000);
    endtask

    task automatic test_range();
        bit [32:0] targets [3];
        bit [23:0] keep_base;
        int        tested;

        pix_mode            = READY_HIGH;
        range_planned_quads = 0;
        range_planned_set   = 0;
        keep_base           = 24'($urandom);

        // 16 x 32 RGBA8 wrapped, 16 x 8 RGB565 clamped (WLOG 0 counts as 1),
        // 64 x 8 RGBA8 clamped on u
        targets[0] = stimulus::descriptor($urandom, 1, 2, 0, 1'b0, 1'b0);
        targets[1] = stimulus::descriptor($urandom, 0, 0, 1, 1'b1, 1'b1);
        targets[2] = stimulus::descriptor($urandom, 3, 0, 0, 1'b1, 1'b0);

        // Each lane alone, on each axis and edge, first inside and then past
        foreach (targets[k]) begin
            range_setup(keep_base, targets[k]);
            for (int lane = 0; lane < 2; lane++) begin
                for (int axis = 0; axis < 2; axis++) begin
                    for (int edge_high = 0; edge_high < 2; edge_high++) begin
                        tested = lane + 2 * ((lane + axis + edge_high + k) % 2);
                        raster.quad(range_quad(targets[k], tested, axis, edge_high, 1'b0));
                        range_read(1'b0);
                        raster.quad(range_quad(targets[k], tested, axis, edge_high, 1'b1));
                        range_planned_quads++;
                        range_read(1'b1);
                        raster.write_register(ADDR_STATUS, 64'h2);
                        range_read(1'b0);
                    end
                end
            end
        end

        // A read behind a quad still in the block, then after it has left
        range_offence(targets[2], 1);
        raster.read_register(ADDR_STATUS);
        range_read(1'b1);

        // Writes with bit 1 clear keep the flag
        raster.write_register(ADDR_STATUS, 64'h1);
        range_read(1'b1);
        raster.write_register(ADDR_STATUS, 64'hFFFF_FFFF_FFFF_FFFD);
        range_read(1'b1);

        // A clear behind an offending quad clears its lookups too
        range_offence(targets[2], 2);
        raster.write_register(ADDR_STATUS, 64'h2);
        raster.read_register(ADDR_STATUS);
        range_read(1'b0);

        // Core reset clears the flag, read in the first cycles of rast_ready
        range_offence(targets[2], 3);
        range_read(1'b1);
        core_reset_assert();
        for (int r = 0; r < 8; r++) raster.read_register(ADDR_STATUS);
        wait_cycles(12);
        core_reset_release();
        check_core_release();
        range_read(1'b0);

        // Memory reset alone keeps it, read throughout
        range_setup(keep_base, targets[1]);
        range_offence(targets[1], 0);
        range_read(1'b1);
        memory_reset_assert();
        for (int r = 0; r < 4; r++) raster.read_register(ADDR_STATUS);
        range_planned_set += 4;
        wait_drained(100000);
        repeat (20) @(posedge mclk);
        for (int r = 0; r < 32; r++) raster.read_register(ADDR_STATUS);
        range_planned_set += 32;
        // mrst_n rises half a clk cycle before a read is transferred
        wait_cycles(4);
        do @(negedge clk); while (!(rast_valid && rast_ready && rast_kind == KIND_READ));
        mrst_n = 1'b1;
        @(posedge clk);
        if (!(rast_taken && rast_kind == KIND_READ)) fail("no config read on the first clk edge after mrst_n");
        wait_drained(100000);
        range_offence(targets[1], 1);
        range_read(1'b1);
        raster.write_register(ADDR_STATUS, 64'h3);
        range_read(1'b0);

        $display("range: %0d offending quads, STATUS reads with RANGE set %0d, clear %0d, open %0d",
                 model.range_quads, model.range_reads_set, model.range_reads_clear, model.range_reads_free);
        if (model.range_quads != range_planned_quads) begin
            fail($sformatf("%0d quads offend, planned %0d", model.range_quads, range_planned_quads));
        end
        if (model.stepping_b && model.range_reads_set != range_planned_set) begin
            fail($sformatf("%0d reads expect RANGE set, planned %0d", model.range_reads_set, range_planned_set));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic run_test(string name);
        case (name)
            "workload":     test_workload();
            "random":       test_random();
            "indirect":     test_indirect();
            "wrap":         test_wrap();
            "config":       test_config();
            "backpressure": test_backpressure();
            "core_reset":   test_core_reset();
            "mem_reset":    test_memory_reset();
            "link_errors":  test_link_errors();
            "order":        test_order();
            "rounding":     test_rounding();
            "range":        test_range();
            default:        fail($sformatf("unknown test %s", name));
        endcase
    endtask

    initial begin
        string name;

        clk_period  = 7.407;
        mclk_period = 10.0;
        test_name   = "workload";
        stepping    = "a";
        seed        = 1;
        void'($value$plusargs("period_ns=%f", clk_period));
        void'($value$plusargs("mclk_period_ns=%f", mclk_period));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("stepping=%s", stepping));
        void'($urandom(seed));
        $timeformat(-9, 1, " ns", 0);
        drive_delay  = clk_period / 8.0;

        model                = new();
        raster               = new();
        errors               = 0;
        cycle                = 0;
        packets_accepted     = 0;
        packets_checked      = 0;
        last_progress        = 0;
        rast_taken           = 1'b0;
        rast_gap_percent     = 0;
        pix_mode             = READY_HIGH;
        pix_ready_percent    = 100;
        pix_burst            = 0;
        pix_hold             = 1'b0;
        pix_held_data        = '0;
        fill_ready_delay_max = 4;
        fill_gap_percent     = 20;
        fill_latency_max     = 6;
        fill_hold            = 1'b0;

        // Stepping of the design under test, A unless told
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

        // Both resets fall after time zero, so flops that start at random see an edge
        #(1.0);
        rst_n  = 1'b0;
        mrst_n = 1'b0;

        $display("test %s, seed %0d, stepping %s, clk %.3f ns, mclk %.3f ns", test_name, seed,
                 model.stepping_b ? "B" : "A", clk_period, mclk_period);
        wait_cycles(8);
        memory_reset_release();
        core_reset_release();
        wait_cycles(4);

        // A comma-separated list runs its tests one after the other
        name = "";
        for (int i = 0; i <= test_name.len(); i++) begin
            if (i == test_name.len() || test_name[i] == ",") begin
                run_test(name);
                name = "";
            end else begin
                name = {name, test_name.substr(i, i)};
            end
        end

        wait_drained(200000);
        wait_fill_idle(5000);
        end_run();
    end

endmodule
