// Event log and clock gate testbench

module mte_gate_tb;

  // Register offsets
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CTRL          = 12'h004;
  localparam bit [11:0] REG_CHAN_EN       = 12'h008;
  localparam bit [11:0] REG_STATUS        = 12'h010;
  localparam bit [11:0] REG_RECORD_NUMBER = 12'h018;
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
  localparam int RECORD_CYCLES = 256;
  localparam int IDLE_CYCLES = 3000;

  // Masks and fine times of the checked channels
  // Local channels 0 and 1 of each partition are checked. Word 0 refuses rising edges in
  // column 1 for both, and every other field allows every level and edge. At 4 columns per
  // cycle, fine time 5 lies in column 0 of a record's first cycle and fine time 20 in column 1.
  // Outside records channel 0 presents fine time 5 and channel 1 fine time 20, so stage 1
  // positions left over from an idle cycle give the opposite verdict to those of cycle 0.
  localparam bit [63:0] MASK_WORD_0 = 64'hcccc_cccc_cc88_cccc;
  localparam bit [63:0] MASK_WORD_OTHER = 64'hcccc_cccc_cccc_cccc;
  localparam bit [15:0] CHECKED_CHANNELS = 16'h3333;
  localparam bit [5:0]  FINE_ALLOWED = 6'd5;
  localparam bit [5:0]  FINE_REFUSED = 6'd20;

  typedef enum int {APB_OKAY, APB_ERROR, APB_ABORTED} apb_result_t;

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
  int    clk_low_ps = 445;
  int    pclk_phase_ps = 1;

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
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // Clock edge counts
  longint posedges = 0;
  longint pclk_edges = 0;

  always @(posedge clk) begin
    posedges++;
  end

  always @(posedge pclk) begin
    pclk_edges++;
  end

  // Edge stream and record state, changed by the tests at rising clk edges only
  bit        run_set = 0;
  realtime   run_set_at = 0;
  bit        start_after_arm = 0;
  bit        start_request = 0;
  int        chain_left = 0;
  int        restart_at = -1;
  int        record_cycle = -1;
  bit [15:0] fail_first = 16'h0;
  bit [15:0] fail_plan [$];
  bit [15:0] fail_default = 16'h1111;
  bit [15:0] chan_en = 16'hffff;
  longint    record_number = 0;
  longint    records_started = 0;
  bit        full_traffic = 0;

  // Expected log entries and trigger flags
  bit [63:0] log_expected [$];
  bit [15:0] flags_expected [64];
  bit        flags_known [64];
  longint    flags_checked = 0;

  // Reset bookkeeping
  longint reset_fall_edge = 0;
  longint reset_rise_edge = 0;
  longint reset_fall_pclk = 0;
  longint reset_rise_pclk = 0;
  bit     clk_reset_released = 0;
  longint preset_rise_pclk = 0;
  int     reset_events = 0;

  always @(negedge rst_n) begin
    reset_fall_edge = posedges;
    reset_fall_pclk = pclk_edges;
    clk_reset_released = 0;
    reset_events++;

    // The reset ends every record and empties the log
    run_set = 0;
    start_after_arm = 0;
    start_request = 0;
    chain_left = 0;
    restart_at = -1;
    record_cycle = -1;
    record_number = 0;
    log_expected.delete();
    chan_en = 16'hffff;
    for (int i = 0; i < 12; i++) begin
      flags_known[(posedges - i) % 64] = 0;
    end
  end

  always @(posedge rst_n) begin
    reset_rise_edge = posedges;
    reset_rise_pclk = pclk_edges;
    clk_reset_released = 1;
    reset_events++;
  end

  always @(negedge presetn) begin
    reset_events++;
  end

  always @(posedge presetn) begin
    preset_rise_pclk = pclk_edges;
    reset_events++;
  end

  always @(negedge clk) begin
    check_flags();
    drive_cycle();
  end

  // Flags of the cycle presented LATENCY edges ago, and none in reset
  function automatic void check_flags();
    int slot;
    if (posedges < LATENCY) begin
      return;
    end
    slot = int'((posedges - LATENCY) % 64);
    if (flags_known[slot]) begin
      flags_checked++;
      if (trig_fail !== flags_expected[slot]) begin
        fail($sformatf("trig_fail %04h for the cycle presented at clk edge %0d, expected %04h", trig_fail, posedges - LATENCY,
                       flags_expected[slot]));
      end
    end
    if (!clk_reset_released && posedges >= reset_fall_edge + 5 && trig_fail !== 16'h0) begin
      fail($sformatf("trig_fail %04h during a clk reset", trig_fail));
    end
  endfunction

  // One channel's four slots in sorted order, each valid at random
  function automatic bit [31:0] random_slots();
    bit [5:0]  fine [4];
    bit [31:0] slots;
    for (int i = 0; i < 4; i++) begin
      fine[i] = 6'(random_word());
    end
    for (int i = 1; i < 4; i++) begin
      for (int j = i; j > 0 && fine[j - 1] > fine[j]; j--) begin
        bit [5:0] swap;
        swap = fine[j];
        fine[j] = fine[j - 1];
        fine[j - 1] = swap;
      end
    end
    for (int i = 0; i < 4; i++) begin
      slots[8 * i +: 8] = {full_traffic || random_word() % 4 != 0, random_word() % 2 == 0, fine[i]};
    end
    return slots;
  endfunction

  // Present one cycle at a falling clk edge
  function automatic void drive_cycle();
    bit         start;
    bit [15:0]  failing;
    bit [511:0] edges;
    longint     pin;
    pin = posedges;

    // Starts: right after the write that sets run, on request, a restart, or back to back
    start = 0;
    if (run_set && rst_n) begin
      if (start_after_arm && $realtime > run_set_at) begin
        start = 1;
        start_after_arm = 0;
      end else if (start_request) begin
        start = 1;
      end else if (restart_at > 0 && record_cycle + 1 == restart_at) begin
        start = 1;
        restart_at = -1;
      end else if (chain_left > 0 && record_cycle == RECORD_CYCLES - 1) begin
        start = 1;
        chain_left--;
      end
    end
    start_request = 0;

    // Record cycle and the entry that its first cycle must log
    failing = 0;
    if (start) begin
      record_cycle = 0;
      record_number++;
      records_started++;
      fail_first = fail_plan.size() > 0 ? fail_plan.pop_front() : fail_default;
      failing = fail_first & chan_en & CHECKED_CHANNELS;
      if (failing != 0 && log_expected.size() < 512) begin
        log_expected.push_back({32'(record_number), 6'b0, 10'd0, failing});
      end
    end else if (record_cycle >= 0) begin
      record_cycle++;
      if (record_cycle == RECORD_CYCLES) begin
        record_cycle = -1;
      end
    end

    // Checked channels: four equal slots in cycle 0, none later in the record, idle pattern outside
    for (int ch = 0; ch < 16; ch++) begin
      bit [31:0] slots;
      bit [5:0]  fine;
      if (!CHECKED_CHANNELS[ch]) begin
        slots = random_slots();
      end else if (record_cycle == 0) begin
        fine = fail_first[ch] ? FINE_REFUSED : FINE_ALLOWED;
        slots = {4{2'b11, fine}};
      end else if (record_cycle > 0) begin
        slots = random_word() & 32'h7f7f7f7f;
      end else begin
        fine = ch % 4 == 0 ? FINE_ALLOWED : FINE_REFUSED;
        slots = {4{2'b11, fine}};
      end
      edges[32 * ch +: 32] = slots;
    end
    edge_data = edges;
    edge_record_start = start;

    // Cycles of the first eight edges after a clk reset may be ignored
    flags_expected[pin % 64] = failing;
    flags_known[pin % 64] = rst_n && clk_reset_released && pin >= reset_rise_edge + 8;
  endfunction

  // Move to the middle of a low clk phase that is clear of pclk edges
  function automatic bit pclk_near();
    longint offset;
    offset = (longint'($realtime * 1000.0 + 0.5) - pclk_phase_ps) % (PCLK_PS / 2);
    if (offset < 0) begin
      offset += PCLK_PS / 2;
    end
    return offset < 20 || offset > PCLK_PS / 2 - 20;
  endfunction

  task automatic away_from_edges();
    forever begin
      @(negedge clk);
      #((clk_period_ps / 4) / 1000.0);
      if (!pclk_near()) begin
        break;
      end
    end
  endtask

  // APB master: drives on falling pclk edges
  bit      apb_start_at_once = 0;
  bit      arm_pending = 0;
  longint  apb_setup_edge = 0;
  longint  apb_done_edge = 0;
  longint  apb_setup_clk = 0;
  longint  apb_done_clk = 0;
  longint  apb_accesses = 0;

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output logic [31:0] rdata, output apb_result_t result);
    int waits;
    int resets_before;

    // Setup phase, at once when asked for and pclk is low
    if (!(apb_start_at_once && pclk === 1'b0)) begin
      @(negedge pclk);
    end
    apb_start_at_once = 0;
    while (!presetn) begin
      @(negedge pclk);
    end
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    apb_setup_edge = pclk_edges + 1;
    apb_setup_clk = posedges;
    resets_before = reset_events;
    apb_accesses++;

    // Access phase until apb_ready, ended by presetn
    @(negedge pclk);
    apb_enable = 1;
    waits = 0;
    forever begin
      if (!presetn) begin
        apb_sel = 0;
        apb_enable = 0;
        rdata = '0;
        result = APB_ABORTED;
        return;
      end
      if (apb_ready === 1'b1) begin
        break;
      end
      @(negedge pclk);
      waits++;
      if (waits > 2000) begin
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
    apb_done_edge = pclk_edges + 1;

    // Completion edge; run counts as set from here
    @(posedge pclk);
    apb_done_clk = posedges;
    if (arm_pending) begin
      arm_pending = 0;
      if (result == APB_OKAY) begin
        run_set = 1;
        run_set_at = $realtime;
      end
    end
    // Accesses set up just after a reset wait for the slave, so they are not judged here
    if (reset_events == resets_before && apb_setup_edge > preset_rise_pclk + 8 && apb_setup_edge > reset_rise_pclk + 8 &&
        apb_done_edge - apb_setup_edge > 16) begin
      fail($sformatf("APB access to %03h took %0d pclk cycles", addr, apb_done_edge - apb_setup_edge));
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

  task automatic bring_up();
    logic [31:0] id;
    apb_result_t result;
    repeat (70) @(negedge clk);
    away_from_edges();
    rst_n = 1;
    repeat (2) @(negedge pclk);
    away_from_edges();
    presetn = 1;
    repeat (8) @(negedge pclk);
    apb_access(0, REG_ID, 0, id, result);
    if (result != APB_OKAY || id !== 32'h4d544534) begin
      fail($sformatf("ID read %08h (%s); these tests need 4 columns per cycle", id, result.name()));
    end
    note($sformatf("out of reset, clk %0d ps, pclk phase %0d ps", clk_period_ps, pclk_phase_ps));
  endtask

  // Word 0 refuses rising edges in column 1, every other word allows everything
  task automatic load_masks(bit [3:0] partitions);
    write_expect(REG_MASK_WDATA_LO, MASK_WORD_OTHER[31:0], "mask data");
    write_expect(REG_MASK_WDATA_HI, MASK_WORD_OTHER[63:32], "mask data");
    for (int p = 0; p < 4; p++) begin
      if (partitions[p]) begin
        for (int w = 1; w < 256; w++) begin
          write_expect(REG_MASK_ADDR, {22'b0, p[1:0], w[7:0]}, "mask address");
          write_expect(REG_MASK_CMD, 1, "mask write");
        end
      end
    end
    write_expect(REG_MASK_WDATA_LO, MASK_WORD_0[31:0], "mask data");
    write_expect(REG_MASK_WDATA_HI, MASK_WORD_0[63:32], "mask data");
    for (int p = 0; p < 4; p++) begin
      if (partitions[p]) begin
        write_expect(REG_MASK_ADDR, {22'b0, p[1:0], 8'd0}, "mask address");
        write_expect(REG_MASK_CMD, 1, "mask write");
      end
    end
    note($sformatf("mask words written for partitions %04b", partitions));
  endtask

  task automatic set_enables(bit [15:0] value);
    write_expect(REG_CHAN_EN, value, "channel enables");
    chan_en = value;
  endtask

  // Set run, with a start in the first clk cycle after the write completes when asked
  task automatic arm(bit start_at_once);
    @(posedge clk);
    record_number = 0;
    start_after_arm = start_at_once;
    arm_pending = 1;
    write_expect(REG_CTRL, 1, "set run");
  endtask

  // Clear run once no record runs or is due
  task automatic disarm();
    @(posedge clk);
    chain_left = 0;
    while (record_cycle >= 0 || start_after_arm || start_request) begin
      @(posedge clk);
    end
    run_set = 0;
    write_expect(REG_CTRL, 0, "clear run");
  endtask

  task automatic wait_records_done();
    while (record_cycle >= 0 || chain_left > 0 || start_after_arm || start_request || restart_at > 0) begin
      @(posedge clk);
    end
    wait_cycles(30);
  endtask

  // Hold every watched gate shut, switching the window between rising edges
  task automatic hold_quiet(int cycles);
    @(negedge clk);
    mte_gate_pkg::quiet = 1;
    repeat (cycles) @(negedge clk);
    mte_gate_pkg::quiet = 0;
  endtask

  task automatic start_record();
    @(posedge clk);
    start_request = 1;
    @(posedge clk);
  endtask

  task automatic wait_not_busy(string what);
    logic [31:0] status;
    apb_result_t result;
    for (int i = 0; i < 50; i++) begin
      apb_access(0, REG_STATUS, 0, status, result);
      if (result == APB_OKAY && status[2] === 1'b0) begin
        return;
      end
    end
    fail({what, ": STATUS.busy never fell"});
  endtask

  // Read both halves of every expected entry and the one at the count
  task automatic check_log(string what);
    read_expect(REG_LOG_COUNT, log_expected.size(), what);
    read_expect(REG_LOG_LOST, 0, what);
    foreach (log_expected[i]) begin
      write_expect(REG_LOG_INDEX, i, what);
      read_expect(REG_LOG_DATA_LO, log_expected[i][31:0], $sformatf("%s, entry %0d", what, i));
      read_expect(REG_LOG_DATA_HI, log_expected[i][63:32], $sformatf("%s, entry %0d", what, i));
    end
    if (log_expected.size() < 512) begin
      write_expect(REG_LOG_INDEX, log_expected.size(), what);
      read_expect(REG_LOG_DATA_LO, 0, $sformatf("%s, entry at the count", what));
      read_expect(REG_LOG_DATA_HI, 0, $sformatf("%s, entry at the count", what));
    end
  endtask

  // Gates shut for the given cycles, then one log read as the first access
  task automatic read_after_idle(int index, bit [11:0] addr);
    bit [31:0] expected;
    write_expect(REG_LOG_INDEX, index, "log index before the idle");
    wait_cycles(30);
    hold_quiet(IDLE_CYCLES);
    expected = addr == REG_LOG_DATA_HI ? log_expected[index][63:32] : log_expected[index][31:0];
    read_expect(addr, expected, $sformatf("first read after %0d idle cycles, entry %0d", IDLE_CYCLES, index));
    note($sformatf("entry %0d (bank %0d) read as the first access after %0d idle cycles", index, index % 2, IDLE_CYCLES));
  endtask

  // Records whose failures lie in cycle 0, then log reads after long idle periods
  task automatic test_first_cycle();
    int gap;
    bring_up();
    load_masks(4'hf);
    set_enables(CHECKED_CHANNELS);

    // Each partition's nibble is 0 (neither channel fails), 1 (channel 0) or 3 (both), so that
    // positions left over from an idle cycle would change the verdict of at least one channel
    fail_plan = '{16'h1111, 16'h3131, 16'h1030, 16'h0113, 16'h3301};

    // First record right after run is set, the second back to back, the third a restart
    chain_left = 1;
    arm(1);
    while (records_started < 2) begin
      @(posedge clk);
    end
    restart_at = 100;
    while (records_started < 3 || record_cycle >= 0) begin
      @(posedge clk);
    end
    note("records 1 to 3: start right after run was set, back to back, restart at cycle 100");

    // Fourth record after a gap with every watched gate shut
    gap = 600 + random_below(800);
    wait_cycles(30);
    hold_quiet(gap);
    start_record();
    wait_records_done();
    note($sformatf("record 4 after %0d idle cycles", gap + 30));

    // Fifth record started from the idle pattern in the cycle after run is set again
    disarm();
    read_expect(REG_RECORD_NUMBER, 4, "record number");
    arm(1);
    wait_records_done();
    read_expect(REG_RECORD_NUMBER, 1, "record number after run was set again");
    note("record 5 right after run was set again");

    // Reads after idle periods armed, from each bank
    read_expect(REG_LOG_COUNT, log_expected.size(), "log count");
    read_after_idle(0, REG_LOG_DATA_HI);
    read_after_idle(1, REG_LOG_DATA_LO);
    read_after_idle(4, REG_LOG_DATA_HI);
    check_log("log after the idle reads");
    disarm();
    wait_not_busy("end of the records");
    read_expect(REG_STATUS, 32'h80, "status at the end, fail seen kept after run is cleared");
    note($sformatf("%0d entries read back, each from the first cycle of its record", log_expected.size()));
  endtask

  // Armed with edges in every slot of every channel and no record, as in the idle workload
  // The gate checks judge every cycle from the seventh clk edge after rst_n rises.
  task automatic test_idle();
    logic [31:0] status;
    apb_result_t result;
    full_traffic = 1;
    bring_up();
    arm(0);
    note("armed without records");
    wait_cycles(4000);
    apb_access(0, REG_STATUS, 0, status, result);
    if (result != APB_OKAY || status !== 32'h1) begin
      fail($sformatf("STATUS %08h (%s) while armed and idle", status, result.name()));
    end
    read_expect(REG_RECORD_NUMBER, 0, "idle record number");
    read_expect(REG_LOG_COUNT, 0, "idle log");
    disarm();
    wait_not_busy("idle");
    if (records_started != 0) begin
      fail("testbench: a record started in the idle run");
    end
  endtask

  // Records that fill entries 0 and 1: cycle 0 of record 1 and, through a restart, of record 2
  task automatic fill_two_entries();
    set_enables(16'h0003);
    fail_plan = '{16'h0001, 16'h0003};
    restart_at = 1;
    arm(1);
    wait_records_done();
    if (log_expected.size() != 2) begin
      fail($sformatf("testbench: %0d entries expected after two records", log_expected.size()));
    end
  endtask

  // Log reads cut by rst_n alone, then by presetn alone
  task automatic test_log_resets();
    logic [31:0] value;
    apb_result_t result;
    int          longest;
    int          trials;
    int          before_okay;
    int          open_okay;
    int          open_refused;
    int          inside_refused;
    int          taken;
    int          cut;
    bring_up();
    load_masks(4'h1);
    fill_two_entries();

    // Length of one log read, setup to completion
    write_expect(REG_LOG_INDEX, 1, "log index");
    apb_access(0, REG_LOG_DATA_HI, 0, value, result);
    if (result != APB_OKAY || value !== 32'd2) begin
      fail($sformatf("log read of entry 1 ended %s with %08h", result.name(), value));
    end
    longest = int'(apb_done_clk - apb_setup_clk);
    note($sformatf("a log read takes %0d clk cycles from its setup phase to completion", longest));

    // rst_n falling in each clk cycle from before the setup phase to after completion
    before_okay = 0;
    open_okay = 0;
    open_refused = 0;
    inside_refused = 0;
    trials = 0;
    for (int offset = -3; offset <= longest + 6; offset++) begin
      int          index;
      bit [11:0]   addr;
      bit [31:0]   expected;
      longint      after_fall;
      logic [31:0] rdata;
      index = (offset + 3) % 2;
      addr = (offset + 3) % 4 < 2 ? REG_LOG_DATA_HI : REG_LOG_DATA_LO;
      if (trials > 0) begin
        fill_two_entries();
      end
      expected = addr == REG_LOG_DATA_HI ? log_expected[index][63:32] : log_expected[index][31:0];
      write_expect(REG_LOG_INDEX, index, "log index");
      @(negedge pclk);
      fork
        begin
          repeat (2) @(negedge pclk);
          apb_start_at_once = 1;
          apb_access(0, addr, 0, rdata, result);
        end
        begin
          #((2 * PCLK_PS + offset * clk_period_ps) / 1000.0);
          away_from_edges();
          rst_n = 0;
          repeat (64 + random_below(8)) @(negedge clk);
          away_from_edges();
          rst_n = 1;
        end
      join
      trials++;

      // Outcome against the rules for an access around a clk reset
      after_fall = apb_setup_edge - reset_fall_pclk;
      if (after_fall >= 1) begin
        inside_refused++;
        if (result != APB_ERROR || rdata !== 32'h0) begin
          fail($sformatf("log read set up %0d pclk edges after rst_n fell ended %s with %08h", after_fall, result.name(), rdata));
        end
      end else if (apb_done_edge <= reset_fall_pclk) begin
        before_okay++;
        if (result != APB_OKAY || rdata !== expected) begin
          fail($sformatf("log read completed before rst_n fell ended %s with %08h, expected %08h", result.name(), rdata, expected));
        end
      end else if (result == APB_OKAY) begin
        open_okay++;
        if (rdata !== expected) begin
          fail($sformatf("log read open when rst_n fell ended OKAY with %08h, expected the entry %08h", rdata, expected));
        end
      end else begin
        open_refused++;
        if (result != APB_ERROR || rdata !== 32'h0) begin
          fail($sformatf("log read open when rst_n fell ended %s with %08h", result.name(), rdata));
        end
      end

      // The reset empties the log; first access from the fourth pclk edge after the release
      wait (clk_reset_released);
      while (pclk_edges < reset_rise_pclk + 3) begin
        @(negedge pclk);
      end
      apb_start_at_once = 1;
      read_expect(REG_LOG_COUNT, 0, "log count after a clk reset");
      read_expect(REG_LOG_INDEX, 0, "log index after a clk reset");
      read_expect(REG_LOG_DATA_LO, 0, "log entry 0 after a clk reset");
      read_expect(REG_RECORD_NUMBER, 0, "record number after a clk reset");
    end
    if (open_okay + open_refused == 0) begin
      fail("testbench: no log read was open when rst_n fell");
    end
    note($sformatf("log reads around %0d clk resets: %0d completed before, %0d open and OKAY, %0d open and SLVERR, %0d set up inside",
                   trials, before_okay, open_okay, open_refused, inside_refused));
    fill_two_entries();
    check_log("log after the clk resets");
    disarm();

    // presetn falling in each quarter pclk cycle of a log read, records running back to back
    fail_default = 16'h0001;
    set_enables(16'h0003);
    arm(1);
    chain_left = 1000000;
    while (records_started < 2 || record_cycle < 20) begin
      @(posedge clk);
    end
    taken = 0;
    cut = 0;
    for (int quarter = 0; quarter < 56; quarter++) begin
      int          index;
      bit [11:0]   addr;
      bit [31:0]   expected;
      logic [31:0] rdata;
      index = quarter % 2;
      addr = quarter % 4 < 2 ? REG_LOG_DATA_LO : REG_LOG_DATA_HI;
      expected = addr == REG_LOG_DATA_HI ? log_expected[index][63:32] : log_expected[index][31:0];
      write_expect(REG_LOG_INDEX, index, "log index");
      @(negedge pclk);
      fork
        begin
          apb_start_at_once = 1;
          apb_access(0, addr, 0, rdata, result);
        end
        begin
          #((quarter * PCLK_PS / 4 + random_below(PCLK_PS / 4)) / 1000.0);
          while (pclk_near()) begin
            #0.037;
          end
          presetn = 0;
          #((4 + random_below(3)) * PCLK_PS / 1000.0);
          while (pclk_near()) begin
            #0.037;
          end
          presetn = 1;
        end
      join
      case (result)
        APB_ABORTED: begin
          cut++;
        end
        APB_OKAY: begin
          taken++;
          if (rdata !== expected) begin
            fail($sformatf("log read around presetn ended OKAY with %08h, expected %08h", rdata, expected));
          end
        end
        default: begin
          fail($sformatf("log read around presetn ended %s", result.name()));
        end
      endcase

      // First accesses after the release, held until the slave leaves reset
      apb_start_at_once = 1;
      read_expect(addr, expected, "first log read after presetn");
      read_expect(REG_LOG_INDEX, index, "log index after presetn");
    end
    note($sformatf("log reads around presetn: %0d completed, %0d ended by the reset, %0d records so far", taken, cut, records_started));
    if (cut == 0) begin
      fail("testbench: no log read was open when presetn fell");
    end
    chain_left = 0;
    wait_records_done();
    check_log("log after the presetn trials");
    disarm();
  endtask

  // Main
  task automatic finish_run();
    mte_gate_pkg::report();
    note($sformatf("%0d APB accesses, %0d record starts, %0d flag cycles checked, %0d clk cycles", apb_accesses, records_started,
                   flags_checked, posedges));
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
      test_name = "first_cycle";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8;
    end
    clk_period_ps = int'(period_ns * 1000.0 + 0.5);
    clk_low_ps = clk_period_ps - clk_period_ps / 2;
    random_state = 64'h9e3779b97f4a7c15 * longint'(seed) | 64'h1;
    repeat (4) void'(random_word());
    pclk_phase_ps = 1 + random_below(PCLK_PS - 2);
    for (int i = 0; i < 64; i++) begin
      flags_expected[i] = 0;
      flags_known[i] = 0;
    end
    $display("mte_gate_tb: test %s, seed %0d", test_name, seed);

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
      "first_cycle": test_first_cycle();
      "log_resets": test_log_resets();
      "idle": test_idle();
      default: fail({"no test named ", test_name});
    endcase
    wait_cycles(40);
    finish_run();
  end

  // Watchdog on simulated time
  initial begin
    #1000000;
    fail("watchdog: run did not finish in 1 ms of simulated time");
    finish_run();
  end

endmodule
