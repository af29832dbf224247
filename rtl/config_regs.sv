// ----------------------------------------------------------------------------
// config_regs.sv   Configuration and status registers
// ----------------------------------------------------------------------------

module config_regs
    import sloe_pxp_pkg::*;
(
    input                              clk,
    input                              rst_n,
    input                              scan_en,

    input                              write_valid,
    input        [7:0]                 write_addr,
    input        [COLOR_BITS-1:0]      write_data,

    input                              read_valid,
    input        [7:0]                 read_addr,
    output logic                       status_next,
    output logic                       status_valid,
    output logic [7:0]                 status_addr,
    output logic [COLOR_BITS-1:0]      status_value,

    input                              error_set,
    input                              quad_accepted,

    output       [STAGES*STAGE_BITS-1:0]     stage_words,
    output       [DESCRIPTORS*DESC_BITS-1:0] tex_desc,
    output       [3*32-1:0]                  matrices,
    output       [4*COLOR_BITS-1:0]          constants,
    output       [4*COLOR_BITS-1:0]          inits,
    output logic                             cache_invalidate,

    output logic [3:0]                 last_stage,
    output logic [1:0]                 uses_set,
    output logic                       uses_reg4,
    output logic [STAGES*4-1:0]        written_before,
    output logic [STAGES*2-1:0]        dest_copies,
    output logic [1:0]                 reg4_copies
);

    logic [STAGE_BITS-1:0] stage_reg   [STAGES];
    logic [DESC_BITS-1:0]  desc_reg    [DESCRIPTORS];
    logic [COLOR_BITS-1:0] const_reg   [4];
    logic [COLOR_BITS-1:0] init_reg    [4];
    logic [31:0]           matrix_reg  [3];
    logic                  link_error;
    logic [15:0]           quad_count;

    // ========================================================================
    // Register file
    // ========================================================================

    // One gate per register, so the registers need no load enable
    logic [STAGES-1:0]      stage_write;
    logic [DESCRIPTORS-1:0] desc_write;
    logic [3:0]             const_write;
    logic [3:0]             init_write;
    logic [2:0]             matrix_write;

    always_comb begin
        for (int n = 0; n < STAGES; n++) begin
            stage_write[n] = write_valid && write_addr == 8'(n);
        end
        for (int d = 0; d < DESCRIPTORS; d++) begin
            desc_write[d] = write_valid && write_addr == ADDR_TEXDESC + 8'(d);
        end
        for (int k = 0; k < 4; k++) begin
            const_write[k] = write_valid && write_addr == ADDR_CONST + 8'(k);
            init_write[k]  = write_valid && write_addr == ADDR_INIT + 8'(k);
        end
        for (int m = 0; m < 3; m++) begin
            matrix_write[m] = write_valid && write_addr == ADDR_MATRIX + 8'(m);
        end
    end

    for (genvar n = 0; n < STAGES; n++) begin : g_stage
        logic                  register_clk;
        logic [STAGE_BITS-1:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_write[n]),
            .test_enable (scan_en),
            .gated_clk   (register_clk)
        );

        always_ff @(posedge register_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= write_data[STAGE_BITS-1:0];
            end
        end

        assign stage_reg[n] = value;
    end

    for (genvar d = 0; d < DESCRIPTORS; d++) begin : g_desc
        logic                 register_clk;
        logic [DESC_BITS-1:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (desc_write[d]),
            .test_enable (scan_en),
            .gated_clk   (register_clk)
        );

        always_ff @(posedge register_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= write_data[DESC_BITS-1:0];
            end
        end

        assign desc_reg[d] = value;
    end

    for (genvar k = 0; k < 4; k++) begin : g_const
        logic                  register_clk;
        logic [COLOR_BITS-1:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (const_write[k]),
            .test_enable (scan_en),
            .gated_clk   (register_clk)
        );

        always_ff @(posedge register_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= write_data;
            end
        end

        assign const_reg[k] = value;
    end

    for (genvar k = 0; k < 4; k++) begin : g_init
        logic                  register_clk;
        logic [COLOR_BITS-1:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (init_write[k]),
            .test_enable (scan_en),
            .gated_clk   (register_clk)
        );

        always_ff @(posedge register_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= write_data;
            end
        end

        assign init_reg[k] = value;
    end

    for (genvar m = 0; m < 3; m++) begin : g_matrix
        logic        register_clk;
        logic [31:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (matrix_write[m]),
            .test_enable (scan_en),
            .gated_clk   (register_clk)
        );

        always_ff @(posedge register_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= write_data[31:0];
            end
        end

        assign matrix_reg[m] = value;
    end

    for (genvar n = 0; n < STAGES; n++) begin : g_stage_out
        assign stage_words[n*STAGE_BITS +: STAGE_BITS] = stage_reg[n];
    end

    for (genvar d = 0; d < DESCRIPTORS; d++) begin : g_desc_out
        assign tex_desc[d*DESC_BITS +: DESC_BITS] = desc_reg[d];
    end

    for (genvar k = 0; k < 4; k++) begin : g_color_out
        assign constants[k*COLOR_BITS +: COLOR_BITS] = const_reg[k];
        assign inits[k*COLOR_BITS +: COLOR_BITS]     = init_reg[k];
    end

    for (genvar m = 0; m < 3; m++) begin : g_matrix_out
        assign matrices[m*32 +: 32] = matrix_reg[m];
    end

    // ========================================================================
    // Status and cache control
    // ========================================================================

    logic status_write;

    assign status_write = write_valid && write_addr == ADDR_STATUS;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_error       <= 1'b0;
            quad_count       <= '0;
            cache_invalidate <= 1'b0;
        end else begin
            if (error_set) begin
                link_error <= 1'b1;
            end else if (status_write && write_data[0]) begin
                link_error <= 1'b0;
            end
            if (quad_accepted) begin
                quad_count <= quad_count + 16'd1;
            end
            cache_invalidate <= write_valid && write_addr == ADDR_CACHE_CTRL;
        end
    end

    // RANGE is wired to a kept tie so that a later metal change can drive it
    logic range_flag;

    tie_low u_range_status_tie (
        .value (range_flag)
    );

    // ========================================================================
    // Register read
    // ========================================================================

    // A read takes three cycles: selects and status word, group reads, and
    // their join. A write taken after the read changes its register only at
    // the end of the second cycle, so the read still sees the value before it.
    logic                   read_held    [2];
    logic [7:0]             read_address [2];
    logic [STAGES-1:0]      read_stage;
    logic [DESCRIPTORS-1:0] read_desc;
    logic [3:0]             read_const [2];
    logic [3:0]             read_init  [2];
    logic [2:0]             read_matrix;
    logic                   read_status;
    logic [31:0]            status_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_held[0] <= 1'b0;
            read_held[1] <= 1'b0;
        end else begin
            read_held[0] <= read_valid;
            read_held[1] <= read_held[0];
        end
    end

    always_ff @(posedge clk) begin
        read_address[0] <= read_addr;
        read_address[1] <= read_address[0];
        for (int n = 0; n < STAGES; n++) begin
            read_stage[n] <= read_addr == 8'(n);
        end
        for (int d = 0; d < DESCRIPTORS; d++) begin
            read_desc[d] <= read_addr == ADDR_TEXDESC + 8'(d);
        end
        for (int m = 0; m < 3; m++) begin
            read_matrix[m] <= read_addr == ADDR_MATRIX + 8'(m);
        end
        read_status <= read_addr == ADDR_STATUS;
        status_word <= {quad_count, 14'd0, range_flag, link_error};
    end

    // Select copies per half word
    for (genvar half = 0; half < 2; half++) begin : g_read_half
        logic [3:0] const_select;
        logic [3:0] init_select;

        (* keep *)
        always_ff @(posedge clk) begin
            for (int k = 0; k < 4; k++) begin
                const_select[k] <= read_addr == ADDR_CONST + 8'(k);
                init_select[k]  <= read_addr == ADDR_INIT + 8'(k);
            end
        end

        assign read_const[half] = const_select;
        assign read_init[half]  = init_select;
    end

    // Group reads
    logic [STAGE_BITS-1:0] stage_read;
    logic [DESC_BITS-1:0]  desc_read;
    logic [COLOR_BITS-1:0] const_read;
    logic [COLOR_BITS-1:0] init_read;
    logic [31:0]           matrix_read;
    logic [STAGE_BITS-1:0] stage_value;
    logic [DESC_BITS-1:0]  desc_value;
    logic [COLOR_BITS-1:0] const_value;
    logic [COLOR_BITS-1:0] init_value;
    logic [31:0]           matrix_value;
    logic [31:0]           status_read;

    always_comb begin
        stage_read  = '0;
        desc_read   = '0;
        const_read  = '0;
        init_read   = '0;
        matrix_read = '0;
        for (int n = 0; n < STAGES; n++) begin
            stage_read = stage_read | (read_stage[n] ? stage_reg[n] : '0);
        end
        for (int d = 0; d < DESCRIPTORS; d++) begin
            desc_read = desc_read | (read_desc[d] ? desc_reg[d] : '0);
        end
        for (int k = 0; k < 4; k++) begin
            for (int half = 0; half < 2; half++) begin
                const_read[half*22 +: 22] = const_read[half*22 +: 22]
                                          | (read_const[half][k] ? const_reg[k][half*22 +: 22] : 22'd0);
                init_read[half*22 +: 22]  = init_read[half*22 +: 22]
                                          | (read_init[half][k] ? init_reg[k][half*22 +: 22] : 22'd0);
            end
        end
        for (int m = 0; m < 3; m++) begin
            matrix_read = matrix_read | (read_matrix[m] ? matrix_reg[m] : '0);
        end
    end

    always_ff @(posedge clk) begin
        stage_value  <= stage_read;
        desc_value   <= desc_read;
        const_value  <= const_read;
        init_value   <= init_read;
        matrix_value <= matrix_read;
        status_read  <= read_status ? status_word : 32'd0;
    end

    assign status_next = read_held[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_valid <= 1'b0;
            status_addr  <= '0;
            status_value <= '0;
        end else begin
            status_valid <= read_held[1];
            if (read_held[1]) begin
                status_addr  <= read_address[1];
                status_value <= COLOR_BITS'(stage_value) | COLOR_BITS'(desc_value) | const_value
                              | init_value | COLOR_BITS'(matrix_value) | COLOR_BITS'(status_read);
            end
        end
    end

    // ========================================================================
    // Derived stage information
    // ========================================================================

    // Flags follow a write by one cycle; the input unit waits them out
    logic [3:0]          last_next;
    logic [1:0]          uses_set_next;
    logic                uses_reg4_next;
    logic [STAGES*4-1:0] written_next;
    logic [STAGES*2-1:0] dest_copies_next;
    logic [1:0]          reg4_copies_next;
    logic [1:0]          operand_used [STAGES];

    always_comb begin
        logic found;
        logic [3:0] dest_seen;

        last_next = 4'd15;
        found     = 1'b0;
        for (int n = 0; n < STAGES; n++) begin
            if (!found && stage_reg[n][LAST_BIT]) begin
                last_next = 4'(n);
                found     = 1'b1;
            end
        end

        uses_set_next  = 2'b00;
        uses_reg4_next = 1'b0;
        for (int n = 0; n < STAGES; n++) begin
            if (4'(n) <= last_next) begin
                uses_set_next[stage_reg[n][COORD_BIT]] = 1'b1;
                if (stage_reg[n][REG_X_LSB +: 3] == 3'd4 || stage_reg[n][REG_Y_LSB +: 3] == 3'd4) begin
                    uses_reg4_next = 1'b1;
                end
            end
        end

        dest_seen = 4'b0000;
        for (int n = 0; n < STAGES; n++) begin
            written_next[n*4 +: 4] = dest_seen;
            dest_seen[stage_reg[n][DEST_LSB +: 2]] = 1'b1;
        end
    end

    // Operands used per stage
    always_comb begin
        for (int n = 0; n < STAGES; n++) begin
            for (int copy = 0; copy < 2; copy++) begin
                operand_used[n][copy] = stage_reg[n][SEL_A_LSB +: 3] == 3'(copy + 1)
                                     || stage_reg[n][SEL_B_LSB +: 3] == 3'(copy + 1)
                                     || stage_reg[n][SEL_C_LSB +: 3] == 3'(copy + 1)
                                     || stage_reg[n][SEL_D_LSB +: 3] == 3'(copy + 1);
            end
        end
    end

    // A stage's result is needed in a copy when a later stage up to the last
    // reads it there before another stage writes the same register. The scan
    // runs back from stage 15 and marks, per copy and register, a read that
    // still waits for its writer.
    always_comb begin
        logic [3:0] waiting [2];
        logic [2:0] reg_code;

        reg4_copies_next = 2'b00;
        for (int n = 0; n < STAGES; n++) begin
            if (4'(n) <= last_next) begin
                for (int copy = 0; copy < 2; copy++) begin
                    reg_code = stage_reg[n][(copy == 0 ? REG_X_LSB : REG_Y_LSB) +: 3];
                    if (operand_used[n][copy] && reg_code == 3'd4) begin
                        reg4_copies_next[copy] = 1'b1;
                    end
                end
            end
        end

        waiting[0] = 4'b0000;
        waiting[1] = 4'b0000;
        for (int n = STAGES - 1; n >= 0; n--) begin
            for (int copy = 0; copy < 2; copy++) begin
                reg_code = stage_reg[n][(copy == 0 ? REG_X_LSB : REG_Y_LSB) +: 3];
                dest_copies_next[n*2 + copy] = waiting[copy][stage_reg[n][DEST_LSB +: 2]];

                // Stages past a LAST never run, and the last stage writes nothing
                if (stage_reg[n][LAST_BIT]) begin
                    waiting[copy] = 4'b0000;
                end else begin
                    waiting[copy][stage_reg[n][DEST_LSB +: 2]] = 1'b0;
                end
                if (operand_used[n][copy] && !reg_code[2]) begin
                    waiting[copy][reg_code[1:0]] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_stage     <= 4'd15;
            uses_set       <= 2'b01;
            uses_reg4      <= 1'b0;
            written_before <= '0;
            dest_copies    <= '0;
            reg4_copies    <= 2'b00;
        end else begin
            last_stage     <= last_next;
            uses_set       <= uses_set_next;
            uses_reg4      <= uses_reg4_next;
            written_before <= written_next;
            dest_copies    <= dest_copies_next;
            reg4_copies    <= reg4_copies_next;
        end
    end

endmodule
