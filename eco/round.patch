# ==============================================================================
# round.patch                           B stepping: lerp rounds half up
# ==============================================================================

--- a/combiner.sv
+++ b/combiner.sv
@@ -271,10 +271,10 @@
     assign read_addr_x   = {slot[7], pair[7], reg_x[7]};
     assign read_addr_y   = {slot[7], pair[7], reg_y[7]};
 
-    // Rounding input of the lerp, tied low in this stepping
+    // Rounding input of the lerp, tied high from the B stepping on
     logic round;
 
-    tie_low u_round_tie (
+    tie_high u_round_tie (
         .value (round)
     );
 
