// Retiming cases testbench

module mte_timing_tb;

  import mte_model_pkg::*;

  // Register offsets
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CTRL          = 12'h004;
  localparam bit [11:0] REG_CHAN_EN       = 12'h008;
  localparam bit [11:0] REG_TIMEBASE      = 12'h00c;
  localparam bit [11:0] REG_STATUS        = 12'h010;
  localparam bit [11:0] REG_COMMAND       = 12'h014;
  localparam bit [11:0] REG_RECORD_NUMBER = 12'h018;
  localparam bit [11:0] REG_TRIG_EN       = 12'h01c;
  localparam bit [11:0] REG_MASK_ADDR     = 12'h020;
  localparam bit [11:0] REG_MASK_WDATA_LO = 12'h024;
  localparam bit [11:0] REG_MASK_WDATA_HI = 12'h028;
  localparam bit [11:0] REG_MASK_CMD      = 12'h02c;
  localparam bit [11:0] REG_LOG_COUNT     = 12'h040;
  localparam bit [11:0] REG_LOG_LOST      = 12'h044;
  localparam bit [11:0] REG_LOG_INDEX     = 12'h048;
  localparam bit [11:0] REG_LOG_DATA_LO   = 12'h04c;
  localparam bit [11:0] REG_LOG_DATA_HI   = 12'h050;

  localparam int LATENCY = 10;
  localparam int PCLK_PS = 10000;
  localparam int RASTER_WORDS = 4096;
  localparam int FASTEST_STEP = 32'h8000;

  // A request edge this close to a clk edge may be seen one clk edge later
  localparam int CLOSE_PS = 50;

  // Mask words: every field fails a high level and allows both edges, or only even columns fail
  localparam bit [63:0] MASK_HIGH_FAILS = 64'hdddd_dddd_dddd_dddd;
  localparam bit [63:0] MASK_EVEN_COLUMNS = 64'hcccc_dddd_cccc_dddd;

  // Saturation run: records of one cycle, and the record from which each field fails
  localparam int SATURATE_RECORDS = 65544;

  typedef enum int {APB_OKAY, APB_ERROR, APB_ABORTED} apb_result_t;
  typedef enum int {DRIVE_IDLE, DRIVE_QUIET, DRIVE_PLAN, DRIVE_RECORDS} drive_t;
  typedef enum int {READY_ALWAYS, READY_TOGGLE} ready_t;

  typedef struct {
    bit         start;
    bit [511:0] edges;
  } cycle_t;

  // Ports
  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 1;
  logic         presetn = 1;
  logic [511:0] edge_data = '0;
  logic         edge_record_start = 0;
  logic [15:0]  trig_fail;
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 0;
  logic         apb_enable = 0;
  logic         apb_write = 0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [63:0]  rdo_data;
  logic         rdo_valid;
  logic         rdo_last;
  logic         rdo_ready = 1;
  logic         scan_en = 0;
  logic [41:0]  scan_in = '0;
  logic [41:0]  scan_out;

  mte_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .edge_data         (edge_data),
    .edge_record_start (edge_record_start),
    .trig_fail         (trig_fail),
    .apb_addr          (apb_addr),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .rdo_data          (rdo_data),
    .rdo_valid         (rdo_valid),
    .rdo_last          (rdo_last),
    .rdo_ready         (rdo_ready),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Run settings
  string test_name = "";
  int    seed = 1;
  int    clk_period_ps = 800;
  int    clk_low_ps = 400;
  int    pclk_phase_ps = 1;

  mte_model model;

  // Random numbers (xorshift)
  longint unsigned random_state = 64'h1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // Reporting
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $error("%s: %s", test_name, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // Clock edges, and the time of the last rising clk edge in ps
  longint posedges = 0;
  longint last_rise_ps = 0;
  longint pclk_edges = 0;

  // Take the time into a real first, because a cast of $realtime in one expression gives
  // whole nanoseconds under Verilator
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  always @(posedge clk) begin
    posedges++;
    last_rise_ps = now_ps();
  end

  always @(posedge pclk) begin
    pclk_edges++;
  end

  // Edge stream state, changed at falling clk edges
  drive_t     drive_mode = DRIVE_IDLE;
  drive_t     after_plan = DRIVE_IDLE;
  drive_t     after_records = DRIVE_IDLE;
  cycle_t     plan [$];
  bit         plan_hold = 0;
  bit         watch_start = 0;
  longint     start_pin = -1;
  bit         drive_level [16];
  bit         drive_known [16];
  bit [511:0] pin_edges [64];
  bit         pin_start [64];
  longint     judge_from = -1;

  // Pattern records: count (negative for no end), length range, idle cycles after each
  int     records_left = 0;
  int     length_min = 1;
  int     length_max = 1;
  int     gap_cycles = 0;
  int     record_index = -1;
  int     cycle_index = 0;
  int     cycle_left = 0;
  int     gap_left = 0;
  int     fail_percent = 50;
  longint witness_from = -1;
  longint witness_to = -1;

  // Trigger enables as the port applies them
  bit [15:0] trig_en_now = 16'hffff;
  bit [15:0] trig_en_next = 16'hffff;
  longint    trig_en_edge = NEVER;

  // Flag statistics
  longint pins_checked = 0;
  longint flag_cycles = 0;
  longint masked_bits = 0;
  longint passed_bits = 0;
  longint first_fail_pin = -1;
  longint first_flag_edge = -1;

  always @(negedge clk) begin
    mte_probe_pkg::next_edge = posedges + 1;
    check_flags();
    sink_step();
    drive_cycle();
  end

  // Flags driven from this edge, for the cycle presented LATENCY edges ago
  function automatic void check_flags();
    longint    pin;
    bit [15:0] expected;
    if (posedges < LATENCY || judge_from < 0 || posedges - LATENCY < judge_from) begin
      return;
    end
    if (posedges >= trig_en_edge) begin
      trig_en_now = trig_en_next;
      trig_en_edge = NEVER;
    end
    pin = posedges - LATENCY;
    model.cycle(pin_edges[pin % 64], pin_start[pin % 64], pin, trig_fail);
    expected = model.flags & trig_en_now;
    pins_checked++;
    if (model.flags != 0) begin
      flag_cycles++;
      masked_bits += $countones(model.flags & ~trig_en_now);
      passed_bits += $countones(expected);
    end
    if (first_fail_pin < 0 && expected != 0) begin
      first_fail_pin = pin;
    end
    if (first_flag_edge < 0 && trig_fail !== 16'h0) begin
      first_flag_edge = posedges;
    end
    if (trig_fail !== expected) begin
      fail($sformatf("trig_fail %04h driven from clk edge %0d for the cycle sampled at edge %0d, expected %04h (failures %04h, TRIG_EN %04h)",
                     trig_fail, posedges, pin + 1, expected, model.flags, trig_en_now));
    end
    if (model.mask_faults != 0) begin
      fail({"testbench: ", model.mask_fault_text});
      model.mask_faults = 0;
    end
  endfunction

  // Slots of one channel that hold the level given for each of the cycle's four columns
  // At the fastest timebase fine time 16j lies exactly on the start of column j, so the
  // level before such an edge is held to the end of the column before. An edge at fine
  // time 0 sets column 0's level at once.
  function automatic bit [31:0] column_levels(int channel, bit [3:0] high);
    bit [31:0] slots;
    int        count;
    bit        level;
    bit        known;
    slots = '0;
    count = 0;
    level = drive_level[channel];
    known = drive_known[channel];
    for (int j = 0; j < 4; j++) begin
      if (high[j] != level || (j == 0 && !known)) begin
        slots[8 * count +: 8] = {1'b1, high[j], 6'(16 * j)};
        count++;
        level = high[j];
        known = 1;
      end
    end
    return slots;
  endfunction

  // Falling edges at fine time 0 for every channel held high
  function automatic bit [511:0] levels_low();
    bit [511:0] edges;
    edges = '0;
    for (int ch = 0; ch < 16; ch++) begin
      if (drive_known[ch] && drive_level[ch]) begin
        edges[32 * ch +: 8] = 8'b1000_0000;
      end
    end
    return edges;
  endfunction

  // Field of one channel and column that fails in a pattern record
  function automatic bit pattern_high(int channel, int column);
    int partition;
    int local_channel;
    int digit;
    partition = channel / 4;
    local_channel = channel % 4;
    case (test_name)
      "saturate": begin
        return record_index >= saturate_from(channel, column);
      end
      "readout_toggle": begin
        // Channel k of partition p counts digit k of a base-8 number that names the word
        case (local_channel)
          0: digit = column % 8;
          1: digit = (column / 8) % 8;
          2: digit = (column / 64) % 8;
          default: digit = column / 512 + 2 * partition;
        endcase
        return record_index < digit;
      end
      default: begin
        return 0;
      end
    endcase
  endfunction

  function automatic int saturate_from(int channel, int column);
    return (5 * channel + 3 * column) % 12;
  endfunction

  // One cycle of a pattern record
  function automatic bit [511:0] record_cycle_edges(longint pin);
    bit [511:0] edges;
    for (int ch = 0; ch < 16; ch++) begin
      bit [3:0] high;
      high = '0;
      case (test_name)
        "forward", "trigger": begin
          if (pin >= witness_from && pin <= witness_to) begin
            high = 4'b0001;
          end else if (random_below(100) < fail_percent) begin
            high = 4'(random_word());
          end
        end
        default: begin
          for (int j = 0; j < 4; j++) begin
            high[j] = pattern_high(ch, 4 * cycle_index + j);
          end
        end
      endcase
      edges[32 * ch +: 32] = column_levels(ch, high);
    end
    return edges;
  endfunction

  // Present one cycle at a falling clk edge
  function automatic void drive_cycle();
    cycle_t now_cycle;
    longint pin;
    pin = posedges;
    now_cycle.start = 0;
    now_cycle.edges = levels_low();

    // Pattern records, then the mode that follows them
    if (drive_mode == DRIVE_RECORDS) begin
      if (cycle_left == 0 && gap_left > 0) begin
        gap_left--;
      end else if (cycle_left == 0 && records_left == 0) begin
        drive_mode = after_records;
      end else begin
        if (cycle_left == 0) begin
          now_cycle.start = 1;
          record_index++;
          cycle_index = 0;
          cycle_left = length_min + random_below(length_max - length_min + 1);
          if (records_left > 0) begin
            records_left--;
          end
        end
        now_cycle.edges = record_cycle_edges(pin);
        cycle_index++;
        cycle_left--;
        if (cycle_left == 0) begin
          gap_left = gap_cycles;
        end
      end
    end

    if (drive_mode == DRIVE_PLAN && !plan_hold) begin
      if (plan.size() > 0) begin
        now_cycle = plan.pop_front();
        if (now_cycle.start && watch_start) begin
          watch_start = 0;
          start_pin = pin;
        end
      end else begin
        drive_mode = after_plan;
      end
    end

    if (drive_mode == DRIVE_QUIET) begin
      now_cycle.start = 1;
    end

    // Levels after the cycle
    for (int ch = 0; ch < 16; ch++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (now_cycle.edges[32 * ch + 8 * slot + 7]) begin
          drive_level[ch] = now_cycle.edges[32 * ch + 8 * slot + 6];
          drive_known[ch] = 1;
        end
      end
    end

    edge_data = now_cycle.edges;
    edge_record_start = now_cycle.start;
    pin_edges[pin % 64] = now_cycle.edges;
    pin_start[pin % 64] = now_cycle.start;
  endfunction

  // Readout sink
  ready_t      ready_kind = READY_ALWAYS;
  int          ready_phase = 0;
  bit          rdo_expect = 0;
  bit          rdo_clear_mode = 0;
  int          rdo_words = 0;
  bit          rdo_held = 0;
  logic [63:0] rdo_held_data;
  logic        rdo_held_last;
  longint      rdo_stalls = 0;
  longint      ready_changes = 0;
  bit          ready_before = 1;

  function automatic void sink_step();
    logic valid;
    bit   ready;
    valid = rdo_valid;

    // A stalled word must hold
    if (rdo_held && (valid !== 1'b1 || rdo_data !== rdo_held_data || rdo_last !== rdo_held_last)) begin
      fail($sformatf("readout word %0d changed or withdrawn before it transferred", rdo_words));
    end

    // rdo_ready for the next edge
    ready = ready_kind == READY_ALWAYS || (posedges + ready_phase) % 2 == 0;
    if (rdo_expect && ready != ready_before) begin
      ready_changes++;
    end
    ready_before = ready;
    rdo_ready = ready;

    rdo_held = 0;
    if (judge_from < 0) begin
      return;
    end
    if ($isunknown(valid)) begin
      fail("rdo_valid unknown");
    end else if (valid) begin
      if (!rdo_expect) begin
        fail($sformatf("rdo_valid high outside a readout, %0d words after the last one started", rdo_words));
      end else if (ready) begin
        take_word();
      end else begin
        rdo_held = 1;
        rdo_held_data = rdo_data;
        rdo_held_last = rdo_last;
        rdo_stalls++;
      end
    end
  endfunction

  function automatic void take_word();
    int partition;
    int column;
    partition = rdo_words / 1024;
    column = rdo_words % 1024;
    if (!model.word_exact(partition, column)) begin
      fail($sformatf("testbench: count of partition %0d column %0d not known exactly", partition, column));
    end
    if (rdo_data !== model.expected_word(partition, column)) begin
      fail($sformatf("readout word %0d (partition %0d, column %0d): seen %016h, expected %016h", rdo_words, partition, column,
                     rdo_data, model.expected_word(partition, column)));
    end
    if (rdo_last !== (rdo_words == RASTER_WORDS - 1)) begin
      fail($sformatf("rdo_last %b with readout word %0d", rdo_last, rdo_words));
    end
    if (rdo_clear_mode) begin
      model.clear_word(partition, column);
    end
    rdo_words++;
    if (rdo_words == RASTER_WORDS) begin
      rdo_expect = 0;
    end
  endfunction

  // APB master: drives on falling pclk edges
  longint apb_setup_edge = 0;
  longint apb_ready_edge = -100;
  longint apb_accesses = 0;
  longint completion_edge = 0;
  bit     arm_pending = 0;
  bit     release_on_arm = 0;

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output logic [31:0] rdata, output apb_result_t result);
    int waits;

    // Setup phase, then the access phase until apb_ready
    @(negedge pclk);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    apb_setup_edge = pclk_edges + 1;
    apb_accesses++;
    @(negedge pclk);
    apb_enable = 1;
    waits = 0;
    while (apb_ready !== 1'b1) begin
      @(negedge pclk);
      waits++;
      if (waits > 100) begin
        fail($sformatf("APB access to %03h never completed", addr));
        apb_sel = 0;
        apb_enable = 0;
        rdata = '0;
        result = APB_ABORTED;
        return;
      end
    end
    rdata = apb_rdata;
    result = apb_slverr === 1'b1 ? APB_ERROR : APB_OKAY;

    // Completion edge, counted here because the edge counter moves at that same edge
    // A write that sets run lets the plan start from here.
    apb_ready_edge = pclk_edges + 1;
    @(posedge pclk);
    completion_edge = posedges;
    if (arm_pending) begin
      arm_pending = 0;
      if (result == APB_OKAY) begin
        model.set_run();
        if (release_on_arm) begin
          plan_hold = 0;
        end
      end
    end
    @(negedge pclk);
    apb_sel = 0;
    apb_enable = 0;
  endtask

  task automatic write_expect(bit [11:0] addr, bit [31:0] data, string what);
    logic [31:0] rdata;
    apb_result_t result;
    apb_access(1, addr, data, rdata, result);
    if (result != APB_OKAY) begin
      fail($sformatf("%s: write of %08h to %03h ended %s", what, data, addr, result.name()));
    end
  endtask

  task automatic read_expect(bit [11:0] addr, bit [31:0] expected, string what);
    logic [31:0] value;
    apb_result_t result;
    apb_access(0, addr, 0, value, result);
    if (result != APB_OKAY) begin
      fail($sformatf("%s: read of %03h ended %s", what, addr, result.name()));
    end else if (value !== expected) begin
      fail($sformatf("%s: register %03h read %08h, expected %08h", what, addr, value, expected));
    end
  endtask

  // Common steps
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Root gates held open through reset
  // The clk reset reaches the partitions' gate enables after the third edge, so every edge
  // from the sixth on must pass each root gate while rst_n is low.
  function automatic void check_reset_gates();
    for (int p = 0; p < 4; p++) begin
      int held;
      held = 0;
      for (longint k = 6; k <= posedges; k++) begin
        if (!mte_probe_pkg::gate_passed(p, k)) begin
          held++;
        end
      end
      if (held != 0) begin
        fail($sformatf("partition %0d root gate held back %0d of clk edges 6 to %0d in reset", p, held, posedges));
      end
    end
    note($sformatf("root gates checked open for clk edges 6 to %0d in reset", posedges));
  endfunction

  task automatic bring_up();
    logic [31:0] id;
    apb_result_t result;
    repeat (70) @(negedge clk);
    check_reset_gates();
    #((clk_period_ps / 4) / 1000.0);
    rst_n = 1;
    repeat (2) @(negedge pclk);
    presetn = 1;
    repeat (8) @(negedge pclk);
    apb_access(0, REG_ID, 0, id, result);
    if (result != APB_OKAY || id !== 32'h4d544534) begin
      fail($sformatf("ID read %08h (%s); these tests need 4 columns per cycle", id, result.name()));
    end
    @(negedge clk);
    judge_from = posedges + 1;
    note($sformatf("out of reset, clk %0d ps, pclk phase %0d ps", clk_period_ps, pclk_phase_ps));
  endtask

  task automatic wait_not_busy(string what);
    logic [31:0] status;
    apb_result_t result;
    for (int i = 0; i < 200; i++) begin
      apb_access(0, REG_STATUS, 0, status, result);
      if (result == APB_OKAY && status[2] === 1'b0) begin
        return;
      end
    end
    fail({what, ": STATUS.busy never fell"});
  endtask

  // One mask value in a range of words of every partition
  task automatic fill_masks(int first, int last, bit [63:0] value);
    write_expect(REG_MASK_WDATA_LO, value[31:0], "mask data");
    write_expect(REG_MASK_WDATA_HI, value[63:32], "mask data");
    for (int p = 0; p < 4; p++) begin
      for (int w = first; w <= last; w++) begin
        write_expect(REG_MASK_ADDR, {22'b0, p[1:0], w[7:0]}, "mask address");
        write_expect(REG_MASK_CMD, 1, "mask write");
        model.set_mask_word(p, w, value);
      end
    end
    note($sformatf("mask words %0d to %0d of every partition set to %016h", first, last, value));
  endtask

  task automatic clear_counts();
    write_expect(REG_COMMAND, 1, "count clear");
    model.clear_counts();
    wait_not_busy("count clear");
  endtask

  task automatic set_timebase(int value);
    write_expect(REG_TIMEBASE, value, "timebase");
    model.step = value;
  endtask

  task automatic set_enables(bit [15:0] value);
    write_expect(REG_CHAN_EN, value, "channel enables");
    model.chan_en = value;
  endtask

  // Set run; with start_at_once, a held plan starts in the first clk cycle after the write completes
  task automatic arm(bit start_at_once);
    release_on_arm = start_at_once;
    arm_pending = 1;
    write_expect(REG_CTRL, 1, "set run");
    release_on_arm = 0;
  endtask

  // Clear run while the driver restarts quiet records, so that no record reaches past word 0
  task automatic disarm();
    if (drive_mode == DRIVE_RECORDS) begin
      records_left = 0;
      after_records = DRIVE_QUIET;
      while (drive_mode == DRIVE_RECORDS) begin
        @(posedge clk);
      end
    end

    // The model ends the record after the last cycle sampled before the write completed
    model.request_stop(NEVER);
    write_expect(REG_CTRL, 0, "clear run");
    model.close_stop(completion_edge - 1);
    drive_mode = DRIVE_IDLE;
    wait_cycles(LATENCY + 4);
    if (model.stop_pending) begin
      fail("testbench: the model did not end the record");
      model.apply_stop();
    end
    wait_not_busy("stop");
  endtask

  // Pattern records, started back to back or after gap_cycles each
  task automatic run_records(int count, int shortest, int longest);
    length_min = shortest;
    length_max = longest;
    records_left = count;
    drive_mode = DRIVE_RECORDS;
    while (records_left != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic finish_records();
    records_left = 0;
    after_records = DRIVE_IDLE;
    while (drive_mode == DRIVE_RECORDS) begin
      @(posedge clk);
    end
  endtask

  // Stream the raster and check every word in order
  task automatic readout(bit clear, ready_t kind, int phase);
    int    waited;
    string how;
    rdo_words = 0;
    rdo_stalls = 0;
    ready_changes = 0;
    rdo_clear_mode = clear;
    ready_phase = phase;
    ready_kind = kind;
    rdo_expect = 1;
    write_expect(REG_COMMAND, clear ? 6 : 2, "readout command");
    waited = 0;
    while (rdo_expect && waited < 3 * RASTER_WORDS) begin
      @(negedge clk);
      waited++;
    end
    if (rdo_words != RASTER_WORDS) begin
      fail($sformatf("readout ended after %0d words", rdo_words));
      rdo_expect = 0;
    end
    wait_cycles(40);
    wait_not_busy("readout");
    how = "raster read out";
    if (clear) begin
      how = {how, " with clear"};
    end
    if (kind == READY_TOGGLE) begin
      how = {how, " with rdo_ready toggling"};
    end else begin
      how = {how, " with rdo_ready high"};
    end
    note($sformatf("%s: %0d words, %0d stalled cycles, %0d changes of rdo_ready", how, rdo_words, rdo_stalls, ready_changes));
    ready_kind = READY_ALWAYS;
  endtask

  // Log against the model, every entry up to 16 and the first and last eight beyond
  task automatic check_log(string what);
    read_expect(REG_LOG_COUNT, model.log_count, what);
    read_expect(REG_LOG_LOST, 32'(model.log_lost), what);
    for (int i = 0; i < model.log_count; i++) begin
      if (model.log_count > 16 && i >= 8 && i < model.log_count - 8) begin
        continue;
      end
      write_expect(REG_LOG_INDEX, i, what);
      read_expect(REG_LOG_DATA_LO, model.log_entry[i][31:0], $sformatf("%s, entry %0d", what, i));
      read_expect(REG_LOG_DATA_HI, model.log_entry[i][63:32], $sformatf("%s, entry %0d", what, i));
    end
    note($sformatf("log holds %0d entries and %0d lost, as the model", model.log_count, model.log_lost));
  endtask

  // Forwarded accumulator reads seen in a run
  function automatic void report_forwarding(bit saturating);
    for (int p = 0; p < 4; p++) begin
      string line;
      line = "";
      for (int b = 0; b < 8; b++) begin
        line = {line, $sformatf(" %0d/%0d", mte_probe_pkg::forwarded[p][b][1], mte_probe_pkg::forwarded[p][b][2])};
        if (b < 4 && mte_probe_pkg::forwarded[p][b][1] == 0) begin
          fail($sformatf("partition %0d bank %0d never read a word that the previous cycle's commit was still writing", p, b));
        end
        if (!saturating && mte_probe_pkg::forwarded[p][b][2] == 0) begin
          fail($sformatf("partition %0d bank %0d never read a word written at the same edge", p, b));
        end
        if (mte_probe_pkg::forwarded[p][b][3] != 0) begin
          note($sformatf("partition %0d bank %0d forwarded %0d reads over three cycles or more", p, b, mte_probe_pkg::forwarded[p][b][3]));
        end
      end
      note($sformatf("partition %0d forwarded reads at distance 1/2, banks 0 to 7:%s", p, line));
    end
  endfunction

  // Same column and bank revisited one, two and three cycles apart
  task automatic test_forward();
    bring_up();
    fill_masks(0, 3, MASK_HIGH_FAILS);
    clear_counts();
    mte_probe_pkg::open_bank_window();
    arm(0);
    fail_percent = 60;
    run_records(1500, 1, 1);
    note($sformatf("%0d records of one cycle", record_index + 1));
    run_records(600, 2, 2);
    run_records(400, 3, 3);
    run_records(1500, 1, 3);
    note($sformatf("%0d records in all, of one to three cycles", record_index + 1));
    disarm();
    mte_probe_pkg::bank_window = 0;
    report_forwarding(0);
    readout(0, READY_ALWAYS, 0);
  endtask

  // Counts that reach 65,535 and go on failing, every commit one cycle after the last
  task automatic test_saturate();
    int saturated;
    int below;
    bring_up();
    fill_masks(0, 3, MASK_HIGH_FAILS);
    clear_counts();
    mte_probe_pkg::open_bank_window();
    arm(0);
    for (int done = 0; done < SATURATE_RECORDS; done += 8192) begin
      int count;
      count = SATURATE_RECORDS - done < 8192 ? SATURATE_RECORDS - done : 8192;
      run_records(count, 1, 1);
      note($sformatf("%0d records of one cycle", done + count));
    end
    disarm();
    mte_probe_pkg::bank_window = 0;
    report_forwarding(1);

    // Expected counts from the pattern alone, against the model
    saturated = 0;
    below = 0;
    for (int ch = 0; ch < 16; ch++) begin
      for (int column = 0; column < 4; column++) begin
        int expected;
        expected = SATURATE_RECORDS - saturate_from(ch, column);
        expected = expected > COUNT_MAX ? COUNT_MAX : expected;
        if (model.count_low[column][ch] != expected || model.count_high[column][ch] != expected) begin
          fail($sformatf("testbench: model counted %0d for channel %0d column %0d, the pattern gives %0d", model.count_low[column][ch],
                         ch, column, expected));
        end
        if (expected == COUNT_MAX) begin
          saturated++;
        end else begin
          below++;
        end
      end
    end
    note($sformatf("%0d counts expected at 65535 (up to %0d commits past it), %0d at 65534 and 65533", saturated,
                   SATURATE_RECORDS - COUNT_MAX, below));
    readout(0, READY_ALWAYS, 0);
  endtask

  // High pulse in cycle 0 of a record: whether it fails in an even column at a timebase
  function automatic bit pulse_fails(int step, int rise, int fall);
    longint finish;
    finish = 64 * longint'(step);
    for (int column = 0; column < 4; column += 2) begin
      longint low_edge;
      longint high_edge;
      if ((longint'(column) << 19) >= finish) begin
        break;
      end
      low_edge = longint'(rise) * step > (longint'(column) << 19) ? longint'(rise) * step : longint'(column) << 19;
      high_edge = longint'(fall) * step;
      if ((longint'(column + 1) << 19) < high_edge) begin
        high_edge = longint'(column + 1) << 19;
      end
      if (finish < high_edge) begin
        high_edge = finish;
      end
      if (low_edge < high_edge) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Cycle 0 pulses whose verdict changes with the timebase, random pulses after it
  function automatic void plan_gate_record(int step, int previous_step, int length, bit [15:0] enables, output int sensitive);
    cycle_t cycle;
    sensitive = 0;
    plan.delete();
    for (int n = 0; n < length; n++) begin
      cycle.start = n == 0;
      cycle.edges = '0;
      for (int ch = 0; ch < 16; ch++) begin
        int rise;
        int fall;
        for (int attempt = 0; attempt < 40; attempt++) begin
          rise = random_below(63);
          fall = rise + 1 + random_below(63 - rise);
          if (n > 0 || pulse_fails(step, rise, fall) != pulse_fails(previous_step, rise, fall)) begin
            break;
          end
        end
        if (n == 0 && enables[ch] && pulse_fails(step, rise, fall) != pulse_fails(previous_step, rise, fall)) begin
          sensitive++;
        end
        cycle.edges[32 * ch +: 16] = {1'b1, 1'b0, 6'(fall), 1'b1, 1'b1, 6'(rise)};
      end
      plan.push_back(cycle);
    end
  endfunction

  // Root gate of each partition around a record whose start is sampled at edge first
  function automatic void check_gates(longint first, int length, bit [15:0] enables);
    for (int p = 0; p < 4; p++) begin
      if (enables[4 * p +: 4] != 0) begin
        for (longint k = first - 20; k <= first; k++) begin
          if (mte_probe_pkg::gate_passed(p, k)) begin
            fail($sformatf("partition %0d root gate passed edge %0d, %0d before the record's first", p, k, first - k));
          end
        end
        if (mte_probe_pkg::gate_enable(p, first) !== 1'b0 || mte_probe_pkg::gate_enable(p, first + 1) !== 1'b1 ||
            mte_probe_pkg::gate_enable(p, first + 2) !== 1'b1) begin
          fail($sformatf("partition %0d root gate enable %b %b %b before edges 1, 2 and 3 of the record, expected 0 1 1", p,
                         mte_probe_pkg::gate_enable(p, first), mte_probe_pkg::gate_enable(p, first + 1),
                         mte_probe_pkg::gate_enable(p, first + 2)));
        end
        for (longint k = first + 1; k <= first + length + 2; k++) begin
          if (!mte_probe_pkg::gate_passed(p, k)) begin
            fail($sformatf("partition %0d root gate held back edge %0d of the record", p, k - first + 1));
          end
        end
      end else begin
        for (longint k = first - 20; k <= first + length + 20; k++) begin
          if (mte_probe_pkg::gate_passed(p, k)) begin
            fail($sformatf("partition %0d has no enabled channel, but its root gate passed edge %0d of the record", p,
                           k - first + 1));
          end
        end
      end
    end
  endfunction

  // Records that start with the partitions' root gates shut, each at a new timebase
  task automatic test_gate_open();
    int        steps [8] = '{32'h8000, 32'h6000, 32'h5000, 32'h3800, 32'h2001, 32'h4a3d, 32'h1000, 32'h5fff};
    string     start_names [2] = '{"some cycles after run was set", "in the first cycle after run was set"};
    int        previous_step;
    int        opened;
    int        kept_shut;
    int        sensitive_total;
    bit [15:0] enables;
    bring_up();
    fill_masks(0, 15, MASK_EVEN_COLUMNS);
    clear_counts();
    mte_probe_pkg::clear_gates();
    previous_step = FASTEST_STEP;
    opened = 0;
    kept_shut = 0;
    sensitive_total = 0;
    for (int trial = 0; trial < 16; trial++) begin
      int  step;
      int  length;
      int  sensitive;
      int  when;
      bit  at_once;

      // Timebase and enables, written while every gate is shut
      step = steps[(3 * trial + 1) % 8];
      if (step == previous_step) begin
        step = steps[(3 * trial + 2) % 8];
      end
      enables = '0;
      while (enables == 0) begin
        for (int p = 0; p < 4; p++) begin
          enables[4 * p +: 4] = random_below(4) == 0 ? 4'h0 : 4'(1 + random_below(15));
        end
      end
      set_timebase(step);
      set_enables(enables);
      length = 1 + random_below(4);
      plan_gate_record(step, previous_step, length, enables, sensitive);
      sensitive_total += sensitive;
      wait_cycles(30);

      // Start at once after run is set, or some cycles later
      at_once = trial % 2 == 0;
      plan_hold = 1;
      watch_start = 1;
      start_pin = -1;
      after_plan = DRIVE_QUIET;
      drive_mode = DRIVE_PLAN;
      arm(at_once);
      if (!at_once) begin
        wait_cycles(5 + random_below(40));
        plan_hold = 0;
      end
      while (start_pin < 0 || posedges < start_pin + length + 6) begin
        @(posedge clk);
      end
      check_gates(start_pin + 1, length, enables);
      for (int p = 0; p < 4; p++) begin
        if (enables[4 * p +: 4] != 0) begin
          opened++;
        end else begin
          kept_shut++;
        end
      end
      when = at_once ? 1 : 0;
      note($sformatf("record %0d: timebase %04h after %04h, enables %04h, %0d cycles, start %s, %0d channels fail only at the new timebase",
                     trial + 1, step, previous_step, enables, length, start_names[when], sensitive));
      disarm();
      wait_cycles(40);
      previous_step = step;
    end
    note($sformatf("%0d root gates opened in a record's first cycle and %0d kept shut, %0d timebase-dependent channels", opened,
                   kept_shut, sensitive_total));
    if (sensitive_total < 16) begin
      fail($sformatf("testbench: only %0d channels in the first cycles depend on the timebase", sensitive_total));
    end
    check_log("log after the gated records");
    readout(0, READY_ALWAYS, 0);
  endtask

  // Seven full records whose counts name every word, then three readouts with rdo_ready toggling
  task automatic test_readout_toggle();
    int         duplicates;
    bit [63:0]  seen [bit [63:0]];
    bring_up();
    fill_masks(0, 255, MASK_HIGH_FAILS);
    clear_counts();
    arm(0);
    gap_cycles = 20;
    run_records(7, 256, 256);
    finish_records();
    wait_cycles(LATENCY + 4);
    note($sformatf("%0d full records", record_index + 1));
    disarm();

    // Every word differs from every other
    duplicates = 0;
    for (int p = 0; p < 4; p++) begin
      for (int column = 0; column < 1024; column++) begin
        bit [63:0] word;
        word = model.expected_word(p, column);
        if (seen.exists(word)) begin
          duplicates++;
        end
        seen[word] = 1;
      end
    end
    if (duplicates != 0) begin
      fail($sformatf("testbench: %0d readout words repeat another", duplicates));
    end
    readout(0, READY_TOGGLE, 0);
    readout(1, READY_TOGGLE, 1);
    readout(0, READY_TOGGLE, 0);
  endtask

  // Failures in every cycle of short records while TRIG_EN is written
  int trig_writes = 0;
  int trig_close_skips = 0;

  // The request edge is the pclk edge that samples the setup phase, with the slave ready by then
  task automatic write_trig_en_timed(bit [15:0] value);
    longint request_ps;
    longint after_last;
    longint remainder;
    longint switch_edge;
    longint setup_edge;
    forever begin
      @(negedge pclk);
      request_ps = now_ps() + PCLK_PS + PCLK_PS / 2;
      after_last = request_ps - last_rise_ps;
      remainder = after_last % clk_period_ps;
      if (pclk_edges + 2 < apb_ready_edge + 3) begin
        continue;
      end
      if (remainder < CLOSE_PS || clk_period_ps - remainder < CLOSE_PS) begin
        trig_close_skips++;
        continue;
      end
      break;
    end

    // Sixth clk edge after the request edge; every channel fails in the four cycles around it
    setup_edge = pclk_edges + 2;
    switch_edge = posedges + after_last / clk_period_ps + 6;
    witness_from = switch_edge - LATENCY - 2;
    witness_to = switch_edge - LATENCY + 1;
    trig_en_next = value;
    trig_en_edge = switch_edge;
    write_expect(REG_TRIG_EN, {16'(random_word()), value}, "trigger enables");
    if (apb_setup_edge != setup_edge) begin
      fail($sformatf("testbench: TRIG_EN setup phase sampled at pclk edge %0d, planned for %0d", apb_setup_edge, setup_edge));
    end
    if (posedges < switch_edge) begin
      fail($sformatf("TRIG_EN write completed at clk edge %0d, before its switch at edge %0d", posedges, switch_edge));
    end
    trig_writes++;
  endtask

  task automatic test_trigger();
    logic [31:0] value;
    apb_result_t result;
    bring_up();
    fill_masks(0, 7, MASK_HIGH_FAILS);
    clear_counts();
    arm(0);
    fail_percent = 30;
    records_left = -1;
    length_min = 1;
    length_max = 8;
    drive_mode = DRIVE_RECORDS;
    wait_cycles(40);
    for (int i = 0; i < 48; i++) begin
      bit [15:0] next;
      case (i % 6)
        0: next = 16'h0000;
        3: next = 16'hffff;
        default: next = 16'(random_word());
      endcase
      if (next == trig_en_now) begin
        next = ~next;
      end
      write_trig_en_timed(next);
      if (i % 8 == 7) begin
        apb_access(0, REG_TRIG_EN, 0, value, result);
        if (result != APB_OKAY || value !== {16'h0, next}) begin
          fail($sformatf("TRIG_EN read %08h (%s), expected %04h", value, result.name(), next));
        end
      end
      wait_cycles(random_below(60));
      if (i % 8 == 7) begin
        note($sformatf("%0d TRIG_EN writes during records, %0d flag bits masked and %0d passed so far", i + 1, masked_bits,
                       passed_bits));
      end
    end
    disarm();
    if (first_flag_edge - first_fail_pin != LATENCY) begin
      fail($sformatf("first failure sampled at clk edge %0d was seen on trig_fail at edge %0d", first_fail_pin + 1, first_flag_edge + 1));
    end
    note($sformatf("first failure sampled at clk edge %0d was seen on trig_fail at edge %0d, %0d edges later", first_fail_pin + 1,
                   first_flag_edge + 1, first_flag_edge - first_fail_pin));
    note($sformatf("%0d writes timed to the clk edge, %0d request edges skipped as close to a clk edge", trig_writes,
                   trig_close_skips));
    check_log("log with TRIG_EN changing");
    readout(0, READY_ALWAYS, 0);
  endtask

  // Main
  task automatic finish_run();
    if (mte_probe_pkg::banks_found != 32 || mte_probe_pkg::gates_found != 4) begin
      fail($sformatf("probes found %0d accumulator banks and %0d root gates, expected 32 and 4", mte_probe_pkg::banks_found,
                     mte_probe_pkg::gates_found));
    end
    note($sformatf("%0d APB accesses, %0d record cycles checked with failures, %0d flag cycles checked, %0d clk cycles",
                   apb_accesses, flag_cycles, pins_checked, posedges));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "forward";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8;
    end
    clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_low_ps = clk_period_ps - clk_period_ps / 2;
    random_state = 64'h9e3779b97f4a7c15 * longint'(seed) | 64'h1;
    repeat (4) void'(random_word());
    pclk_phase_ps = 1 + random_below(PCLK_PS - 2);
    model = new(4);
    for (int ch = 0; ch < 16; ch++) begin
      drive_level[ch] = 0;
      drive_known[ch] = 0;
    end
    $display("mte_timing_tb: test %s, seed %0d", test_name, seed);

    // Both resets fall before the first clock edge
    #0.001;
    rst_n = 0;
    presetn = 0;
    fork
      forever begin
        #(clk_low_ps / 1000.0) clk = 1;
        #((clk_period_ps - clk_low_ps) / 1000.0) clk = 0;
      end
      begin
        #(pclk_phase_ps / 1000.0);
        forever begin
          #(PCLK_PS / 2000.0) pclk = 1;
          #(PCLK_PS / 2000.0) pclk = 0;
        end
      end
    join_none

    case (test_name)
      "forward": test_forward();
      "saturate": test_saturate();
      "gate_open": test_gate_open();
      "readout_toggle": test_readout_toggle();
      "trigger": test_trigger();
      default: fail({"no test named ", test_name});
    endcase
    wait_cycles(40);
    finish_run();
  end

  // Watchdog on simulated time
  initial begin
    #3000000;
    fail("watchdog: run did not finish in 3 ms of simulated time");
    finish_run();
  end

endmodule
