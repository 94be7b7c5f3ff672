// Sanfordite-MTE top-level testbench

module mte_tb;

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
  localparam bit [11:0] REG_MASK_RDATA_LO = 12'h030;
  localparam bit [11:0] REG_MASK_RDATA_HI = 12'h034;
  localparam bit [11:0] REG_LOG_COUNT     = 12'h040;
  localparam bit [11:0] REG_LOG_LOST      = 12'h044;
  localparam bit [11:0] REG_LOG_INDEX     = 12'h048;
  localparam bit [11:0] REG_LOG_DATA_LO   = 12'h04c;
  localparam bit [11:0] REG_LOG_DATA_HI   = 12'h050;

  // STATUS bits
  localparam int ST_RUN     = 0;
  localparam int ST_RECORD  = 1;
  localparam int ST_BUSY    = 2;
  localparam int ST_READOUT = 3;
  localparam int ST_CLEAR   = 4;
  localparam int ST_FULL    = 5;
  localparam int ST_LOST    = 6;
  localparam int ST_FAIL    = 7;

  localparam int LATENCY = 10;
  localparam int RASTER_WORDS = 4096;
  localparam int PCLK_PS = 10000;

  // A request that changes this close to a clk edge may be seen an edge later
  localparam int CLOSE_PS = 50;
  localparam int HISTORY = 16384;

  // Count clear cut: clk edges from the command's first access-phase edge to the rst_n fall
  // that stops the sweep right after it issues its second-to-last address
  localparam int CUT_AFTER_ACCESS = 131;
  localparam int CUT_SPREAD = 3;

  typedef enum int {APB_OKAY, APB_ERROR, APB_ABORTED} apb_result_t;
  typedef enum int {PIN_NORMAL, PIN_CUT, PIN_RESET} pin_mode_t;
  typedef enum int {TRAFFIC_NONE, TRAFFIC_FULL, TRAFFIC_SPARSE} traffic_t;
  typedef enum int {STARTS_OFF, STARTS_BACK_TO_BACK, STARTS_RANDOM} starts_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_DROPS, READY_LOW} ready_t;

  typedef struct {
    longint    index;
    int        channel;
    bit [31:0] slots;
  } injection_t;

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
  logic         rdo_ready = 0;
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
  string    test_name;
  int       seed;
  int       clk_period_ps;
  int       clk_low_ps;
  int       pclk_phase_ps;
  int       columns_per_cycle = 4;
  mte_model model;

  // Random numbers, one xorshift stream per process
  class random_stream;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed | 64'h1;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(word() % limit);
    endfunction

    function bit [63:0] long_word();
      return {word(), word()};
    endfunction

    // One channel's slots: sorted fine times with ties and boundary positions
    function bit [31:0] slots(inout bit level, input bit full, input int boundary [$]);
      int        fine [4];
      bit [31:0] result;
      for (int i = 0; i < 4; i++) begin
        fine[i] = below(64);
        if (boundary.size() > 0 && below(4) == 0) begin
          fine[i] = boundary[below(boundary.size())];
        end
      end
      for (int i = 1; i < 4; i++) begin
        if (below(8) == 0) begin
          fine[i] = fine[i - 1];
        end
      end
      for (int i = 1; i < 4; i++) begin
        for (int j = i; j > 0 && fine[j - 1] > fine[j]; j--) begin
          int swap;
          swap = fine[j];
          fine[j] = fine[j - 1];
          fine[j - 1] = swap;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (full || below(2) == 0) begin
          if (below(8) != 0) begin
            level = !level;
          end
          result[8 * i +: 8] = {1'b1, level, 6'(fine[i])};
        end else begin
          result[8 * i +: 8] = {1'b0, 7'(word())};
        end
      end
      return result;
    endfunction
  endclass

  random_stream test_random;
  random_stream driver_random;
  random_stream sink_random;
  random_stream scan_random;

  function automatic longint unsigned mix(longint unsigned value);
    value = value + 64'h9e3779b97f4a7c15;
    value = (value ^ (value >> 30)) * 64'hbf58476d1ce4e5b9;
    value = (value ^ (value >> 27)) * 64'h94d049bb133111eb;
    return value ^ (value >> 31);
  endfunction

  // Reporting
  int errors = 0;
  longint posedges = 0;
  longint pclk_edges = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0.3f ns, clk edge %0d: %s", $realtime, posedges, text);
    end
    if (errors == 30) begin
      $display("ERROR further errors are counted but not shown");
    end
  endfunction

  function automatic string choose(bit condition, string yes, string no);
    if (condition) begin
      return yes;
    end
    return no;
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // Clocks and reset bookkeeping
  realtime last_clk_rise = 0;

  always @(posedge clk) begin
    posedges = posedges + 1;
    last_clk_rise = $realtime;
  end

  realtime last_pclk_rise = 0;

  always @(posedge pclk) begin
    pclk_edges = pclk_edges + 1;
    last_pclk_rise = $realtime;
  end

  // Clock edges close to now, or counted up to a given time
  function automatic bit clk_close();
    int phase_ps;
    phase_ps = int'(($realtime - last_clk_rise) * 1000.0 + 0.5) % clk_period_ps;
    return phase_ps < CLOSE_PS || clk_period_ps - phase_ps < CLOSE_PS;
  endfunction

  function automatic bit pclk_close();
    int phase_ps;
    phase_ps = int'(($realtime - last_pclk_rise) * 1000.0 + 0.5) % PCLK_PS;
    return phase_ps < CLOSE_PS || PCLK_PS - phase_ps < CLOSE_PS;
  endfunction

  function automatic longint clk_edges_at(realtime at);
    longint at_ps;
    at_ps = longint'(at * 1000.0 + 0.5);
    if (at_ps < clk_low_ps) begin
      return 0;
    end
    return (at_ps - clk_low_ps) / clk_period_ps + 1;
  endfunction

  function automatic bit clk_close_at(realtime at);
    longint phase_ps;
    phase_ps = (longint'(at * 1000.0 + 0.5) - clk_low_ps) % clk_period_ps;
    if (phase_ps < 0) begin
      phase_ps += clk_period_ps;
    end
    return phase_ps < CLOSE_PS || clk_period_ps - phase_ps < CLOSE_PS;
  endfunction

  longint reset_fall_pin = 0;
  longint reset_fall_pclk = 0;
  longint reset_rise_pin = 0;
  longint reset_rise_pclk = 0;
  bit     clk_reset_released = 0;
  longint preset_fall_pclk = 0;
  longint preset_rise_pclk = 0;
  bit     apb_reset_released = 0;
  int     reset_events = 0;

  // First pclk edge at which the slave takes a new access, and whether it may be one later
  longint slave_ready_pclk = 0;
  bit     slave_ready_late = 0;

  // Driver and sink state touched by the reset monitors
  bit         quiet_force = 1;
  longint     quiet_until = 0;
  bit         drv_run = 0;
  bit         drv_active = 0;
  bit         drv_stop_pending = 0;
  longint     drv_next = 0;
  int         drv_step = 4 * 8192;
  longint     restart_plan [$];
  bit         start_now = 0;
  bit         start_ignored = 0;
  bit         rdo_expect = 0;
  bit         rdo_clear_mode = 0;
  longint     rdo_cut_at = -1;
  bit         count_clear_running = 0;

  // Starts and a run set planned at given pin cycles, records restarted at a given cycle
  longint     planned_starts [$];
  longint     planned_run_pin = -1;
  int         restart_at_index = 0;

  // CTRL.run as the accepted writes left it, and clk resets so far
  bit         ctrl_run = 0;
  int         clk_resets = 0;

  always @(negedge rst_n) begin
    reset_fall_pin = posedges;
    reset_fall_pclk = pclk_edges;
    clk_reset_released = 0;
    reset_events++;
    clk_resets++;
    drv_run = 0;
    drv_active = 0;
    drv_stop_pending = 0;
    restart_plan.delete();
    start_now = 0;
    planned_starts.delete();
    planned_run_pin = -1;
    ctrl_run = 0;

    // Every register holds its reset value from the fourth clk edge after the fall, or the
    // fifth when the fall is close to an edge, and trig_fail is low from then on
    model.clear_fail_seen(posedges + (clk_close() ? 5 : 4));
    drv_step = columns_per_cycle * 8192;
    if (rdo_expect) begin
      rdo_cut_at = posedges + 4;
    end
    if ((rdo_expect && rdo_clear_mode) || count_clear_running) begin
      model.partial_clear();
    end
  end

  always @(posedge rst_n) begin
    reset_rise_pin = posedges;
    reset_rise_pclk = pclk_edges;
    clk_reset_released = 1;
    reset_events++;
    quiet_until = posedges + 8;
  end

  always @(negedge presetn) begin
    preset_fall_pclk = pclk_edges;
    apb_reset_released = 0;
    reset_events++;
    slave_ready_pclk = NEVER;
    slave_ready_late = 0;
  end

  // Partitions idle after every clk reset
  // Each root gate is held open through the reset, so even a partition whose clock was stopped
  // leaves it with no flag or readout word pending.
  always @(negedge clk) begin
    if (clk_reset_released && posedges > reset_rise_pin + 4 && posedges <= reset_rise_pin + 40) begin
      if (trig_fail !== 16'h0 || rdo_valid !== 1'b0) begin
        fail($sformatf("trig_fail %04h, rdo_valid %b within 40 cycles of a clk reset", trig_fail, rdo_valid));
      end
    end
  end

  always @(posedge presetn) begin
    preset_rise_pclk = pclk_edges;
    apb_reset_released = 1;
    reset_events++;

    // Ready from the second edge after the domain leaves reset
    slave_ready_pclk = preset_rise_pclk + 6;
    slave_ready_late = pclk_close();
  end

  // Check the APB response outputs while the slave is in reset
  always @(negedge pclk) begin
    if (pclk_edges >= preset_fall_pclk + 3 && (!apb_reset_released || pclk_edges <= preset_rise_pclk + 4)) begin
      if (apb_ready !== 1'b0 || apb_slverr !== 1'b0) begin
        fail("apb_ready or apb_slverr not low while the pclk domain is in reset");
      end
    end
  end

  // Edge-stream driver, model and trigger scoreboard (clk falling edge)
  traffic_t   traffic = TRAFFIC_NONE;
  bit [15:0]  traffic_mask = 16'hffff;
  bit         boundary_bias = 0;
  starts_t    starts_kind = STARTS_OFF;
  int         starts_left = 0;
  int         restart_every = 0;
  int         restart_permille = 0;
  longint     starts_issued = 0;
  bit         drv_level [16];
  injection_t injections [$];

  // Slots driven at a given pin cycle, whether or not a record runs
  injection_t pin_injections [$];

  // Coverage of the edge-stream corners
  longint boundary_edges = 0;
  longint beyond_edges = 0;

  bit [511:0] pin_edges [64];
  bit         pin_start [64];
  int         log_count_after [HISTORY];
  longint     log_lost_after [HISTORY];
  int         records_after [HISTORY];
  pin_mode_t  model_mode = PIN_NORMAL;
  int         mask_faults_seen = 0;

  longint first_flag_cycle = -1;
  longint first_predicted_pin = -1;
  longint observed_flags [16];
  longint masked_flags [16];
  longint unmasked_flags [16];
  int     switch_cycles = 0;
  bit     switch_early = 0;
  bit     switch_close = 0;

  // Trigger enable write open when rst_n fell at clk edge cut_fall, with the edges it would
  // have masked from had it been served
  bit     cut_watch = 0;
  longint cut_fall = 0;
  longint cut_from = 0;
  longint cut_edge = 0;
  bit     cut_against_okay = 0;
  bit     cut_against_error = 0;
  longint records_finished = 0;
  longint record_cycles_seen = 0;
  bit     count_sentinel = 0;
  longint sentinel_flag_cycles = 0;

  always @(negedge clk) begin
    clock_step();
  end

  function automatic void clock_step();
    longint      now;
    logic [15:0] observed;
    now = posedges;
    observed = trig_fail;
    if (first_flag_cycle < 0 && !$isunknown(observed) && observed != 16'h0) begin
      first_flag_cycle = now;
    end

    // The value driven from this edge is sampled at the next one
    model.sample_port(now + 1, !$isunknown(observed) && observed != 16'h0);
    if (now >= LATENCY) begin
      check_pin(now - LATENCY, observed);
    end
    sink_step(now);
    drive_pin(now);
  endfunction

  // Which rules apply to a pin cycle around the last clk reset
  function automatic pin_mode_t pin_mode(longint pin);
    if (pin < reset_fall_pin - 6) begin
      return PIN_NORMAL;
    end
    if (pin <= reset_fall_pin + 2) begin
      return PIN_CUT;
    end
    if (clk_reset_released && pin >= reset_rise_pin + 8) begin
      return PIN_NORMAL;
    end
    return PIN_RESET;
  endfunction

  function automatic void check_pin(longint pin, logic [15:0] observed);
    pin_mode_t mode;
    int        slot;
    slot = int'(pin % 64);
    mode = pin_mode(pin);
    case (mode)
      PIN_NORMAL: begin
        if (model_mode == PIN_RESET) begin
          model.end_uncertain();
        end
        model.cycle(pin_edges[slot], pin_start[slot], pin, observed);
        if ($isunknown(observed) || !model.trigger_matches(observed, pin + LATENCY)) begin
          fail($sformatf("trig_fail for the cycle presented at edge %0d (record %0d, cycle %0d, column %0d): seen %04h, expected %s",
                         pin + 1, model.records, model.record_index, model.first_column, observed,
                         model.trigger_expected(pin + LATENCY)));
        end
        if ((model.flags & model.trig_en_surely(pin + LATENCY)) != 16'h0 && first_predicted_pin < 0) begin
          first_predicted_pin = pin;
        end
        count_trigger_enables(pin + LATENCY, observed);
      end
      PIN_CUT: begin
        if (model_mode == PIN_NORMAL) begin
          model.begin_uncertain(reset_fall_pin - 16);
        end
        model.cycle(pin_edges[slot], pin_start[slot], pin, 16'hffff);
        if (observed !== 16'h0) begin
          fail($sformatf("trig_fail %04h from the fourth clk edge of a reset", observed));
        end
      end
      default: begin
        if (model_mode != PIN_RESET) begin
          model.enter_reset();
        end
        model.cycle_in_reset();
        if (observed !== 16'h0) begin
          fail($sformatf("trig_fail %04h during a clk reset", observed));
        end
      end
    endcase
    model_mode = mode;
    if (mode != PIN_RESET) begin
      check_commit_revisits(pin);
      if (model.record_cycle) begin
        last_record_pin = pin;
      end
    end
    check_disabled_partitions(observed);

    // Bookkeeping for the log and figure checks
    log_count_after[pin % HISTORY] = model.log_count;
    log_lost_after[pin % HISTORY] = model.log_lost;
    records_after[pin % HISTORY] = model.records;
    if (model.mask_faults != mask_faults_seen) begin
      mask_faults_seen = model.mask_faults;
      fail({"testbench: ", model.mask_fault_text});
    end
    if (mode == PIN_NORMAL) begin
      for (int ch = 0; ch < 16; ch++) begin
        if (observed[ch] === 1'b1) begin
          observed_flags[ch]++;
        end
      end
      if (model.last_cycle) begin
        records_finished++;
      end
      if (count_sentinel && model.record_cycle) begin
        record_cycles_seen++;
        if (observed[model.sentinel] === 1'b1) begin
          sentinel_flag_cycles++;
        end
      end
    end
  endfunction

  // Failures kept from and passed to the trigger port, and the edges around the last enable write
  function automatic void count_trigger_enables(longint drive_edge, logic [15:0] observed);
    bit [15:0] surely;
    bit [15:0] possibly;
    surely = model.trig_en_surely(drive_edge);
    possibly = model.trig_en_possibly(drive_edge);
    for (int ch = 0; ch < 16; ch++) begin
      if (model.flags[ch] && !possibly[ch]) begin
        masked_flags[ch]++;
      end
      if (model.flags[ch] && surely[ch]) begin
        unmasked_flags[ch]++;
      end
    end
    if (drive_edge >= model.trig_en_edge - 2 && drive_edge <= model.trig_en_edge && model.record_cycle && model.flags == 16'hffff) begin
      switch_cycles++;
    end
    if (drive_edge == model.trig_en_edge - 1 && model.trig_en_from < model.trig_en_edge) begin
      switch_early = observed === (model.flags & model.trig_en);
    end

    // Edges from the fall of rst_n to the reset against both outcomes of a write open then
    if (cut_watch && drive_edge >= cut_fall && drive_edge <= cut_fall + 3) begin
      if (observed !== (model.flags & model.trig_en_before)) begin
        cut_against_error = 1;
      end
      if ((drive_edge < cut_from && observed !== (model.flags & model.trig_en_before)) ||
          (drive_edge >= cut_edge && observed !== (model.flags & model.trig_en))) begin
        cut_against_okay = 1;
      end
    end
  endfunction

  // Accumulator words that meet their own update in flight
  // A column can be committed in two consecutive cycles only across a restart after cycle 0,
  // which commits nothing beyond column CPC-1. Only accumulator banks 0 to 3 therefore forward
  // an update to the next cycle's lookup, and banks 4 to 7 never do.
  longint last_record_pin = -1000;
  longint commit_pin_before = -1000;
  int     commit_columns_before [$];
  int     commit_columns_now [$];

  function automatic void check_commit_revisits(longint pin);
    // Skip cycles without commits cheaply, since this runs in every cycle
    if (model.history.size() == 0 || model.history[model.history.size() - 1].pin != pin) begin
      if (commit_columns_before.size() != 0) begin
        commit_columns_before.delete();
      end
      return;
    end
    commit_columns_now.delete();
    for (int i = model.history.size() - 1; i >= 0 && model.history[i].pin == pin; i--) begin
      commit_columns_now.push_back(model.history[i].column);
    end
    if (commit_pin_before == pin - 1) begin
      foreach (commit_columns_now[i]) begin
        foreach (commit_columns_before[j]) begin
          if (commit_columns_now[i] == commit_columns_before[j] && commit_columns_now[i] >= columns_per_cycle) begin
            fail($sformatf("testbench: column %0d committed in consecutive cycles %0d and %0d", commit_columns_now[i], pin - 1, pin));
          end
        end
      end
    end
    commit_columns_before = commit_columns_now;
    commit_pin_before = pin;
  endfunction

  // Partitions without an enabled channel
  // The framer keeps such a partition's gates shut during records, and nothing of it may show
  // at the pins whether or not its clock runs.
  function automatic void check_disabled_partitions(logic [15:0] observed);
    if (observed == 16'h0) begin
      return;
    end
    for (int p = 0; p < 4; p++) begin
      if (model.chan_en[4 * p +: 4] == 4'h0 && observed[4 * p +: 4] !== 4'h0) begin
        fail($sformatf("trig_fail %04h from partition %0d, which has no enabled channel", observed, p));
      end
    end
  endfunction

  function automatic void drive_pin(longint pin);
    bit         start;
    bit         in_record;
    bit         quiet_now;
    longint     index;
    bit [511:0] edges;
    int         boundary [$];

    quiet_now = quiet_force || pin < quiet_until;

    // Run set by a planned write, from the first cycle after its effect edge
    if (planned_run_pin >= 0 && pin >= planned_run_pin) begin
      drv_run = 1;
      planned_run_pin = -1;
    end

    // Record starts
    start = 0;
    if (!quiet_now) begin
      if (planned_starts.size() > 0 && planned_starts[0] == pin) begin
        start = 1;
        void'(planned_starts.pop_front());
      end else if (start_ignored) begin
        start = 1;
        start_ignored = 0;
      end else if (drv_run && drv_active && restart_at_index > 0 && drv_next == restart_at_index) begin
        // Short records go on restarting while a stop is on its way, so that no record
        // reaches the mask words that the test has left unwritten
        start = 1;
      end else if (drv_run && !drv_stop_pending) begin
        if (start_now) begin
          start = 1;
          start_now = 0;
        end else if (drv_active && restart_plan.size() > 0 && drv_next == restart_plan[0]) begin
          start = 1;
          void'(restart_plan.pop_front());
        end else begin
          case (starts_kind)
            STARTS_BACK_TO_BACK: begin
              start = starts_left > 0 && (!drv_active || (restart_every > 0 && drv_next == restart_every));
            end
            STARTS_RANDOM: begin
              if (starts_left > 0) begin
                if (!drv_active) begin
                  start = driver_random.below(8) == 0;
                end else begin
                  start = driver_random.below(1000) < restart_permille;
                end
              end
            end
            default: begin
              start = 0;
            end
          endcase
          if (start) begin
            starts_left--;
          end
        end
      end
    end

    // Driver copy of the framer
    in_record = 0;
    index = 0;
    if (start && drv_run) begin
      in_record = 1;
      starts_issued++;
    end else if (drv_active) begin
      in_record = 1;
      index = drv_next;
    end
    if (in_record) begin
      if ((index + 1) * drv_step >= RECORD_SPAN) begin
        drv_active = 0;
      end else begin
        drv_active = 1;
        drv_next = index + 1;
      end
    end

    // Fine times that land exactly on a column boundary
    if (boundary_bias && in_record) begin
      for (int f = 0; f < 64; f++) begin
        if (((64 * index * drv_step + f * drv_step) & 64'h7ffff) == 0) begin
          boundary.push_back(f);
        end
      end
    end

    // Edges, with directed slots taking precedence
    for (int ch = 0; ch < 16; ch++) begin
      bit [31:0] slots;
      slots = driver_random.word() & 32'h7f7f7f7f;
      if (!quiet_now && traffic != TRAFFIC_NONE && traffic_mask[ch]) begin
        slots = driver_random.slots(drv_level[ch], traffic == TRAFFIC_FULL, boundary);
      end
      if (!quiet_now) begin
        foreach (injections[i]) begin
          if (injections[i].channel == ch && (injections[i].index < 0 || (in_record && injections[i].index == index))) begin
            slots = injections[i].slots;
            injections.delete(i);
            break;
          end
        end
        foreach (pin_injections[i]) begin
          if (pin_injections[i].channel == ch && pin_injections[i].index == pin) begin
            slots = pin_injections[i].slots;
            pin_injections.delete(i);
            break;
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (slots[8 * i + 7]) begin
          drv_level[ch] = slots[8 * i + 6];
          if (in_record) begin
            longint position;
            position = 64 * index * drv_step + longint'(slots[8 * i +: 6]) * drv_step;
            if ((position & 64'h7ffff) == 0) begin
              boundary_edges++;
            end
            if ((position >> 19) >= 1024) begin
              beyond_edges++;
            end
          end
        end
      end
      edges[32 * ch +: 32] = slots;
    end

    edge_data = edges;
    edge_record_start = start;
    pin_edges[pin % 64] = edges;
    pin_start[pin % 64] = start;
  endfunction

  // Readout sink
  ready_t     ready_kind = READY_ALWAYS;
  int         ready_low_left = 0;
  int         rdo_words = 0;
  bit         rdo_held = 0;
  logic [63:0] rdo_held_data;
  logic       rdo_held_last;
  longint     rdo_stalls = 0;
  bit         startup_done = 0;

  function automatic void sink_step(longint now);
    logic valid;
    bit   ready;

    if (rdo_cut_at >= 0 && now >= rdo_cut_at) begin
      rdo_expect = 0;
      rdo_held = 0;
      rdo_cut_at = -1;
    end
    valid = rdo_valid;

    // Stalled word must hold
    if (rdo_held) begin
      if (valid !== 1'b1 || rdo_data !== rdo_held_data || rdo_last !== rdo_held_last) begin
        fail("rdo_valid, rdo_data or rdo_last changed before the word transferred");
      end
    end

    // Choose rdo_ready for the next edge
    case (ready_kind)
      READY_ALWAYS: begin
        ready = 1;
      end
      READY_RANDOM: begin
        ready = sink_random.below(10) < 7;
      end
      READY_DROPS: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          ready = 0;
        end else if (sink_random.below(16) == 0) begin
          ready_low_left = sink_random.below(10);
          ready = 0;
        end else begin
          ready = 1;
        end
      end
      default: begin
        ready = 0;
      end
    endcase
    rdo_ready = ready;

    if (startup_done && $isunknown(valid)) begin
      fail("rdo_valid unknown");
    end
    rdo_held = 0;
    if (valid === 1'b1) begin
      if (!rdo_expect) begin
        // Skip the first three edges, before the power-up reset reaches the output register
        if (now >= 4) begin
          fail("rdo_valid high outside a readout");
        end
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
    if (!model.word_matches(partition, column, rdo_data)) begin
      fail($sformatf("readout word %0d (partition %0d, column %0d): seen %016h, expected %016h%s",
                     rdo_words, partition, column, rdo_data, model.expected_word(partition, column),
                     choose(model.word_exact(partition, column), "", " or less")));
    end
    if (rdo_last !== (rdo_words == RASTER_WORDS - 1)) begin
      fail($sformatf("rdo_last is %0b with readout word %0d", rdo_last, rdo_words));
    end
    if (rdo_clear_mode) begin
      model.clear_word(partition, column);
    end
    rdo_words++;
    if (rdo_words == RASTER_WORDS) begin
      rdo_expect = 0;
    end
  endfunction

  // APB master (drives and samples on the pclk falling edge)
  bit     apb_hold_open = 0;
  bit     apb_start_now = 0;
  bit     stop_on_setup = 0;
  longint apb_setup_edge;
  longint apb_setup_clk;
  longint apb_done_edge;
  longint apb_done_clk;
  longint apb_accesses = 0;
  int     stops = 0;
  int     cut_stops = 0;

  // clk edge count at the first pclk edge of each access phase, where the request rises
  longint apb_access_clk = 0;
  bit     apb_in_access = 0;

  // Access between the edge that samples its setup phase and the sight of apb_ready
  bit     apb_open = 0;

  // Trigger enable writes followed to the pclk edge at which the slave raises the request
  int     trig_en_access = 0;
  bit     trig_en_requested = 0;
  longint trig_en_request_pclk = 0;
  longint trig_en_request_clk = 0;
  int     trig_en_request_phase = 0;
  bit     trig_en_cut = 0;

  task automatic follow_trig_en(int access, bit [15:0] value, longint setup_edge);
    longint request;

    // Wait for the slave to be ready, unless the access ends first
    request = setup_edge;
    while (request < slave_ready_pclk) begin
      @(posedge pclk);
      request++;
      if (access != trig_en_access) begin
        return;
      end
    end

    // Hand the model the clk edge and phase of the request edge
    trig_en_requested = 1;
    trig_en_request_pclk = request;
    trig_en_request_clk = posedges;
    trig_en_request_phase = int'(($realtime - last_clk_rise) * 1000.0 + 0.5) % clk_period_ps;
    switch_close = clk_close();
    switch_cycles = 0;
    model.write_trig_en(value, posedges, switch_close);

    // A slave that left reset close to a pclk edge may raise it one edge later
    if (request == slave_ready_pclk && slave_ready_late) begin
      model.delay_trig_en();
      @(posedge pclk);
      if (access == trig_en_access) begin
        trig_en_request_pclk = request + 1;
        model.settle_trig_en(posedges, clk_close());
      end
    end
  endtask

  // Request edge of every access, followed like that of a trigger enable write
  int     request_id = 0;
  bit     request_known = 0;
  longint request_clk = 0;
  bit     request_close = 0;
  bit     request_late = 0;

  task automatic follow_request(int access, longint setup_edge);
    longint request;
    request = setup_edge;
    while (request < slave_ready_pclk) begin
      @(posedge pclk);
      request++;
      if (access != request_id) begin
        return;
      end
    end
    request_known = 1;
    request_clk = posedges;
    request_close = clk_close();
    request_late = request == slave_ready_pclk && slave_ready_late;
  endtask

  // Clk edges at which the acknowledge of the access just ended may have risen
  longint ack_first;
  longint ack_last;

  function automatic void find_acknowledge();
    ack_first = apb_setup_clk + 5;
    if (request_known) begin
      // Near a clk reset the slave may be ready earlier than followed here, after an access
      // that it refused at once
      if (clk_reset_released && apb_setup_edge > reset_rise_pclk + 8) begin
        ack_first = request_clk + 5;
      end
      ack_last = request_clk + 5 + longint'(request_close);

      // A request one pclk edge late, after presetn
      if (request_late) begin
        ack_last += (PCLK_PS + clk_period_ps - 1) / clk_period_ps;
      end
    end else begin
      ack_last = posedges;
    end
  endfunction

  // STATUS[7] of a read against the model, just before its acknowledge edge
  bit fail_read_zero;
  bit fail_read_one;

  function automatic void check_fail_seen_read(logic value);
    find_acknowledge();
    fail_read_zero = 0;
    fail_read_one = 0;
    for (longint at_edge = ack_first - 1; at_edge <= ack_last - 1; at_edge++) begin
      if (model.fail_seen_at(at_edge)) begin
        fail_read_one = 1;
      end else begin
        fail_read_zero = 1;
      end
    end
    if (value === 1'bx || value === 1'bz || (value ? !fail_read_one : !fail_read_zero)) begin
      fail($sformatf("STATUS read set up at clk edge %0d, acknowledge at clk edge %0d%s: fail seen %b, expected %s",
                     apb_setup_clk, ack_first, ack_last > ack_first ? $sformatf(" to %0d", ack_last) : "", value,
                     fail_read_zero && fail_read_one ? "0 or 1" : (fail_read_one ? "1" : "0")));
    end
  endfunction

  // A write that sets run from 0 clears fail seen at its acknowledge edge
  // Every flag of an earlier record is on trig_fail at least 6 cycles before that edge, and the
  // first flag of the new run is driven from the ninth edge after it at the earliest, so no
  // sample from the fourth edge before it through the ninth after it may be high.
  longint run_write_edge = -1;

  function automatic void note_ctrl_write(bit run);
    longint flagged;
    if (run && !ctrl_run) begin
      find_acknowledge();
      run_write_edge = ack_first;
      model.clear_fail_seen(ack_last);
      flagged = model.port_high_between(ack_last - 4, ack_first + 9);
      if (flagged != NEVER) begin
        fail($sformatf("trig_fail high at clk edge %0d, %0d edges from the run-setting write that took effect at clk edge %0d%s",
                       flagged, flagged - ack_first, ack_first, ack_last > ack_first ? $sformatf(" or %0d", ack_last) : ""));
      end
    end
    ctrl_run = run;
  endfunction

  always @(posedge pclk) begin
    if (apb_sel && apb_enable && !apb_in_access) begin
      apb_access_clk = posedges;
    end
    apb_in_access = apb_sel && apb_enable;
  end

  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output logic [31:0] rdata, output apb_result_t result);
    int waits;
    int resets_before;
    int clk_resets_before;
    bit trig_en_write;

    // Setup phase, at once if pclk is low and that was asked for
    if (!(apb_start_now && pclk === 1'b0)) begin
      @(negedge pclk);
    end
    apb_start_now = 0;
    while (!presetn && !apb_hold_open) begin
      @(negedge pclk);
    end
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    apb_setup_edge = pclk_edges + 1;
    resets_before = reset_events;
    clk_resets_before = clk_resets;
    apb_accesses++;
    @(posedge pclk);
    apb_setup_clk = posedges;
    if (stop_on_setup) begin
      model.request_stop(apb_setup_clk);
    end

    apb_open = 1;
    request_id++;
    request_known = 0;
    fork
      follow_request(request_id, apb_setup_edge);
    join_none

    // The model takes a trigger enable write from its request edge
    trig_en_write = write && addr[11:2] == REG_TRIG_EN[11:2];
    if (trig_en_write) begin
      if (trig_en_cut) begin
        fail("testbench: TRIG_EN written before the outcome of a cut write was read");
      end
      trig_en_access++;
      trig_en_requested = 0;
      fork
        follow_trig_en(trig_en_access, wdata[15:0], apb_setup_edge);
      join_none
    end

    // Access phase until ready
    @(negedge pclk);
    waits = 0;
    if (presetn || apb_hold_open) begin
      apb_enable = 1;
    end
    forever begin
      if (!presetn && !apb_hold_open) begin
        apb_sel = 0;
        apb_enable = 0;
        apb_open = 0;
        request_id++;
        rdata = 'x;
        result = APB_ABORTED;

        // A trigger enable write cut by presetn may or may not take effect
        if (trig_en_write) begin
          trig_en_access++;
          if (!trig_en_requested) begin
            model.write_trig_en(wdata[15:0], apb_setup_clk, 0);
          end
          model.delay_trig_en();
          trig_en_cut = 1;
        end
        return;
      end
      if (apb_ready === 1'b1) begin
        break;
      end
      @(negedge pclk);
      waits++;
      if (waits > 3000) begin
        fail($sformatf("APB access to %03h never completed", addr));
        apb_sel = 0;
        apb_enable = 0;
        apb_open = 0;
        request_id++;
        rdata = 'x;
        result = APB_ABORTED;
        return;
      end
    end
    rdata = apb_rdata;
    result = apb_slverr === 1'b1 ? APB_ERROR : APB_OKAY;
    if ($isunknown(apb_slverr)) begin
      fail("apb_slverr unknown with apb_ready");
    end
    apb_open = 0;

    // Fail seen against the model, on every STATUS read and run-setting write
    // A CTRL write that a clk reset met has its effect undone by the reset.
    if (!write && addr[11:2] == REG_STATUS[11:2] && result == APB_OKAY) begin
      check_fail_seen_read(rdata[ST_FAIL]);
    end
    if (write && addr[11:2] == REG_CTRL[11:2] && result == APB_OKAY && clk_resets == clk_resets_before) begin
      note_ctrl_write(wdata[0]);
    end
    request_id++;
    if (trig_en_write) begin
      trig_en_access++;
      if (!trig_en_requested && result == APB_OKAY) begin
        fail($sformatf("TRIG_EN write ended OKAY before its request edge, pclk edge %0d", apb_setup_edge));
        model.write_trig_en(wdata[15:0], apb_setup_clk, 0);
      end else if (trig_en_requested && result == APB_ERROR) begin
        model.refuse_trig_en();
      end
    end
    apb_done_edge = apb_setup_edge + 1 + waits;

    // Ready again from the third edge after the one that samples apb_ready
    slave_ready_pclk = apb_done_edge + 3;
    slave_ready_late = 0;
    @(posedge pclk);
    apb_done_clk = posedges;
    if (stop_on_setup) begin
      model.close_stop(apb_done_clk - 1);
      stop_on_setup = 0;
    end

    // Wait states outside resets
    if (reset_events == resets_before && rst_n && presetn && apb_done_edge - apb_setup_edge > 16) begin
      fail($sformatf("APB access to %03h took %0d pclk cycles from its setup phase", addr, apb_done_edge - apb_setup_edge));
    end
    @(negedge pclk);
    apb_sel = 0;
    apb_enable = 0;
  endtask

  // One master process; callers queue a single request and wait for it
  bit          apb_request = 0;
  bit          apb_request_write;
  bit [11:0]   apb_request_addr;
  bit [31:0]   apb_request_wdata;
  logic [31:0] apb_response_rdata;
  apb_result_t apb_response;
  event        apb_done;

  initial begin
    forever begin
      wait (apb_request);
      apb_transfer(apb_request_write, apb_request_addr, apb_request_wdata, apb_response_rdata, apb_response);
      apb_request = 0;
      ->apb_done;
    end
  end

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output logic [31:0] rdata, output apb_result_t result);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request = 1;
    @(apb_done);
    rdata = apb_response_rdata;
    result = apb_response;
  endtask

  function automatic string result_name(apb_result_t result);
    case (result)
      APB_OKAY: return "OKAY";
      APB_ERROR: return "SLVERR";
      default: return "aborted";
    endcase
  endfunction

  task automatic write_expect(bit [11:0] addr, bit [31:0] data, apb_result_t expected, string what);
    logic [31:0] rdata;
    apb_result_t result;
    apb_access(1, addr, data, rdata, result);
    if (result != expected) begin
      fail($sformatf("%s: write of %08h to %03h ended %s, expected %s", what, data, addr, result_name(result), result_name(expected)));
    end
    if (result == APB_ERROR && rdata !== 32'h0) begin
      fail($sformatf("%s: refused write returned apb_rdata %08h", what, rdata));
    end

    // A mask access must never meet a record's mask fetch, so one is accepted only after the
    // last record cycle has drained
    if (addr == REG_MASK_CMD && result == APB_OKAY && (drv_run || drv_active || last_record_pin + 16 >= apb_setup_clk)) begin
      fail($sformatf("%s: mask access accepted with run set or %0d clk cycles after a record cycle", what, apb_setup_clk - last_record_pin));
    end
  endtask

  task automatic read_value(bit [11:0] addr, output logic [31:0] value, input string what);
    apb_result_t result;
    apb_access(0, addr, 0, value, result);
    if (result != APB_OKAY) begin
      fail($sformatf("%s: read of %03h ended %s", what, addr, result_name(result)));
    end
  endtask

  task automatic read_expect(bit [11:0] addr, bit [31:0] expected, string what);
    logic [31:0] value;
    read_value(addr, value, what);
    if (value !== expected) begin
      fail($sformatf("%s: register %03h read %08h, expected %08h", what, addr, value, expected));
    end
  endtask

  task automatic read_refused(bit [11:0] addr, string what);
    logic [31:0] value;
    apb_result_t result;
    apb_access(0, addr, 0, value, result);
    if (result != APB_ERROR) begin
      fail($sformatf("%s: read of %03h ended %s, expected SLVERR", what, addr, result_name(result)));
    end else if (value !== 32'h0) begin
      fail($sformatf("%s: refused read returned %08h", what, value));
    end
  endtask

  // Common steps
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(string what);
    logic [31:0] status;
    for (int i = 0; i < 600; i++) begin
      read_value(REG_STATUS, status, what);
      if (status[ST_BUSY] === 1'b0) begin
        return;
      end
    end
    fail({what, ": STATUS.busy never fell"});
  endtask

  // Release both resets and read the identity
  task automatic bring_up(bit print_figure);
    logic [31:0] id;
    #((70 * clk_period_ps + test_random.below(3000)) / 1000.0);
    avoid_edges();
    rst_n = 1;
    #((PCLK_PS + test_random.below(PCLK_PS)) / 1000.0);
    avoid_edges();
    presetn = 1;
    @(negedge clk);
    quiet_force = 0;
    repeat (8) @(negedge pclk);
    startup_done = 1;
    read_value(REG_ID, id, "identity");
    if (id[31:4] !== model.id_value() >> 4) begin
      fail($sformatf("ID reads %08h, expected %07hX", id, model.id_value() >> 4));
    end
    if (id[3:0] < 2 || id[3:0] > 4) begin
      fail($sformatf("ID gives %0d columns per cycle", id[3:0]));
    end else begin
      columns_per_cycle = id[3:0];
    end
    model.set_columns_per_cycle(columns_per_cycle);
    drv_step = columns_per_cycle * 8192;
    if (print_figure) begin
      $display("FIGURE columns_per_cycle %0d", columns_per_cycle);
    end
    note($sformatf("out of reset, %0d columns per cycle, clk %0d ps, pclk phase %0d ps", columns_per_cycle, clk_period_ps, pclk_phase_ps));
  endtask

  task automatic set_timebase(int value);
    write_expect(REG_TIMEBASE, value, APB_OKAY, "timebase");
    model.step = value;
    drv_step = value;
  endtask

  task automatic set_enables(bit [15:0] value);
    write_expect(REG_CHAN_EN, value, APB_OKAY, "channel enables");
    model.chan_en = value;
  endtask

  task automatic arm();
    write_expect(REG_CTRL, 1, APB_OKAY, "set run");
    model.set_run();
    drv_run = 1;
  endtask

  // Clear run; the model finds the cut from the sentinel channel
  task automatic disarm();
    drv_stop_pending = 1;
    stop_on_setup = 1;
    write_expect(REG_CTRL, 0, APB_OKAY, "clear run");
    stop_on_setup = 0;
    drv_run = 0;
    drv_active = 0;
    drv_stop_pending = 0;
    restart_plan.delete();
    starts_kind = STARTS_OFF;
    wait_cycles(LATENCY + 4);
    if (model.stop_pending) begin
      fail("testbench: stop not resolved");
      model.apply_stop();
    end
    stops++;
    if (model.stop_cut) begin
      cut_stops++;
    end
  endtask

  task automatic clear_counts();
    count_clear_running = 1;
    write_expect(REG_COMMAND, 1, APB_OKAY, "count clear");
    model.clear_counts();
    wait_idle("count clear");
    count_clear_running = 0;
  endtask

  task automatic clear_log();
    write_expect(REG_COMMAND, 8, APB_OKAY, "log clear");
    model.clear_log();
  endtask

  // Random mask word; the sentinel channel fails every known level
  function automatic bit [63:0] random_mask_word(int partition, int lenient_percent);
    bit [63:0] word;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        bit [3:0] field;
        if (test_random.below(100) < lenient_percent) begin
          field = 4'b1100;
        end else begin
          field = 4'(test_random.below(16));
        end
        if (4 * partition + c == model.sentinel) begin
          field[1:0] = 2'b11;
        end
        word[16 * k + 4 * c +: 4] = field;
      end
    end
    return word;
  endfunction

  task automatic write_mask_word(int partition, int word, bit [63:0] value);
    write_expect(REG_MASK_WDATA_LO, value[31:0], APB_OKAY, "mask data");
    write_expect(REG_MASK_WDATA_HI, value[63:32], APB_OKAY, "mask data");
    write_expect(REG_MASK_ADDR, {partition[1:0], word[7:0]}, APB_OKAY, "mask address");
    write_expect(REG_MASK_CMD, 1, APB_OKAY, "mask write");
    model.set_mask_word(partition, word, value);
  endtask

  // Load words 0 to words-1 from eight patterns per partition. A marked channel fails any level in
  // the first column of every eighth word and nowhere else.
  task automatic load_masks(bit [3:0] partitions, int words, int lenient_percent, int marked = -1);
    for (int p = 0; p < 4; p++) begin
      bit [63:0] pattern [8];
      int        choice [256];
      if (!partitions[p]) begin
        continue;
      end
      for (int k = 0; k < 8; k++) begin
        pattern[k] = random_mask_word(p, lenient_percent);
        if (marked >= 0 && marked / 4 == p) begin
          for (int column = 0; column < 4; column++) begin
            pattern[k][16 * column + 4 * (marked % 4) +: 4] = k < 4 && column == 0 ? 4'b1111 : 4'b1100;
          end
        end
      end
      for (int w = 0; w < words; w++) begin
        if (marked >= 0 && marked / 4 == p) begin
          choice[w] = w % 8 == 0 ? test_random.below(4) : 4 + test_random.below(4);
        end else begin
          choice[w] = test_random.below(8);
        end
      end
      for (int k = 0; k < 8; k++) begin
        write_expect(REG_MASK_WDATA_LO, pattern[k][31:0], APB_OKAY, "mask data");
        write_expect(REG_MASK_WDATA_HI, pattern[k][63:32], APB_OKAY, "mask data");
        for (int w = 0; w < words; w++) begin
          if (choice[w] == k) begin
            write_expect(REG_MASK_ADDR, {p[1:0], w[7:0]}, APB_OKAY, "mask address");
            write_expect(REG_MASK_CMD, 1, APB_OKAY, "mask write");
            model.set_mask_word(p, w, pattern[k]);
          end
        end
      end
      note($sformatf("mask words 0 to %0d of partition %0d written", words - 1, p));
    end
  endtask

  // Stream the raster and check every word against the model
  task automatic readout(bit clear, ready_t kind);
    int waited;
    logic [31:0] rdata;
    apb_result_t result;
    rdo_words = 0;
    rdo_clear_mode = clear;
    ready_kind = kind;
    rdo_expect = 1;
    apb_access(1, REG_COMMAND, clear ? 6 : 2, rdata, result);
    if (result != APB_OKAY) begin
      fail($sformatf("readout command ended %s", result_name(result)));
      rdo_expect = 0;
      return;
    end
    waited = 0;
    while (rdo_expect && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
    if (rdo_words != RASTER_WORDS) begin
      fail($sformatf("readout ended after %0d words", rdo_words));
      rdo_expect = 0;
    end
    wait_idle("readout");
    if (clear) begin
      note($sformatf("raster read out with clear, %0d stalled cycles so far", rdo_stalls));
    end else begin
      note($sformatf("raster read out, %0d stalled cycles so far", rdo_stalls));
    end
  endtask

  // Back-to-back records at the current timebase
  task automatic run_records(int count);
    int waited;
    starts_left = count;
    starts_kind = STARTS_BACK_TO_BACK;
    waited = 0;
    while ((starts_left > 0 || drv_active) && waited < 5000000) begin
      @(negedge clk);
      waited++;
    end
    starts_kind = STARTS_OFF;
    wait_cycles(LATENCY + 4);
  endtask

  // One record from its start to its end
  task automatic run_one_record();
    int waited;
    start_now = 1;
    wait_cycles(2);
    waited = 0;
    while (drv_active && waited < 5000000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(LATENCY + 4);
  endtask

  // Records cut by a restart after the given number of cycles, except the last
  task automatic run_short_records(int count, int length);
    restart_every = length;
    run_records(count);
    restart_every = 0;
  endtask

  // One value in a range of mask words of every partition
  task automatic fill_mask_words(int first, int last, bit [63:0] value);
    write_expect(REG_MASK_WDATA_LO, value[31:0], APB_OKAY, "mask data");
    write_expect(REG_MASK_WDATA_HI, value[63:32], APB_OKAY, "mask data");
    for (int p = 0; p < 4; p++) begin
      for (int w = first; w <= last; w++) begin
        write_expect(REG_MASK_ADDR, {p[1:0], w[7:0]}, APB_OKAY, "mask address");
        write_expect(REG_MASK_CMD, 1, APB_OKAY, "mask write");
        model.set_mask_word(p, w, value);
      end
    end
  endtask

  // Step off both clocks' edges, so that a reset edge is never ordered against one
  task automatic avoid_edges();
    int clk_position;
    int pclk_position;
    forever begin
      clk_position = int'($realtime * 1000.0) % clk_period_ps;
      pclk_position = (int'($realtime * 1000.0) - pclk_phase_ps) % (PCLK_PS / 2);
      if (!(clk_position > clk_low_ps - 6 && clk_position < clk_low_ps + 6) && pclk_position > 6 && pclk_position < PCLK_PS / 2 - 6) begin
        break;
      end
      #0.013;
    end
  endtask

  // Assert rst_n delay_ps from now for the given clk cycles
  task automatic clk_reset_after(int delay_ps, int cycles);
    #(delay_ps / 1000.0);
    avoid_edges();
    rst_n = 0;
    #(((cycles - 3) * clk_period_ps) / 1000.0);
    quiet_force = 1;
    #((3 * clk_period_ps) / 1000.0);
    avoid_edges();
    rst_n = 1;
    @(negedge clk);
    @(negedge clk);
    quiet_force = 0;
  endtask

  task automatic clk_reset(int cycles);
    clk_reset_after(test_random.below(clk_period_ps), cycles);
  endtask

  // Assert presetn delay_ps from now for the given pclk cycles
  task automatic apb_reset_after(int delay_ps, int cycles);
    #(delay_ps / 1000.0);
    avoid_edges();
    presetn = 0;
    if (!apb_hold_open) begin
      apb_sel = 0;
      apb_enable = 0;
    end
    #(cycles * PCLK_PS / 1000.0);
    avoid_edges();
    presetn = 1;
  endtask

  // Registers back at reset values after a clk reset
  task automatic check_reset_values(string what);
    logic [31:0] status;
    read_expect(REG_CTRL, 0, what);
    read_expect(REG_CHAN_EN, 32'hffff, what);
    read_expect(REG_TIMEBASE, columns_per_cycle * 8192, what);
    read_expect(REG_RECORD_NUMBER, 0, what);
    read_expect(REG_TRIG_EN, 32'hffff, what);
    read_expect(REG_MASK_ADDR, 0, what);
    read_expect(REG_MASK_WDATA_HI, 0, what);
    read_expect(REG_LOG_COUNT, 0, what);
    read_expect(REG_LOG_LOST, 0, what);
    read_expect(REG_LOG_INDEX, 0, what);
    read_value(REG_STATUS, status, what);
    if (status[ST_RUN] !== 1'b0 || status[ST_RECORD] !== 1'b0 || status[ST_READOUT] !== 1'b0 || status[ST_CLEAR] !== 1'b0 ||
        status[ST_FULL] !== 1'b0 || status[ST_LOST] !== 1'b0 || status[ST_FAIL] !== 1'b0) begin
      fail($sformatf("%s: STATUS %08h after a clk reset", what, status));
    end
  endtask

  // An access whose setup phase falls on the first pclk edge after rst_n rises
  task automatic access_after_clk_reset(string what);
    logic [31:0] value;
    logic [31:0] rdata;
    apb_result_t first;
    apb_result_t result;
    bit [31:0]   marker;
    longint      edge_after;

    marker = test_random.word() | 32'h1;
    apb_start_now = 1;
    apb_access(1, REG_MASK_WDATA_LO, marker, rdata, first);
    edge_after = apb_setup_edge - reset_rise_pclk;
    if (first == APB_ERROR && edge_after >= 5) begin
      fail($sformatf("%s: write with its setup phase on pclk edge %0d after the reset refused", what, edge_after));
    end

    // Read it back from an access served normally
    forever begin
      apb_access(0, REG_MASK_WDATA_LO, 0, value, result);
      if (result == APB_OKAY) begin
        break;
      end
      if (apb_setup_edge - reset_rise_pclk >= 5) begin
        fail($sformatf("%s: read with its setup phase on pclk edge %0d after the reset refused", what, apb_setup_edge - reset_rise_pclk));
        break;
      end
    end
    if (result == APB_OKAY && value !== (first == APB_OKAY ? marker : 32'h0)) begin
      fail($sformatf("%s: first write after the reset ended %s but MASK_WDATA_LO reads %08h", what, result_name(first), value));
    end
    note($sformatf("%s: first access, setup on pclk edge %0d after the release, ended %s", what, edge_after, result_name(first)));
  endtask

  // RECORD_NUMBER read during records: starts sampled before the setup phase to those before completion
  task automatic check_record_number(logic [31:0] value, longint setup, longint finish);
    wait_cycles(LATENCY + 2);
    if (value < records_after[(setup - 4) % HISTORY] || value > records_after[finish % HISTORY]) begin
      fail($sformatf("RECORD_NUMBER %0d while the model counted %0d to %0d", value, records_after[(setup - 4) % HISTORY],
                     records_after[finish % HISTORY]));
    end
  endtask

  // Counts to saturation in columns 0 to 7 of every partition
  // Without edges every known level fails in words 0 to 3, so each record commits every channel
  // there. Records of one, two and three cycles bring the same accumulator words back one, two
  // and three cycles after a commit.
  task automatic saturate_counts();
    traffic = TRAFFIC_NONE;
    fill_mask_words(0, 3, '1);
    fill_mask_words(252, 255, '1);
    set_timebase(columns_per_cycle * 8192);
    clear_counts();
    clear_log();

    // Every channel counting
    arm();
    run_short_records(3000, 1);
    run_short_records(1000, 3);
    run_short_records(17000, 2);
    disarm();
    wait_idle("short records");
    note($sformatf("column 0 counted %0d, column 4 %0d, column 8 %0d", model.count_low[0][0], model.count_low[4][0],
                   model.count_low[8][0]));

    // Local channels 1 and 3 held while 0 and 2 count past them
    set_enables(16'h5555);
    arm();
    run_short_records(2000, 2);
    disarm();
    wait_idle("short records");
    set_enables(16'hffff);
    readout(0, READY_ALWAYS);

    // Every channel again, to saturation
    arm();
    run_short_records(48000, 2);
    disarm();
    wait_idle("short records");
    for (int column = 0; column < 8; column++) begin
      for (int ch = 0; ch < 16; ch++) begin
        if (model.count_low[column][ch] != COUNT_MAX) begin
          fail($sformatf("testbench: column %0d channel %0d counted %0d, not saturated", column, ch, model.count_low[column][ch]));
        end
      end
    end
    note($sformatf("columns 0 to 7 saturated, %0d records so far", starts_issued));
    readout(0, READY_ALWAYS);
  endtask

  // Gathered columns cut by restarts and by a stop, at a timebase whose cycles never end on a column boundary
  task automatic cut_gathered_columns();
    bit [63:0] word;
    traffic = TRAFFIC_FULL;

    // Columns 0 to 3 pass on every channel but the sentinel, columns 4 to 15 still fail any level
    for (int p = 0; p < 4; p++) begin
      word = {16{4'b1100}};
      if (model.sentinel / 4 == p) begin
        for (int k = 0; k < 4; k++) begin
          word[16 * k + 4 * (model.sentinel % 4) +: 4] = 4'b1111;
        end
      end
      write_mask_word(p, 0, word);
    end
    clear_counts();
    set_timebase(16'h5801);
    arm();
    restart_plan = '{1, 2, 3, 4, 5, 6, 2, 3, 4, 5, 6, 7, 1, 1, 2, 2, 3, 3};
    start_now = 1;
    while (restart_plan.size() > 0) begin
      @(negedge clk);
    end

    // Gaps between records, random restarts, then a stop inside back-to-back records
    restart_permille = 10;
    starts_left = 1000;
    starts_kind = STARTS_RANDOM;
    wait_cycles(1500);
    starts_kind = STARTS_BACK_TO_BACK;
    wait_cycles(100 + test_random.below(200));
    disarm();
    wait_idle("stop");
    if (!model.stop_cut) begin
      fail("testbench: the stop at C = 5801 did not cut a record");
    end
    note($sformatf("C = 5801 restarts after 1 to 7 cycles, gaps and a stop, %0d records so far", starts_issued));
    readout(0, READY_RANDOM);
  endtask

  // First columns of every value modulo 8, so that records start on odd and even mask words
  task automatic sweep_first_columns();
    int values [4];
    values = '{32'h2000, 32'h3000, 32'h5000, 32'h6000};
    foreach (values[i]) begin
      if (values[i] > (columns_per_cycle - 1) * 8192) begin
        continue;
      end
      traffic = i % 2 == 0 ? TRAFFIC_FULL : TRAFFIC_SPARSE;
      set_timebase(values[i]);
      arm();
      run_one_record();
      disarm();
      wait_idle("first column sweep");
      note($sformatf("record at C = %04h", values[i]));
    end
    readout(0, READY_DROPS);
  endtask

  // Count clear after counts in the last columns of every bank
  task automatic clear_to_zero();
    for (int column = 1016; column < 1024; column++) begin
      for (int ch = 0; ch < 16; ch++) begin
        if (model.count_low[column][ch] == 0) begin
          fail($sformatf("testbench: column %0d channel %0d has no count before the clear", column, ch));
        end
      end
    end
    clear_counts();
    readout(0, READY_ALWAYS);
    note("every count read back as zero after the count clear");
  endtask

  // Full load at the fastest timebase
  task automatic test_workload();
    int records;
    logic [31:0] value;
    bring_up(1);
    model.sentinel = 15;
    traffic = TRAFFIC_FULL;
    load_masks(4'hf, 256, 50);
    clear_counts();
    clear_log();
    arm();

    note("back-to-back records");
    $display("FIGURE power_from_ns %0d", int'($realtime));
    count_sentinel = 1;
    sentinel_flag_cycles = 0;
    record_cycles_seen = 0;
    records = 8;
    begin
      longint finished_before;
      bit     done;
      finished_before = records_finished;
      done = 0;
      fork
        begin
          run_records(records);
          done = 1;
        end
        begin
          // Status and record number while records run back to back
          repeat (3) begin
            read_value(REG_STATUS, value, "STATUS during records");
            if (!done && (value[ST_RUN] !== 1'b1 || value[ST_RECORD] !== 1'b1)) begin
              fail($sformatf("STATUS %08h during back-to-back records", value));
            end
            read_value(REG_RECORD_NUMBER, value, "RECORD_NUMBER during records");
            check_record_number(value, apb_setup_clk, apb_done_clk);
          end
        end
      join
      count_sentinel = 0;
      $display("FIGURE power_to_ns %0d", int'($realtime));
      if (records_finished - finished_before != records) begin
        fail($sformatf("%0d records finished, %0d started", records_finished - finished_before, records));
      end
    end
    if (sentinel_flag_cycles != record_cycles_seen || sentinel_flag_cycles % records != 0) begin
      fail($sformatf("sentinel flagged %0d cycles over %0d record cycles", sentinel_flag_cycles, record_cycles_seen));
    end
    $display("FIGURE record_cycles %0d", sentinel_flag_cycles / records);
    if (sentinel_flag_cycles / records != model.record_cycles(model.step)) begin
      fail($sformatf("record took %0d cycles, expected %0d", sentinel_flag_cycles / records, model.record_cycles(model.step)));
    end

    disarm();
    wait_idle("workload");
    read_expect(REG_RECORD_NUMBER, records, "record number");

    // Every column of every record counted on the sentinel
    for (int column = 0; column < 1024; column++) begin
      if (model.count_low[column][model.sentinel] != records) begin
        fail($sformatf("testbench: sentinel column %0d counted %0d times", column, model.count_low[column][model.sentinel]));
        break;
      end
    end
    readout(0, READY_RANDOM);
    read_expect(REG_LOG_COUNT, model.log_count, "log count");
    read_expect(REG_LOG_LOST, 32'(model.log_lost), "log lost");
    for (int i = 0; i < 8; i++) begin
      int index;
      index = i == 0 ? 0 : (i == 7 ? model.log_count - 1 : test_random.below(model.log_count));
      write_expect(REG_LOG_INDEX, index, APB_OKAY, "log index");
      read_expect(REG_LOG_DATA_LO, model.log_entry[index][31:0], "log entry");
      read_expect(REG_LOG_DATA_HI, model.log_entry[index][63:32], "log entry");
    end

    // Accumulator corners
    saturate_counts();
    cut_gathered_columns();
    sweep_first_columns();
    clear_to_zero();
  endtask

  // Armed, edges at full rate, no record
  task automatic test_idle();
    logic [31:0] status;
    bring_up(0);
    traffic = TRAFFIC_FULL;
    arm();
    note("armed without records");
    $display("FIGURE power_from_ns %0d", int'($realtime));
    wait_cycles(4000);
    $display("FIGURE power_to_ns %0d", int'($realtime));
    read_value(REG_STATUS, status, "idle status");
    if (status !== 32'h1) begin
      fail($sformatf("STATUS %08h while armed and idle", status));
    end
    read_expect(REG_RECORD_NUMBER, 0, "idle record number");
    read_expect(REG_LOG_COUNT, 0, "idle log");
    disarm();
    wait_idle("idle");
    for (int ch = 0; ch < 16; ch++) begin
      if (observed_flags[ch] != 0) begin
        fail($sformatf("channel %0d flagged while idle", ch));
      end
    end
  endtask

  // One partition's channels enabled
  task automatic test_partial();
    int partition;
    bring_up(0);
    // Draw the partition even when one is given, so the seed's later draws stay the same
    partition = test_random.below(4);
    if ($value$plusargs("partial_partition=%d", partition) && !(partition inside {[0:3]})) begin
      $fatal(1, "partial: partition %0d does not exist", partition);
    end
    model.sentinel = 4 * partition + test_random.below(4);
    traffic = TRAFFIC_FULL;
    load_masks(4'(1 << partition), 256, 50);
    set_enables(16'hf << (4 * partition));
    clear_counts();
    clear_log();
    arm();
    note($sformatf("records with partition %0d enabled", partition));
    $display("FIGURE power_from_ns %0d", int'($realtime));
    run_records(6);
    $display("FIGURE power_to_ns %0d", int'($realtime));
    disarm();
    wait_idle("partial");
    for (int ch = 0; ch < 16; ch++) begin
      if ((ch / 4 != partition) && observed_flags[ch] != 0) begin
        fail($sformatf("disabled channel %0d flagged", ch));
      end
    end
    read_expect(REG_RECORD_NUMBER, 6, "record number");
    readout(1, READY_DROPS);
  endtask

  // Slow and fractional timebases
  task automatic test_timebase();
    int values [8];
    bring_up(0);
    values = '{32'h0800, 32'h3000, 32'h5000, 32'h6000, 32'h2000, 32'h5800, columns_per_cycle * 8192, 32'h1000};
    model.sentinel = test_random.below(16);
    traffic = TRAFFIC_FULL;
    boundary_bias = 1;
    load_masks(4'hf, 256, 50);
    clear_counts();
    foreach (values[i]) begin
      longint boundary_before;
      longint beyond_before;
      if (values[i] > (columns_per_cycle - 1) * 8192 && values[i] != columns_per_cycle * 8192) begin
        continue;
      end
      boundary_before = boundary_edges;
      beyond_before = beyond_edges;
      traffic = i % 3 == 2 ? TRAFFIC_SPARSE : TRAFFIC_FULL;
      set_timebase(values[i]);
      arm();
      run_one_record();
      disarm();
      wait_idle("timebase");
      note($sformatf("record at C = %04h: %0d cycles, %0d edges on column boundaries, %0d at column 1024 or beyond",
                     values[i], model.record_cycles(values[i]), boundary_edges - boundary_before, beyond_edges - beyond_before));
      if (boundary_edges == boundary_before) begin
        fail($sformatf("testbench: no edge on a column boundary at C = %04h", values[i]));
      end
      if ((model.record_cycles(values[i]) * values[i]) > RECORD_SPAN && beyond_edges == beyond_before && traffic == TRAFFIC_FULL) begin
        fail($sformatf("testbench: no edge beyond column 1023 at C = %04h", values[i]));
      end
    end

    // Smallest increment, cut by a restart and a stop
    traffic = TRAFFIC_FULL;
    set_timebase(1);
    arm();
    start_now = 1;
    wait_cycles(700);
    start_now = 1;
    wait_cycles(300);
    disarm();
    wait_idle("timebase");
    note("C = 0001 restarted and stopped in column 0");
    readout(1, READY_RANDOM);
  endtask

  // Restarts and stops
  task automatic test_restart();
    int channel;
    int before_16;
    int before_0;
    bit [63:0] word;
    bring_up(0);
    model.sentinel = test_random.below(16);
    channel = (model.sentinel + 1 + test_random.below(15)) % 16;
    traffic = TRAFFIC_FULL;
    load_masks(4'hf, 256, 50);

    // Channel under test fails any level in columns 0 and 16
    word = model.mask_word(channel / 4, 0);
    word[4 * (channel % 4) +: 4] = 4'b1111;
    write_mask_word(channel / 4, 0, word);
    word = model.mask_word(channel / 4, 4);
    word[4 * (channel % 4) +: 4] = 4'b1111;
    write_mask_word(channel / 4, 4, word);
    clear_counts();

    // Start while stopped is ignored
    start_ignored = 1;
    wait_cycles(40);

    // Restart after cycle 10 at C = 1.5
    set_timebase(16'h3000);
    arm();
    wait_cycles(LATENCY + 2);
    before_16 = model.count_low[16][channel];
    before_0 = model.count_low[0][channel];
    restart_plan.push_back(11);
    run_one_record();
    if (model.count_low[16][channel] - before_16 != 1 || model.count_low[0][channel] - before_0 != 2) begin
      fail($sformatf("testbench: restart at cycle 11 gave column 16 +%0d and column 0 +%0d on channel %0d",
                     model.count_low[16][channel] - before_16, model.count_low[0][channel] - before_0, channel));
    end
    note($sformatf("C = 3000 restart after cycle 10, channel %0d", channel));
    disarm();
    wait_idle("restart");

    // Starts in each of a record's first cycles
    for (int i = 0; i < 3; i++) begin
      int value;
      value = i == 0 ? 32'h2000 : (i == 1 ? 32'h5800 : columns_per_cycle * 8192);
      if (value > (columns_per_cycle - 1) * 8192 && value != columns_per_cycle * 8192) begin
        continue;
      end
      set_timebase(value);
      arm();
      restart_plan = '{1, 2, 3, 4};
      start_now = 1;
      wait_cycles(40 + test_random.below(60));
      disarm();
      wait_idle("restart");
      note($sformatf("C = %04h restarts in cycles 1 to 4, then a stop", value));
    end

    // Restarts every one to five cycles, so commits meet their own addresses in flight
    for (int i = 0; i < 3; i++) begin
      int value;
      value = i == 0 ? columns_per_cycle * 8192 : (i == 1 ? 32'h5800 : 32'h1800);
      if (value > (columns_per_cycle - 1) * 8192 && value != columns_per_cycle * 8192) begin
        continue;
      end
      traffic = i == 2 ? TRAFFIC_SPARSE : TRAFFIC_FULL;
      set_timebase(value);
      arm();
      restart_permille = 400;
      starts_left = 1000;
      starts_kind = STARTS_RANDOM;
      wait_cycles(400);
      starts_left = 0;
      wait_cycles(30 + test_random.below(60));
      disarm();
      wait_idle("restart");
      note($sformatf("C = %04h restart storm, %0d records so far", value, starts_issued));
    end

    // Records of one to eight cycles over columns that always fail, so every bank sees every distance
    write_expect(REG_MASK_WDATA_LO, 32'hffffffff, APB_OKAY, "mask data");
    write_expect(REG_MASK_WDATA_HI, 32'hffffffff, APB_OKAY, "mask data");
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 8; w++) begin
        write_expect(REG_MASK_ADDR, {p[1:0], w[7:0]}, APB_OKAY, "mask address");
        write_expect(REG_MASK_CMD, 1, APB_OKAY, "mask write");
        model.set_mask_word(p, w, '1);
      end
    end
    for (int i = 0; i < 2; i++) begin
      int value;
      value = i == 0 ? columns_per_cycle * 8192 : 32'h5800;
      if (value > (columns_per_cycle - 1) * 8192 && value != columns_per_cycle * 8192) begin
        continue;
      end
      traffic = TRAFFIC_FULL;
      set_timebase(value);
      arm();
      restart_plan = '{1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 1, 2, 3, 4, 5, 6, 7, 8, 7, 6, 5, 4, 3, 2, 1};
      start_now = 1;
      while (restart_plan.size() > 0) begin
        @(negedge clk);
      end
      wait_cycles(10 + test_random.below(40));
      disarm();
      wait_idle("restart");
      note($sformatf("C = %04h records of one to eight cycles over failing columns", value));
    end

    // Random restarts and stops at random legal timebases
    for (int i = 0; i < 6; i++) begin
      int value;
      case (test_random.below(4))
        0: value = columns_per_cycle * 8192;
        1: value = 1 + test_random.below(64);
        default: value = 1 + test_random.below((columns_per_cycle - 1) * 8192);
      endcase
      traffic = i % 2 == 1 ? TRAFFIC_SPARSE : TRAFFIC_FULL;
      set_timebase(value);
      arm();
      restart_permille = 2 + test_random.below(20);
      starts_left = 1000;
      starts_kind = STARTS_RANDOM;
      wait_cycles(600 + test_random.below(1200));
      disarm();
      wait_idle("restart");
      note($sformatf("C = %04h random restarts, %0d records so far", value, starts_issued));
    end
    readout(1, READY_RANDOM);
  endtask

  // Registers, responses and a mask word written with every gate off
  task automatic test_apb();
    logic [31:0] value;
    int          partition;
    int          channel;
    int          index;
    bit [63:0]   word;
    bit [11:0]   unmapped [8];
    bit [11:0]   read_only [10];
    bring_up(0);

    // Reset values
    read_expect(REG_ID, model.id_value(), "ID");
    read_expect(REG_ID | 12'h1, model.id_value(), "ID, byte 1");
    read_expect(REG_ID | 12'h3, model.id_value(), "ID, byte 3");
    read_expect(REG_CTRL, 0, "reset value");
    read_expect(REG_CHAN_EN, 32'hffff, "reset value");
    read_expect(REG_TIMEBASE, columns_per_cycle * 8192, "reset value");
    read_expect(REG_STATUS, 0, "reset value");
    read_expect(REG_COMMAND, 0, "write-only read");
    read_expect(REG_RECORD_NUMBER, 0, "reset value");
    read_expect(REG_TRIG_EN, 32'hffff, "reset value");
    read_expect(REG_MASK_ADDR, 0, "reset value");
    read_expect(REG_MASK_WDATA_LO, 0, "reset value");
    read_expect(REG_MASK_WDATA_HI, 0, "reset value");
    read_expect(REG_MASK_CMD, 0, "write-only read");
    read_expect(REG_MASK_RDATA_LO, 0, "reset value");
    read_expect(REG_MASK_RDATA_HI, 0, "reset value");
    read_expect(REG_LOG_COUNT, 0, "reset value");
    read_expect(REG_LOG_LOST, 0, "reset value");
    read_expect(REG_LOG_INDEX, 0, "reset value");
    read_expect(REG_LOG_DATA_LO, 0, "empty log");
    read_expect(REG_LOG_DATA_HI, 0, "empty log");
    note("reset values read");

    // Unmapped offsets
    unmapped = '{12'h05c, 12'h038, 12'h03c, 12'h054, 12'h058, 12'h100, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      bit [11:0] offset;
      offset = unmapped[i] | 12'(test_random.below(4));
      read_refused(offset, "unmapped offset");
      write_expect(offset, test_random.word(), APB_ERROR, "unmapped offset");
    end

    // Writes to read-only registers
    read_only = '{REG_ID, REG_STATUS, REG_RECORD_NUMBER, REG_MASK_RDATA_LO, REG_MASK_RDATA_HI, REG_LOG_COUNT,
                  REG_LOG_LOST, REG_LOG_DATA_LO, REG_LOG_DATA_HI, REG_ID | 12'h2};
    foreach (read_only[i]) begin
      write_expect(read_only[i], test_random.word() | 32'h1, APB_ERROR, "read-only register");
    end
    read_expect(REG_ID, model.id_value(), "ID after refused writes");
    read_expect(REG_STATUS, 0, "STATUS after refused writes");
    read_expect(REG_RECORD_NUMBER, 0, "RECORD_NUMBER after refused writes");
    read_expect(REG_LOG_COUNT, 0, "LOG_COUNT after refused writes");
    read_expect(REG_MASK_RDATA_LO, 0, "MASK_RDATA_LO after refused writes");
    note("unmapped and read-only accesses refused");

    // Read-write fields, unlisted bits ignored
    value = test_random.word();
    write_expect(REG_CHAN_EN, value, APB_OKAY, "channel enables");
    read_expect(REG_CHAN_EN, value & 32'hffff, "channel enables");
    value = test_random.word();
    write_expect(REG_MASK_ADDR, value, APB_OKAY, "mask address");
    read_expect(REG_MASK_ADDR, value & 32'h3ff, "mask address");
    value = test_random.word();
    write_expect(REG_MASK_WDATA_LO, value, APB_OKAY, "mask data");
    read_expect(REG_MASK_WDATA_LO, value, "mask data");
    value = test_random.word();
    write_expect(REG_MASK_WDATA_HI, value, APB_OKAY, "mask data");
    read_expect(REG_MASK_WDATA_HI, value, "mask data");
    value = test_random.word();
    write_expect(REG_LOG_INDEX, value, APB_OKAY, "log index");
    read_expect(REG_LOG_INDEX, value & 32'h1ff, "log index");
    read_expect(REG_LOG_DATA_LO, 0, "log entry above the count");
    write_expect(REG_CTRL, 32'hfffffffe, APB_OKAY, "CTRL without run");
    read_expect(REG_CTRL, 0, "CTRL without run");
    write_expect(REG_CHAN_EN, 32'hffff, APB_OKAY, "channel enables");

    // Timebase legality
    begin
      int legal_top;
      int fastest;
      int illegal [6];
      legal_top = (columns_per_cycle - 1) * 8192;
      fastest = columns_per_cycle * 8192;
      illegal = '{0, legal_top + 1, fastest - 1, fastest + 1, 32'hffff, legal_top + 1 + test_random.below(fastest - legal_top - 1)};
      write_expect(REG_TIMEBASE, 1, APB_OKAY, "smallest timebase");
      read_expect(REG_TIMEBASE, 1, "smallest timebase");
      foreach (illegal[i]) begin
        write_expect(REG_TIMEBASE, illegal[i], APB_ERROR, "illegal timebase");
        read_expect(REG_TIMEBASE, 1, "timebase after a refused write");
      end
      write_expect(REG_TIMEBASE, 32'hffff0000 | legal_top, APB_OKAY, "largest slow timebase");
      read_expect(REG_TIMEBASE, legal_top, "largest slow timebase");
      write_expect(REG_TIMEBASE, 32'h00010000, APB_ERROR, "zero timebase with high bits");
      write_expect(REG_TIMEBASE, fastest, APB_OKAY, "fastest timebase");
      read_expect(REG_TIMEBASE, fastest, "fastest timebase");
    end
    note("timebase values checked");

    // Command legality
    begin
      int refused [7];
      refused = '{3, 4, 5, 7, 11, 12, 15};
      foreach (refused[i]) begin
        write_expect(REG_COMMAND, refused[i], APB_ERROR, "illegal command");
      end
    end
    read_expect(REG_STATUS, 0, "STATUS after refused commands");
    write_expect(REG_COMMAND, 0, APB_OKAY, "empty command");
    write_expect(REG_COMMAND, 32'hfffffff0, APB_OKAY, "command with unlisted bits");
    read_expect(REG_STATUS, 0, "STATUS after empty commands");
    // Set run straight after a count clear, well inside its 130 cycles
    count_clear_running = 1;
    write_expect(REG_COMMAND, 9, APB_OKAY, "count and log clear");
    model.clear_counts();
    model.clear_log();
    begin
      longint      issued;
      logic [31:0] rdata;
      apb_result_t result;
      issued = apb_done_clk;
      read_value(REG_STATUS, value, "STATUS during a count clear");
      if (apb_setup_clk - issued >= 80) begin
        fail($sformatf("testbench: STATUS read %0d cycles after the count clear command", apb_setup_clk - issued));
      end else if (value !== 32'h14) begin
        fail($sformatf("STATUS %08h %0d cycles after a count clear command", value, apb_setup_clk - issued));
      end
      apb_access(1, REG_CTRL, 1, rdata, result);
      if (apb_setup_clk - issued < 80 && result != APB_ERROR) begin
        fail($sformatf("set run %0d cycles after a count clear command ended %s", apb_setup_clk - issued, result_name(result)));
      end
      if (result == APB_OKAY) begin
        write_expect(REG_CTRL, 0, APB_OKAY, "clear run");
      end
      note($sformatf("set run %0d cycles after the count clear command ended %s", apb_setup_clk - issued, result_name(result)));
    end
    wait_idle("count clear");
    count_clear_running = 0;
    read_expect(REG_STATUS, 0, "STATUS after the count clear");
    note("commands checked");

    // Mask word written and read back with every root gate off
    for (int p = 0; p < 4; p++) begin
      int        target;
      bit [63:0] other;
      target = test_random.below(255);
      other = test_random.long_word();
      write_mask_word(p, target, other);
      write_expect(REG_MASK_CMD, 0, APB_OKAY, "mask read");
      read_expect(REG_MASK_RDATA_LO, other[31:0], "mask read-back");
      read_expect(REG_MASK_RDATA_HI, other[63:32], "mask read-back");
    end
    partition = test_random.below(4);
    channel = 4 * partition + test_random.below(4);
    word = test_random.long_word();
    for (int k = 0; k < 4; k++) begin
      word[16 * k + 4 * (channel % 4) +: 4] = k == 0 ? 4'b1010 : 4'b1110;
    end
    write_mask_word(partition, 255, word);
    write_expect(REG_MASK_CMD, 0, APB_OKAY, "mask read");
    read_expect(REG_MASK_RDATA_LO, word[31:0], "mask read-back");
    read_expect(REG_MASK_RDATA_HI, word[63:32], "mask read-back");
    note($sformatf("mask words written and read back with the gates off, word 255 of partition %0d", partition));

    // Record whose only edge is a rising edge that word 255 forbids
    set_enables(16'(1 << channel));
    arm();
    index = 1020 / columns_per_cycle;
    injections.push_back('{index, channel, 32'h000000c0});
    begin
      longint flagged_before;
      flagged_before = observed_flags[channel];
      run_one_record();
      if (observed_flags[channel] - flagged_before != 1) begin
        fail($sformatf("channel %0d flagged %0d times for one forbidden edge", channel, observed_flags[channel] - flagged_before));
      end
    end
    wait_idle("forbidden edge record");
    read_expect(REG_RECORD_NUMBER, 1, "record number");
    read_expect(REG_LOG_COUNT, 1, "log count");
    write_expect(REG_LOG_INDEX, 0, APB_OKAY, "log index");
    read_expect(REG_LOG_DATA_LO, model.log_entry[0][31:0], "log entry");
    read_expect(REG_LOG_DATA_HI, model.log_entry[0][63:32], "log entry");
    read_expect(REG_STATUS, 32'h81, "STATUS while armed, after one flag");

    // Writes refused while running
    write_expect(REG_CHAN_EN, 32'hffff, APB_ERROR, "enables while running");
    write_expect(REG_TIMEBASE, 32'h2000, APB_ERROR, "timebase while running");
    write_expect(REG_COMMAND, 8, APB_ERROR, "command while running");
    write_expect(REG_MASK_CMD, 0, APB_ERROR, "mask access while running");
    write_expect(REG_CTRL, 1, APB_OKAY, "run set again");
    read_expect(REG_RECORD_NUMBER, 1, "record number after run set again");
    read_expect(REG_STATUS, 32'h81, "STATUS after run set again");
    read_expect(REG_CHAN_EN, 32'(1 << channel), "enables after a refused write");
    read_expect(REG_TIMEBASE, columns_per_cycle * 8192, "timebase after a refused write");
    read_expect(REG_LOG_COUNT, 1, "log after a refused clear");
    disarm();
    wait_idle("stop");
    note("writes refused while running");

    // Writes refused while a stalled readout keeps the block busy
    ready_kind = READY_LOW;
    rdo_words = 0;
    rdo_clear_mode = 0;
    rdo_expect = 1;
    write_expect(REG_COMMAND, 2, APB_OKAY, "readout");
    read_value(REG_STATUS, value, "STATUS during a readout");
    if (value !== 32'h8c) begin
      fail($sformatf("STATUS %08h during a stalled readout after one flag, expected 0000008c", value));
    end
    write_expect(REG_CHAN_EN, 32'hffff, APB_ERROR, "enables while busy");
    write_expect(REG_TIMEBASE, 32'h2000, APB_ERROR, "timebase while busy");
    write_expect(REG_COMMAND, 1, APB_ERROR, "count clear while busy");
    write_expect(REG_COMMAND, 2, APB_ERROR, "second readout while busy");
    write_expect(REG_MASK_CMD, 0, APB_ERROR, "mask access while busy");
    write_expect(REG_CTRL, 1, APB_ERROR, "set run while busy");
    write_expect(REG_CTRL, 0, APB_OKAY, "clear run while busy");
    read_expect(REG_CTRL, 0, "run after a refused set");
    read_expect(REG_STATUS, 32'h8c, "STATUS after a refused set");
    ready_kind = READY_RANDOM;
    begin
      int waited;
      waited = 0;
      while (rdo_expect && waited < 100000) begin
        @(negedge clk);
        waited++;
      end
      if (rdo_words != RASTER_WORDS) begin
        fail($sformatf("stalled readout ended after %0d words", rdo_words));
      end
    end
    wait_idle("readout");
    read_expect(REG_STATUS, 32'h80, "STATUS after the readout");
    note("writes refused while busy, raster checked");
  endtask

  // Readout with clear under back-pressure, count clear
  task automatic test_readout();
    logic [31:0] value;
    bring_up(0);
    model.sentinel = test_random.below(16);
    traffic = TRAFFIC_FULL;
    load_masks(4'hf, 256, 50);
    clear_counts();
    arm();
    run_records(3);
    disarm();
    wait_idle("records");

    // Clear after read, with rdo_ready dropping for 1 to 10 cycles
    ready_kind = READY_DROPS;
    rdo_words = 0;
    rdo_clear_mode = 1;
    rdo_expect = 1;
    write_expect(REG_COMMAND, 14, APB_OKAY, "readout with clear and log clear");
    model.clear_log();
    write_expect(REG_CTRL, 1, APB_ERROR, "set run during a readout");
    write_expect(REG_COMMAND, 1, APB_ERROR, "count clear during a readout");
    read_value(REG_STATUS, value, "STATUS during a readout");
    if (value[ST_READOUT] !== 1'b1 && rdo_expect) begin
      fail($sformatf("STATUS %08h during a readout", value));
    end
    begin
      int waited;
      waited = 0;
      while (rdo_expect && waited < 200000) begin
        @(negedge clk);
        waited++;
      end
      if (rdo_words != RASTER_WORDS) begin
        fail($sformatf("readout ended after %0d words", rdo_words));
      end
    end
    wait_idle("readout");
    read_expect(REG_LOG_COUNT, 0, "log cleared with the readout");
    read_expect(REG_LOG_LOST, 0, "log cleared with the readout");
    note($sformatf("raster read out with clear, %0d stalled cycles", rdo_stalls));
    readout(0, READY_RANDOM);

    // Counts again, read twice, then cleared by command
    arm();
    run_records(2);
    disarm();
    wait_idle("records");
    readout(0, READY_DROPS);
    readout(0, READY_ALWAYS);
    clear_counts();
    readout(0, READY_RANDOM);
  endtask

  // A log register read while the log fills, checked once the model has passed it
  typedef struct {
    bit [11:0]   addr;
    int          index;
    logic [31:0] value;
    longint      setup;
    longint      finish;
  } log_read_t;

  function automatic void check_log_read(log_read_t read);
    int        low;
    int        high;
    bit [31:0] expected;
    bit        surely;
    bit        possibly;

    // Entries written by the cycle of the setup phase, and by completion
    low = log_count_after[(read.setup - 19) % HISTORY];
    high = log_count_after[read.finish % HISTORY];
    case (read.addr)
      REG_LOG_COUNT: begin
        if (read.value < low || read.value > high) begin
          fail($sformatf("LOG_COUNT %0d while the log filled, expected %0d to %0d", read.value, low, high));
        end
      end
      REG_LOG_LOST: begin
        if (read.value < log_lost_after[(read.setup - 19) % HISTORY] || read.value > log_lost_after[read.finish % HISTORY]) begin
          fail($sformatf("LOG_LOST %0d while the log filled, expected %0d to %0d", read.value,
                         log_lost_after[(read.setup - 19) % HISTORY], log_lost_after[read.finish % HISTORY]));
        end
      end
      default: begin
        expected = read.addr == REG_LOG_DATA_HI ? model.log_entry[read.index][63:32] : model.log_entry[read.index][31:0];
        surely = read.index < low;
        possibly = read.index < high;
        if (!((possibly && read.value === expected) || (!surely && read.value === 32'h0))) begin
          fail($sformatf("LOG_DATA %03h of entry %0d read %08h while the log filled, expected %s%08h", read.addr, read.index,
                         read.value, choose(surely, "", "0 or "), expected));
        end
      end
    endcase
  endfunction

  // Log fill, overflow, reads while entries are written, clear
  task automatic test_log();
    int partition;
    bit done;
    logic [31:0] value;
    bring_up(0);
    partition = test_random.below(4);
    model.sentinel = 4 * partition + 3;
    load_masks(4'(1 << partition), 256, 97, 4 * partition + 2);
    set_enables(16'h7 << (4 * partition));
    traffic = TRAFFIC_SPARSE;
    clear_counts();
    clear_log();
    arm();
    done = 0;
    fork
      begin
        run_records(24);
        done = 1;
      end
      begin
        log_read_t reads [$];
        int        count;
        int        index;
        count = 0;
        while (!done) begin
          log_read_t read;

          // Count, then an entry near the write pointer
          read.addr = test_random.below(4) == 0 ? REG_LOG_LOST : REG_LOG_COUNT;
          read.index = 0;
          read_value(read.addr, read.value, "log register while writing");
          read.setup = apb_setup_clk;
          read.finish = apb_done_clk;
          reads.push_back(read);
          if (read.addr == REG_LOG_COUNT) begin
            count = read.value;
          end
          index = count - 2 + test_random.below(6);
          index = index < 0 ? 0 : (index > 511 ? 511 : index);
          write_expect(REG_LOG_INDEX, index, APB_OKAY, "log index");
          read.addr = test_random.below(2) == 0 ? REG_LOG_DATA_LO : REG_LOG_DATA_HI;
          read.index = index;
          read_value(read.addr, read.value, "log entry while writing");
          read.setup = apb_setup_clk;
          read.finish = apb_done_clk;
          reads.push_back(read);
        end
        wait_cycles(LATENCY + 2);
        foreach (reads[i]) begin
          check_log_read(reads[i]);
        end
        note($sformatf("%0d log reads while the log filled", reads.size()));
      end
    join
    disarm();
    wait_idle("log fill");

    // Full log
    read_expect(REG_LOG_COUNT, 512, "full log");
    read_expect(REG_LOG_LOST, 32'(model.log_lost), "lost entries");
    read_value(REG_STATUS, value, "STATUS with a full log");
    if (value[ST_FULL] !== 1'b1 || value[ST_LOST] !== 1'b1) begin
      fail($sformatf("STATUS %08h with a full log and lost entries", value));
    end
    for (int i = 0; i < 24; i++) begin
      int index;
      index = i == 0 ? 0 : (i == 1 ? 511 : test_random.below(512));
      write_expect(REG_LOG_INDEX, index, APB_OKAY, "log index");
      read_expect(REG_LOG_DATA_LO, model.log_entry[index][31:0], "log entry");
      read_expect(REG_LOG_DATA_HI, model.log_entry[index][63:32], "log entry");
    end
    note($sformatf("log full, %0d entries lost", model.log_lost));

    // Clear and refill partly
    clear_log();
    read_expect(REG_LOG_COUNT, 0, "cleared log");
    read_expect(REG_LOG_LOST, 0, "cleared log");
    read_expect(REG_STATUS, 32'h80, "STATUS after the log clear");
    write_expect(REG_LOG_INDEX, 0, APB_OKAY, "log index");
    read_expect(REG_LOG_DATA_LO, 0, "cleared log entry");
    set_enables(16'h7 << (4 * partition));
    traffic = TRAFFIC_SPARSE;
    arm();
    run_one_record();
    disarm();
    wait_idle("second record");
    read_expect(REG_LOG_COUNT, model.log_count, "log count");
    read_expect(REG_LOG_LOST, 0, "log lost");
    for (int i = 0; i < 12 && model.log_count > 0; i++) begin
      int index;
      index = i == 0 ? model.log_count - 1 : test_random.below(model.log_count);
      write_expect(REG_LOG_INDEX, index, APB_OKAY, "log index");
      read_expect(REG_LOG_DATA_LO, model.log_entry[index][31:0], "log entry");
      read_expect(REG_LOG_DATA_HI, model.log_entry[index][63:32], "log entry");
    end
    if (model.log_count < 512) begin
      write_expect(REG_LOG_INDEX, model.log_count, APB_OKAY, "log index");
      read_expect(REG_LOG_DATA_LO, 0, "entry at the count");
      read_expect(REG_LOG_DATA_HI, 0, "entry at the count");
    end
    note($sformatf("second record logged %0d entries", model.log_count));
    readout(1, READY_RANDOM);
  endtask

  // Levels across reset and while disabled
  task automatic test_levels();
    int        held;
    int        changed;
    bit [63:0] held_word;
    bit [63:0] changed_word;
    bit [15:0] quiet_channels;
    bit [15:0] failing_channels;
    longint    flagged [16];
    bring_up(0);
    held = test_random.below(4);
    changed = (held + 1 + test_random.below(3)) % 4;

    // Hold levels through the reset: high, high, low and low
    injections.push_back('{-1, 4 * held + 0, 32'h000000c5});
    injections.push_back('{-1, 4 * held + 1, 32'h000000e0});
    injections.push_back('{-1, 4 * held + 2, 32'h00000088});
    injections.push_back('{-1, 4 * held + 3, 32'h00000081});
    wait_cycles(30);
    note("levels set, clk reset");
    clk_reset(64 + test_random.below(16));
    access_after_clk_reset("levels");

    // Change levels while disabled: rise, rise then fall, rise, fall
    set_enables(~(16'hf << (4 * changed)));
    injections.push_back('{-1, 4 * changed + 0, 32'h000000c3});
    injections.push_back('{-1, 4 * changed + 1, 32'h000090c0});
    injections.push_back('{-1, 4 * changed + 2, 32'h000000ff});
    injections.push_back('{-1, 4 * changed + 3, 32'h00000085});
    wait_cycles(20);

    // Expected high on most channels, expected low where a known high must fail
    held_word = '0;
    changed_word = '0;
    for (int k = 0; k < 4; k++) begin
      held_word[16 * k +: 16] = {4'b1110, 4'b1110, 4'b1101, 4'b1110};
      changed_word[16 * k +: 16] = {4'b1101, 4'b1101, 4'b1110, 4'b1110};
    end
    model.sentinel = 4 * changed + 1;
    write_expect(REG_MASK_WDATA_LO, held_word[31:0], APB_OKAY, "mask data");
    write_expect(REG_MASK_WDATA_HI, held_word[63:32], APB_OKAY, "mask data");
    for (int w = 0; w < 32; w++) begin
      write_expect(REG_MASK_ADDR, {held[1:0], w[7:0]}, APB_OKAY, "mask address");
      write_expect(REG_MASK_CMD, 1, APB_OKAY, "mask write");
      model.set_mask_word(held, w, held_word);
    end
    write_expect(REG_MASK_WDATA_LO, changed_word[31:0], APB_OKAY, "mask data");
    write_expect(REG_MASK_WDATA_HI, changed_word[63:32], APB_OKAY, "mask data");
    for (int w = 0; w < 32; w++) begin
      write_expect(REG_MASK_ADDR, {changed[1:0], w[7:0]}, APB_OKAY, "mask address");
      write_expect(REG_MASK_CMD, 1, APB_OKAY, "mask write");
      model.set_mask_word(changed, w, changed_word);
    end
    set_enables(16'((16'hf << (4 * held)) | (16'hf << (4 * changed))));
    set_timebase(32'h0800);
    clear_counts();
    foreach (flagged[ch]) begin
      flagged[ch] = observed_flags[ch];
    end

    // Record with only two single edges, both inside the written words
    injections.push_back('{40, 4 * held + 3, 32'h00000090});
    injections.push_back('{60, 4 * held + 2, 32'h000000d0});
    arm();
    start_now = 1;
    wait_cycles(300);
    disarm();
    wait_idle("levels record");

    quiet_channels = 16'(4'b0111 << (4 * held)) | 16'(4'b1001 << (4 * changed));
    failing_channels = 16'(4'b1000 << (4 * held)) | 16'(4'b0110 << (4 * changed));
    for (int ch = 0; ch < 16; ch++) begin
      if (quiet_channels[ch] && observed_flags[ch] != flagged[ch]) begin
        fail($sformatf("channel %0d flagged %0d times with an unknown or expected level", ch, observed_flags[ch] - flagged[ch]));
      end
      if (failing_channels[ch] && observed_flags[ch] == flagged[ch]) begin
        fail($sformatf("channel %0d never flagged with a known level against its mask", ch));
      end
    end
    note($sformatf("held partition %0d, changed partition %0d", held, changed));
    readout(0, READY_RANDOM);
  endtask

  // One handshake cut by rst_n at the given clk-cycle offset from its setup phase
  task automatic handshake_trial(input bit write, input int offset, inout bit [31:0] stored, output apb_result_t result);
    logic [31:0] value;
    logic [31:0] rdata;
    bit [31:0]   fresh;
    longint      after_fall;
    longint      after_rise;
    bit          before_reset;

    // Alternate all ones with random data, so every read-data bit is seen high and low
    fresh = offset % 2 == 0 ? 32'hffffffff : test_random.word() | 32'h1;
    write_expect(REG_MASK_WDATA_LO, fresh, APB_OKAY, "handshake trial data");
    @(negedge pclk);
    fork
      begin
        if (write) begin
          apb_access(1, REG_MASK_CMD, 1, rdata, result);
        end else begin
          apb_access(0, REG_MASK_WDATA_LO, 0, rdata, result);
        end
      end
      begin
        clk_reset_after(PCLK_PS + PCLK_PS / 2 + offset * clk_period_ps + test_random.below(clk_period_ps), 64);
      end
    join
    after_fall = apb_setup_edge - reset_fall_pclk;
    after_rise = apb_setup_edge - reset_rise_pclk;
    before_reset = apb_done_edge < reset_fall_pclk;
    access_after_clk_reset("handshake trial");

    // Outcome against the reset rules
    if (before_reset && result != APB_OKAY) begin
      fail($sformatf("access completed before the reset ended %s", result_name(result)));
    end
    if (after_fall >= 2 && after_rise <= 0 && result != APB_ERROR) begin
      fail($sformatf("access with its setup phase %0d pclk edges into a clk reset ended %s", after_fall, result_name(result)));
    end
    if (result == APB_ERROR && rdata !== 32'h0) begin
      fail($sformatf("refused access returned apb_rdata %08h", rdata));
    end
    if (write) begin
      write_expect(REG_MASK_CMD, 0, APB_OKAY, "mask read after the trial");
      read_value(REG_MASK_RDATA_LO, value, "mask read after the trial");
      if (result == APB_OKAY && value !== fresh) begin
        fail($sformatf("mask write ended OKAY at offset %0d but the word holds %08h, not %08h", offset, value, fresh));
      end
      if (result == APB_ERROR && value !== stored) begin
        fail($sformatf("mask write ended SLVERR at offset %0d but the word changed from %08h to %08h", offset, stored, value));
      end
      stored = value;
    end else if (result == APB_OKAY && rdata !== (after_rise > 0 ? 32'h0 : fresh)) begin
      fail($sformatf("read ended OKAY at offset %0d with %08h, expected %08h", offset, rdata, after_rise > 0 ? 32'h0 : fresh));
    end
  endtask

  // TRIG_EN access judged by its setup edge against the clk reset rules, stored following the register
  int trig_en_refused = 0;
  int trig_en_third_okay = 0;
  int trig_en_third_refused = 0;
  int trig_en_served = 0;

  task automatic trig_en_around_reset(bit write, bit [15:0] value, inout bit [15:0] stored);
    logic [31:0] rdata;
    apb_result_t result;
    longint      after_fall;
    longint      after_rise;
    string       what;
    apb_access(write, REG_TRIG_EN | 12'(test_random.below(4)), {16'(test_random.word()), value}, rdata, result);
    after_fall = apb_setup_edge - reset_fall_pclk;
    after_rise = reset_rise_pclk > reset_fall_pclk ? apb_setup_edge - reset_rise_pclk : -1;
    what = $sformatf("TRIG_EN %s set up %0d pclk edges after rst_n fell%s", choose(write, "write", "read"), after_fall,
                     after_rise >= 0 ? $sformatf(" and %0d after it rose", after_rise) : "");

    // Refused inside the reset and up to the second edge after it, served from the fourth
    if (after_fall < 1) begin
      fail($sformatf("testbench: %s", what));
    end else if (after_rise <= 2) begin
      trig_en_refused++;
      if (result != APB_ERROR) begin
        fail($sformatf("%s ended %s, expected SLVERR", what, result_name(result)));
      end
    end else if (after_rise == 3) begin
      if (result == APB_OKAY) begin
        trig_en_third_okay++;
      end else begin
        trig_en_third_refused++;
      end
    end else begin
      trig_en_served++;
      if (result != APB_OKAY) begin
        fail($sformatf("%s ended %s, expected OKAY", what, result_name(result)));
      end
    end

    // Refused accesses leave the register and return 0
    if (result == APB_OKAY) begin
      if (write) begin
        stored = value;
      end else if (rdata !== 32'(stored)) begin
        fail($sformatf("%s read %08h, expected %04h", what, rdata, stored));
      end
    end else if (rdata !== 32'h0) begin
      fail($sformatf("%s refused with apb_rdata %08h", what, rdata));
    end
  endtask

  // rst_n alone in mid-traffic and across every cycle of a handshake
  task automatic test_reset_clk();
    int          first;
    int          second;
    int          longest;
    bit [31:0]   stored;
    logic [31:0] value;
    int          okay;
    int          refused;
    bring_up(0);
    first = test_random.below(4);
    second = (first + 1 + test_random.below(3)) % 4;
    model.sentinel = 4 * first + test_random.below(4);
    load_masks(4'((1 << first) | (1 << second)), 256, 50);

    // Resets in the middle of records
    for (int i = 0; i < 3; i++) begin
      traffic = TRAFFIC_FULL;
      traffic_mask = 16'hffff;
      set_enables(16'((16'hf << (4 * first)) | (16'hf << (4 * second))));
      if (i == 1) begin
        set_timebase(32'h3000);
      end
      if (i == 0) begin
        clear_counts();
      end
      arm();
      starts_left = 1000;
      starts_kind = STARTS_BACK_TO_BACK;
      wait_cycles(100 + test_random.below(500));
      note("clk reset during records");
      clk_reset(64 + test_random.below(10));
      access_after_clk_reset("mid-traffic clk reset");
      check_reset_values("mid-traffic clk reset");
      wait_cycles(2);
    end

    // Ninth-cycle edge check: the watched channel keeps its only edge into a record
    begin
      int watched;
      watched = 4 * second + test_random.below(4);
      traffic_mask = ~(16'(1 << watched));
      // Queue the edge while the release is quiet, so it lands on the first cycle seen
      fork
        clk_reset(64);
        begin
          wait (!rst_n);
          wait (quiet_force);
          injections.push_back('{-1, watched, 32'h000000c0 | 32'(test_random.below(64))});
        end
      join
      access_after_clk_reset("clk reset before the ninth-cycle edge");
      set_enables(16'((16'hf << (4 * first)) | (16'hf << (4 * second))));
      arm();
      run_one_record();
      disarm();
      wait_idle("ninth-cycle record");
      traffic_mask = 16'hffff;
      note($sformatf("record checked with channel %0d known only from the ninth cycle after reset", watched));
    end

    // Measure the handshakes
    traffic = TRAFFIC_NONE;
    longest = 0;
    for (int i = 0; i < 6; i++) begin
      apb_result_t result;
      logic [31:0] rdata;
      apb_access(i % 2, i % 2 ? REG_MASK_CMD : REG_MASK_WDATA_LO, i % 2, rdata, result);
      if (apb_done_clk - apb_setup_clk > longest) begin
        longest = int'(apb_done_clk - apb_setup_clk);
      end
    end
    note($sformatf("longest handshake %0d clk cycles from setup to completion", longest));

    // rst_n in each clk cycle of a mask write and of a register read
    write_expect(REG_MASK_CMD, 0, APB_OKAY, "mask read");
    read_value(REG_MASK_RDATA_LO, value, "mask read");
    stored = value;
    for (int write = 1; write >= 0; write--) begin
      okay = 0;
      refused = 0;
      for (int offset = -12; offset <= longest + 40; offset++) begin
        int          errors_before;
        apb_result_t result;
        errors_before = errors;
        handshake_trial(write, offset, stored, result);
        if (result == APB_OKAY) begin
          okay++;
        end else begin
          refused++;
        end
        if (errors != errors_before) begin
          note($sformatf("%s trial at offset %0d failed", choose(write, "write", "read"), offset));
        end
      end
      note($sformatf("%s handshake cut in each clk cycle from %0d to %0d: %0d OKAY, %0d SLVERR", choose(write, "mask write", "register read"),
                     -12, longest + 40, okay, refused));
    end

    // Restore mask word 0 of partition 0, which the trials rewrote
    if (model.mask_word_known(0, 0)) begin
      write_mask_word(0, 0, model.mask_word(0, 0));
    end

    // TRIG_EN writes open when rst_n falls, in records where every channel fails in every cycle
    // The fall comes at a falling clk edge, offset from the write's request edge, so that the
    // reset reaches the registers exactly at the fourth clk edge after it.
    fill_mask_words(0, 15, '1);
    traffic = TRAFFIC_FULL;
    begin
      int okay;
      int refused;
      int shown;
      okay = 0;
      refused = 0;
      shown = 0;
      for (int offset = -2; offset <= 24; offset++) begin
        bit [15:0]   value;
        longint      request_clk;
        longint      fall;
        logic [31:0] rdata;
        apb_result_t result;
        bit          open;

        // Records restarted inside the failing words, old enables written well before
        set_timebase(32'h0800);
        arm();
        starts_left = 1000000;
        restart_every = 150;
        starts_kind = STARTS_BACK_TO_BACK;
        set_trig_en(16'(test_random.word()));
        value = ~model.trig_en;
        wait_cycles(40);

        // Set up on a pclk edge away from clk edges, with the slave idle
        @(negedge pclk);
        while (clk_close_at($realtime + PCLK_PS / 2000.0)) begin
          @(negedge pclk);
        end
        request_clk = clk_edges_at($realtime + PCLK_PS / 2000.0);
        fall = request_clk + offset;
        open = 0;
        apb_start_now = 1;
        fork
          apb_access(1, REG_TRIG_EN, {16'(test_random.word()), value}, rdata, result);
          begin
            do begin
              @(negedge clk);
            end while (posedges < fall);
            rst_n = 0;

            // Note whether the write already showed, and accept either value up to the reset
            if (apb_open && pclk_edges >= apb_setup_edge) begin
              open = 1;
              cut_fall = posedges;
              cut_from = model.trig_en_from;
              cut_edge = model.trig_en_edge;
              cut_against_okay = 0;
              cut_against_error = cut_edge <= cut_fall;
              cut_watch = 1;
              model.delay_trig_en();
            end


            // Release after at least 64 cycles, quiet around the release
            wait_cycles(61 + test_random.below(8));
            quiet_force = 1;
            wait_cycles(3);
            avoid_edges();
            rst_n = 1;
            @(negedge clk);
            @(negedge clk);
            quiet_force = 0;
          end
        join
        cut_watch = 0;
        starts_kind = STARTS_OFF;
        starts_left = 0;
        restart_every = 0;
        if (!trig_en_requested || trig_en_request_clk != request_clk) begin
          fail($sformatf("testbench: enable write requested at clk edge %0d, not %0d", trig_en_request_clk, request_clk));
        end

        // Outcome against the reset rules and against trig_fail up to the reset
        // The registers are held in reset from the fourth clk edge after the fall, so an OKAY
        // write whose acknowledge edge is not before it ended without effect.
        if (apb_setup_edge > reset_fall_pclk) begin
          if (result != APB_ERROR) begin
            fail($sformatf("TRIG_EN write set up on the first pclk edge after rst_n fell ended %s", result_name(result)));
          end
        end else if (!open) begin
          if (result != APB_OKAY) begin
            fail($sformatf("TRIG_EN write completed before rst_n fell ended %s", result_name(result)));
          end
        end else if (result == APB_OKAY) begin
          okay++;
          if (cut_from - 1 >= cut_fall + 4) begin
            fail($sformatf("TRIG_EN write ended OKAY without effect: its acknowledge edge %0d clk edges after rst_n fell is not before the reset",
                           cut_from - 1 - cut_fall));
          end
          if (cut_against_okay) begin
            fail($sformatf("TRIG_EN write ended OKAY, but trig_fail did not show it up to the reset (rst_n %0d clk edges after the request)",
                           offset));
          end
        end else begin
          refused++;
          if (cut_against_error) begin
            fail($sformatf("TRIG_EN write ended %s with effect: trig_fail showed it before the reset (rst_n %0d clk edges after the request)",
                           result_name(result), offset));
          end
        end
        if (open && cut_edge <= cut_fall + 3) begin
          shown++;
        end

        // The reset returns TRIG_EN to 0xFFFF, first access on the fourth pclk edge after the release
        while (pclk_edges < reset_rise_pclk + 3) begin
          @(negedge pclk);
        end
        apb_start_now = 1;
        read_expect(REG_TRIG_EN, 32'hffff, $sformatf("TRIG_EN after rst_n fell %0d clk edges after a write's request", offset));
      end
      note($sformatf("TRIG_EN writes open when rst_n fell %0d to %0d clk edges after their request: %0d OKAY (%0d shown on trig_fail before the reset), %0d SLVERR",
                     -2, 24, okay, shown, refused));
    end

    // TRIG_EN accesses set up inside a clk reset and on the first four pclk edges after it
    for (int trial = 0; trial < 6; trial++) begin
      bit [15:0] stored;
      int        target;
      target = 1 + trial % 3;
      stored = 16'(test_random.word());
      set_trig_en(stored);
      fork
        clk_reset_after(test_random.below(PCLK_PS), 128 + test_random.below(16));
        begin
          // Write and read inside the reset
          wait (!rst_n);
          stored = 16'hffff;
          trig_en_around_reset(trial < 3, 16'(test_random.word()), stored);
          trig_en_around_reset(trial >= 3, 16'(test_random.word()), stored);

          // Step past the release bookkeeping, which avoid_edges keeps clear of pclk edges
          wait (rst_n);
          #0.001;
          if (pclk === 1'b1) begin
            @(negedge pclk);
          end
          if (pclk_edges > reset_rise_pclk + target - 1) begin
            fail($sformatf("testbench: accesses in the clk reset ran past pclk edge %0d after its release", target));
          end
          while (pclk_edges < reset_rise_pclk + target - 1) begin
            @(negedge pclk);
          end
          apb_start_now = 1;
          trig_en_around_reset(trial < 3, 16'(test_random.word()), stored);

          // Write straight after it, then read the register back
          apb_start_now = 1;
          trig_en_around_reset(1, 16'(test_random.word()), stored);
          trig_en_around_reset(0, 0, stored);
        end
      join
    end
    note($sformatf("TRIG_EN accesses around clk resets: %0d refused inside, %0d OKAY and %0d refused on the third pclk edge after, %0d served from the fourth",
                   trig_en_refused, trig_en_third_okay, trig_en_third_refused, trig_en_served));
    if (trig_en_third_okay + trig_en_third_refused == 0) begin
      fail("testbench: no TRIG_EN access set up on the third pclk edge after a clk reset");
    end

    // Counts after resets: clear, one record, exact raster
    traffic = TRAFFIC_FULL;
    set_enables(16'((16'hf << (4 * first)) | (16'hf << (4 * second))));
    clear_counts();
    arm();
    run_records(1);
    disarm();
    wait_idle("final record");
    readout(1, READY_RANDOM);
  endtask

  // presetn alone, with the clk domain checking throughout
  task automatic test_reset_apb();
    int          first;
    int          second;
    logic [31:0] value;
    logic [31:0] rdata;
    apb_result_t result;
    bit [31:0]   stored_low;
    bring_up(0);
    first = test_random.below(4);
    second = (first + 1 + test_random.below(3)) % 4;
    model.sentinel = 4 * first + test_random.below(4);
    traffic = TRAFFIC_FULL;
    load_masks(4'((1 << first) | (1 << second)), 256, 50);
    set_enables(16'((16'hf << (4 * first)) | (16'hf << (4 * second))));
    clear_counts();
    clear_log();
    write_expect(REG_MASK_WDATA_LO, 32'h0, APB_OKAY, "mask data");
    stored_low = 0;
    arm();
    starts_left = 1000000;
    starts_kind = STARTS_BACK_TO_BACK;

    // presetn in each pclk cycle of a write, at a random phase
    for (int offset = 0; offset <= 18; offset++) begin
      bit [31:0] fresh;
      fresh = test_random.word() | 32'h1;
      @(negedge pclk);
      fork
        apb_access(1, REG_MASK_WDATA_LO, fresh, rdata, result);
        apb_reset_after(PCLK_PS + offset * PCLK_PS + test_random.below(PCLK_PS), 4 + test_random.below(3));
      join

      // First access right after the release
      if (result == APB_OKAY) begin
        stored_low = fresh;
      end
      apb_start_now = 1;
      apb_access(0, REG_MASK_WDATA_LO, 0, value, result);
      if (result != APB_OKAY) begin
        fail($sformatf("first read after presetn ended %s", result_name(result)));
      end else if (value !== stored_low && value !== fresh) begin
        fail($sformatf("MASK_WDATA_LO reads %08h after presetn, expected %08h or %08h", value, stored_low, fresh));
      end
      stored_low = value;
    end
    note("presetn cut a write in each pclk cycle");

    // TRIG_EN writes with presetn falling in each quarter pclk cycle from a cycle before the
    // setup phase to the end of the access, the sentinel kept enabled
    // A cut write leaves the old value or the new one, and trig_fail may show either until a
    // read tells which.
    begin
      bit [15:0] stored;
      int        kept;
      int        taken;
      stored = model.trig_en;
      kept = 0;
      taken = 0;
      for (int quarter = 0; quarter < 24; quarter++) begin
        bit [15:0] fresh;
        fresh = 16'(test_random.word()) | 16'(1 << model.sentinel);
        if (fresh == stored) begin
          fresh ^= 16'(1 << ((model.sentinel + 1) % 16));
        end
        @(negedge pclk);
        fork
          apb_access(1, REG_TRIG_EN, {16'(test_random.word()), fresh}, rdata, result);
          apb_reset_after(quarter * PCLK_PS / 4 + test_random.below(PCLK_PS / 4), 4 + test_random.below(3));
        join

        // First access after the release reads it back
        apb_start_now = 1;
        read_value(REG_TRIG_EN, value, "TRIG_EN after presetn");
        if (result == APB_OKAY && value !== 32'(fresh)) begin
          fail($sformatf("TRIG_EN write ended OKAY before or after presetn, but reads %08h, not %04h", value, fresh));
        end else if (value !== 32'(stored) && value !== 32'(fresh)) begin
          fail($sformatf("TRIG_EN reads %08h after a write cut by presetn, expected the old %04h or the new %04h", value, stored, fresh));
        end
        if (result == APB_ABORTED) begin
          if (value === 32'(fresh)) begin
            taken++;
          end else begin
            kept++;
          end
        end
        model.resolve_trig_en(value[15:0]);
        trig_en_cut = 0;
        stored = value[15:0];
      end
      note($sformatf("TRIG_EN writes cut by presetn: %0d took effect, %0d left the old value", taken, kept));
    end

    // Reads cut, and accesses started while presetn is low
    for (int offset = 0; offset <= 18; offset++) begin
      @(negedge pclk);
      fork
        apb_access(0, REG_RECORD_NUMBER, 0, rdata, result);
        apb_reset_after(PCLK_PS + offset * PCLK_PS + test_random.below(PCLK_PS), 4);
      join
      if (result == APB_OKAY && rdata > starts_issued) begin
        fail($sformatf("RECORD_NUMBER %0d with %0d starts issued", rdata, starts_issued));
      end
      apb_start_now = 1;
      read_expect(REG_MASK_WDATA_LO, stored_low, "first read after presetn");
    end
    apb_hold_open = 1;
    for (int i = 0; i < 24; i++) begin
      bit [31:0] fresh;
      int        delay_ps;
      fresh = test_random.word();
      delay_ps = PCLK_PS / 2 + test_random.below(2 * PCLK_PS);

      // Held writes meet the reset in each half pclk cycle up to 6 cycles after their start
      if (i % 2 == 1) begin
        delay_ps = (i / 2) * PCLK_PS / 2 + test_random.below(PCLK_PS / 2);
      end
      @(negedge pclk);
      fork
        begin
          // Started during the reset, or held open through it
          if (i % 2 == 0) begin
            wait (!presetn);
          end
          write_expect(REG_MASK_WDATA_LO, fresh, APB_OKAY, choose(i % 2 == 0, "write begun in reset", "write held through reset"));
        end
        apb_reset_after(delay_ps, 4 + test_random.below(4));
      join
      read_expect(REG_MASK_WDATA_LO, fresh, "write served after presetn");
      stored_low = fresh;
    end
    apb_hold_open = 0;
    note("accesses begun in and held through presetn served");

    starts_left = 0;
    wait_cycles(300);
    disarm();
    wait_idle("records");
    readout(1, READY_RANDOM);
  endtask

  // Both resets at minimum length from random states
  task automatic test_reset_both();
    bring_up(0);
    model.sentinel = test_random.below(16);
    traffic = TRAFFIC_FULL;
    load_masks(4'hf, 256, 50);
    clear_counts();

    for (int trial = 0; trial < 9; trial++) begin
      int          kind;
      int          state;
      int          gap_ps;
      logic [31:0] rdata;
      apb_result_t result;
      kind = trial % 3;
      state = test_random.below(4);

      // Random state: records, readout, count clear or idle
      traffic = test_random.below(2) == 0 ? TRAFFIC_SPARSE : TRAFFIC_FULL;
      set_enables(16'hffff & ~(16'(test_random.below(2)) << ((model.sentinel + 1 + test_random.below(15)) % 16)));
      case (state)
        0: begin
          arm();
          starts_left = 1000;
          starts_kind = test_random.below(2) ? STARTS_BACK_TO_BACK : STARTS_RANDOM;
          restart_permille = 5;
        end
        1: begin
          rdo_words = 0;
          rdo_clear_mode = test_random.below(2);
          ready_kind = READY_RANDOM;
          rdo_expect = 1;
          write_expect(REG_COMMAND, rdo_clear_mode ? 6 : 2, APB_OKAY, "readout");
        end
        2: begin
          // Counts are only known to be zero once the clear completes
          count_clear_running = 1;
          write_expect(REG_COMMAND, 1, APB_OKAY, "count clear");
          model.partial_clear();
        end
        default: begin
        end
      endcase
      wait_cycles(50 + test_random.below(400));

      // Minimum lengths, alone and together, with a read in flight
      gap_ps = test_random.below(60000) - 30000;
      note($sformatf("trial %0d: reset kind %0d (0 rst_n, 1 presetn, 2 both) from state %0d", trial, kind, state));
      fork
        apb_access(0, REG_STATUS, 0, rdata, result);
        begin
          if (kind != 1) begin
            clk_reset_after(test_random.below(30000), 64);
          end
        end
        begin
          if (kind != 0) begin
            apb_reset_after(test_random.below(30000) + (kind == 2 ? gap_ps + 30000 : 0), 4);
          end
        end
      join
      if (kind == 1) begin
        apb_start_now = 1;
        read_value(REG_STATUS, rdata, "first access after presetn");
      end else begin
        access_after_clk_reset("reset trial");
        check_reset_values("reset trial");
      end

      // Back to idle, the block in a known state
      if (kind == 1) begin
        if (state == 0) begin
          disarm();
        end
        if (state == 1) begin
          int waited;
          waited = 0;
          while (rdo_expect && waited < 100000) begin
            @(negedge clk);
            waited++;
          end
        end
        wait_idle("trial end");
        if (state == 2) begin
          model.clear_counts();
        end
      end
      count_clear_running = 0;
      starts_kind = STARTS_OFF;
      ready_kind = READY_RANDOM;
    end

    // Exact counts again
    set_enables(16'hffff);
    readout(0, READY_RANDOM);
    clear_counts();
    arm();
    run_records(1);
    disarm();
    wait_idle("final record");
    readout(1, READY_DROPS);
  endtask

  // Count clears cut by rst_n in each cycle around the last zero write
  // The sweep address has no reset, so a cut just before the last zero write leaves it on the
  // last address. The partition must still stay idle, with cfg_busy low, whenever its root gate
  // opens again, which the top checks each time the gate closes.
  task automatic test_clear_cut();
    bit [63:0] word;
    bring_up(0);
    word = test_random.long_word();
    write_mask_word(0, 0, word);
    for (int offset = -CUT_SPREAD; offset <= CUT_SPREAD; offset++) begin
      longint target;
      count_clear_running = 1;
      write_expect(REG_COMMAND, 1, APB_OKAY, "count clear");

      // Time the cut so that the partitions enter reset at the edge that issues the second-to-last address
      target = apb_access_clk + CUT_AFTER_ACCESS + offset;
      if (target <= posedges) begin
        fail($sformatf("testbench: count clear completed %0d clk cycles after its access phase began, too late for the cut",
                       posedges - apb_access_clk));
      end
      while (posedges < target) begin
        @(negedge clk);
      end

      // Drop rst_n at this falling edge rather than through avoid_edges, which reads the time
      // in whole nanoseconds here and can slip the fall past the next rising edge
      rst_n = 0;
      wait_cycles(61);
      quiet_force = 1;
      wait_cycles(3);
      avoid_edges();
      rst_n = 1;
      @(negedge clk);
      @(negedge clk);
      quiet_force = 0;
      count_clear_running = 0;
      access_after_clk_reset("count clear cut");

      // Open partition 0 again with a mask read, then let its gate close
      write_expect(REG_MASK_CMD, 0, APB_OKAY, "mask read after the cut");
      read_expect(REG_MASK_RDATA_LO, word[31:0], "mask read after the cut");
      read_expect(REG_MASK_RDATA_HI, word[63:32], "mask read after the cut");
      wait_idle("mask read after the cut");
    end
    note($sformatf("count clear cut by rst_n in each of %0d cycles around its last zero write", 2 * CUT_SPREAD + 1));

    // Clear in full after the cuts and read every count back as zero
    clear_counts();
    check_reset_values("after the cut clears");
    readout(0, READY_ALWAYS);
  endtask

  // Trigger enable write, with random bits above the field and in the byte address
  task automatic set_trig_en(bit [15:0] value);
    write_expect(REG_TRIG_EN | 12'(test_random.below(4)), {16'(test_random.word()), value}, APB_OKAY, "trigger enables");
  endtask

  // Log and STATUS against the model, which never masks them, and fail seen, which follows trig_fail
  task automatic check_log_unmasked(bit [15:0] enables, bit flagged, string what);
    int picks [$];
    int masked [$];
    read_expect(REG_LOG_COUNT, model.log_count, what);
    read_expect(REG_LOG_LOST, 32'(model.log_lost), what);
    read_expect(REG_STATUS, 32'({flagged, model.log_lost != 0, model.log_count == LOG_DEPTH}) << ST_FULL, what);
    if (model.log_count == 0) begin
      return;
    end

    // First and last entries, and three that hold a masked channel
    for (int i = 0; i < model.log_count; i++) begin
      if ((model.log_entry[i][15:0] & ~enables) != 16'h0) begin
        masked.push_back(i);
      end
    end
    picks = '{0, model.log_count - 1};
    for (int i = 0; i < 3 && masked.size() > 0; i++) begin
      picks.push_back(masked[test_random.below(masked.size())]);
    end
    foreach (picks[i]) begin
      write_expect(REG_LOG_INDEX, picks[i], APB_OKAY, "log index");
      read_expect(REG_LOG_DATA_LO, model.log_entry[picks[i]][31:0], what);
      read_expect(REG_LOG_DATA_HI, model.log_entry[picks[i]][63:32], what);
    end
  endtask

  // Register, masking of each channel, writes inside records and across both resets
  task automatic test_trig_en();
    bit [15:0]   value;
    bit [15:0]   stages [$];
    int          order [16];
    logic [31:0] status;
    int          away;
    int          sixth;
    int          seventh;

    // Reset value, then every bit read back high and low
    read_expect(REG_TRIG_EN, 32'hffff, "TRIG_EN after power-up");
    for (int b = 0; b < 16; b++) begin
      set_trig_en(16'(1 << b));
      read_expect(REG_TRIG_EN | 12'(test_random.below(4)), 32'(1 << b), "walking one");
      value = ~16'(1 << b);
      set_trig_en(value);
      read_expect(REG_TRIG_EN, value, "walking zero");
    end
    for (int i = 0; i < 16; i++) begin
      value = 16'(test_random.word());
      set_trig_en(value);
      read_expect(REG_TRIG_EN, value, "random enables");
    end

    // Neighbouring registers keep their own values
    write_expect(REG_RECORD_NUMBER, 32'hffffffff, APB_ERROR, "RECORD_NUMBER beside TRIG_EN");
    write_expect(REG_MASK_ADDR, 32'h3ff, APB_OKAY, "mask address beside TRIG_EN");
    read_expect(REG_TRIG_EN, value, "TRIG_EN after writes beside it");
    set_trig_en(16'h0);
    read_expect(REG_MASK_ADDR, 32'h3ff, "mask address after a TRIG_EN write");
    read_expect(REG_CHAN_EN, 32'hffff, "enables after a TRIG_EN write");
    read_expect(REG_TIMEBASE, columns_per_cycle * 8192, "timebase after a TRIG_EN write");
    read_expect(REG_CTRL, 0, "CTRL after a TRIG_EN write");
    read_expect(REG_RECORD_NUMBER, 0, "RECORD_NUMBER after a TRIG_EN write");
    note("TRIG_EN reset value and read-back checked");

    // Random masks at one column per cycle, so every record fills the log
    model.sentinel = test_random.below(16);
    traffic = TRAFFIC_FULL;
    load_masks(4'hf, 256, 50);
    set_timebase(32'h2000);

    // Write while a count clear keeps the block busy
    begin
      longint issued;
      count_clear_running = 1;
      write_expect(REG_COMMAND, 1, APB_OKAY, "count clear");
      model.clear_counts();
      issued = apb_done_clk;
      value = 16'(test_random.word());
      set_trig_en(value);
      if (apb_setup_clk - issued >= 100) begin
        fail($sformatf("testbench: enable write %0d cycles after the count clear command", apb_setup_clk - issued));
      end
      read_expect(REG_TRIG_EN, value, "enables written during a count clear");
      wait_idle("count clear");
      count_clear_running = 0;
    end
    clear_log();

    // Each channel masked alone in random order, then none, random sets and all
    for (int ch = 0; ch < 16; ch++) begin
      order[ch] = ch;
    end
    for (int i = 15; i > 0; i--) begin
      int j;
      int swap;
      j = test_random.below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      stages.push_back(~16'(1 << order[i]));
    end
    stages.push_back(16'h0000);
    for (int i = 0; i < 4; i++) begin
      stages.push_back(16'(test_random.word()));
    end
    stages.push_back(16'hffff);

    foreach (stages[i]) begin
      longint masked_before [16];
      longint unmasked_before [16];
      longint observed_before [16];
      bit     during_record;
      bit     flagged;

      // Random sets are written inside the record, the rest before it
      during_record = i > 16 && i % 2 == 1;
      if (!during_record) begin
        set_trig_en(stages[i]);
      end
      for (int ch = 0; ch < 16; ch++) begin
        masked_before[ch] = masked_flags[ch];
        unmasked_before[ch] = unmasked_flags[ch];
        observed_before[ch] = observed_flags[ch];
      end
      arm();
      fork
        run_records(1);
        begin
          wait_cycles(20 + test_random.below(200));
          read_value(REG_STATUS, status, "STATUS during a masked record");
          if (status[ST_BUSY:ST_RUN] !== 3'b111 || status[ST_CLEAR:ST_READOUT] !== 2'b00) begin
            fail($sformatf("STATUS %08h during a record with TRIG_EN %04h", status, stages[i]));
          end
          // Leave the slave idle before a write timed against the record, because one set up
          // right after the previous access starts its crossing a pclk cycle late
          if (during_record) begin
            wait_cycles(40);
            set_trig_en(stages[i]);
          end
        end
      join
      disarm();
      wait_idle("masked record");

      // Failures on masked and enabled channels, none flagged while masked throughout
      for (int ch = 0; ch < 16; ch++) begin
        if (!stages[i][ch] && masked_flags[ch] == masked_before[ch]) begin
          fail($sformatf("testbench: channel %0d never failed while TRIG_EN %04h masked it", ch, stages[i]));
        end
        if (stages[i][ch] && unmasked_flags[ch] == unmasked_before[ch]) begin
          fail($sformatf("testbench: channel %0d never failed while TRIG_EN %04h enabled it", ch, stages[i]));
        end
        if (!during_record && !stages[i][ch] && observed_flags[ch] != observed_before[ch]) begin
          fail($sformatf("channel %0d flagged %0d times with TRIG_EN %04h", ch, observed_flags[ch] - observed_before[ch], stages[i]));
        end
      end
      flagged = 0;
      for (int ch = 0; ch < 16; ch++) begin
        if (observed_flags[ch] != observed_before[ch]) begin
          flagged = 1;
        end
      end
      if (stages[i] == 16'h0 && flagged) begin
        fail("trig_fail flagged under TRIG_EN 0000");
      end
      check_log_unmasked(stages[i], flagged, $sformatf("log under TRIG_EN %04h", stages[i]));
      note($sformatf("record with TRIG_EN %04h%s, %0d log entries, %0d lost", stages[i], choose(during_record, " written inside it", ""),
                     model.log_count, model.log_lost));
      clear_log();
    end

    // Counts of every stage, with a write while the raster streams
    fork
      readout(0, READY_RANDOM);
      begin
        wait (rdo_words >= 512);
        value = 16'(test_random.word());
        set_trig_en(value);
        read_expect(REG_TRIG_EN, value, "enables written during a readout");
        if (!rdo_expect) begin
          fail("testbench: readout ended before the enable write");
        end
      end
    join

    // Writes inside records where every channel fails in every cycle, so that each bit of
    // trig_fail shows the edge at which the new value takes over
    fill_mask_words(0, 15, '1);
    set_timebase(32'h0800);
    set_trig_en(16'hffff);
    arm();
    away = 0;
    sixth = 0;
    seventh = 0;
    for (int trial = 0; trial < 40; trial++) begin
      bit [15:0] previous;
      start_now = 1;
      wait_cycles(14 + test_random.below(40));
      previous = model.trig_en;
      value = trial % 5 == 4 ? 16'(test_random.word()) : ~previous;
      set_trig_en(value);
      if (switch_cycles != 3) begin
        fail($sformatf("testbench: enable write %0d met %0d of 3 record cycles failing on every channel", trial, switch_cycles));
      end else if (!switch_close) begin
        away++;
      end else if (switch_early) begin
        sixth++;
      end else begin
        seventh++;
      end
    end
    note($sformatf("new enables from the sixth clk edge after %0d setup phases away from a clk edge; %0d close to one, at the sixth %0d times",
                   away, sixth + seventh, sixth));

    // Writes 0 to 3 idle pclk cycles after a refused CHAN_EN write, a CHAN_EN read or a TRIG_EN write
    // The scoreboard holds trig_fail to the old enables before the sixth clk edge after the
    // request edge and to the new ones from it, with one edge either way only close to a clk edge.
    begin
      int       trials [4];
      int       near_edge [4];
      int       late [4];
      bit [3:0] quarters [4];
      for (int gap = 0; gap < 4; gap++) begin
        trials[gap] = 0;
        near_edge[gap] = 0;
        late[gap] = 0;
        quarters[gap] = '0;
      end
      for (int trial = 0; trial < 36; trial++) begin
        int     gap;
        longint previous;
        longint ready;
        gap = trial % 4;

        // Restart the record, then the access before the write
        start_now = 1;
        wait_cycles(2 + test_random.below(12));
        case (trial / 4 % 3)
          0: write_expect(REG_CHAN_EN, test_random.word(), APB_ERROR, "channel enables while running");
          1: read_expect(REG_CHAN_EN, model.chan_en, "channel enables while running");
          default: set_trig_en(~model.trig_en);
        endcase
        previous = apb_done_edge;
        repeat (gap) @(negedge pclk);
        apb_start_now = 1;
        set_trig_en(~model.trig_en);

        // Check the request edge: the setup edge, or the third after the last apb_ready if later
        ready = previous + 3;
        if (apb_setup_edge != previous + 1 + gap) begin
          fail($sformatf("testbench: enable write set up %0d pclk edges after the last access, not %0d", apb_setup_edge - previous, gap + 1));
        end
        if (trig_en_request_pclk != (apb_setup_edge > ready ? apb_setup_edge : ready)) begin
          fail($sformatf("testbench: enable write taken from pclk edge %0d after the last access", trig_en_request_pclk - previous));
        end
        if (switch_cycles != 3) begin
          fail($sformatf("testbench: enable write %0d idle cycles after an access met %0d of 3 record cycles failing on every channel",
                         gap, switch_cycles));
        end

        // Count the cases
        trials[gap]++;
        quarters[gap][4 * trig_en_request_phase / clk_period_ps] = 1'b1;
        if (switch_close) begin
          near_edge[gap]++;
        end
        if (trig_en_request_pclk > apb_setup_edge) begin
          late[gap]++;
        end
      end
      for (int gap = 0; gap < 4; gap++) begin
        note($sformatf("%0d enable writes %0d idle pclk cycles after an access, %0d requested after the setup edge, %0d close to a clk edge, in %0d quarters of the clk cycle",
                       trials[gap], gap, late[gap], near_edge[gap], $countones(quarters[gap])));
      end
    end

    // First write after presetn set up inside the reset and held, or on the fifth or sixth pclk
    // edge after the rise
    for (int trial = 0; trial < 9; trial++) begin
      int setup_after;
      setup_after = 4 + trial % 3;
      start_now = 1;

      // Move presetn well away from pclk edges, so that the slave is ready from the sixth edge
      @(negedge pclk);
      if (setup_after == 4) begin
        fork
          apb_reset_after(1000 + test_random.below(3000), 4 + test_random.below(2));
          begin
            wait (!presetn);
            @(negedge pclk);
            while (pclk_edges < preset_fall_pclk + 2) begin
              @(negedge pclk);
            end
            apb_start_now = 1;
            apb_hold_open = 1;
            set_trig_en(~model.trig_en);
            apb_hold_open = 0;
          end
        join
      end else begin
        apb_reset_after(1000 + test_random.below(3000), 4 + test_random.below(2));
        @(negedge pclk);
        while (pclk_edges < preset_rise_pclk + setup_after - 1) begin
          @(negedge pclk);
        end
        apb_start_now = 1;
        set_trig_en(~model.trig_en);
      end

      // Check the request edge and the records around the switch
      if (setup_after == 4 ? apb_setup_edge < preset_fall_pclk + 3 || apb_setup_edge > preset_rise_pclk + 4 :
          apb_setup_edge - preset_rise_pclk != setup_after) begin
        fail($sformatf("testbench: first write after presetn set up on pclk edge %0d after the release", apb_setup_edge - preset_rise_pclk));
      end
      if (trig_en_request_pclk - preset_rise_pclk != 6) begin
        fail($sformatf("testbench: first write after presetn taken from pclk edge %0d after the release", trig_en_request_pclk - preset_rise_pclk));
      end
      if (switch_cycles != 3) begin
        fail($sformatf("testbench: first write after presetn met %0d of 3 record cycles failing on every channel", switch_cycles));
      end
      note($sformatf("first write after presetn set up %s, request %sclose to a clk edge",
                     setup_after == 4 ? "inside the reset" : $sformatf("on pclk edge %0d", setup_after), choose(switch_close, "", "not ")));
    end
    wait_cycles(40);
    set_trig_en(16'hffff);
    wait_cycles(20);
    disarm();
    wait_idle("records with enable writes");
    readout(1, READY_ALWAYS);

    // presetn alone while records run under a mask, first read set up inside the pclk reset or
    // on the first edge after it
    set_timebase(columns_per_cycle * 8192);
    value = 16'(test_random.word()) | 16'(1 << model.sentinel);
    set_trig_en(value);
    arm();
    starts_left = 1000000;
    starts_kind = STARTS_BACK_TO_BACK;
    for (int trial = 0; trial < 8; trial++) begin
      bit first_write;
      first_write = trial >= 4;
      if (trial == 4) begin
        starts_left = 0;
        while (drv_active) begin
          @(negedge clk);
        end
      end
      wait_cycles(50 + test_random.below(200));
      apb_reset_after(test_random.below(PCLK_PS), 4 + test_random.below(3));
      @(negedge pclk);
      if (trial % 2 == 1) begin
        while (pclk_edges < preset_rise_pclk + 4) begin
          @(negedge pclk);
        end
      end
      apb_start_now = 1;

      // Writes only once records have stopped, because the slave may start the crossing of
      // a write set up this close to presetn later than the edge that samples its setup phase
      if (first_write) begin
        value = 16'(test_random.word()) | 16'(1 << model.sentinel);
        set_trig_en(value);
      end else begin
        read_expect(REG_TRIG_EN, value, "first read after presetn");
      end
      if (trial % 2 == 1 && apb_setup_edge - preset_rise_pclk != 5) begin
        fail($sformatf("testbench: first access after presetn set up on pclk edge %0d after the release", apb_setup_edge - preset_rise_pclk));
      end
      if (first_write) begin
        read_expect(REG_TRIG_EN, value, "first write after presetn");
      end
    end
    starts_kind = STARTS_OFF;
    disarm();
    wait_idle("presetn trials");
    note("TRIG_EN kept through presetn, first accesses after it served");

    // rst_n alone returns TRIG_EN to 0xFFFF, first access on the fourth pclk edge after the release
    for (int trial = 0; trial < 7; trial++) begin
      longint      setup_after;
      logic [31:0] rdata;
      apb_result_t result;
      bit [15:0]   previous;
      bit          first_write;
      previous = trial % 3 == 0 ? 16'h0 : 16'(test_random.word()) | 16'(1 << model.sentinel);
      set_trig_en(previous);
      if (trial % 3 == 2) begin
        arm();
        starts_left = 1000000;
        starts_kind = STARTS_BACK_TO_BACK;
        wait_cycles(100 + test_random.below(300));
      end
      clk_reset(64 + test_random.below(8));
      starts_kind = STARTS_OFF;
      starts_left = 0;

      // The last trial sets up on the third edge, which may be refused
      while (pclk_edges < reset_rise_pclk + (trial == 6 ? 2 : 3)) begin
        @(negedge pclk);
      end
      apb_start_now = 1;
      value = 16'(test_random.word());
      first_write = trial % 2 == 1 || trial == 6;
      if (!first_write) begin
        apb_access(0, REG_TRIG_EN, 0, rdata, result);
      end else begin
        apb_access(1, REG_TRIG_EN, {16'(test_random.word()), value}, rdata, result);
      end
      setup_after = apb_setup_edge - reset_rise_pclk;
      if (setup_after != (trial == 6 ? 3 : 4)) begin
        fail($sformatf("testbench: first access after the clk reset set up on pclk edge %0d", setup_after));
      end
      if (result != APB_OKAY && setup_after >= 4) begin
        fail($sformatf("TRIG_EN access set up on pclk edge %0d after a clk reset ended %s", setup_after, result_name(result)));
      end
      if (!first_write) begin
        if (result == APB_OKAY && rdata !== 32'hffff) begin
          fail($sformatf("TRIG_EN reads %08h in the first access after a clk reset", rdata));
        end
      end else begin
        read_expect(REG_TRIG_EN, result == APB_OKAY ? value : 16'hffff, $sformatf("TRIG_EN after a first write that ended %s",
                    result_name(result)));
      end
      read_expect(REG_TRIG_EN, model.trig_en, "TRIG_EN after a clk reset");
      note($sformatf("clk reset %0d with TRIG_EN %04h%s, first %s on pclk edge %0d after the release ended %s", trial, previous,
                     choose(trial % 3 == 2, " during records", ""), choose(first_write, "write", "read"), setup_after,
                     result_name(result)));
    end

    // One record under the enables left by the last write
    arm();
    run_records(1);
    disarm();
    wait_idle("record after clk resets");

    // Both resets together
    set_trig_en(16'h0);
    fork
      clk_reset_after(test_random.below(20000), 64);
      apb_reset_after(test_random.below(20000), 4);
    join
    while (pclk_edges < reset_rise_pclk + 4 || pclk_edges < preset_rise_pclk + 5) begin
      @(negedge pclk);
    end
    read_expect(REG_TRIG_EN, 32'hffff, "TRIG_EN after both resets");
    check_reset_values("both resets");
    arm();
    run_records(1);
    disarm();
    wait_idle("record after both resets");
    readout(1, READY_RANDOM);
  endtask

  // Channels in an order drawn from the test's own stream
  function automatic void shuffle_channels(output int order [16]);
    for (int ch = 0; ch < 16; ch++) begin
      order[ch] = ch;
    end
    for (int i = 15; i > 0; i--) begin
      int j;
      int swap;
      j = test_random.below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endfunction

  // Fail seen
  // FAIL_SLOTS holds a rising edge at fine time 10 and a falling edge at fine time 40. Under
  // FAIL_MASK, which allows falling edges alone and ignores levels, the channel fails in the
  // cycle's first column and nowhere else, and its level ends low.
  localparam bit [31:0] FAIL_SLOTS = 32'h0000a8ca;
  localparam bit [63:0] FAIL_MASK = {16{4'b1000}};
  localparam bit [4:0]  ST_ARMED = 5'b00001;
  localparam bit [4:0]  ST_RUNNING = 5'b00111;
  localparam int        FAIL_WORDS = 16;

  // STATUS with the given low bits, the log bits of the model and fail seen
  function automatic bit [31:0] status_word(bit [4:0] low, bit fail_seen);
    return 32'(low) | (32'(model.log_count == LOG_DEPTH) << ST_FULL) | (32'(model.log_lost != 0) << ST_LOST) |
           (32'(fail_seen) << ST_FAIL);
  endfunction

  // A failing cycle of one channel at a pin cycle
  function automatic void plan_fail(longint pin, int channel);
    pin_injections.push_back('{pin, channel, FAIL_SLOTS});
  endfunction

  // Edge at which a pin cycle's flag is first high at the register that it sets
  function automatic longint flag_edge(longint pin);
    return pin + LATENCY + 1;
  endfunction

  // Mask words 0 to FAIL_WORDS+3 of the given partitions
  // Records restart after FAIL_WORDS cycles, and the four words beyond cover a record that
  // goes on after the driver stops restarting it, until a clk reset takes effect.
  task automatic write_fail_masks(bit [3:0] partitions);
    write_expect(REG_MASK_WDATA_LO, FAIL_MASK[31:0], APB_OKAY, "mask data");
    write_expect(REG_MASK_WDATA_HI, FAIL_MASK[63:32], APB_OKAY, "mask data");
    for (int p = 0; p < 4; p++) begin
      if (!partitions[p]) begin
        continue;
      end
      for (int w = 0; w < FAIL_WORDS + 4; w++) begin
        write_expect(REG_MASK_ADDR, {p[1:0], w[7:0]}, APB_OKAY, "mask address");
        write_expect(REG_MASK_CMD, 1, APB_OKAY, "mask write");
        model.set_mask_word(p, w, FAIL_MASK);
      end
    end
  endtask

  // A pclk edge at least the given clk cycles ahead, away from clk edges and with the slave
  // ready, so that an access set up for it is acknowledged at exactly the fifth clk edge after it
  longint plan_pclk;
  longint plan_clk;

  task automatic plan_request(int cycles);
    realtime at;
    longint  ahead;
    @(negedge pclk);
    ahead = 1;
    forever begin
      at = last_pclk_rise + ahead * (PCLK_PS / 1000.0);
      if (pclk_edges + ahead >= slave_ready_pclk && clk_edges_at(at) >= posedges + cycles && !clk_close_at(at)) begin
        break;
      end
      ahead++;
    end
    plan_pclk = pclk_edges + ahead;
    plan_clk = clk_edges_at(at);
  endtask

  // Drive the next access's setup phase for the planned edge
  task automatic wait_for_plan();
    while (pclk_edges < plan_pclk - 1 || pclk !== 1'b0) begin
      @(negedge pclk);
    end
    if (pclk_edges != plan_pclk - 1) begin
      fail($sformatf("testbench: pclk edge %0d passed before the planned access", plan_pclk));
    end
    apb_start_now = 1;
  endtask

  function automatic void check_plan(string what);
    if (apb_setup_edge != plan_pclk || apb_setup_clk != plan_clk || !request_known || request_clk != plan_clk || request_close) begin
      fail($sformatf("testbench: %s set up on pclk edge %0d at clk edge %0d, request at clk edge %0d, planned %0d and %0d", what,
                     apb_setup_edge, apb_setup_clk, request_clk, plan_pclk, plan_clk));
    end
  endfunction

  // Wait until the register has taken the flag of a pin cycle
  task automatic wait_flag(longint pin);
    while (posedges < flag_edge(pin) + 1) begin
      @(negedge clk);
    end
  endtask

  // Channels flagged on trig_fail since a snapshot
  function automatic bit [15:0] flagged_since(longint flags_before [16]);
    bit [15:0] flagged;
    for (int ch = 0; ch < 16; ch++) begin
      flagged[ch] = observed_flags[ch] != flags_before[ch];
    end
    return flagged;
  endfunction

  // ID version 3
  task automatic fail_seen_identity();
    read_expect(REG_ID, 32'h4d544530 | columns_per_cycle, "ID, version 3");
    if (columns_per_cycle == 4 && model.id_value() != 32'h4d544534) begin
      fail($sformatf("testbench: model ID %08h", model.id_value()));
    end
    for (int offset = 1; offset < 4; offset++) begin
      read_expect(REG_ID | 12'(offset), model.id_value(), $sformatf("ID, byte %0d", offset));
    end
    write_expect(REG_ID, 32'h4d544524, APB_ERROR, "ID write");
    read_expect(REG_ID, model.id_value(), "ID after a refused write");
    note($sformatf("ID %08h, version %0d", model.id_value(), model.id_value() >> 4 & 4'hf));
  endtask

  // The last flags of a record against the earliest run-setting write
  // A record can end only while run is 1, so the closest that a run-setting write can follow
  // its last flag is a stop that cuts it, then the write set up straight after the stop. The
  // channel under test fails in every cycle and serves as the sentinel that shows the cut.
  task automatic fail_seen_last_flag();
    longint closest;
    closest = NEVER;
    for (int trial = 0; trial < 4; trial++) begin
      int     ch;
      longint start;
      longint last_flag;
      ch = test_random.below(16);
      model.sentinel = ch;
      clear_log();
      arm();
      start = posedges + 2;
      planned_starts.push_back(start);
      for (longint pin = start; pin < start + 300; pin++) begin
        plan_fail(pin, ch);
      end
      wait_cycles(20 + test_random.below(60));
      read_expect(REG_STATUS, status_word(ST_RUNNING, 1), $sformatf("STATUS while channel %0d fails in every cycle", ch));
      disarm();
      if (!model.stop_cut) begin
        fail("testbench: the stop did not cut the record");
      end

      // Set run again at once, or after a read that finds the bit kept
      if (trial % 2 == 1) begin
        logic [31:0] value;
        read_value(REG_STATUS, value, "STATUS after the stop");
        if ((value & ~(32'(1) << ST_BUSY)) !== status_word(5'b0, 1)) begin
          fail($sformatf("STATUS %08h after a stop with channel %0d failing, expected %08h", value, ch, status_word(5'b0, 1)));
        end
        wait_idle("stop");
      end
      arm();
      last_flag = NEVER;
      for (longint at_edge = run_write_edge; at_edge > run_write_edge - 2000; at_edge--) begin
        if (model.port_high_between(at_edge, at_edge) == at_edge) begin
          last_flag = at_edge;
          break;
        end
      end
      if (last_flag == NEVER) begin
        fail("testbench: no flag before the run-setting write");
      end else if (run_write_edge - last_flag < closest) begin
        closest = run_write_edge - last_flag;
      end
      read_expect(REG_STATUS, status_word(ST_ARMED, 0), $sformatf("STATUS after a run-setting write %0d clk edges after the last flag",
                                                                 run_write_edge - last_flag));
      pin_injections.delete();
      note($sformatf("channel %0d failed up to a stop, last flag %0d clk edges before the run-setting write%s", ch,
                     run_write_edge - last_flag, choose(trial % 2 == 1, ", with a read between", "")));
      disarm();
      wait_idle("run cleared");
    end
    model.sentinel = 15;
    note($sformatf("closest last flag %0d clk edges before a run-setting write", closest));
  endtask

  // A record started in the first cycle after the run-setting write's edge, failing in that cycle
  // The write is planned, so the model and the driver take run from the cycle after its
  // acknowledge edge A. The flag is driven from edge A+10 and sets the bit at edge A+11. With
  // early set, a start with a failing cycle is also presented in the cycle that ends at edge A.
  // Fail seen puts the first record after the write in the next cycle at the earliest, so that
  // start must be ignored.
  task automatic fail_seen_first_cycle(bit early);
    for (int trial = 0; trial < 4; trial++) begin
      int     ch;
      longint effect;
      longint first;
      ch = test_random.below(16);
      plan_request(30);
      effect = plan_clk + 5;
      if (early) begin
        planned_starts.push_back(effect - 1);
        plan_fail(effect - 1, ch);
      end
      planned_starts.push_back(effect);
      plan_fail(effect, ch);
      model.schedule_run(effect - 1);
      planned_run_pin = effect;
      wait_for_plan();
      write_expect(REG_CTRL, 1, APB_OKAY, "planned run-setting write");
      check_plan("planned run-setting write");
      if (run_write_edge != effect) begin
        fail($sformatf("testbench: run-setting write taken at clk edge %0d, planned %0d", run_write_edge, effect));
      end
      wait_flag(effect);

      // Nothing on trig_fail from the write's edge until the flag of the new record
      // A start sampled at the write's edge is taken, so its record's flag comes one edge earlier.
      first = model.port_high_between(effect - 4, effect + 40);
      if (first != flag_edge(early ? effect - 1 : effect)) begin
        fail($sformatf("channel %0d: first flag after the run-setting write at clk edge %0d sampled at edge %0d, expected %0d%s", ch,
                       effect, first, flag_edge(early ? effect - 1 : effect),
                       choose(early, " (a start sampled at the write's edge must be taken)", "")));
      end else if (model.fail_seen_at(first - 1) || !model.fail_seen_at(first)) begin
        fail("testbench: model fail seen does not rise at the flag edge");
      end
      read_expect(REG_STATUS, status_word(ST_RUNNING, 1), $sformatf("STATUS after a record started in the first cycle after the run-setting write, channel %0d", ch));
      note($sformatf("record started by the run-setting write at clk edge %0d%s, channel %0d flagged from edge %0d",
                     effect, choose(early, ", after a start sampled at that edge", ""), ch, first - 1));
      disarm();
      wait_idle("first cycle record");
    end
  endtask

  // Each channel alone sets the bit; run cleared, run set again and refused writes
  task automatic fail_seen_each_channel();
    int order [16];
    shuffle_channels(order);
    foreach (order[i]) begin
      int          ch;
      longint      start;
      longint      pin;
      longint      flags_before [16];
      bit [15:0]   flagged;
      logic [31:0] value;
      ch = order[i];
      arm();
      read_expect(REG_STATUS, status_word(ST_ARMED, 0), "STATUS after run set");

      // Record in which one cycle fails on this channel alone
      foreach (flags_before[c]) begin
        flags_before[c] = observed_flags[c];
      end
      start = posedges + 2;
      pin = start + 120 + test_random.below(3 * FAIL_WORDS);
      planned_starts.push_back(start);
      plan_fail(pin, ch);
      wait_cycles(10);
      read_expect(REG_STATUS, status_word(ST_RUNNING, 0), "STATUS in a record before its flag");
      if (ack_last >= flag_edge(pin)) begin
        fail("testbench: STATUS read before the flag acknowledged after it");
      end
      wait_flag(pin);
      read_expect(REG_STATUS, status_word(ST_RUNNING, 1), $sformatf("STATUS after one flag of channel %0d", ch));
      flagged = flagged_since(flags_before);
      if (flagged != 16'(1 << ch) || observed_flags[ch] - flags_before[ch] != 1) begin
        fail($sformatf("trig_fail flagged channels %04h, channel %0d %0d times, for one failing cycle of channel %0d", flagged, ch,
                       observed_flags[ch] - flags_before[ch], ch));
      end

      // A write of 1 while run is 1 keeps the bit
      if (i % 4 == 0) begin
        write_expect(REG_CTRL, 1, APB_OKAY, "run set while set");
        read_expect(REG_STATUS, status_word(ST_RUNNING, 1), "STATUS after run set while set");
      end

      // Clearing run keeps it
      disarm();
      wait_idle("one channel record");
      read_expect(REG_STATUS, status_word(5'b0, 1), $sformatf("STATUS after run cleared, channel %0d flagged", ch));

      // So does a run-setting write refused while a stalled readout keeps the block busy
      if (i == 1) begin
        ready_kind = READY_LOW;
        rdo_words = 0;
        rdo_clear_mode = 0;
        rdo_expect = 1;
        write_expect(REG_COMMAND, 2, APB_OKAY, "readout");
        write_expect(REG_CTRL, 1, APB_ERROR, "run set during a readout");
        read_expect(REG_STATUS, status_word(5'b01100, 1), "STATUS after a refused run-setting write");
        ready_kind = READY_RANDOM;
        while (rdo_expect) begin
          @(negedge clk);
        end
        wait_idle("readout");
        read_expect(REG_STATUS, status_word(5'b0, 1), "STATUS after the readout");
        note("run-setting write refused during a readout, bit kept");
      end
      note($sformatf("channel %0d alone set the bit, kept after run cleared", ch));
    end
  endtask

  // Channels that TRIG_EN masks fail without setting the bit
  task automatic fail_seen_masked();
    int        masked;
    int        other;
    int        entries;
    longint    start;
    longint    flags_before [16];
    bit [15:0] flagged;
    masked = test_random.below(16);
    other = (masked + 1 + test_random.below(15)) % 16;
    set_trig_en(~16'(1 << masked));
    arm();
    foreach (flags_before[c]) begin
      flags_before[c] = observed_flags[c];
    end
    entries = model.log_count;

    // The masked channel fails in three cycles, then every channel fails under TRIG_EN 0
    start = posedges + 2;
    planned_starts.push_back(start);
    for (int k = 0; k < 3; k++) begin
      plan_fail(start + 3 + 7 * k, masked);
    end
    wait_flag(start + 17);
    read_expect(REG_STATUS, status_word(ST_RUNNING, 0), $sformatf("STATUS after masked channel %0d failed", masked));
    read_expect(REG_LOG_COUNT, entries + 3, "log entries of the masked channel");
    set_trig_en(16'h0);
    start = posedges + 2;
    for (int ch = 0; ch < 16; ch++) begin
      plan_fail(start + 4, ch);
      plan_fail(start + 9, ch);
    end
    wait_flag(start + 9);
    read_expect(REG_STATUS, status_word(ST_RUNNING, 0), "STATUS after every channel failed under TRIG_EN 0000");
    read_expect(REG_LOG_COUNT, entries + 5, "log entries under TRIG_EN 0000");
    flagged = flagged_since(flags_before);
    if (flagged != 16'h0) begin
      fail($sformatf("trig_fail flagged channels %04h while they were masked", flagged));
    end
    note($sformatf("channel %0d failed masked, then all under TRIG_EN 0000, bit still clear", masked));

    // Another channel unmasked, the masked one still masked
    set_trig_en(16'(1 << other));
    start = posedges + 2;
    plan_fail(start + 4, masked);
    wait_flag(start + 4);
    read_expect(REG_STATUS, status_word(ST_RUNNING, 0), $sformatf("STATUS after masked channel %0d failed with only %0d enabled", masked, other));
    start = posedges + 2;
    plan_fail(start, other);
    wait_flag(start);
    read_expect(REG_STATUS, status_word(ST_RUNNING, 1), $sformatf("STATUS after enabled channel %0d failed", other));
    flagged = flagged_since(flags_before);
    if (flagged != 16'(1 << other)) begin
      fail($sformatf("trig_fail flagged channels %04h, expected channel %0d alone", flagged, other));
    end
    disarm();
    wait_idle("masked record");
    read_expect(REG_STATUS, status_word(5'b0, 1), "STATUS after run cleared");
    set_trig_en(16'hffff);
    note($sformatf("channel %0d set the bit once enabled", other));
  endtask

  // A STATUS read against a flag first high at each edge around its acknowledge edge A
  // A flag high at edge A-1 or earlier is seen; one first high at A or later is seen only by
  // the next read.
  task automatic fail_seen_read_edge();
    int offsets [8];
    int seen;
    int unseen;
    offsets = '{-2, -1, 0, 1, -1, 0, -3, 2};
    seen = 0;
    unseen = 0;
    foreach (offsets[i]) begin
      int          ch;
      longint      acknowledge;
      longint      pin;
      bit          expected;
      logic [31:0] value;
      ch = test_random.below(16);
      arm();
      plan_request(45);
      acknowledge = plan_clk + 5;
      pin = acknowledge + offsets[i] - LATENCY - 1;
      planned_starts.push_back(pin - test_random.below(FAIL_WORDS));
      plan_fail(pin, ch);
      wait_for_plan();
      read_value(REG_STATUS, value, "STATUS while the bit rises");
      check_plan("STATUS read");
      if (model.port_high_between(flag_edge(pin) - 60, flag_edge(pin)) != flag_edge(pin)) begin
        fail($sformatf("channel %0d: flag not first high at clk edge %0d", ch, flag_edge(pin)));
      end
      expected = offsets[i] < 0;
      if (value !== status_word(ST_RUNNING, expected)) begin
        fail($sformatf("STATUS read acknowledged at clk edge %0d, flag of channel %0d first high at edge %0d: read %08h, expected %08h",
                       acknowledge, ch, flag_edge(pin), value, status_word(ST_RUNNING, expected)));
      end
      if (expected) begin
        seen++;
      end else begin
        unseen++;
      end
      read_expect(REG_STATUS, status_word(ST_RUNNING, 1), "STATUS read after the one while the bit rose");
      note($sformatf("flag first high %0d clk edges from the read's acknowledge edge %0d: %s", offsets[i], acknowledge,
                     choose(expected, "seen by the read", "seen by the next read")));
      disarm();
      wait_idle("read edge record");
    end
    if (seen == 0 || unseen == 0) begin
      fail("testbench: a read outcome not exercised");
    end
  endtask

  // STATUS fail seen and ID version 3
  task automatic test_fail_seen();
    note("fail seen: identity, masks that fail rising edges alone");
    fail_seen_identity();
    traffic = TRAFFIC_NONE;
    restart_at_index = FAIL_WORDS;
    write_fail_masks(4'hf);
    clear_counts();
    read_expect(REG_STATUS, 0, "STATUS before any record");
    fail_seen_first_cycle(0);
    fail_seen_first_cycle(1);
    fail_seen_last_flag();
    fail_seen_each_channel();
    fail_seen_masked();
    fail_seen_read_edge();
    restart_at_index = 0;
  endtask

  // STATUS fail seen across resets
  // A clk reset alone clears the bit in mid-record, with flags on trig_fail as rst_n falls in
  // every other trial. The first read is set up on the third pclk edge after rst_n rises, where
  // it may be refused, or on the fourth, where it must be served. A pclk reset alone keeps the bit.
  task automatic test_fail_reset();
    int     ch;
    longint start;
    ch = test_random.below(16);
    traffic = TRAFFIC_NONE;
    restart_at_index = FAIL_WORDS;
    model.sentinel = 15;
    write_fail_masks(4'hf);
    note($sformatf("fail seen across resets, channel %0d", ch));
    for (int trial = 0; trial < 5; trial++) begin
      logic [31:0] value;
      apb_result_t result;
      int          setup_after;
      arm();
      start = posedges + 2;
      planned_starts.push_back(start);
      plan_fail(start + 1, ch);
      if (trial % 2 == 1) begin
        for (longint pin = start + 2; pin < start + 400; pin++) begin
          plan_fail(pin, ch);
        end
      end
      wait_flag(start + 1);
      read_expect(REG_STATUS, status_word(ST_RUNNING, 1), "STATUS before the clk reset");

      // rst_n alone in mid-record, a read refused inside it, or open as it falls
      wait_cycles(test_random.below(40));
      if (trial >= 3) begin
        fork
          apb_access(0, REG_STATUS, 0, value, result);
          clk_reset_after((trial - 3) * 2 * PCLK_PS + test_random.below(PCLK_PS), 64 + test_random.below(8));
        join
        note($sformatf("STATUS read open as rst_n fell ended %s, %08h", result_name(result), value));
      end else begin
        fork
          clk_reset(64 + test_random.below(8));
          begin
            wait (!rst_n);
            wait_cycles(12);
            read_refused(REG_STATUS, "STATUS during a clk reset");
          end
        join
      end
      pin_injections.delete();

      // First read where the slave can serve one
      setup_after = trial % 2 == 0 ? 3 : 4;
      while (pclk_edges < reset_rise_pclk + setup_after - 1) begin
        @(negedge pclk);
      end
      apb_start_now = 1;
      apb_access(0, REG_STATUS, 0, value, result);
      if (apb_setup_edge - reset_rise_pclk != setup_after) begin
        fail($sformatf("testbench: first read set up on pclk edge %0d after the clk reset", apb_setup_edge - reset_rise_pclk));
      end
      if (result == APB_ERROR && setup_after == 3) begin
        apb_start_now = 1;
        apb_access(0, REG_STATUS, 0, value, result);
        note($sformatf("first read on the third pclk edge after the clk reset refused, next set up on edge %0d",
                       apb_setup_edge - reset_rise_pclk));
      end
      if (result != APB_OKAY) begin
        fail($sformatf("STATUS read set up on pclk edge %0d after a clk reset ended %s", apb_setup_edge - reset_rise_pclk,
                       result_name(result)));
      end else if (value[ST_FAIL] !== 1'b0 || (value & ~(32'(1) << ST_BUSY)) !== 32'h0) begin
        fail($sformatf("STATUS %08h in the first read after a clk reset, set up on pclk edge %0d after it, expected 0 with bit 7 clear",
                       value, apb_setup_edge - reset_rise_pclk));
      end
      note($sformatf("clk reset in mid-record with the bit set%s, first read set up on pclk edge %0d after it read %08h",
                     choose(trial % 2 == 1, " and flags on trig_fail", ""), apb_setup_edge - reset_rise_pclk, value));
      if (trial == 0) begin
        check_reset_values("clk reset with the bit set");
      end
    end

    // The bit set again, then kept through presetn alone, with run set and cleared
    arm();
    start = posedges + 2;
    planned_starts.push_back(start);
    plan_fail(start + 1, ch);
    wait_flag(start + 1);
    read_expect(REG_STATUS, status_word(ST_RUNNING, 1), "STATUS after a flag following the clk reset");
    for (int trial = 0; trial < 2; trial++) begin
      logic [31:0] value;
      if (trial == 1) begin
        disarm();
        wait_idle("record before presetn");
      end
      apb_reset_after(test_random.below(PCLK_PS), 4 + test_random.below(3));
      apb_start_now = 1;
      read_value(REG_STATUS, value, "first read after presetn");
      if (value !== status_word(trial == 0 ? ST_RUNNING : 5'b0, 1)) begin
        fail($sformatf("STATUS %08h in the first read after presetn, expected %08h", value, status_word(trial == 0 ? ST_RUNNING : 5'b0, 1)));
      end
      note($sformatf("presetn alone kept the bit, run %0d", trial == 0));
    end
    arm();
    read_expect(REG_STATUS, status_word(ST_ARMED, 0), "STATUS after run set");
    disarm();
    wait_idle("fail reset");
    restart_at_index = 0;
  endtask

  // Assert both resets again, so that a further test starts from reset values
  task automatic reset_again();
    avoid_edges();
    quiet_force = 1;
    rst_n = 0;
    presetn = 0;
    bring_up(0);
  endtask

  // Main
  bit run_started = 0;
  bit run_finished = 0;

  // Scan inputs carry no data in func
  // Both levels time the scan ports for setup in shift alone. In every run but the three
  // power workloads, each scan input takes a new value from a stream of its own at each
  // falling clk edge while scan_en is low, so the model's checks fail if a scan input reaches
  // a register in func. The power workloads hold them at 0, as a chip does. With
  // +scan_en_pulse=N, scan_en goes high for one cycle from falling edge N, which must fail a
  // run on a netlist with scan flops.
  bit     scan_noise = 0;
  longint scan_en_pulse = -1;

  always @(negedge clk) begin
    if (scan_en_pulse >= 0 && posedges == scan_en_pulse) begin
      scan_en <= 1'b1;
      note("scan_en pulsed high for one cycle (planted fault)");
    end else if (scan_en_pulse >= 0 && posedges == scan_en_pulse + 1) begin
      scan_en <= 1'b0;
    end
    if (scan_noise && run_started) begin
      scan_in <= 42'({scan_random.word(), scan_random.word()});
    end
  end

  task automatic finish_run();
    if (first_flag_cycle >= 0 && first_predicted_pin >= 0) begin
      $display("FIGURE fail_latency_cycles %0d", first_flag_cycle - first_predicted_pin);
    end
    note($sformatf("%0d APB accesses, %0d record starts, %0d stops (%0d inside a record), %0d clk cycles", apb_accesses,
                   starts_issued, stops, cut_stops, posedges));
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
    longint unsigned base;
    longint unsigned stream_seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    clk_period_ps = int'(period_ns * 1000.0 + 0.5);
    clk_low_ps = clk_period_ps - clk_period_ps / 2;
    // Seed through a variable: Verilator loses a function result passed straight to new()
    base = mix(longint'(seed));
    stream_seed = mix(base);
    test_random = new(stream_seed);
    stream_seed = mix(base + 1);
    driver_random = new(stream_seed);
    stream_seed = mix(base + 2);
    sink_random = new(stream_seed);
    stream_seed = mix(base + 3);
    scan_random = new(stream_seed);
    scan_noise = !(test_name inside {"workload", "idle", "partial"});
    if (!$value$plusargs("scan_en_pulse=%d", scan_en_pulse)) begin
      scan_en_pulse = -1;
    end
    if (scan_noise) begin
      $display("mte_tb: scan inputs driven at random in func");
    end
    pclk_phase_ps = 1 + test_random.below(PCLK_PS - 2);
    for (int ch = 0; ch < 16; ch++) begin
      observed_flags[ch] = 0;
      masked_flags[ch] = 0;
      unmasked_flags[ch] = 0;
      drv_level[ch] = 0;
    end
    model = new(4);
    $display("mte_tb: test %s, seed %0d", test_name, seed);

    // Power-up: both resets fall before the first clock edge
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

    run_started = 1;
    wait (run_finished);
    wait_cycles(40);
    finish_run();
  end

  // Each run in a process of its own, so that no one procedure holds them all
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "idle") begin
      test_idle();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "partial") begin
      test_partial();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "timebase") begin
      test_timebase();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "restart") begin
      test_restart();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "apb") begin
      test_apb();
      note("both resets, then the TRIG_EN checks");
      reset_again();
      test_trig_en();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "readout") begin
      test_readout();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "log") begin
      test_log();
      note("both resets, then the fail seen checks");
      reset_again();
      test_fail_seen();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "levels") begin
      test_levels();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_clk") begin
      test_reset_clk();
      note("both resets, then fail seen across resets");
      reset_again();
      test_fail_reset();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "clear_cut") begin
      test_clear_cut();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fail_seen") begin
      bring_up(0);
      test_fail_seen();
      run_finished = 1;
    end
  end

  // A start in the cycle that ends at the run-setting write's edge, alone
  initial begin
    wait (run_started);
    if (test_name == "fail_seen_start") begin
      bring_up(0);
      traffic = TRAFFIC_NONE;
      restart_at_index = FAIL_WORDS;
      write_fail_masks(4'hf);
      clear_counts();
      fail_seen_first_cycle(1);
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fail_reset") begin
      bring_up(0);
      test_fail_reset();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "trig_en") begin
      bring_up(0);
      test_trig_en();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (!(test_name inside {"workload", "idle", "partial", "timebase", "restart", "apb", "readout", "log", "levels", "reset_clk",
                            "reset_apb", "reset_both", "clear_cut", "trig_en", "fail_seen", "fail_seen_start", "fail_reset"})) begin
      fail({"no test named ", test_name});
      run_finished = 1;
    end
  end

  // Watchdog on simulated time
  initial begin
    #1000000;
    fail("watchdog: run did not finish in 1 ms of simulated time");
    finish_run();
  end

endmodule
