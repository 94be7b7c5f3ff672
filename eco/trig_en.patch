diff --git a/rtl/mte_regs.sv b/rtl/mte_regs.sv
index 6eebe48..3f88775 100644
--- a/rtl/mte_regs.sv
+++ b/rtl/mte_regs.sv
@@ -22,6 +22,7 @@ module mte_regs
   output logic             run_set,
   output logic [15:0]      channel_enable,
   output logic [15:0]      timebase,
+  output logic [15:0]      trig_enable,
 
   // Framer status
   input  logic             record_active,
@@ -77,7 +78,8 @@ module mte_regs
   localparam int LOG_INDEX = 15;
   localparam int LOG_DATA_LO = 16;
   localparam int LOG_DATA_HI = 17;
-  localparam int REGISTERS = 18;
+  localparam int TRIG_EN = 18;
+  localparam int REGISTERS = 19;
 
   localparam logic [REGISTERS-1:0] READ_ONLY =
     (REGISTERS'(1) << ID) | (REGISTERS'(1) << STATUS) | (REGISTERS'(1) << RECORD_NUMBER) |
@@ -89,7 +91,7 @@ module mte_regs
     (REGISTERS'(1) << CHAN_EN) | (REGISTERS'(1) << TIMEBASE) | (REGISTERS'(1) << COMMAND) |
     (REGISTERS'(1) << MASK_CMD);
 
-  localparam logic [31:0] ID_VALUE = {24'h4D5445, 4'd1, 4'(COLUMNS_PER_CYCLE)};
+  localparam logic [31:0] ID_VALUE = {24'h4D5445, 4'd2, 4'(COLUMNS_PER_CYCLE)};
   localparam logic [15:0] FASTEST_STEP = 16'(COLUMNS_PER_CYCLE * (1 << STEP_FRAC));
   localparam logic [15:0] LARGEST_SLOW_STEP = 16'((COLUMNS_PER_CYCLE - 1) * (1 << STEP_FRAC));
 
@@ -212,6 +214,7 @@ module mte_regs
       12'h010: match[STATUS] = 1'b1;
       12'h014: match[COMMAND] = 1'b1;
       12'h018: match[RECORD_NUMBER] = 1'b1;
+      12'h01C: match[TRIG_EN] = 1'b1;
       12'h020: match[MASK_ADDR] = 1'b1;
       12'h024: match[MASK_WDATA_LO] = 1'b1;
       12'h028: match[MASK_WDATA_HI] = 1'b1;
@@ -335,6 +338,7 @@ module mte_regs
       run <= 1'b0;
       channel_enable <= 16'hFFFF;
       timebase <= FASTEST_STEP;
+      trig_enable <= 16'hFFFF;
       mask_address <= '0;
       mask_wdata_low <= '0;
       mask_wdata_high <= '0;
@@ -349,6 +353,9 @@ module mte_regs
       if (selected[TIMEBASE]) begin
         timebase <= access_wdata[15:0];
       end
+      if (selected[TRIG_EN]) begin
+        trig_enable <= access_wdata[15:0];
+      end
       if (selected[MASK_ADDR]) begin
         mask_address <= access_wdata[9:0];
       end
@@ -491,6 +498,7 @@ module mte_regs
     read_value |= {32{selected[TIMEBASE]}} & {16'd0, timebase};
     read_value |= {32{selected[STATUS]}} & status_value;
     read_value |= {32{selected[RECORD_NUMBER]}} & record_number;
+    read_value |= {32{selected[TRIG_EN]}} & {16'd0, trig_enable};
     read_value |= {32{selected[MASK_ADDR]}} & {22'd0, mask_address};
     read_value |= {32{selected[MASK_WDATA_LO]}} & mask_wdata_low;
     read_value |= {32{selected[MASK_WDATA_HI]}} & mask_wdata_high;
diff --git a/rtl/mte_top.sv b/rtl/mte_top.sv
index 33b877f..60ba946 100644
--- a/rtl/mte_top.sv
+++ b/rtl/mte_top.sv
@@ -60,6 +60,7 @@ module mte_top
   logic run_set;
   logic [15:0] channel_enable;
   logic [15:0] timebase;
+  logic [15:0] trig_enable;
   logic record_active;
   logic record_busy;
   logic [31:0] record_number;
@@ -177,6 +178,7 @@ module mte_top
     .run_set           (run_set),
     .channel_enable    (channel_enable),
     .timebase          (timebase),
+    .trig_enable       (trig_enable),
     .record_active     (record_active),
     .record_busy       (record_busy),
     .record_number     (record_number),
@@ -427,12 +429,13 @@ module mte_top
 
   // Fail flags to the trigger
   mte_trigger u_trigger (
-    .clk       (clk),
-    .rst       (rst),
-    .part_flags(part_fail_flags),
-    .flags     (stage9_flags),
-    .any_fail  (stage9_any_fail),
-    .trig_fail (trig_fail)
+    .clk        (clk),
+    .rst        (rst),
+    .part_flags (part_fail_flags),
+    .trig_enable(trig_enable),
+    .flags      (stage9_flags),
+    .any_fail   (stage9_any_fail),
+    .trig_fail  (trig_fail)
   );
 
   // Event log
diff --git a/rtl/mte_trigger.sv b/rtl/mte_trigger.sv
index 6c977a9..b4af40b 100644
--- a/rtl/mte_trigger.sv
+++ b/rtl/mte_trigger.sv
@@ -6,19 +6,21 @@ module mte_trigger
   input  logic        clk,
   input  logic        rst,
   input  logic [15:0] part_flags,
+  input  logic [15:0] trig_enable,
   output logic [15:0] flags,
   output logic [3:0]  any_fail,
   output logic [15:0] trig_fail
 );
 
   // Stage 9 in the spine band, stage 10 at the north pins
+  // TRIG_EN masks only the trigger port, so the flags that the log and counts see stay whole.
   always_ff @(posedge clk) begin
     if (rst) begin
       flags <= '0;
       trig_fail <= '0;
     end else begin
       flags <= part_flags;
-      trig_fail <= flags;
+      trig_fail <= flags & trig_enable;
     end
   end
 
