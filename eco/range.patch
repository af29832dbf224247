# ==============================================================================
# range.patch                           B stepping: sticky STATUS.RANGE flag
# ==============================================================================

--- a/texture_address.sv
+++ b/texture_address.sv
@@ -36,7 +36,10 @@
     output [3:0]            frac_u,
     output [3:0]            frac_v,
     output [7:0]            tap_bank,
-    output [1:0]            tap_half
+    output [1:0]            tap_half,
+
+    // Offset coordinate outside the texture, one cycle after P3
+    output logic            range_flag
 );
 
     // ========================================================================
@@ -207,11 +210,6 @@
         p4_tap_half <= {u[1][0], u[0][0]};
     end
 
-    // Kept for the range flag of a later stepping, with no load in this one
-    /* verilator lint_off UNUSEDSIGNAL */
-    (* keep *) logic range_flag;
-    /* verilator lint_on UNUSEDSIGNAL */
-
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             range_flag <= 1'b0;
--- a/texture_unit.sv
+++ b/texture_unit.sv
@@ -59,7 +59,10 @@
     input                   fill_rsp_valid,
     output                  fill_rsp_ready,
     input  [63:0]           fill_rsp_data,
-    input                   fill_rsp_last
+    input                   fill_rsp_last,
+
+    // Range flags of both lanes, to the status register
+    output [1:0]            range_flags
 );
 
     // Stage word and descriptor fields
@@ -301,7 +304,8 @@
         .frac_u     (frac_u[0]),
         .frac_v     (frac_v[0]),
         .tap_bank   (tap_bank[0]),
-        .tap_half   (tap_half[0])
+        .tap_half   (tap_half[0]),
+        .range_flag (range_flags[0])
     );
 
     texture_address u_address_l1 (
@@ -330,7 +334,8 @@
         .frac_u     (frac_u[1]),
         .frac_v     (frac_v[1]),
         .tap_bank   (tap_bank[1]),
-        .tap_half   (tap_half[1])
+        .tap_half   (tap_half[1]),
+        .range_flag (range_flags[1])
     );
 
     // ========================================================================
--- a/sloe_pxp.sv
+++ b/sloe_pxp.sv
@@ -96,6 +96,7 @@
     logic [43:0] status_value;
     logic        error_set;
     logic        quad_accepted;
+    logic [1:0]  range_flags;
 
     config_regs u_config (
         .clk              (clk),
@@ -112,6 +113,7 @@
         .status_value     (status_value),
         .error_set        (error_set),
         .quad_accepted    (quad_accepted),
+        .range_set        (range_flags),
         .stage_words      (stage_words),
         .tex_desc         (tex_desc),
         .matrices         (matrices),
@@ -333,7 +335,8 @@
         .fill_rsp_valid   (fill_rsp_valid),
         .fill_rsp_ready   (fill_rsp_ready),
         .fill_rsp_data    (fill_rsp_data),
-        .fill_rsp_last    (fill_rsp_last)
+        .fill_rsp_last    (fill_rsp_last),
+        .range_flags      (range_flags)
     );
 
     // ========================================================================
--- a/config_regs.sv
+++ b/config_regs.sv
@@ -22,6 +22,7 @@
 
     input                              error_set,
     input                              quad_accepted,
+    input        [1:0]                 range_set,
 
     output       [STAGES*STAGE_BITS-1:0]     stage_words,
     output       [DESCRIPTORS*DESC_BITS-1:0] tex_desc,
@@ -226,12 +227,19 @@
         end
     end
 
-    // RANGE is wired to a kept tie so that a later metal change can drive it
+    // Sticky RANGE flag, cleared by a write of 1 to bit 1. A set wins over a
+    // clear in the same cycle.
     logic range_flag;
 
-    tie_low u_range_status_tie (
-        .value (range_flag)
-    );
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            range_flag <= 1'b0;
+        end else if (range_set != 2'b00) begin
+            range_flag <= 1'b1;
+        end else if (status_write && write_data[1]) begin
+            range_flag <= 1'b0;
+        end
+    end
 
     // ========================================================================
     // Register read
