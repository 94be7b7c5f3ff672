// Segment and edge checker

module mte_checker
  import mte_pkg::*;
(
  input  logic                                                     clk,
  input  logic                                                     rst,

  // Channel enables, static while checking runs
  input  logic [PART_CHANNELS-1:0]                                 channel_enable,

  // Cycle, from the column mapper
  input  logic                                                     cycle_active,
  input  logic                                                     cycle_first,
  input  logic                                                     cycle_last,
  input  logic [COL_W-1:0]                                         first_column,
  input  logic [PART_CHANNELS-1:0]                                 start_level,
  input  logic [PART_CHANNELS-1:0]                                 start_known,
  input  logic [COLUMNS_PER_CYCLE-1:0]                             column_valid,
  input  logic [COLUMNS_PER_CYCLE-1:0]                             column_complete,

  // Edges, from the column mapper
  input  logic [PART_CHANNELS*SLOTS-1:0][COLUMNS_PER_CYCLE-1:0]    edge_column,
  input  logic [PART_CHANNELS*SLOTS-1:0]                           edge_at_start,
  input  logic [PART_CHANNELS*SLOTS-1:0]                           edge_level,
  input  logic [PART_CHANNELS*SLOTS-1:0]                           edge_last_at_time,

  // Mask fields, one cycle later
  input  logic [PART_CHANNELS-1:0][COLUMNS_PER_CYCLE-1:0][3:0]     column_field,

  // Fail flags
  output logic [PART_CHANNELS-1:0]                                 fail_flags,

  // Commits to the accumulator
  output logic [COLUMNS_PER_CYCLE-1:0]                             commit_valid,
  output logic [COLUMNS_PER_CYCLE-1:0][COL_W-1:0]                  commit_col,
  output logic [COLUMNS_PER_CYCLE-1:0][PART_CHANNELS-1:0]          commit_fail
);

  // Levels and edges present in each column
  // A column sees the level in effect at its start, which is the level of the last edge at
  // or before that point, and the level of every edge in it that is the last at its fine
  // time. The start level counts only while it is known.
  logic [PART_CHANNELS-1:0][COLUMNS_PER_CYCLE-1:0] high_present;
  logic [PART_CHANNELS-1:0][COLUMNS_PER_CYCLE-1:0] low_present;
  logic [PART_CHANNELS-1:0][COLUMNS_PER_CYCLE-1:0] rising_present;
  logic [PART_CHANNELS-1:0][COLUMNS_PER_CYCLE-1:0] falling_present;

  logic column_level;
  logic column_known;
  logic edge_leads;
  logic edge_inside;
  logic edge_here;

  always_comb begin
    for (int channel = 0; channel < PART_CHANNELS; channel++) begin
      for (int column = 0; column < COLUMNS_PER_CYCLE; column++) begin
        column_level = start_level[channel];
        column_known = start_known[channel];
        high_present[channel][column] = 1'b0;
        low_present[channel][column] = 1'b0;
        rising_present[channel][column] = 1'b0;
        falling_present[channel][column] = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          edge_here = edge_column[SLOTS*channel + slot][column];
          edge_leads = edge_here && edge_at_start[SLOTS*channel + slot];
          for (int earlier = 0; earlier < column; earlier++) begin
            edge_leads = edge_leads || edge_column[SLOTS*channel + slot][earlier];
          end
          edge_inside = edge_here && edge_last_at_time[SLOTS*channel + slot];
          column_level = edge_leads ? edge_level[SLOTS*channel + slot] : column_level;
          column_known = column_known || edge_leads;
          high_present[channel][column] = high_present[channel][column]
                                       || (edge_inside && edge_level[SLOTS*channel + slot]);
          low_present[channel][column] = low_present[channel][column]
                                      || (edge_inside && !edge_level[SLOTS*channel + slot]);
          rising_present[channel][column] = rising_present[channel][column]
                                         || (edge_here && edge_level[SLOTS*channel + slot]);
          falling_present[channel][column] = falling_present[channel][column]
                                          || (edge_here && !edge_level[SLOTS*channel + slot]);
        end
        high_present[channel][column] = high_present[channel][column]
                                     || (column_known && column_level);
        low_present[channel][column] = low_present[channel][column]
                                    || (column_known && !column_level);
      end
    end
  end

  // Stage 6 registers
  logic                                            active_s6;
  logic                                            first_s6;
  logic                                            last_s6;
  logic [COL_W-1:0]                                first_column_s6;
  logic [COLUMNS_PER_CYCLE-1:0]                    column_valid_s6;
  logic [COLUMNS_PER_CYCLE-1:0]                    column_complete_s6;
  logic [PART_CHANNELS-1:0][COLUMNS_PER_CYCLE-1:0] high_s6;
  logic [PART_CHANNELS-1:0][COLUMNS_PER_CYCLE-1:0] low_s6;
  logic [PART_CHANNELS-1:0][COLUMNS_PER_CYCLE-1:0] rising_s6;
  logic [PART_CHANNELS-1:0][COLUMNS_PER_CYCLE-1:0] falling_s6;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_s6 <= 1'b0;
      first_s6 <= 1'b0;
      last_s6 <= 1'b0;
    end else begin
      active_s6 <= cycle_active;
      first_s6 <= cycle_first;
      last_s6 <= cycle_last;
    end
  end

  always_ff @(posedge clk) begin
    first_column_s6 <= first_column;
    column_valid_s6 <= column_valid;
    column_complete_s6 <= column_complete;
    high_s6 <= high_present;
    low_s6 <= low_present;
    rising_s6 <= rising_present;
    falling_s6 <= falling_present;
  end

  // Compare with the mask
  // Field bit 0 fails a high level, bit 1 a low level; bits 2 and 3 allow rising and
  // falling edges.
  logic [COLUMNS_PER_CYCLE-1:0][PART_CHANNELS-1:0] column_fail;

  always_comb begin
    for (int column = 0; column < COLUMNS_PER_CYCLE; column++) begin
      for (int channel = 0; channel < PART_CHANNELS; channel++) begin
        column_fail[column][channel] = active_s6 && channel_enable[channel] && column_valid_s6[column]
          && ((high_s6[channel][column] && column_field[channel][column][0])
              || (low_s6[channel][column] && column_field[channel][column][1])
              || (rising_s6[channel][column] && !column_field[channel][column][2])
              || (falling_s6[channel][column] && !column_field[channel][column][3]));
      end
    end
  end

  // Stage 7 registers
  logic                                            active_s7;
  logic                                            first_s7;
  logic                                            last_s7;
  logic [COL_W-1:0]                                first_column_s7;
  logic [COLUMNS_PER_CYCLE-1:0]                    column_valid_s7;
  logic [COLUMNS_PER_CYCLE-1:0]                    column_complete_s7;
  logic [COLUMNS_PER_CYCLE-1:0][PART_CHANNELS-1:0] column_fail_s7;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_s7 <= 1'b0;
      first_s7 <= 1'b0;
      last_s7 <= 1'b0;
      column_fail_s7 <= '0;
    end else begin
      active_s7 <= active_s6;
      first_s7 <= first_s6;
      last_s7 <= last_s6;
      column_fail_s7 <= column_fail;
    end
  end

  always_ff @(posedge clk) begin
    first_column_s7 <= first_column_s6;
    column_valid_s7 <= column_valid_s6;
    column_complete_s7 <= column_complete_s6;
  end

  // Gather columns that span several cycles
  // A column left unfinished is always the next cycle's first column. A restart drops it
  // uncounted, so every cycle commits only consecutive columns.
  logic [PART_CHANNELS-1:0]                        gathered;
  logic [COLUMNS_PER_CYCLE-1:0][PART_CHANNELS-1:0] merged;
  logic [PART_CHANNELS-1:0]                        unfinished;
  logic [PART_CHANNELS-1:0]                        flags;

  always_comb begin
    merged = column_fail_s7;
    merged[0] = column_fail_s7[0] | (first_s7 ? '0 : gathered);
    unfinished = '0;
    flags = '0;
    for (int column = 0; column < COLUMNS_PER_CYCLE; column++) begin
      if (column_valid_s7[column] && !column_complete_s7[column]) begin
        unfinished = merged[column];
      end
      flags = flags | column_fail_s7[column];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gathered <= '0;
    end else begin
      gathered <= active_s7 ? unfinished : '0;
    end
  end

  // Stage 8 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_flags <= '0;
      commit_valid <= '0;
    end else begin
      fail_flags <= flags;
      for (int column = 0; column < COLUMNS_PER_CYCLE; column++) begin
        commit_valid[column] <= active_s7 && column_valid_s7[column] && column_complete_s7[column]
                                && (merged[column] != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS_PER_CYCLE; column++) begin
      commit_col[column] <= first_column_s7 + COL_W'(column);
      commit_fail[column] <= merged[column];
    end
  end

  // Arm the assertions a cycle after reset has acted
  // Before that, a random start state is no fault of the design, and $past must not
  // reach back before the reset.
  bit reset_seen = 1'b0;
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    checks_armed <= reset_seen;
  end

  // Record end and bank rules
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(active_s7 && last_s7) || ((column_valid_s7 & ~column_complete_s7) == '0))
    else $error("record ends with an unfinished column");

  for (genvar low = 0; low < COLUMNS_PER_CYCLE; low++) begin : g_commit_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
      !(active_s7 && column_valid_s7[low])
      || (({1'b0, first_column_s7} + (COL_W + 1)'(low)) < (COL_W + 1)'(COLUMNS)))
      else $error("accumulator column out of range");

    for (genvar high = low + 1; high < COLUMNS_PER_CYCLE; high++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        !(commit_valid[low] && commit_valid[high]) || (commit_col[low][2:0] != commit_col[high][2:0]))
        else $error("two commits to one accumulator bank");
    end
  end

endmodule
