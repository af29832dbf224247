// ----------------------------------------------------------------------------
// texture_unit_tb.sv   Unit test of the texture unit and its fill path
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module texture_unit_tb;

    import texel_model_pkg::*;

    localparam realtime CLK_PERIOD  = 7.407;
    localparam realtime MCLK_PERIOD = 10.0;
    localparam int      CONTEXTS    = 32;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic clk  = 1'b0;
    logic mclk = 1'b0;
    logic rst_n;
    logic mrst_n;
    logic core_rst_n;
    logic mem_rst_n;
    logic mem_rst_n_clk;

    always #(CLK_PERIOD / 2.0) clk = !clk;
    always #(MCLK_PERIOD / 2.0) mclk = !mclk;

    reset_sync u_core_reset (.clk(clk),  .rst_n_in(rst_n),  .test_mode(1'b0), .rst_n_out(core_rst_n));
    reset_sync u_mem_reset  (.clk(mclk), .rst_n_in(mrst_n), .test_mode(1'b0), .rst_n_out(mem_rst_n));
    reset_sync u_mem_to_clk (.clk(clk),  .rst_n_in(mrst_n), .test_mode(1'b0), .rst_n_out(mem_rst_n_clk));

    // ========================================================================
    // Device under test
    // ========================================================================

    logic [16*36-1:0] stage_words;
    logic [8*33-1:0]  tex_desc;
    logic [3*32-1:0]  matrices;
    logic             cache_invalidate;

    logic             iss_valid;
    logic [3:0]       iss_slot;
    logic             iss_pair;
    logic [3:0]       iss_stage;
    logic [1:0]       iss_lanes;
    logic [31:0]      coord_l0;
    logic [31:0]      coord_l1;

    logic             lk_valid;
    logic [3:0]       lk_slot;
    logic             lk_pair;
    logic [3:0]       lk_stage;
    logic [1:0]       lk_done;
    logic             lk_park;
    logic             wake;
    logic             owner_valid;
    logic [3:0]       owner_slot;
    logic             owner_pair;
    logic [1:0]       owner_lanes;
    logic             pick_hold;
    logic             tex_valid;
    logic [3:0]       tex_slot;
    logic             tex_pair;
    logic [3:0]       tex_stage;
    logic [1:0]       tex_lanes;
    logic [31:0]      texel_l0;
    logic [31:0]      texel_l1;

    logic             fill_req_valid;
    logic             fill_req_ready;
    logic [23:0]      fill_req_addr;
    logic             fill_rsp_valid;
    logic             fill_rsp_ready;
    logic [63:0]      fill_rsp_data;
    logic             fill_rsp_last;

    texture_unit dut (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .mclk             (mclk),
        .mem_rst_n        (mem_rst_n),
        .mem_rst_n_clk    (mem_rst_n_clk),
        .scan_en          (1'b0),
        .stage_words      (stage_words),
        .tex_desc         (tex_desc),
        .matrices         (matrices),
        .cache_invalidate (cache_invalidate),
        .iss_valid        (iss_valid),
        .iss_slot         (iss_slot),
        .iss_pair         (iss_pair),
        .iss_stage        (iss_stage),
        .iss_lanes        (iss_lanes),
        .coord_l0         (coord_l0),
        .coord_l1         (coord_l1),
        .lk_valid         (lk_valid),
        .lk_slot          (lk_slot),
        .lk_pair          (lk_pair),
        .lk_stage         (lk_stage),
        .lk_done          (lk_done),
        .lk_park          (lk_park),
        .wake             (wake),
        .owner_valid      (owner_valid),
        .owner_slot       (owner_slot),
        .owner_pair       (owner_pair),
        .owner_lanes      (owner_lanes),
        .pick_hold        (pick_hold),
        .tex_valid        (tex_valid),
        .tex_slot         (tex_slot),
        .tex_pair         (tex_pair),
        .tex_stage        (tex_stage),
        .tex_lanes        (tex_lanes),
        .texel_l0         (texel_l0),
        .texel_l1         (texel_l1),
        .fill_req_valid   (fill_req_valid),
        .fill_req_ready   (fill_req_ready),
        .fill_req_addr    (fill_req_addr),
        .fill_rsp_valid   (fill_rsp_valid),
        .fill_rsp_ready   (fill_rsp_ready),
        .fill_rsp_data    (fill_rsp_data),
        .fill_rsp_last    (fill_rsp_last)
    );

    int   ready_percent = 70;
    int   valid_percent = 80;
    int   latency_max   = 12;
    logic line_open;
    int   lines_taken;
    int   lines_finished;
    int   memory_errors;

    unit_fill_memory u_memory (
        .mclk           (mclk),
        .mrst_n         (mrst_n),
        .fill_req_valid (fill_req_valid),
        .fill_req_ready (fill_req_ready),
        .fill_req_addr  (fill_req_addr),
        .fill_rsp_valid (fill_rsp_valid),
        .fill_rsp_ready (fill_rsp_ready),
        .fill_rsp_data  (fill_rsp_data),
        .fill_rsp_last  (fill_rsp_last),
        .ready_percent  (ready_percent),
        .valid_percent  (valid_percent),
        .latency_max    (latency_max),
        .line_open      (line_open),
        .lines_taken    (lines_taken),
        .lines_finished (lines_finished),
        .errors         (memory_errors)
    );

    // ========================================================================
    // Configuration
    // ========================================================================

    function automatic logic [35:0] stage_word(int n);
        return stage_words[n*36 +: 36];
    endfunction

    function automatic logic [32:0] descriptor(int d);
        return tex_desc[d*33 +: 33];
    endfunction

    function automatic int last_stage();
        for (int n = 0; n < 16; n++) begin
            if (stage_word(n)[27]) begin
                return n;
            end
        end
        return 15;
    endfunction

    function automatic logic keep_before(int n);
        for (int m = 0; m < n; m++) begin
            if (stage_word(m)[34]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // The banks are read only for a texel that an operand or KEEP uses
    function automatic logic texel_used(int n);
        logic [35:0] word;
        word = stage_word(n);
        for (int operand = 0; operand < 4; operand++) begin
            if (word[6 + operand*3 +: 2] == 2'b11) begin
                return 1'b1;
            end
        end
        return word[34];
    endfunction

    // Random stage words: operands, texture, matrix, keep and last
    task automatic random_stages(int stages, int indirect_percent);
        stage_words = '0;
        for (int n = 0; n < stages; n++) begin
            logic [35:0] word;
            word        = '0;
            word[17:6]  = 12'($urandom);
            word[30:28] = 3'($urandom_range(7));
            word[27]    = n == stages - 1;
            word[34]    = $urandom_range(99) < 50;
            if (n > 0 && $urandom_range(99) < indirect_percent) begin
                word[33:32] = 2'($urandom_range(3, 1));
            end
            stage_words[n*36 +: 36] = word;
        end
    endtask

    // Random descriptors, small enough that the test memory holds them
    task automatic random_descriptors(int max_log);
        for (int d = 0; d < 8; d++) begin
            logic [32:0] desc;
            desc        = '0;
            desc[23:0]  = 24'($urandom_range(24'hFFFFFF));
            desc[26:24] = 3'($urandom_range(max_log));
            desc[29:27] = 3'($urandom_range(max_log));
            desc[30]    = $urandom_range(1);
            desc[31]    = $urandom_range(1);
            desc[32]    = $urandom_range(1);
            tex_desc[d*33 +: 33] = desc;
        end
        for (int m = 0; m < 3; m++) begin
            matrices[m*32 +: 32] = $urandom;
        end
    endtask

    task automatic random_memory();
        for (int w = 0; w < MODEL_LINES * 64; w++) begin
            texture_words[w] = $urandom;
        end
    endtask

    // ========================================================================
    // Scheduler model
    // ========================================================================

    // One job is one pair context running every stage of a quad
    logic        active     [CONTEXTS];
    logic        parked     [CONTEXTS];
    int          stage      [CONTEXTS];
    logic [1:0]  done       [CONTEXTS];
    longint      last_issue [CONTEXTS];
    int          texels_due [CONTEXTS];
    logic [15:0] coord_s    [CONTEXTS][16][2];
    logic [15:0] coord_t    [CONTEXTS][16][2];
    logic [1:0]  received   [CONTEXTS][16];
    logic [31:0] keep_texel [CONTEXTS][2];

    longint cycle;
    int     jobs_started;
    int     jobs_finished;
    int     jobs_wanted;
    int     texels_checked;
    int     issue_percent;
    int     max_active;
    logic   start_in_reset;
    logic   in_reset;
    int     errors;
    string  test;

    // Coordinate pattern of new jobs
    int     coord_mode;

    localparam int COORD_RANDOM = 0;
    localparam int COORD_NEAR   = 1;
    localparam int COORD_SPLIT  = 2;

    function automatic logic [15:0] random_coord(int spread);
        return 16'($signed($urandom_range(2 * spread)) - spread);
    endfunction

    task automatic start_job(int c);
        int base_s;
        int base_t;
        active[c]     = 1'b1;
        parked[c]     = 1'b0;
        stage[c]      = 0;
        done[c]       = 2'b00;
        texels_due[c] = 2 * (last_stage() + 1);
        base_s        = $urandom_range(4095);
        base_t        = $urandom_range(4095);
        for (int n = 0; n < 16; n++) begin
            received[c][n] = 2'b00;
            for (int lane = 0; lane < 2; lane++) begin
                case (coord_mode)
                    COORD_NEAR: begin
                        coord_s[c][n][lane] = 16'(base_s + $urandom_range(255));
                        coord_t[c][n][lane] = 16'(base_t + $urandom_range(255));
                    end
                    COORD_SPLIT: begin
                        // Lane 1 sits four tiles to the right, in the same set
                        coord_s[c][n][lane] = 16'(base_s % 512 + lane * 32 * 16 + $urandom_range(15));
                        coord_t[c][n][lane] = 16'(base_t % 512 + $urandom_range(15));
                    end
                    default: begin
                        coord_s[c][n][lane] = random_coord(24000);
                        coord_t[c][n][lane] = random_coord(24000);
                    end
                endcase
            end
        end
        jobs_started++;
    endtask

    // Expected texel from the texel model
    function automatic logic [31:0] expected_texel(int c, int n, int lane);
        logic [35:0] word;
        logic [32:0] desc;
        int          s;
        int          t;
        word = stage_word(n);
        desc = descriptor(int'(word[30:28]));
        s    = int'($signed(coord_s[c][n][lane]));
        t    = int'($signed(coord_t[c][n][lane]));
        if (word[33:32] != 2'd0) begin
            logic [7:0] r;
            logic [7:0] g;
            r = keep_before(n) ? keep_texel[c][lane][7:0] : 8'd0;
            g = keep_before(n) ? keep_texel[c][lane][15:8] : 8'd0;
            offset(matrices[(int'(word[33:32]) - 1) * 32 +: 32], r, g, s, t, s, t);
        end
        return filtered(desc, s, t);
    endfunction

    // Random pick among the eligible contexts
    function automatic int pick_context();
        int pick;
        int count;
        pick  = -1;
        count = 0;
        for (int c = 0; c < CONTEXTS; c++) begin
            int gap;
            gap = stage_word(stage[c])[33:32] != 2'd0 ? 8 : 6;
            if (active[c] && !parked[c] && cycle - last_issue[c] >= gap) begin
                count++;
                if ($urandom_range(count - 1) == 0) begin
                    pick = c;
                end
            end
        end
        return pick;
    endfunction

    int   pick;
    logic issue_now;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            iss_valid <= 1'b0;
            for (int c = 0; c < CONTEXTS; c++) begin
                active[c]     = 1'b0;
                parked[c]     = 1'b0;
                done[c]       = 2'b00;
                last_issue[c] = -100;
            end
            in_reset = 1'b1;
        end else begin
            cycle++;

            // Jobs ready at release, so the first cycle after reset issues
            if (in_reset && start_in_reset) begin
                for (int c = 0; c < CONTEXTS; c++) begin
                    if (texels_due[c] == 0 && jobs_started < jobs_wanted) begin
                        start_job(c);
                    end
                end
            end
            in_reset = 1'b0;

            // Issue, valid in P1
            pick      = pick_context();
            issue_now = pick >= 0 && !pick_hold && $urandom_range(99) < issue_percent;
            iss_valid <= issue_now;
            if (issue_now) begin
                logic [4:0] ctx;
                logic [1:0] lanes;
                ctx   = 5'(pick);
                lanes = ~done[pick];
                if (owner_valid && {owner_slot, owner_pair} == ctx) begin
                    if (owner_lanes == 2'b00 || (owner_lanes & done[pick]) != 2'b00 || $countones(owner_lanes) != 1) begin
                        $error("owner lanes %b with lanes %b done", owner_lanes, done[pick]);
                        errors++;
                    end
                    lanes = owner_lanes;
                end
                iss_slot   <= ctx[4:1];
                iss_pair   <= ctx[0];
                iss_stage  <= 4'(stage[pick]);
                iss_lanes  <= lanes;
                coord_l0   <= {coord_t[pick][stage[pick]][0], coord_s[pick][stage[pick]][0]};
                coord_l1   <= {coord_t[pick][stage[pick]][1], coord_s[pick][stage[pick]][1]};
                last_issue[pick] = cycle;
            end

            // Wake, with a park in the same cycle taken as woken
            if (wake) begin
                for (int c = 0; c < CONTEXTS; c++) begin
                    parked[c] = 1'b0;
                end
            end

            // Lookup results
            if (lk_valid) begin
                int c;
                c = {lk_slot, lk_pair};
                if (!active[c] || int'(lk_stage) != stage[c]) begin
                    $error("lookup result for idle context %0d stage %0d", c, lk_stage);
                    errors++;
                end
                if (lk_park && lk_done != 2'b00) begin
                    $error("lookup parks and completes lanes %b", lk_done);
                    errors++;
                end
                if ((lk_done & done[c]) != 2'b00) begin
                    $error("context %0d completes lanes %b twice", c, lk_done);
                    errors++;
                end
                done[c] = done[c] | lk_done;
                if (lk_park && !wake) begin
                    parked[c] = 1'b1;
                end
                if (done[c] == 2'b11) begin
                    done[c] = 2'b00;
                    if (stage[c] == last_stage()) begin
                        active[c] = 1'b0;
                    end else begin
                        stage[c]++;
                    end
                end
            end

            // Texels, checked against the model
            if (tex_valid) begin
                int c;
                c = {tex_slot, tex_pair};
                for (int lane = 0; lane < 2; lane++) begin
                    if (tex_lanes[lane]) begin
                        logic [31:0] want;
                        logic [31:0] got;
                        got  = lane == 0 ? texel_l0 : texel_l1;
                        want = expected_texel(c, int'(tex_stage), lane);
                        if (received[c][tex_stage][lane]) begin
                            $error("second texel for context %0d stage %0d lane %0d", c, tex_stage, lane);
                            errors++;
                        end
                        if (texel_used(int'(tex_stage)) && got !== want) begin
                            $error("context %0d stage %0d lane %0d texel %08h, model %08h (descriptor %09h, s %04h, t %04h)",
                                   c, tex_stage, lane, got, want, descriptor(int'(stage_word(int'(tex_stage))[30:28])),
                                   coord_s[c][tex_stage][lane], coord_t[c][tex_stage][lane]);
                            errors++;
                        end
                        received[c][tex_stage][lane] = 1'b1;
                        if (stage_word(int'(tex_stage))[34]) begin
                            keep_texel[c][lane] = want;
                        end
                        texels_due[c]--;
                        texels_checked++;
                    end
                end
                if (texels_due[c] == 0) begin
                    jobs_finished++;
                end
            end

            // New jobs on free contexts
            for (int c = 0; c < CONTEXTS; c++) begin
                int running;
                running = 0;
                for (int other = 0; other < CONTEXTS; other++) begin
                    running += int'(texels_due[other] != 0);
                end
                if (!active[c] && texels_due[c] == 0 && jobs_started < jobs_wanted && running < max_active
                    && $urandom_range(3) == 0) begin
                    start_job(c);
                end
            end
        end
    end

    // ========================================================================
    // Sequences
    // ========================================================================

    task automatic clock_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_drained(int limit);
        int waited;
        waited = 0;
        while (jobs_finished < jobs_started || jobs_started < jobs_wanted) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                $fatal(1, "watchdog: %0d of %0d jobs finished, %0d started", jobs_finished, jobs_wanted, jobs_started);
            end
        end
    endtask

    // Jobs lost to a core reset do not count
    task automatic drop_jobs();
        for (int c = 0; c < CONTEXTS; c++) begin
            if (texels_due[c] != 0) begin
                texels_due[c] = 0;
                jobs_started--;
            end
        end
    endtask

    // Wait for a line and some of its beats, or give up after a while
    task automatic wait_beats(int beats);
        int seen;
        int waited;
        seen   = 0;
        waited = 0;
        while (!line_open && waited < 5000) begin
            @(posedge mclk);
            waited++;
        end
        while (seen < beats && line_open) begin
            @(posedge mclk);
            if (fill_rsp_valid && fill_rsp_ready) begin
                seen++;
            end
        end
    endtask

    task automatic core_reset_during_fill(int beats);
        wait_beats(beats);
        #1.3;
        rst_n = 1'b0;
        drop_jobs();
        clock_cycles($urandom_range(6, 1));
        #0.7;
        rst_n = 1'b1;
    endtask

    task automatic both_resets_during_fill(int beats);
        wait_beats(beats);
        #1.9;
        rst_n  = 1'b0;
        mrst_n = 1'b0;
        drop_jobs();
        clock_cycles($urandom_range(6, 1));
        #0.3;
        rst_n  = 1'b1;
        mrst_n = 1'b1;
    endtask

    task automatic memory_reset_during_fill(int beats);
        wait_beats(beats);
        #2.1;
        mrst_n = 1'b0;
        repeat ($urandom_range(5, 1)) @(posedge mclk);
        #0.9;
        mrst_n = 1'b1;
    endtask

    initial begin
        int seed;
        int jobs;
        if (!$value$plusargs("test=%s", test)) begin
            test = "basic";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        jobs = 300;
        void'($value$plusargs("jobs=%d", jobs));

        rst_n            = 1'b0;
        mrst_n           = 1'b0;
        cache_invalidate = 1'b0;
        stage_words      = '0;
        tex_desc         = '0;
        matrices         = '0;
        cycle            = 0;
        jobs_started     = 0;
        jobs_finished    = 0;
        jobs_wanted      = 0;
        texels_checked   = 0;
        issue_percent    = 90;
        max_active       = CONTEXTS;
        start_in_reset   = 1'b0;
        in_reset         = 1'b0;
        errors           = 0;
        coord_mode       = COORD_RANDOM;
        for (int c = 0; c < CONTEXTS; c++) begin
            texels_due[c] = 0;
            keep_texel[c][0] = '0;
            keep_texel[c][1] = '0;
        end
        random_memory();

        case (test)
            "basic": begin
                random_descriptors(4);
                random_stages(3, 0);
                coord_mode = COORD_NEAR;
            end
            "indirect": begin
                random_descriptors(5);
                random_stages(6, 70);
                coord_mode = COORD_NEAR;
            end
            "chain": begin
                // Every stage keeps and the next one takes its offset, issued
                // at the shortest spacing by a few contexts
                random_descriptors(3);
                random_stages(8, 100);
                for (int n = 0; n < 8; n++) begin
                    stage_words[n*36 + 34] = 1'b1;
                end
                coord_mode    = COORD_NEAR;
                issue_percent = 100;
                max_active    = 3;
            end
            "split": begin
                // One texture 64 texels wide, RGBA8, so tiles 0 and 4 share a set
                random_descriptors(3);
                for (int d = 0; d < 8; d++) begin
                    tex_desc[d*33 + 24 +: 9] = {1'b0, 1'b0, 1'b0, 3'd3, 3'd3};
                end
                random_stages(2, 0);
                coord_mode = COORD_SPLIT;
            end
            "resets", "first": begin
                random_descriptors(5);
                random_stages(4, 40);
                coord_mode = COORD_RANDOM;
            end
            "invalidate": begin
                random_descriptors(5);
                random_stages(3, 0);
                coord_mode = COORD_NEAR;
            end
            default: begin
                random_descriptors(7);
                random_stages(8, 50);
                coord_mode    = COORD_RANDOM;
                issue_percent = 100;
            end
        endcase

        if (test == "first") begin
            // Memory always ready and jobs waiting, so transfers and issues
            // fall in the first cycle after each reset
            ready_percent  = 100;
            valid_percent  = 100;
            latency_max    = 0;
            issue_percent  = 100;
            start_in_reset = 1'b1;
        end

        #(3 * CLK_PERIOD);
        mrst_n = 1'b1;
        #(2 * CLK_PERIOD + 0.4);
        rst_n = 1'b1;

        case (test)
            "resets", "first": begin
                for (int round = 0; round < 16; round++) begin
                    jobs_wanted = jobs_started + 40;
                    fork
                        begin
                            case (round % 4)
                                0: core_reset_during_fill($urandom_range(32));
                                1: memory_reset_during_fill($urandom_range(32));
                                2: both_resets_during_fill($urandom_range(32));
                                default: begin
                                    fork
                                        core_reset_during_fill($urandom_range(32));
                                        memory_reset_during_fill($urandom_range(32));
                                    join
                                end
                            endcase
                        end
                    join
                    wait_drained(200000);
                end
            end
            "invalidate": begin
                for (int round = 0; round < 4; round++) begin
                    jobs_wanted = jobs_started + jobs / 4;
                    wait_drained(400000);
                    clock_cycles(4);
                    random_memory();
                    @(posedge clk);
                    #1.0;
                    cache_invalidate = 1'b1;
                    @(posedge clk);
                    #1.0;
                    cache_invalidate = 1'b0;
                end
            end
            default: begin
                jobs_wanted = test == "stress" ? jobs / 2 : jobs;
                wait_drained(1000000);
            end
        endcase

        clock_cycles(20);
        if (errors != 0 || memory_errors != 0 || line_open) begin
            $fatal(1, "UNIT FAIL texture_unit test=%s errors=%0d memory_errors=%0d", test, errors, memory_errors);
        end
        $display("UNIT PASS texture_unit test=%s jobs=%0d texels=%0d lines=%0d cycles=%0d",
                 test, jobs_finished, texels_checked, lines_finished, cycle);
        $finish;
    end

endmodule
