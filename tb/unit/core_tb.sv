// ----------------------------------------------------------------------------
// core_tb.sv   Core unit test against a stage reference model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module core_tb;

    import texel_model_pkg::*;

    // ========================================================================
    // Clocks, reset and ports
    // ========================================================================

    logic         clk = 1'b0;
    logic         mclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         mrst_n = 1'b0;
    logic         rast_valid = 1'b0;
    logic         rast_ready;
    logic [1:0]   rast_kind = '0;
    logic [191:0] rast_data = '0;
    logic         pix_valid;
    logic         pix_ready = 1'b1;
    logic [79:0]  pix_data;
    logic         fill_req_valid;
    logic         fill_req_ready = 1'b0;
    logic [23:0]  fill_req_addr;
    logic         fill_rsp_valid = 1'b0;
    logic         fill_rsp_ready;
    logic [63:0]  fill_rsp_data = '0;
    logic         fill_rsp_last = 1'b0;
    logic [7:0]   scan_out;

    always #3.7035 clk = !clk;
    always #5.0 mclk = !mclk;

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
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Configuration model
    // ========================================================================

    logic [35:0] model_stage  [16];
    logic [32:0] model_desc   [8];
    logic [43:0] model_const  [4];
    logic [43:0] model_init   [4];
    logic [31:0] model_matrix [3];
    logic        model_error;
    int          model_quads;
    logic        model_open;

    typedef struct {
        logic [1:0]   kind;
        logic [191:0] data;
    } packet_t;

    packet_t      packets  [$];
    logic [79:0]  expected [$];
    logic [191:0] open_first;

    function automatic logic [43:0] model_read(input logic [7:0] addr);
        if (addr < 8'h10) return 44'(model_stage[addr[3:0]]);
        if (addr < 8'h18) return 44'(model_desc[addr[2:0]]);
        if (addr < 8'h1C) return model_const[addr[1:0]];
        if (addr < 8'h20) return model_init[addr[1:0]];
        if (addr < 8'h23) return 44'(model_matrix[addr[1:0]]);
        if (addr == 8'h29) return 44'({16'(model_quads), 14'd0, 1'b0, model_error});
        return '0;
    endfunction

    function automatic logic signed [10:0] channel(input logic [43:0] value, input int ch);
        return value[ch*11 +: 11];
    endfunction

    // Stages 0 to L of one pixel
    function automatic logic [31:0] model_pixel(input logic [95:0] pixel);
        logic [43:0] regs [5];
        logic [31:0] kept;
        logic [31:0] result_pixel;
        int          last;

        last = 15;
        for (int n = 15; n >= 0; n--) begin
            if (model_stage[n][27]) last = n;
        end
        for (int r = 0; r < 4; r++) regs[r] = model_init[r];
        for (int ch = 0; ch < 4; ch++) regs[4][ch*11 +: 11] = {3'b000, pixel[64 + ch*8 +: 8]};
        kept = '0;
        result_pixel = '0;

        for (int n = 0; n <= last; n++) begin
            logic [35:0] w;
            logic [31:0] coord;
            logic [31:0] texel;
            logic [43:0] x;
            logic [43:0] y;
            logic [43:0] result;
            int s, t, s2, t2;

            w     = model_stage[n];
            coord = w[31] ? pixel[63:32] : pixel[31:0];
            s     = int'($signed(coord[15:0]));
            t     = int'($signed(coord[31:16]));
            if (w[33:32] != 2'd0) begin
                offset(model_matrix[w[33:32] - 2'd1], kept[7:0], kept[15:8], s, t, s2, t2);
            end else begin
                s2 = s;
                t2 = t;
            end
            texel = filtered(model_desc[w[30:28]], s2, t2);
            x     = (w[2:0] <= 3'd4) ? regs[w[2:0]] : 44'd0;
            y     = (w[5:3] <= 3'd4) ? regs[w[5:3]] : 44'd0;

            for (int ch = 0; ch < 4; ch++) begin
                int src [8];
                int a, b, c, d, cp, lerp, v;
                src[0] = 0;
                src[1] = int'(channel(x, ch));
                src[2] = int'(channel(y, ch));
                src[3] = int'(texel[ch*8 +: 8]);
                src[4] = int'(channel(model_const[w[19:18]], ch));
                src[5] = 255;
                src[6] = 128;
                src[7] = int'(texel[31:24]);
                a  = src[w[8:6]];
                b  = src[w[11:9]];
                c  = src[w[14:12]];
                d  = src[w[17:15]];
                cp = c < 0 ? 0 : (c > 255 ? 255 : c);
                lerp = (a * (256 - cp) + b * cp) >>> 8;
                v  = d + lerp + (w[21:20] == 2'd1 ? 128 : (w[21:20] == 2'd2 ? -128 : 0));
                case (w[23:22])
                    2'd1:    v = v * 2;
                    2'd2:    v = v * 4;
                    2'd3:    v = v >>> 1;
                    default: v = v;
                endcase
                if (w[24]) v = v < 0 ? 0 : (v > 255 ? 255 : v);
                else       v = v < -1024 ? -1024 : (v > 1023 ? 1023 : v);
                result[ch*11 +: 11] = 11'(v);
                result_pixel[ch*8 +: 8] = v < 0 ? 8'd0 : (v > 255 ? 8'd255 : 8'(v));
            end

            if (n != last) regs[w[26:25]] = result;
            if (w[34]) kept = texel;
        end
        return result_pixel;
    endfunction

    // ========================================================================
    // Stimulus
    // ========================================================================

    task automatic add_write(input logic [7:0] addr, input logic [63:0] value);
        packet_t p;
        p.kind = 2'd2;
        p.data = {120'd0, addr, value};
        packets.push_back(p);
        if (model_open) begin
            model_open  = 1'b0;
            model_error = 1'b1;
        end
        if (addr < 8'h10) model_stage[addr[3:0]] = value[35:0];
        else if (addr < 8'h18) model_desc[addr[2:0]] = value[32:0];
        else if (addr < 8'h1C) model_const[addr[1:0]] = value[43:0];
        else if (addr < 8'h20) model_init[addr[1:0]] = value[43:0];
        else if (addr < 8'h23) model_matrix[addr[1:0]] = value[31:0];
        else if (addr == 8'h29 && value[0]) model_error = 1'b0;
    endtask

    task automatic add_read(input logic [7:0] addr);
        packet_t p;
        p.kind = 2'd3;
        p.data = {120'd0, addr, 64'd0};
        packets.push_back(p);
        if (model_open) begin
            model_open  = 1'b0;
            model_error = 1'b1;
        end
        expected.push_back({8'h80, addr, 20'd0, model_read(addr)});
    endtask

    task automatic add_pair(input logic second, input logic [191:0] data);
        packet_t p;
        p.kind = {1'b0, second};
        p.data = data;
        packets.push_back(p);
        if (!second) begin
            if (model_open) model_error = 1'b1;
            model_open = 1'b1;
            open_first = data;
        end else if (!model_open) begin
            model_error = 1'b1;
        end else begin
            model_open = 1'b0;
            expected.push_back({1'b0, 1'b0, 2'b00, 12'(model_quads),
                                model_pixel(open_first[191:96]), model_pixel(open_first[95:0])});
            expected.push_back({1'b0, 1'b1, 2'b00, 12'(model_quads),
                                model_pixel(data[191:96]), model_pixel(data[95:0])});
            model_quads++;
        end
    endtask

    function automatic logic [95:0] random_pixel(input int coord_range);
        logic [95:0] p;
        for (int k = 0; k < 4; k++) begin
            p[k*16 +: 16] = 16'($urandom_range(0, 2 * coord_range) - coord_range);
        end
        p[95:64] = $urandom;
        return p;
    endfunction

    task automatic add_quad(input int coord_range);
        add_pair(1'b0, {random_pixel(coord_range), random_pixel(coord_range)});
        add_pair(1'b1, {random_pixel(coord_range), random_pixel(coord_range)});
    endtask

    function automatic logic [63:0] random_color();
        logic [63:0] v;
        for (int ch = 0; ch < 4; ch++) v[ch*11 +: 11] = 11'($urandom);
        v[63:44] = $urandom;
        return v;
    endfunction

    // Stage words for S stages; indirect adds matrices and KEEP
    task automatic add_config(input int stages, input bit indirect, input bit small_textures = 1'b0);
        for (int n = 0; n < 16; n++) begin
            logic [63:0] w;
            w = {$urandom, $urandom};
            w[27] = (n == stages - 1);
            if (!indirect) begin
                w[34:32] = 3'b000;
            end
            add_write(8'(n), w);
        end
        for (int d = 0; d < 8; d++) begin
            logic [63:0] v;
            v = {$urandom, $urandom};
            v[23:0] = 24'($urandom_range(0, 4095));
            if (small_textures) begin
                v[29:24] = 6'd0;
                v[30]    = 1'b0;
            end
            add_write(8'h10 + 8'(d), v);
        end
        for (int k = 0; k < 4; k++) add_write(8'h18 + 8'(k), random_color());
        for (int k = 0; k < 4; k++) add_write(8'h1C + 8'(k), random_color());
        for (int m = 0; m < 3; m++) add_write(8'h20 + 8'(m), {$urandom, $urandom});
    endtask

    // ========================================================================
    // Link drivers and checker
    // ========================================================================

    int  send_index = 0;
    int  receive_index = 0;
    int  errors = 0;
    int  valid_gap = 0;
    int  ready_gap = 0;
    longint cycle = 0;
    longint out_cycle [$];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rast_valid && rast_ready) begin
            send_index <= send_index + 1;
        end
        if (pix_valid && pix_ready) begin
            out_cycle.push_back(cycle);
            if (receive_index >= expected.size()) begin
                $display("BENCH FAIL extra packet %h", pix_data);
                errors++;
            end else if (pix_data !== expected[receive_index]) begin
                $display("BENCH FAIL packet %0d got %h expected %h", receive_index, pix_data,
                         expected[receive_index]);
                errors++;
            end
            receive_index <= receive_index + 1;
        end
    end

    logic transferred = 1'b0;

    always @(posedge clk) begin
        transferred <= rast_valid && rast_ready;
    end

    // Valid and the packet stay put until the transfer
    logic link_hold = 1'b0;

    always @(negedge clk) begin
        if (link_hold) begin
            rast_valid <= 1'b0;
        end else if (!(rast_valid && !transferred)) begin
            if (send_index < packets.size() && $urandom_range(0, 99) >= valid_gap) begin
                rast_valid <= 1'b1;
                rast_kind  <= packets[send_index].kind;
                rast_data  <= packets[send_index].data;
            end else begin
                rast_valid <= 1'b0;
            end
        end
        pix_ready <= $urandom_range(0, 99) >= ready_gap;
    end

    // Neither link may offer a transfer while the core is in reset
    always @(posedge clk) begin
        if (!rst_n && (rast_ready || pix_valid)) begin
            $display("BENCH FAIL link active in core reset");
            errors++;
        end
    end

    // Fill responder, one line at a time
    logic        serving = 1'b0;
    logic [23:0] fill_line;
    int          fill_beat;

    always @(posedge mclk) begin
        if (!mrst_n) begin
            serving        <= 1'b0;
            fill_req_ready <= 1'b0;
            fill_rsp_valid <= 1'b0;
            fill_rsp_last  <= 1'b0;
        end else if (!serving) begin
            fill_req_ready <= 1'b1;
            if (fill_req_valid && fill_req_ready) begin
                serving        <= 1'b1;
                fill_req_ready <= 1'b0;
                fill_line      <= fill_req_addr;
                fill_beat      <= 0;
                fill_rsp_valid <= 1'b1;
                fill_rsp_data  <= {line_word(fill_req_addr, 1), line_word(fill_req_addr, 0)};
                fill_rsp_last  <= 1'b0;
            end
        end else if (fill_rsp_valid && fill_rsp_ready) begin
            if (fill_beat == 31) begin
                serving        <= 1'b0;
                fill_rsp_valid <= 1'b0;
                fill_rsp_last  <= 1'b0;
            end else begin
                fill_beat     <= fill_beat + 1;
                fill_rsp_data <= {line_word(fill_line, 2 * fill_beat + 3), line_word(fill_line, 2 * fill_beat + 2)};
                fill_rsp_last <= fill_beat + 1 == 31;
            end
        end
    end

    // ========================================================================
    // Runs
    // ========================================================================

    string test;
    int    seed;

    task automatic reset_model();
        for (int n = 0; n < 16; n++) model_stage[n] = '0;
        for (int d = 0; d < 8; d++) model_desc[d] = '0;
        for (int k = 0; k < 4; k++) begin
            model_const[k] = '0;
            model_init[k]  = '0;
        end
        for (int m = 0; m < 3; m++) model_matrix[m] = '0;
        model_error = 1'b0;
        model_quads = 0;
        model_open  = 1'b0;
    endtask

    // Core reset in mid-traffic, then a fresh stream from the first ready cycle
    task automatic core_reset_run();
        while (receive_index < 40) @(posedge clk);
        #1.3;
        rst_n     = 1'b0;
        link_hold = 1'b1;
        repeat (4) @(posedge clk);
        packets.delete();
        expected.delete();
        out_cycle.delete();
        send_index    = 0;
        receive_index = 0;
        reset_model();
        add_read(8'h29);
        add_config(3, 1'b0);
        for (int q = 0; q < 40; q++) add_quad(300);
        add_read(8'h29);
        #1.3;
        rst_n     = 1'b1;
        link_hold = 1'b0;
    endtask

    // Memory reset alone, twice, while quads are running
    task automatic memory_reset_run();
        for (int k = 0; k < 2; k++) begin
            repeat ($urandom_range(300, 900)) @(posedge clk);
            #2.1;
            mrst_n = 1'b0;
            repeat (5) @(posedge mclk);
            #2.1;
            mrst_n = 1'b1;
        end
    endtask

    task automatic run_until_done(input int limit);
        int waited;
        waited = 0;
        while (receive_index < expected.size() && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        repeat (50) @(posedge clk);
        if (receive_index != expected.size()) begin
            $display("BENCH FAIL received %0d of %0d packets", receive_index, expected.size());
            errors++;
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "random";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));

        for (int i = 0; i < MODEL_LINES * 64; i++) texture_words[i] = $urandom;
        reset_model();

        case (test)
            "random": begin
                valid_gap = 20;
                ready_gap = 20;
                for (int round = 0; round < 6; round++) begin
                    add_config($urandom_range(1, 16), round >= 2);
                    add_read(8'h29);
                    for (int q = 0; q < 40; q++) begin
                        add_quad(round % 2 == 0 ? 300 : 4000);
                        if ($urandom_range(0, 15) == 0) add_read(8'($urandom_range(0, 8'h2F)));
                    end
                end
            end
            "reset", "memreset": begin
                valid_gap = 10;
                ready_gap = 10;
                add_config(4, 1'b1);
                for (int q = 0; q < 150; q++) add_quad(300);
            end
            "errors": begin
                add_config(3, 1'b0);
                add_quad(2000);
                add_pair(1'b1, {random_pixel(100), random_pixel(100)});
                add_read(8'h29);
                add_write(8'h29, 64'd1);
                add_read(8'h29);
                add_pair(1'b0, {random_pixel(100), random_pixel(100)});
                add_quad(2000);
                add_pair(1'b0, {random_pixel(100), random_pixel(100)});
                add_write(8'h1C, random_color());
                add_quad(2000);
                add_pair(1'b0, {random_pixel(100), random_pixel(100)});
                add_read(8'h29);
                add_quad(2000);
                add_read(8'h28);
                add_read(8'h23);
                add_read(8'h2A);
            end
            default: begin
                int stages;
                stages = test == "s1" ? 1 : (test == "s2" ? 2 : 8);
                add_config(stages, 1'b0, 1'b1);
                for (int q = 0; q < 300; q++) add_quad(4000);
            end
        endcase

        rst_n  = 1'b0;
        mrst_n = 1'b0;
        repeat (5) @(posedge clk);
        rst_n  = 1'b1;
        mrst_n = 1'b1;

        if (test == "reset") core_reset_run();
        if (test == "memreset") memory_reset_run();
        run_until_done(1000000);

        if (test == "s1" || test == "s2" || test == "s8") begin
            real rate;
            int  stages;
            stages = test == "s1" ? 1 : (test == "s2" ? 2 : 8);
            // Steady rate over the second half of the output, after the cache has warmed
            rate = 2.0 * stages * (out_cycle.size() / 2 - 1)
                 / real'(out_cycle[out_cycle.size() - 1] - out_cycle[out_cycle.size() / 2]);
            $display("FIGURE pixel_stages_per_cycle_%s %0.3f", test, rate);
        end

        $display("packets sent %0d, received %0d", send_index, receive_index);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
