// ----------------------------------------------------------------------------
// sloe_pxp_pkg.sv   Shared sizes and field positions
// ----------------------------------------------------------------------------

package sloe_pxp_pkg;

    // Sizes
    localparam int LANES        = 2;
    localparam int SLOTS        = 16;
    localparam int CONTEXTS     = 2 * SLOTS;
    localparam int STAGES       = 16;
    localparam int DESCRIPTORS  = 8;
    localparam int ROB_ENTRIES  = 16;
    localparam int STAGE_BITS   = 36;
    localparam int DESC_BITS    = 33;
    localparam int COLOR_BITS   = 44;
    localparam int CHANNEL_BITS = 11;

    // Stage word fields
    localparam int REG_X_LSB  = 0;
    localparam int REG_Y_LSB  = 3;
    localparam int SEL_A_LSB  = 6;
    localparam int SEL_B_LSB  = 9;
    localparam int SEL_C_LSB  = 12;
    localparam int SEL_D_LSB  = 15;
    localparam int KSEL_LSB   = 18;
    localparam int BIAS_LSB   = 20;
    localparam int SCALE_LSB  = 22;
    localparam int CLAMP_BIT  = 24;
    localparam int DEST_LSB   = 25;
    localparam int LAST_BIT   = 27;
    localparam int COORD_BIT  = 31;
    localparam int MATRIX_LSB = 32;

    // Register map
    localparam logic [7:0] ADDR_TEXDESC    = 8'h10;
    localparam logic [7:0] ADDR_CONST      = 8'h18;
    localparam logic [7:0] ADDR_INIT       = 8'h1C;
    localparam logic [7:0] ADDR_MATRIX     = 8'h20;
    localparam logic [7:0] ADDR_CACHE_CTRL = 8'h28;
    localparam logic [7:0] ADDR_STATUS     = 8'h29;

    // Packet kinds
    localparam logic [1:0] KIND_FIRST  = 2'd0;
    localparam logic [1:0] KIND_SECOND = 2'd1;
    localparam logic [1:0] KIND_WRITE  = 2'd2;
    localparam logic [1:0] KIND_READ   = 2'd3;

endpackage
