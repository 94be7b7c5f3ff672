// Mask-test reference model

package mte_model_pkg;

  localparam int CHANNELS = 16;
  localparam int PARTITIONS = 4;
  localparam int COLUMNS = 1024;
  localparam int SLOTS = 4;
  localparam int LOG_DEPTH = 512;
  localparam longint COLUMN_STEP = 8192;
  localparam longint RECORD_SPAN = 1024 * 8192;
  localparam int COUNT_MAX = 65535;
  localparam longint LOST_MAX = 64'hffff_ffff;
  localparam int FLAG_LATENCY = 10;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int VERSION = 3;
  localparam int PORT_HISTORY = 4096;
  localparam int FAIL_EPOCHS = 16;

  // Commits kept for a reset that may have cut them off
  typedef struct {
    longint    pin;
    int        column;
    bit [15:0] low;
  } commit_t;

  class mte_model;

    int columns_per_cycle;

    // Configuration as the checking path sees it
    bit        run;
    int        step;
    bit [15:0] chan_en;

    // Trigger enables: trig_fail is masked by trig_en_before up to trig_en_from, by trig_en
    // from trig_en_edge on, and by either in between
    bit [15:0] trig_en;
    bit [15:0] trig_en_before;
    longint    trig_en_from;
    longint    trig_en_edge;

    // Mask fields per column and channel
    bit [3:0] mask [COLUMNS][CHANNELS];
    bit       mask_known [COLUMNS][PARTITIONS];

    // Levels at the start of the next cycle
    bit level [CHANNELS];
    bit known [CHANNELS];

    // Record framing
    bit     active;
    longint index;
    int     records;

    // Gathered column fail bits not yet committed
    bit [15:0] gather [COLUMNS];
    int        pending [$];

    // Counts, as lower and upper bounds
    int      count_low [COLUMNS][CHANNELS];
    int      count_high [COLUMNS][CHANNELS];
    bit      uncertain;
    commit_t history [$];

    // Event log
    bit [63:0] log_entry [LOG_DEPTH];
    int        log_count;
    longint    log_lost;

    // Stop requested over APB, taking effect at a cycle found from the sentinel channel
    bit     stop_pending;
    bit     stop_cut;
    longint stop_window_start;
    longint stop_deadline;
    int     sentinel;

    // Results of the last cycle
    bit [15:0] flags;
    bit        record_cycle;
    bit        last_cycle;
    int        first_column;
    longint    record_index;

    // Fail seen: the edge of each clear, with the first clk edge after it at which any
    // trig_fail bit is high, or NEVER
    longint fail_clear_edge [$];
    longint fail_set_edge [$];
    bit     port_high [PORT_HISTORY];
    longint port_last;

    // Run set by a write whose effect edge is known before the write completes
    bit     run_pending;
    longint run_from_pin;

    // Bench faults found by the model
    int     mask_faults;
    string  mask_fault_text;

    function new(int columns_per_cycle);
      this.columns_per_cycle = columns_per_cycle;
      sentinel = 15;
      mask_faults = 0;
      reset_registers();
      active = 0;
      index = 0;
      stop_pending = 0;
      run_pending = 0;
      uncertain = 0;
      port_last = 0;
      for (int i = 0; i < PORT_HISTORY; i++) begin
        port_high[i] = 0;
      end
      clear_fail_seen(0);
      for (int column = 0; column < COLUMNS; column++) begin
        gather[column] = '0;
        for (int p = 0; p < PARTITIONS; p++) begin
          mask_known[column][p] = 0;
        end
        for (int ch = 0; ch < CHANNELS; ch++) begin
          mask[column][ch] = '0;
          count_low[column][ch] = 0;
          count_high[column][ch] = COUNT_MAX;
        end
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        level[ch] = 0;
        known[ch] = 0;
      end
      clear_log();
    endfunction

    // Register reset values
    function void reset_registers();
      run = 0;
      step = columns_per_cycle * 8192;
      chan_en = 16'hffff;
      trig_en = 16'hffff;
      trig_en_before = 16'hffff;
      trig_en_from = 0;
      trig_en_edge = 0;
      records = 0;
    endfunction

    function void set_columns_per_cycle(int value);
      columns_per_cycle = value;
      step = columns_per_cycle * 8192;
    endfunction

    function longint record_cycles(int value);
      return (RECORD_SPAN + value - 1) / value;
    endfunction

    // Identity
    function bit [31:0] id_value();
      return {24'h4d5445, 4'(VERSION), 4'(columns_per_cycle)};
    endfunction

    // Run control
    function void set_run();
      run = 1;
      records = 0;
    endfunction

    // Run set from pin cycle from_pin on, the cycle that ends at the write's effect edge
    function void schedule_run(longint from_pin);
      run_pending = 1;
      run_from_pin = from_pin;
    endfunction

    // trig_fail as sampled at a clk edge; samples come in edge order
    function void sample_port(longint at_edge, bit high);
      port_high[at_edge % PORT_HISTORY] = high;
      port_last = at_edge;
      if (!high) begin
        return;
      end
      for (int i = fail_clear_edge.size() - 1; i >= 0; i--) begin
        if (fail_clear_edge[i] < at_edge) begin
          if (fail_set_edge[i] == NEVER) begin
            fail_set_edge[i] = at_edge;
          end
          return;
        end
      end
    endfunction

    // First edge from first to last at which any trig_fail bit was high, or NEVER
    function longint port_high_between(longint first, longint last);
      if (first < port_last - PORT_HISTORY + 1) begin
        first = port_last - PORT_HISTORY + 1;
      end
      if (first < 1) begin
        first = 1;
      end
      if (last > port_last) begin
        last = port_last;
      end
      for (longint at_edge = first; at_edge <= last; at_edge++) begin
        if (port_high[at_edge % PORT_HISTORY]) begin
          return at_edge;
        end
      end
      return NEVER;
    endfunction

    // Fail seen cleared at a clk edge, by the run-setting write or a clk reset
    // A clear may be entered after later samples, and even after a later clear, so the
    // epochs are kept in the order of their edges and the new one is set from the samples.
    function void clear_fail_seen(longint at_edge);
      int     i;
      longint epoch_end;
      i = fail_clear_edge.size();
      while (i > 0 && fail_clear_edge[i - 1] > at_edge) begin
        i--;
      end
      epoch_end = i < fail_clear_edge.size() ? fail_clear_edge[i] - 1 : port_last;
      if (i > 0 && fail_set_edge[i - 1] > at_edge) begin
        fail_set_edge[i - 1] = NEVER;
      end
      fail_clear_edge.insert(i, at_edge);
      fail_set_edge.insert(i, port_high_between(at_edge + 1, epoch_end));
      while (fail_clear_edge.size() > FAIL_EPOCHS) begin
        void'(fail_clear_edge.pop_front());
        void'(fail_set_edge.pop_front());
      end
    endfunction

    // STATUS[7] as it stands just after a clk edge
    function bit fail_seen_at(longint at_edge);
      for (int i = fail_clear_edge.size() - 1; i >= 0; i--) begin
        if (fail_clear_edge[i] <= at_edge) begin
          return fail_set_edge[i] <= at_edge;
        end
      end
      return 0;
    endfunction

    // Trigger enable write whose request edge came after clk edge request_clk
    // The acknowledge rises at the fifth clk edge after the request edge, or the sixth when the
    // request changes close to a clk edge, and trig_fail takes the value one edge later.
    function void write_trig_en(bit [15:0] value, longint request_clk, bit close);
      trig_en_before = trig_en;
      trig_en = value;
      trig_en_from = request_clk + 6;
      trig_en_edge = request_clk + (close ? 7 : 6);
    endfunction

    // Request edge or outcome not known yet: either value from trig_en_from on, until
    // settle_trig_en gives the request edge or resolve_trig_en the value read back
    function void delay_trig_en();
      trig_en_edge = NEVER;
    endfunction

    function void settle_trig_en(longint request_clk, bit close);
      trig_en_edge = request_clk + (close ? 7 : 6);
    endfunction

    function void resolve_trig_en(bit [15:0] value);
      trig_en = value;
      trig_en_before = value;
      trig_en_from = 0;
      trig_en_edge = 0;
    endfunction

    function bit trig_en_uncertain(longint drive_edge);
      return drive_edge >= trig_en_from && drive_edge < trig_en_edge;
    endfunction

    function void refuse_trig_en();
      trig_en = trig_en_before;
    endfunction

    // Enables set for certain, and possibly, in the trig_fail value driven at a clk edge
    function bit [15:0] trig_en_surely(longint drive_edge);
      if (drive_edge >= trig_en_edge) begin
        return trig_en;
      end
      if (trig_en_uncertain(drive_edge)) begin
        return trig_en & trig_en_before;
      end
      return trig_en_before;
    endfunction

    function bit [15:0] trig_en_possibly(longint drive_edge);
      if (drive_edge >= trig_en_edge) begin
        return trig_en;
      end
      if (trig_en_uncertain(drive_edge)) begin
        return trig_en | trig_en_before;
      end
      return trig_en_before;
    endfunction

    // Trigger port for the last cycle, driven at drive_edge
    function bit trigger_matches(bit [15:0] observed, longint drive_edge);
      if (trig_en_uncertain(drive_edge)) begin
        return observed == (flags & trig_en) || observed == (flags & trig_en_before);
      end
      return observed == (flags & trig_en_surely(drive_edge));
    endfunction

    function string trigger_expected(longint drive_edge);
      if (trig_en_uncertain(drive_edge) && trig_en != trig_en_before) begin
        return $sformatf("%04h or %04h", flags & trig_en_before, flags & trig_en);
      end
      return $sformatf("%04h", flags & trig_en_surely(drive_edge));
    endfunction

    function void request_stop(longint window_start);
      stop_pending = 1;
      stop_cut = 0;
      stop_window_start = window_start;
      stop_deadline = -1;
    endfunction

    function void close_stop(longint deadline);
      if (stop_pending) begin
        stop_deadline = deadline;
      end
    endfunction

    function void apply_stop();
      active = 0;
      drop_pending();
      run = 0;
      stop_pending = 0;
    endfunction

    // Clock-domain reset
    function void enter_reset();
      reset_registers();
      active = 0;
      drop_pending();
      stop_pending = 0;
      run_pending = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        known[ch] = 0;
      end
      clear_log();
    endfunction

    // Commits from pin cycle 'from' on may have been cut off by a reset
    function void begin_uncertain(longint from);
      uncertain = 1;
      foreach (history[i]) begin
        if (history[i].pin >= from) begin
          for (int ch = 0; ch < CHANNELS; ch++) begin
            if (history[i].low[ch]) begin
              count_low[history[i].column][ch]--;
            end
          end
          history[i].low = '0;
        end
      end
    endfunction

    function void end_uncertain();
      uncertain = 0;
    endfunction

    // Count and log maintenance
    function void clear_counts();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
          count_low[column][ch] = 0;
          count_high[column][ch] = 0;
        end
      end
      history.delete();
    endfunction

    // A clear or a readout with clear cut short by reset
    function void partial_clear();
      for (int column = 0; column < COLUMNS; column++) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
          count_low[column][ch] = 0;
        end
      end
      history.delete();
    endfunction

    function void clear_word(int partition, int column);
      for (int c = 0; c < 4; c++) begin
        count_low[column][4 * partition + c] = 0;
        count_high[column][4 * partition + c] = 0;
      end
    endfunction

    function void clear_log();
      log_count = 0;
      log_lost = 0;
    endfunction

    // Readout word bounds, channel 4p in bits 15:0
    function bit word_matches(int partition, int column, bit [63:0] word);
      for (int c = 0; c < 4; c++) begin
        int value;
        value = word[16 * c +: 16];
        if (value < count_low[column][4 * partition + c] || value > count_high[column][4 * partition + c]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit [63:0] expected_word(int partition, int column);
      bit [63:0] word;
      for (int c = 0; c < 4; c++) begin
        word[16 * c +: 16] = 16'(count_high[column][4 * partition + c]);
      end
      return word;
    endfunction

    function bit word_exact(int partition, int column);
      for (int c = 0; c < 4; c++) begin
        if (count_low[column][4 * partition + c] != count_high[column][4 * partition + c]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Mask words, column 4w+k and local channel c in bits 16k+4c
    function void set_mask_word(int partition, int word, bit [63:0] value);
      for (int k = 0; k < 4; k++) begin
        for (int c = 0; c < 4; c++) begin
          mask[4 * word + k][4 * partition + c] = value[16 * k + 4 * c +: 4];
        end
        mask_known[4 * word + k][partition] = 1;
      end
    endfunction

    function bit [63:0] mask_word(int partition, int word);
      bit [63:0] value;
      for (int k = 0; k < 4; k++) begin
        for (int c = 0; c < 4; c++) begin
          value[16 * k + 4 * c +: 4] = mask[4 * word + k][4 * partition + c];
        end
      end
      return value;
    endfunction

    function bit mask_word_known(int partition, int word);
      return mask_known[4 * word][partition];
    endfunction

    // Field rules
    function bit level_fails(bit [3:0] field, bit value);
      return value ? field[0] : field[1];
    endfunction

    function bit edge_fails(bit [3:0] field, bit value);
      return value ? !field[2] : !field[3];
    endfunction

    function bit pending_has(int column);
      foreach (pending[i]) begin
        if (pending[i] == column) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void drop_pending();
      foreach (pending[i]) begin
        gather[pending[i]] = '0;
      end
      pending.delete();
    endfunction

    function void commit(int column, longint pin);
      commit_t entry;
      entry.pin = pin;
      entry.column = column;
      entry.low = '0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (gather[column][ch]) begin
          if (!uncertain && count_low[column][ch] < COUNT_MAX) begin
            count_low[column][ch]++;
            entry.low[ch] = 1;
          end
          if (count_high[column][ch] < COUNT_MAX) begin
            count_high[column][ch]++;
          end
        end
      end
      history.push_back(entry);
      while (history.size() > 0 && history[0].pin < pin - 96) begin
        void'(history.pop_front());
      end
      gather[column] = '0;
      foreach (pending[i]) begin
        if (pending[i] == column) begin
          pending.delete(i);
          break;
        end
      end
    endfunction

    // Fail bits of every touched column for the cycle [base, finish) in 2^-13 column units
    function void evaluate(input bit [511:0] edges, input longint base, input longint finish,
                           output bit [15:0] column_fail [4], output bit touched [4]);
      int     b0;
      int     count;
      bit     edge_level [SLOTS];
      int     fine [SLOTS];
      longint position [SLOTS];

      b0 = int'(base / COLUMN_STEP);
      for (int j = 0; j < 4; j++) begin
        column_fail[j] = '0;
        touched[j] = (j < columns_per_cycle) && (longint'(b0 + j) * COLUMN_STEP < finish) && (b0 + j < COLUMNS);
      end

      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (!chan_en[ch]) begin
          continue;
        end

        // Collect valid edges in slot order, positions in 2^-19 column units
        count = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          bit [7:0] data;
          data = edges[32 * ch + 8 * slot +: 8];
          if (data[7]) begin
            edge_level[count] = data[6];
            fine[count] = data[5:0];
            position[count] = base * 64 + longint'(data[5:0]) * step;
            count++;
          end
        end

        for (int j = 0; j < 4; j++) begin
          int     column;
          longint start;
          longint stop;
          bit [3:0] field;
          bit     fail;
          bit     used;
          bit     now_known;
          bit     now_level;

          if (!touched[j]) begin
            continue;
          end
          column = b0 + j;
          start = base * 64;
          if (longint'(column) << 19 > start) begin
            start = longint'(column) << 19;
          end
          stop = finish * 64;
          if (longint'(column + 1) << 19 < stop) begin
            stop = longint'(column + 1) << 19;
          end
          field = mask[column][ch];
          fail = 0;
          used = 0;

          // Level in effect at the column's start
          now_known = known[ch];
          now_level = level[ch];
          for (int i = 0; i < count; i++) begin
            if (position[i] <= start) begin
              now_known = 1;
              now_level = edge_level[i];
            end
          end
          if (now_known) begin
            used = 1;
            if (level_fails(field, now_level)) begin
              fail = 1;
            end
          end

          // Levels set by edges inside the column, zero-length ones skipped
          for (int i = 0; i < count; i++) begin
            if (position[i] > start && position[i] < stop && (i == count - 1 || fine[i + 1] > fine[i])) begin
              used = 1;
              if (level_fails(field, edge_level[i])) begin
                fail = 1;
              end
            end
          end

          // Edges against their own column's permissions
          for (int i = 0; i < count; i++) begin
            if ((position[i] >> 19) == column) begin
              used = 1;
              if (edge_fails(field, edge_level[i])) begin
                fail = 1;
              end
            end
          end

          if (used && !mask_known[column][ch / 4]) begin
            mask_faults++;
            mask_fault_text = $sformatf("column %0d channel %0d checked against an unwritten mask word", column, ch);
          end
          column_fail[j][ch] = fail;
        end
      end
    endfunction

    // Track levels from the cycle's last valid slot
    function void track_levels(bit [511:0] edges);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (edges[32 * ch + 8 * slot + 7]) begin
            level[ch] = edges[32 * ch + 8 * slot + 6];
            known[ch] = 1;
          end
        end
      end
    endfunction

    // One clk cycle of the edge stream; observed is the trigger port for this cycle
    function void cycle(bit [511:0] edges, bit start, longint pin, bit [15:0] observed);
      bit        begins;
      bit        in_record;
      longint    n;
      longint    base;
      longint    finish;
      bit [15:0] column_fail [4];
      bit        touched [4];
      bit [15:0] enables;

      flags = '0;
      record_cycle = 0;
      last_cycle = 0;

      if (stop_pending && stop_deadline >= 0 && pin > stop_deadline) begin
        apply_stop();
      end
      if (run_pending && pin >= run_from_pin) begin
        set_run();
        run_pending = 0;
      end

      // Framing
      begins = start && run;
      in_record = 0;
      n = 0;
      if (begins) begin
        in_record = 1;
      end else if (active) begin
        n = index;
        in_record = 1;
      end

      if (in_record) begin
        base = n * step;
        finish = base + step;
        evaluate(edges, base, finish, column_fail, touched);
        for (int j = 0; j < 4; j++) begin
          if (touched[j]) begin
            flags |= column_fail[j];
          end
        end

        // Sentinel quiet inside the stop window: the stop took effect here
        enables = trig_en_surely(pin + FLAG_LATENCY);
        if (stop_pending && pin >= stop_window_start && flags[sentinel] && enables[sentinel] && !observed[sentinel]) begin
          stop_cut = 1;
          apply_stop();
            in_record = 0;
          flags = '0;
        end
      end

      if (in_record) begin
        if (begins) begin
          drop_pending();
          records++;
        end
        record_cycle = 1;
        record_index = n;
        first_column = int'(base / COLUMN_STEP);

        // Gather and commit the columns the span has left
        for (int j = 0; j < 4; j++) begin
          int column;
          if (!touched[j]) begin
            continue;
          end
          column = first_column + j;
          if (gather[column] == '0 && !pending_has(column)) begin
            pending.push_back(column);
          end
          gather[column] |= column_fail[j];
          if (longint'(column + 1) * COLUMN_STEP <= finish) begin
            commit(column, pin);
          end
        end

        // Log entry
        if (flags != '0) begin
          if (log_count < LOG_DEPTH) begin
            log_entry[log_count] = {32'(records), 6'b0, 10'(first_column), flags};
            log_count++;
          end else if (log_lost < LOST_MAX) begin
            log_lost++;
          end
        end

        if (finish >= RECORD_SPAN) begin
          active = 0;
          last_cycle = 1;
          drop_pending();
        end else begin
          active = 1;
          index = n + 1;
        end
      end

      track_levels(edges);
    endfunction

    // A cycle while the clock domain is held in reset
    function void cycle_in_reset();
      flags = '0;
      record_cycle = 0;
      last_cycle = 0;
      active = 0;
      drop_pending();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        known[ch] = 0;
      end
    endfunction

  endclass

endpackage
