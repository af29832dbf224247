// ==============================================================================
// reset_tb.sv                           Four-state reset of the gate netlist
// ==============================================================================

`timescale 1ns/1ps

module reset_tb;

    localparam real CLK_PERIOD   = 7.407;
    localparam real MCLK_PERIOD  = 10.0;
    localparam real MCLK_PHASE   = 3.1;
    localparam real RESET_TIME   = 51.3;
    localparam real MRESET_TIME  = 53.7;
    localparam int  CYCLES_AFTER = 64;

    // ==========================================================================
    // Design
    // ==========================================================================

    // Every input is known from time 0. Flip-flops start unknown.
    logic         clk = 1'b0;
    logic         mclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         mrst_n = 1'b0;
    logic         rast_valid = 1'b0;
    logic [1:0]   rast_kind = '0;
    logic [191:0] rast_data = '0;
    logic         pix_ready = 1'b1;
    logic         fill_req_ready = 1'b1;
    logic         fill_rsp_valid = 1'b0;
    logic [63:0]  fill_rsp_data = '0;
    logic         fill_rsp_last = 1'b0;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;

    wire          rast_ready;
    wire          pix_valid;
    wire  [79:0]  pix_data;
    wire          fill_req_valid;
    wire  [23:0]  fill_req_addr;
    wire          fill_rsp_ready;
    wire  [7:0]   scan_out;

    sloe_pxp u_dut (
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

    // ==========================================================================
    // Clocks and resets
    // ==========================================================================

    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #(MCLK_PHASE);
        forever #(MCLK_PERIOD / 2) mclk = ~mclk;
    end

    // Both resets are released between clock edges.
    initial begin
        #(RESET_TIME) rst_n = 1'b1;
    end

    initial begin
        #(MRESET_TIME) mrst_n = 1'b1;
    end

    // The SRAM models check their ports at every clk edge of the core reset,
    // from the first, since flops with a reset are known from time 0 here
    import sram_check::set_reset;
    import sram_check::set_start_edges;

    always @(rst_n) set_reset(rst_n);

    initial begin
        set_start_edges(0);
        set_reset(rst_n);
    end

    // ==========================================================================
    // Samples
    // ==========================================================================

    // Each control output is sampled mid-cycle of its own clock once its
    // reset is released.
    localparam int CONTROLS = 4;

    string   control_name [CONTROLS];
    int      samples [CONTROLS];
    int      unknown [CONTROLS];
    realtime first_unknown [CONTROLS];
    logic    first_value [CONTROLS];
    realtime first_high [CONTROLS];

    string   data_name [2];
    int      data_samples [2];
    int      data_unknown [2];
    realtime data_first_unknown [2];

    initial begin
        control_name[0] = "rast_ready";
        control_name[1] = "pix_valid";
        control_name[2] = "fill_req_valid";
        control_name[3] = "fill_rsp_ready";
        data_name[0] = "pix_data";
        data_name[1] = "fill_req_addr";
        for (int index = 0; index < CONTROLS; index++) begin
            samples[index] = 0;
            unknown[index] = 0;
            first_high[index] = -1.0;
        end
        for (int index = 0; index < 2; index++) begin
            data_samples[index] = 0;
            data_unknown[index] = 0;
        end
    end

    task automatic sample_control(int index, logic value);
        samples[index]++;
        if ($isunknown(value)) begin
            if (unknown[index] == 0) begin
                first_unknown[index] = $realtime;
                first_value[index] = value;
            end
            unknown[index]++;
        end else if (value && first_high[index] < 0) begin
            first_high[index] = $realtime;
        end
    endtask

    task automatic sample_data(int index, logic valid, logic [79:0] value);
        if (valid === 1'b1) begin
            data_samples[index]++;
            if ($isunknown(value)) begin
                if (data_unknown[index] == 0) begin
                    data_first_unknown[index] = $realtime;
                end
                data_unknown[index]++;
            end
        end
    endtask

    always @(negedge clk) begin
        if (rst_n) begin
            sample_control(0, rast_ready);
            sample_control(1, pix_valid);
            sample_data(0, pix_valid, pix_data);
        end
    end

    always @(negedge mclk) begin
        if (mrst_n) begin
            sample_control(2, fill_req_valid);
            sample_control(3, fill_rsp_ready);
            sample_data(1, fill_req_valid, {56'd0, fill_req_addr});
        end
    end

    // ==========================================================================
    // Status read, B stepping
    // ==========================================================================

    // With +stepping=b one config read of STATUS follows the reset. RANGE is a
    // spare flop in B, so the packet shows whether rst_n reaches it.
    string       stepping;
    bit          stepping_b;
    int          status_packets;
    logic [79:0] status_packet;

    initial begin
        stepping = "a";
        void'($value$plusargs("stepping=%s", stepping));
        stepping_b     = stepping == "b" || stepping == "B";
        status_packets = 0;
        status_packet  = 'x;
        if (stepping_b) begin
            wait (rst_n);
            do @(negedge clk); while (rast_ready !== 1'b1 && $realtime < RESET_TIME + 40 * CLK_PERIOD);
            rast_kind  = 2'd3;
            rast_data  = {120'd0, 8'h29, 64'd0};
            rast_valid = 1'b1;
            @(posedge clk);
            #(1.0);
            rast_valid = 1'b0;
        end
    end

    always @(negedge clk) begin
        if (rst_n && pix_valid === 1'b1) begin
            status_packets++;
            status_packet = pix_data;
        end
    end

    // ==========================================================================
    // Verdicts
    // ==========================================================================

    initial begin
        #(RESET_TIME + CYCLES_AFTER * CLK_PERIOD);
        $display("resets released at %.1f ns (rst_n) and %.1f ns (mrst_n), end at %.1f ns",
            RESET_TIME, MRESET_TIME, $realtime);
        for (int index = 0; index < CONTROLS; index++) begin
            if (samples[index] == 0) begin
                $display("FAIL gate_reset %s was never sampled", control_name[index]);
            end else if (unknown[index] != 0) begin
                $display("FAIL gate_reset %s is %b at %.1f ns, unknown at %0d of %0d samples after reset",
                    control_name[index], first_value[index], first_unknown[index],
                    unknown[index], samples[index]);
            end else if (first_high[index] < 0) begin
                $display("PASS gate_reset %s known at %0d samples after reset, low throughout",
                    control_name[index], samples[index]);
            end else begin
                $display("PASS gate_reset %s known at %0d samples after reset, first high at %.1f ns",
                    control_name[index], samples[index], first_high[index]);
            end
        end
        for (int index = 0; index < 2; index++) begin
            if (data_unknown[index] != 0) begin
                $display("FAIL gate_reset %s unknown while its valid is high, first at %.1f ns, %0d of %0d samples",
                    data_name[index], data_first_unknown[index], data_unknown[index], data_samples[index]);
            end else begin
                $display("PASS gate_reset %s known whenever its valid is high (%0d samples)",
                    data_name[index], data_samples[index]);
            end
        end
        if (sram_check::edges == 0) begin
            $display("FAIL gate_reset no SRAM port was checked in core reset");
        end else if (sram_check::errors != 0) begin
            $display("FAIL gate_reset SRAM port selected or unknown in core reset at %0d of %0d port edges",
                sram_check::errors, sram_check::edges);
        end else begin
            $display("PASS gate_reset SRAM ports deselected and known at %0d port edges of core reset",
                sram_check::edges);
        end
        if (stepping_b) begin
            if (status_packets != 1) begin
                $display("FAIL gate_reset %0d packets after the STATUS read, expected 1", status_packets);
            end else if ($isunknown(status_packet)) begin
                $display("FAIL gate_reset STATUS read is %h, with unknown bits", status_packet);
            end else if (status_packet != {16'h8029, 64'd0}) begin
                $display("FAIL gate_reset STATUS read is %h, expected %h", status_packet, {16'h8029, 64'd0});
            end else begin
                $display("PASS gate_reset STATUS read after reset is %h, RANGE clear", status_packet);
            end
        end
        $display("gate_reset: done at %.1f ns", $realtime);
        $finish;
    end

endmodule
