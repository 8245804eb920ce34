Release 1.3: the executor refuses a MAPTI below the first LPI with COMMAND_OPERAND
(specification, sections 7.3 and 8.2). Applied to a copy of the sources by flow/metal_eco.mk.

--- a/rtl/its_cmd_exec.sv
+++ b/rtl/its_cmd_exec.sv
@@ -79,6 +79,9 @@
 
     localparam logic [3:0] NO_ERROR     = 4'd0;
 
+    // INTIDs below this are SGIs, PPIs and SPIs, not LPIs
+    localparam logic [15:0] FIRST_LPI   = 16'd8192;
+
     typedef enum logic [4:0] {
         IDLE,
         DECODE,
@@ -218,6 +221,9 @@
                 end else if (is_mapd && itt_size[4]) begin
                     state_next  = FINISH;
                     finish_code = ERR_COMMAND_OPERAND;
+                end else if (is_mapti && (intid_q < FIRST_LPI)) begin
+                    state_next  = FINISH;
+                    finish_code = ERR_COMMAND_OPERAND;
                 end else if (is_movall && (target == target2_q)) begin
                     state_next  = FINISH;
                 end else begin
