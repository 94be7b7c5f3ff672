--- a/rtl/mte_regs.sv
+++ b/rtl/mte_regs.sv
@@ -22,6 +22,7 @@
   output logic             run_set,
   output logic [15:0]      channel_enable,
   output logic [15:0]      timebase,
+  output logic [15:0]      trig_enable,
 
   // Framer status
   input  logic             record_active,
@@ -77,7 +78,8 @@
   localparam int LOG_INDEX = 15;
   localparam int LOG_DATA_LO = 16;
   localparam int LOG_DATA_HI = 17;
-  localparam int REGISTERS = 18;
+  localparam int TRIG_EN = 18;
+  localparam int REGISTERS = 19;
 
   localparam logic [REGISTERS-1:0] READ_ONLY =
     (REGISTERS'(1) << ID) | (REGISTERS'(1) << STATUS) | (REGISTERS'(1) << RECORD_NUMBER) |
@@ -89,7 +91,7 @@
     (REGISTERS'(1) << CHAN_EN) | (REGISTERS'(1) << TIMEBASE) | (REGISTERS'(1) << COMMAND) |
     (REGISTERS'(1) << MASK_CMD);
 
-  localparam logic [31:0] ID_VALUE = {24'h4D5445, 4'd1, 4'(COLUMNS_PER_CYCLE)};
+  localparam logic [31:0] ID_VALUE = {24'h4D5445, 4'd2, 4'(COLUMNS_PER_CYCLE)};
   localparam logic [15:0] FASTEST_STEP = 16'(COLUMNS_PER_CYCLE * (1 << STEP_FRAC));
   localparam logic [15:0] LARGEST_SLOW_STEP = 16'((COLUMNS_PER_CYCLE - 1) * (1 << STEP_FRAC));
 
@@ -212,6 +214,7 @@
       12'h010: match[STATUS] = 1'b1;
       12'h014: match[COMMAND] = 1'b1;
       12'h018: match[RECORD_NUMBER] = 1'b1;
+      12'h01C: match[TRIG_EN] = 1'b1;
       12'h020: match[MASK_ADDR] = 1'b1;
       12'h024: match[MASK_WDATA_LO] = 1'b1;
       12'h028: match[MASK_WDATA_HI] = 1'b1;
@@ -335,6 +338,7 @@
       run <= 1'b0;
       channel_enable <= 16'hFFFF;
       timebase <= FASTEST_STEP;
+      trig_enable <= 16'hFFFF;
       mask_address <= '0;
       mask_wdata_low <= '0;
       mask_wdata_high <= '0;
@@ -349,6 +353,9 @@
       if (selected[TIMEBASE]) begin
         timebase <= access_wdata[15:0];
       end
+      if (selected[TRIG_EN]) begin
+        trig_enable <= access_wdata[15:0];
+      end
       if (selected[MASK_ADDR]) begin
         mask_address <= access_wdata[9:0];
       end
@@ -491,6 +498,7 @@
     read_value |= {32{selected[TIMEBASE]}} & {16'd0, timebase};
     read_value |= {32{selected[STATUS]}} & status_value;
     read_value |= {32{selected[RECORD_NUMBER]}} & record_number;
+    read_value |= {32{selected[TRIG_EN]}} & {16'd0, trig_enable};
     read_value |= {32{selected[MASK_ADDR]}} & {22'd0, mask_address};
     read_value |= {32{selected[MASK_WDATA_LO]}} & mask_wdata_low;
     read_value |= {32{selected[MASK_WDATA_HI]}} & mask_wdata_high;
--- a/rtl/mte_top.sv
+++ b/rtl/mte_top.sv
@@ -60,6 +60,7 @@
   logic run_set;
   logic [15:0] channel_enable;
   logic [15:0] timebase;
+  logic [15:0] trig_enable;
   logic record_active;
   logic record_busy;
   logic [31:0] record_number;
@@ -177,6 +178,7 @@
     .run_set           (run_set),
     .channel_enable    (channel_enable),
     .timebase          (timebase),
+    .trig_enable       (trig_enable),
     .record_active     (record_active),
     .record_busy       (record_busy),
     .record_number     (record_number),
@@ -427,12 +429,13 @@
 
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
--- a/rtl/mte_trigger.sv
+++ b/rtl/mte_trigger.sv
@@ -6,19 +6,21 @@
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
 
--- a/tb/mte_model.sv
+++ b/tb/mte_model.sv
@@ -11,6 +11,7 @@
   localparam longint RECORD_SPAN = 1024 * 8192;
   localparam int COUNT_MAX = 65535;
   localparam longint LOST_MAX = 64'hffff_ffff;
+  localparam int FLAG_LATENCY = 10;
 
   // Commits kept for a reset that may have cut them off
   typedef struct {
@@ -28,6 +29,13 @@
     int        step;
     bit [15:0] chan_en;
 
+    // Trigger enables: a write masks trig_fail from trig_en_edge on and the old value before,
+    // and with trig_en_either set, either value may show at the edge before trig_en_edge
+    bit [15:0] trig_en;
+    bit [15:0] trig_en_before;
+    longint    trig_en_edge;
+    bit        trig_en_either;
+
     // Mask fields per column and channel
     bit [3:0] mask [COLUMNS][CHANNELS];
     bit       mask_known [COLUMNS][PARTITIONS];
@@ -106,6 +114,10 @@
       run = 0;
       step = columns_per_cycle * 8192;
       chan_en = 16'hffff;
+      trig_en = 16'hffff;
+      trig_en_before = 16'hffff;
+      trig_en_edge = 0;
+      trig_en_either = 0;
       records = 0;
     endfunction
 
@@ -124,6 +136,60 @@
       records = 0;
     endfunction
 
+    // Trigger enable write whose setup phase was sampled after clk edge setup_edge
+    // The acknowledge rises at the fifth clk edge after that pclk edge, or the sixth when the
+    // request changes close to a clk edge, and trig_fail takes the value one edge later.
+    function void write_trig_en(bit [15:0] value, longint setup_edge, bit close);
+      trig_en_before = trig_en;
+      trig_en = value;
+      trig_en_edge = setup_edge + (close ? 7 : 6);
+      trig_en_either = close;
+    endfunction
+
+    function bit trig_en_uncertain(longint drive_edge);
+      return trig_en_either && drive_edge == trig_en_edge - 1;
+    endfunction
+
+    function void refuse_trig_en();
+      trig_en = trig_en_before;
+    endfunction
+
+    // Enables set for certain, and possibly, in the trig_fail value driven at a clk edge
+    function bit [15:0] trig_en_surely(longint drive_edge);
+      if (drive_edge >= trig_en_edge) begin
+        return trig_en;
+      end
+      if (trig_en_uncertain(drive_edge)) begin
+        return trig_en & trig_en_before;
+      end
+      return trig_en_before;
+    endfunction
+
+    function bit [15:0] trig_en_possibly(longint drive_edge);
+      if (drive_edge >= trig_en_edge) begin
+        return trig_en;
+      end
+      if (trig_en_uncertain(drive_edge)) begin
+        return trig_en | trig_en_before;
+      end
+      return trig_en_before;
+    endfunction
+
+    // Trigger port for the last cycle, driven at drive_edge
+    function bit trigger_matches(bit [15:0] observed, longint drive_edge);
+      if (trig_en_uncertain(drive_edge)) begin
+        return observed == (flags & trig_en) || observed == (flags & trig_en_before);
+      end
+      return observed == (flags & trig_en_surely(drive_edge));
+    endfunction
+
+    function string trigger_expected(longint drive_edge);
+      if (trig_en_uncertain(drive_edge) && trig_en != trig_en_before) begin
+        return $sformatf("%04h or %04h", flags & trig_en_before, flags & trig_en);
+      end
+      return $sformatf("%04h", flags & trig_en_surely(drive_edge));
+    endfunction
+
     function void request_stop(longint window_start);
       stop_pending = 1;
       stop_cut = 0;
@@ -440,6 +506,7 @@
       longint    finish;
       bit [15:0] column_fail [4];
       bit        touched [4];
+      bit [15:0] enables;
 
       flags = '0;
       record_cycle = 0;
@@ -471,7 +538,8 @@
         end
 
         // Sentinel quiet inside the stop window: the stop took effect here
-        if (stop_pending && pin >= stop_window_start && flags[sentinel] && !observed[sentinel]) begin
+        enables = trig_en_surely(pin + FLAG_LATENCY);
+        if (stop_pending && pin >= stop_window_start && flags[sentinel] && enables[sentinel] && !observed[sentinel]) begin
           stop_cut = 1;
           apply_stop();
             in_record = 0;
--- a/tb/mte_tb.sv
+++ b/tb/mte_tb.sv
@@ -12,6 +12,7 @@
   localparam bit [11:0] REG_STATUS        = 12'h010;
   localparam bit [11:0] REG_COMMAND       = 12'h014;
   localparam bit [11:0] REG_RECORD_NUMBER = 12'h018;
+  localparam bit [11:0] REG_TRIG_EN       = 12'h01c;
   localparam bit [11:0] REG_MASK_ADDR     = 12'h020;
   localparam bit [11:0] REG_MASK_WDATA_LO = 12'h024;
   localparam bit [11:0] REG_MASK_WDATA_HI = 12'h028;
@@ -36,6 +37,9 @@
   localparam int LATENCY = 10;
   localparam int RASTER_WORDS = 4096;
   localparam int PCLK_PS = 10000;
+
+  // A request that changes this close to a clk edge may be seen an edge later
+  localparam int CLOSE_PS = 50;
   localparam int HISTORY = 16384;
 
   // Count clear cut: clk edges from the command's first access-phase edge to the rst_n fall
@@ -212,8 +216,11 @@
   endfunction
 
   // Clocks and reset bookkeeping
+  realtime last_clk_rise = 0;
+
   always @(posedge clk) begin
     posedges = posedges + 1;
+    last_clk_rise = $realtime;
   end
 
   always @(posedge pclk) begin
@@ -332,6 +339,11 @@
   longint first_flag_cycle = -1;
   longint first_predicted_pin = -1;
   longint observed_flags [16];
+  longint masked_flags [16];
+  longint unmasked_flags [16];
+  int     switch_cycles = 0;
+  bit     switch_early = 0;
+  bit     switch_close = 0;
   longint records_finished = 0;
   longint record_cycles_seen = 0;
   bit     count_sentinel = 0;
@@ -381,13 +393,15 @@
           model.end_uncertain();
         end
         model.cycle(pin_edges[slot], pin_start[slot], pin, observed);
-        if (observed !== model.flags) begin
-          fail($sformatf("trig_fail for the cycle presented at edge %0d (record %0d, cycle %0d, column %0d): seen %04h, expected %04h",
-                         pin + 1, model.records, model.record_index, model.first_column, observed, model.flags));
+        if ($isunknown(observed) || !model.trigger_matches(observed, pin + LATENCY)) begin
+          fail($sformatf("trig_fail for the cycle presented at edge %0d (record %0d, cycle %0d, column %0d): seen %04h, expected %s",
+                         pin + 1, model.records, model.record_index, model.first_column, observed,
+                         model.trigger_expected(pin + LATENCY)));
         end
-        if (model.flags != 16'h0 && first_predicted_pin < 0) begin
+        if ((model.flags & model.trig_en_surely(pin + LATENCY)) != 16'h0 && first_predicted_pin < 0) begin
           first_predicted_pin = pin;
         end
+        count_trigger_enables(pin + LATENCY, observed);
       end
       PIN_CUT: begin
         if (model_mode == PIN_NORMAL) begin
@@ -443,6 +457,28 @@
     end
   endfunction
 
+  // Failures kept from and passed to the trigger port, and the edges around the last enable write
+  function automatic void count_trigger_enables(longint drive_edge, logic [15:0] observed);
+    bit [15:0] surely;
+    bit [15:0] possibly;
+    surely = model.trig_en_surely(drive_edge);
+    possibly = model.trig_en_possibly(drive_edge);
+    for (int ch = 0; ch < 16; ch++) begin
+      if (model.flags[ch] && !possibly[ch]) begin
+        masked_flags[ch]++;
+      end
+      if (model.flags[ch] && surely[ch]) begin
+        unmasked_flags[ch]++;
+      end
+    end
+    if (drive_edge >= model.trig_en_edge - 2 && drive_edge <= model.trig_en_edge && model.record_cycle && model.flags == 16'hffff) begin
+      switch_cycles++;
+    end
+    if (drive_edge == model.trig_en_edge - 1 && model.trig_en_either) begin
+      switch_early = observed === (model.flags & model.trig_en);
+    end
+  endfunction
+
   // Accumulator words that meet their own update in flight
   // A column can be committed in two consecutive cycles only across a restart after cycle 0,
   // which commits nothing beyond column CPC-1. Only accumulator banks 0 to 3 therefore forward
@@ -753,6 +789,15 @@
       model.request_stop(apb_setup_clk);
     end
 
+    // The model takes a trigger enable write from the edge that samples its setup phase
+    if (write && addr[11:2] == REG_TRIG_EN[11:2]) begin
+      int phase_ps;
+      phase_ps = int'(($realtime - last_clk_rise) * 1000.0 + 0.5) % clk_period_ps;
+      switch_close = phase_ps < CLOSE_PS || clk_period_ps - phase_ps < CLOSE_PS;
+      model.write_trig_en(wdata[15:0], apb_setup_clk, switch_close);
+      switch_cycles = 0;
+    end
+
     // Access phase until ready
     @(negedge pclk);
     waits = 0;
@@ -786,6 +831,9 @@
     if ($isunknown(apb_slverr)) begin
       fail("apb_slverr unknown with apb_ready");
     end
+    if (result == APB_ERROR && write && addr[11:2] == REG_TRIG_EN[11:2]) begin
+      model.refuse_trig_en();
+    end
     apb_done_edge = apb_setup_edge + 1 + waits;
     @(posedge pclk);
     apb_done_clk = posedges;
@@ -915,7 +963,7 @@
     repeat (8) @(negedge pclk);
     startup_done = 1;
     read_value(REG_ID, id, "identity");
-    if (id[31:4] !== 28'h4d54451) begin
+    if (id[31:4] !== 28'h4d54452) begin
       fail($sformatf("ID reads %08h", id));
     end
     if (id[3:0] < 2 || id[3:0] > 4) begin
@@ -1183,6 +1231,7 @@
     read_expect(REG_CHAN_EN, 32'hffff, what);
     read_expect(REG_TIMEBASE, columns_per_cycle * 8192, what);
     read_expect(REG_RECORD_NUMBER, 0, what);
+    read_expect(REG_TRIG_EN, 32'hffff, what);
     read_expect(REG_MASK_ADDR, 0, what);
     read_expect(REG_MASK_WDATA_HI, 0, what);
     read_expect(REG_LOG_COUNT, 0, what);
@@ -1688,15 +1737,16 @@
     bring_up(0);
 
     // Reset values
-    read_expect(REG_ID, 32'h4d544510 | columns_per_cycle, "ID");
-    read_expect(REG_ID | 12'h1, 32'h4d544510 | columns_per_cycle, "ID, byte 1");
-    read_expect(REG_ID | 12'h3, 32'h4d544510 | columns_per_cycle, "ID, byte 3");
+    read_expect(REG_ID, 32'h4d544520 | columns_per_cycle, "ID");
+    read_expect(REG_ID | 12'h1, 32'h4d544520 | columns_per_cycle, "ID, byte 1");
+    read_expect(REG_ID | 12'h3, 32'h4d544520 | columns_per_cycle, "ID, byte 3");
     read_expect(REG_CTRL, 0, "reset value");
     read_expect(REG_CHAN_EN, 32'hffff, "reset value");
     read_expect(REG_TIMEBASE, columns_per_cycle * 8192, "reset value");
     read_expect(REG_STATUS, 0, "reset value");
     read_expect(REG_COMMAND, 0, "write-only read");
     read_expect(REG_RECORD_NUMBER, 0, "reset value");
+    read_expect(REG_TRIG_EN, 32'hffff, "reset value");
     read_expect(REG_MASK_ADDR, 0, "reset value");
     read_expect(REG_MASK_WDATA_LO, 0, "reset value");
     read_expect(REG_MASK_WDATA_HI, 0, "reset value");
@@ -1711,7 +1761,7 @@
     note("reset values read");
 
     // Unmapped offsets
-    unmapped = '{12'h01c, 12'h038, 12'h03c, 12'h054, 12'h058, 12'h100, 12'h800, 12'hffc};
+    unmapped = '{12'h05c, 12'h038, 12'h03c, 12'h054, 12'h058, 12'h100, 12'h800, 12'hffc};
     foreach (unmapped[i]) begin
       bit [11:0] offset;
       offset = unmapped[i] | 12'(test_random.below(4));
@@ -1725,7 +1775,7 @@
     foreach (read_only[i]) begin
       write_expect(read_only[i], test_random.word() | 32'h1, APB_ERROR, "read-only register");
     end
-    read_expect(REG_ID, 32'h4d544510 | columns_per_cycle, "ID after refused writes");
+    read_expect(REG_ID, 32'h4d544520 | columns_per_cycle, "ID after refused writes");
     read_expect(REG_STATUS, 0, "STATUS after refused writes");
     read_expect(REG_RECORD_NUMBER, 0, "RECORD_NUMBER after refused writes");
     read_expect(REG_LOG_COUNT, 0, "LOG_COUNT after refused writes");
@@ -2616,6 +2666,356 @@
     readout(0, READY_ALWAYS);
   endtask
 
+  // Trigger enable write, with random bits above the field and in the byte address
+  task automatic set_trig_en(bit [15:0] value);
+    write_expect(REG_TRIG_EN | 12'(test_random.below(4)), {16'(test_random.word()), value}, APB_OKAY, "trigger enables");
+  endtask
+
+  // Log and STATUS against the model, which never masks them
+  task automatic check_log_unmasked(bit [15:0] enables, string what);
+    int picks [$];
+    int masked [$];
+    read_expect(REG_LOG_COUNT, model.log_count, what);
+    read_expect(REG_LOG_LOST, 32'(model.log_lost), what);
+    read_expect(REG_STATUS, 32'({model.log_lost != 0, model.log_count == LOG_DEPTH}) << ST_FULL, what);
+    if (model.log_count == 0) begin
+      return;
+    end
+
+    // First and last entries, and three that hold a masked channel
+    for (int i = 0; i < model.log_count; i++) begin
+      if ((model.log_entry[i][15:0] & ~enables) != 16'h0) begin
+        masked.push_back(i);
+      end
+    end
+    picks = '{0, model.log_count - 1};
+    for (int i = 0; i < 3 && masked.size() > 0; i++) begin
+      picks.push_back(masked[test_random.below(masked.size())]);
+    end
+    foreach (picks[i]) begin
+      write_expect(REG_LOG_INDEX, picks[i], APB_OKAY, "log index");
+      read_expect(REG_LOG_DATA_LO, model.log_entry[picks[i]][31:0], what);
+      read_expect(REG_LOG_DATA_HI, model.log_entry[picks[i]][63:32], what);
+    end
+  endtask
+
+  // Register, masking of each channel, writes inside records and across both resets
+  task automatic test_trig_en();
+    bit [15:0]   value;
+    bit [15:0]   stages [$];
+    int          order [16];
+    logic [31:0] status;
+    int          away;
+    int          sixth;
+    int          seventh;
+
+    // Reset value, then every bit read back high and low
+    read_expect(REG_TRIG_EN, 32'hffff, "TRIG_EN after power-up");
+    for (int b = 0; b < 16; b++) begin
+      set_trig_en(16'(1 << b));
+      read_expect(REG_TRIG_EN | 12'(test_random.below(4)), 32'(1 << b), "walking one");
+      value = ~16'(1 << b);
+      set_trig_en(value);
+      read_expect(REG_TRIG_EN, value, "walking zero");
+    end
+    for (int i = 0; i < 16; i++) begin
+      value = 16'(test_random.word());
+      set_trig_en(value);
+      read_expect(REG_TRIG_EN, value, "random enables");
+    end
+
+    // Neighbouring registers keep their own values
+    write_expect(REG_RECORD_NUMBER, 32'hffffffff, APB_ERROR, "RECORD_NUMBER beside TRIG_EN");
+    write_expect(REG_MASK_ADDR, 32'h3ff, APB_OKAY, "mask address beside TRIG_EN");
+    read_expect(REG_TRIG_EN, value, "TRIG_EN after writes beside it");
+    set_trig_en(16'h0);
+    read_expect(REG_MASK_ADDR, 32'h3ff, "mask address after a TRIG_EN write");
+    read_expect(REG_CHAN_EN, 32'hffff, "enables after a TRIG_EN write");
+    read_expect(REG_TIMEBASE, columns_per_cycle * 8192, "timebase after a TRIG_EN write");
+    read_expect(REG_CTRL, 0, "CTRL after a TRIG_EN write");
+    read_expect(REG_RECORD_NUMBER, 0, "RECORD_NUMBER after a TRIG_EN write");
+    note("TRIG_EN reset value and read-back checked");
+
+    // Random masks at one column per cycle, so every record fills the log
+    model.sentinel = test_random.below(16);
+    traffic = TRAFFIC_FULL;
+    load_masks(4'hf, 256, 50);
+    set_timebase(32'h2000);
+
+    // Write while a count clear keeps the block busy
+    begin
+      longint issued;
+      count_clear_running = 1;
+      write_expect(REG_COMMAND, 1, APB_OKAY, "count clear");
+      model.clear_counts();
+      issued = apb_done_clk;
+      value = 16'(test_random.word());
+      set_trig_en(value);
+      if (apb_setup_clk - issued >= 100) begin
+        fail($sformatf("testbench: enable write %0d cycles after the count clear command", apb_setup_clk - issued));
+      end
+      read_expect(REG_TRIG_EN, value, "enables written during a count clear");
+      wait_idle("count clear");
+      count_clear_running = 0;
+    end
+    clear_log();
+
+    // Each channel masked alone in random order, then none, random sets and all
+    for (int ch = 0; ch < 16; ch++) begin
+      order[ch] = ch;
+    end
+    for (int i = 15; i > 0; i--) begin
+      int j;
+      int swap;
+      j = test_random.below(i + 1);
+      swap = order[i];
+      order[i] = order[j];
+      order[j] = swap;
+    end
+    foreach (order[i]) begin
+      stages.push_back(~16'(1 << order[i]));
+    end
+    stages.push_back(16'h0000);
+    for (int i = 0; i < 4; i++) begin
+      stages.push_back(16'(test_random.word()));
+    end
+    stages.push_back(16'hffff);
+
+    foreach (stages[i]) begin
+      longint masked_before [16];
+      longint unmasked_before [16];
+      longint observed_before [16];
+      bit     during_record;
+
+      // Random sets are written inside the record, the rest before it
+      during_record = i > 16 && i % 2 == 1;
+      if (!during_record) begin
+        set_trig_en(stages[i]);
+      end
+      for (int ch = 0; ch < 16; ch++) begin
+        masked_before[ch] = masked_flags[ch];
+        unmasked_before[ch] = unmasked_flags[ch];
+        observed_before[ch] = observed_flags[ch];
+      end
+      arm();
+      fork
+        run_records(1);
+        begin
+          wait_cycles(20 + test_random.below(200));
+          read_value(REG_STATUS, status, "STATUS during a masked record");
+          if (status[ST_BUSY:ST_RUN] !== 3'b111 || status[ST_CLEAR:ST_READOUT] !== 2'b00) begin
+            fail($sformatf("STATUS %08h during a record with TRIG_EN %04h", status, stages[i]));
+          end
+          // Leave the slave idle before a write timed against the record, because one set up
+          // right after the previous access starts its crossing a pclk cycle late
+          if (during_record) begin
+            wait_cycles(40);
+            set_trig_en(stages[i]);
+          end
+        end
+      join
+      disarm();
+      wait_idle("masked record");
+
+      // Failures on masked and enabled channels, none flagged while masked throughout
+      for (int ch = 0; ch < 16; ch++) begin
+        if (!stages[i][ch] && masked_flags[ch] == masked_before[ch]) begin
+          fail($sformatf("testbench: channel %0d never failed while TRIG_EN %04h masked it", ch, stages[i]));
+        end
+        if (stages[i][ch] && unmasked_flags[ch] == unmasked_before[ch]) begin
+          fail($sformatf("testbench: channel %0d never failed while TRIG_EN %04h enabled it", ch, stages[i]));
+        end
+        if (!during_record && !stages[i][ch] && observed_flags[ch] != observed_before[ch]) begin
+          fail($sformatf("channel %0d flagged %0d times with TRIG_EN %04h", ch, observed_flags[ch] - observed_before[ch], stages[i]));
+        end
+      end
+      check_log_unmasked(stages[i], $sformatf("log under TRIG_EN %04h", stages[i]));
+      note($sformatf("record with TRIG_EN %04h%s, %0d log entries, %0d lost", stages[i], choose(during_record, " written inside it", ""),
+                     model.log_count, model.log_lost));
+      clear_log();
+    end
+
+    // Counts of every stage, with a write while the raster streams
+    fork
+      readout(0, READY_RANDOM);
+      begin
+        wait (rdo_words >= 512);
+        value = 16'(test_random.word());
+        set_trig_en(value);
+        read_expect(REG_TRIG_EN, value, "enables written during a readout");
+        if (!rdo_expect) begin
+          fail("testbench: readout ended before the enable write");
+        end
+      end
+    join
+
+    // Writes inside records where every channel fails in every cycle, so that each bit of
+    // trig_fail shows the edge at which the new value takes over
+    fill_mask_words(0, 15, '1);
+    set_timebase(32'h0800);
+    set_trig_en(16'hffff);
+    arm();
+    away = 0;
+    sixth = 0;
+    seventh = 0;
+    for (int trial = 0; trial < 40; trial++) begin
+      bit [15:0] previous;
+      start_now = 1;
+      wait_cycles(14 + test_random.below(40));
+      previous = model.trig_en;
+      value = trial % 5 == 4 ? 16'(test_random.word()) : ~previous;
+      set_trig_en(value);
+      if (switch_cycles != 3) begin
+        fail($sformatf("testbench: enable write %0d met %0d of 3 record cycles failing on every channel", trial, switch_cycles));
+      end else if (!switch_close) begin
+        away++;
+      end else if (switch_early) begin
+        sixth++;
+      end else begin
+        seventh++;
+      end
+    end
+    note($sformatf("new enables from the sixth clk edge after %0d setup phases away from a clk edge; %0d close to one, at the sixth %0d times",
+                   away, sixth + seventh, sixth));
+    wait_cycles(40);
+    set_trig_en(16'hffff);
+    wait_cycles(20);
+    disarm();
+    wait_idle("records with enable writes");
+    readout(1, READY_ALWAYS);
+
+    // presetn alone while records run under a mask, first read set up inside the pclk reset or
+    // on the first edge after it
+    set_timebase(columns_per_cycle * 8192);
+    value = 16'(test_random.word()) | 16'(1 << model.sentinel);
+    set_trig_en(value);
+    arm();
+    starts_left = 1000000;
+    starts_kind = STARTS_BACK_TO_BACK;
+    for (int trial = 0; trial < 8; trial++) begin
+      bit first_write;
+      first_write = trial >= 4;
+      if (trial == 4) begin
+        starts_left = 0;
+        while (drv_active) begin
+          @(negedge clk);
+        end
+      end
+      wait_cycles(50 + test_random.below(200));
+      apb_reset_after(test_random.below(PCLK_PS), 4 + test_random.below(3));
+      @(negedge pclk);
+      if (trial % 2 == 1) begin
+        while (pclk_edges < preset_rise_pclk + 4) begin
+          @(negedge pclk);
+        end
+      end
+      apb_start_now = 1;
+
+      // Writes only once records have stopped, because the slave may start the crossing of
+      // a write set up this close to presetn later than the edge that samples its setup phase
+      if (first_write) begin
+        value = 16'(test_random.word()) | 16'(1 << model.sentinel);
+        set_trig_en(value);
+      end else begin
+        read_expect(REG_TRIG_EN, value, "first read after presetn");
+      end
+      if (trial % 2 == 1 && apb_setup_edge - preset_rise_pclk != 5) begin
+        fail($sformatf("testbench: first access after presetn set up on pclk edge %0d after the release", apb_setup_edge - preset_rise_pclk));
+      end
+      if (first_write) begin
+        read_expect(REG_TRIG_EN, value, "first write after presetn");
+      end
+    end
+    starts_kind = STARTS_OFF;
+    disarm();
+    wait_idle("presetn trials");
+    note("TRIG_EN kept through presetn, first accesses after it served");
+
+    // rst_n alone returns TRIG_EN to 0xFFFF, first access on the fourth pclk edge after the release
+    for (int trial = 0; trial < 7; trial++) begin
+      longint      setup_after;
+      logic [31:0] rdata;
+      apb_result_t result;
+      bit [15:0]   previous;
+      bit          first_write;
+      previous = trial % 3 == 0 ? 16'h0 : 16'(test_random.word()) | 16'(1 << model.sentinel);
+      set_trig_en(previous);
+      if (trial % 3 == 2) begin
+        arm();
+        starts_left = 1000000;
+        starts_kind = STARTS_BACK_TO_BACK;
+        wait_cycles(100 + test_random.below(300));
+      end
+      clk_reset(64 + test_random.below(8));
+      starts_kind = STARTS_OFF;
+      starts_left = 0;
+
+      // The last trial sets up on the third edge, which may be refused
+      while (pclk_edges < reset_rise_pclk + (trial == 6 ? 2 : 3)) begin
+        @(negedge pclk);
+      end
+      apb_start_now = 1;
+      value = 16'(test_random.word());
+      first_write = trial % 2 == 1 || trial == 6;
+      if (!first_write) begin
+        apb_access(0, REG_TRIG_EN, 0, rdata, result);
+      end else begin
+        apb_access(1, REG_TRIG_EN, {16'(test_random.word()), value}, rdata, result);
+      end
+      setup_after = apb_setup_edge - reset_rise_pclk;
+      if (setup_after != (trial == 6 ? 3 : 4)) begin
+        fail($sformatf("testbench: first access after the clk reset set up on pclk edge %0d", setup_after));
+      end
+      if (result != APB_OKAY && setup_after >= 4) begin
+        fail($sformatf("TRIG_EN access set up on pclk edge %0d after a clk reset ended %s", setup_after, result_name(result)));
+      end
+      if (!first_write) begin
+        if (result == APB_OKAY && rdata !== 32'hffff) begin
+          fail($sformatf("TRIG_EN reads %08h in the first access after a clk reset", rdata));
+        end
+      end else begin
+        read_expect(REG_TRIG_EN, result == APB_OKAY ? value : 16'hffff, $sformatf("TRIG_EN after a first write that ended %s",
+                    result_name(result)));
+      end
+      read_expect(REG_TRIG_EN, model.trig_en, "TRIG_EN after a clk reset");
+      note($sformatf("clk reset %0d with TRIG_EN %04h%s, first %s on pclk edge %0d after the release ended %s", trial, previous,
+                     choose(trial % 3 == 2, " during records", ""), choose(first_write, "write", "read"), setup_after,
+                     result_name(result)));
+    end
+
+    // One record under the enables left by the last write
+    arm();
+    run_records(1);
+    disarm();
+    wait_idle("record after clk resets");
+
+    // Both resets together
+    set_trig_en(16'h0);
+    fork
+      clk_reset_after(test_random.below(20000), 64);
+      apb_reset_after(test_random.below(20000), 4);
+    join
+    while (pclk_edges < reset_rise_pclk + 4 || pclk_edges < preset_rise_pclk + 5) begin
+      @(negedge pclk);
+    end
+    read_expect(REG_TRIG_EN, 32'hffff, "TRIG_EN after both resets");
+    check_reset_values("both resets");
+    arm();
+    run_records(1);
+    disarm();
+    wait_idle("record after both resets");
+    readout(1, READY_RANDOM);
+  endtask
+
+  // Assert both resets again, so that a further test starts from reset values
+  task automatic reset_again();
+    avoid_edges();
+    quiet_force = 1;
+    rst_n = 0;
+    presetn = 0;
+    bring_up(0);
+  endtask
+
   // Main
   bit run_started = 0;
   bit run_finished = 0;
@@ -2692,6 +3092,8 @@
     pclk_phase_ps = 1 + test_random.below(PCLK_PS - 2);
     for (int ch = 0; ch < 16; ch++) begin
       observed_flags[ch] = 0;
+      masked_flags[ch] = 0;
+      unmasked_flags[ch] = 0;
       drv_level[ch] = 0;
     end
     model = new(4);
@@ -2767,6 +3169,9 @@
     wait (run_started);
     if (test_name == "apb") begin
       test_apb();
+      note("both resets, then the TRIG_EN checks");
+      reset_again();
+      test_trig_en();
       run_finished = 1;
     end
   end
@@ -2829,8 +3234,17 @@
 
   initial begin
     wait (run_started);
+    if (test_name == "trig_en") begin
+      bring_up(0);
+      test_trig_en();
+      run_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (run_started);
     if (!(test_name inside {"workload", "idle", "partial", "timebase", "restart", "apb", "readout", "log", "levels", "reset_clk",
-                            "reset_apb", "reset_both", "clear_cut"})) begin
+                            "reset_apb", "reset_both", "clear_cut", "trig_en"})) begin
       fail({"no test named ", test_name});
       run_finished = 1;
     end
