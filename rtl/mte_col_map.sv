// Edge column mapper

module mte_col_map
  import mte_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   rst,

  // Registered partition inputs
  input  logic [PART_CHANNELS*SLOTS*8-1:0]                       edge_data,
  input  logic [PART_CHANNELS-1:0]                               level,
  input  logic [PART_CHANNELS-1:0]                               level_known,
  input  logic                                                   record_active,
  input  logic                                                   record_first,
  input  logic                                                   record_last,
  input  logic [BASE_W-1:0]                                      base,
  input  logic [STEP_W-1:0]                                      step,

  // Cycle, two cycles later
  output logic                                                   cycle_active,
  output logic                                                   cycle_first,
  output logic                                                   cycle_last,
  output logic [COL_W-1:0]                                       first_column,
  output logic [PART_CHANNELS-1:0]                               start_level,
  output logic [PART_CHANNELS-1:0]                               start_known,
  output logic [COLUMNS_PER_CYCLE-1:0]                           column_valid,
  output logic [COLUMNS_PER_CYCLE-1:0]                           column_complete,

  // Edges, two cycles later, slot e of channel c at index SLOTS*c + e
  output logic [PART_CHANNELS*SLOTS-1:0][COLUMNS_PER_CYCLE-1:0]  edge_column,
  output logic [PART_CHANNELS*SLOTS-1:0]                         edge_at_start,
  output logic [PART_CHANNELS*SLOTS-1:0]                         edge_level,
  output logic [PART_CHANNELS*SLOTS-1:0]                         edge_last_at_time
);

  localparam int EDGES = PART_CHANNELS * SLOTS;
  localparam int INDEX_W = (COLUMNS_PER_CYCLE > 2) ? 2 : 1;

  // Positions inside the cycle in units of 2^-19 column
  localparam int FRACTION_W = STEP_FRAC + 6;
  localparam int POSITION_W = FRACTION_W + INDEX_W;
  localparam int SPAN_W = STEP_W + 1;

  // Slot fields
  logic [EDGES-1:0]      slot_valid;
  logic [EDGES-1:0]      slot_level;
  logic [EDGES-1:0][5:0] slot_fine;

  always_comb begin
    for (int index = 0; index < EDGES; index++) begin
      slot_valid[index] = edge_data[8*index + 7];
      slot_level[index] = edge_data[8*index + 6];
      slot_fine[index] = edge_data[8*index +: 6];
    end
  end

  // Hold 3C for the radix-4 products
  // The timebase is static while a record runs, and the root gate opens a cycle before the
  // record's first edges reach the partition pins, so this register is loaded before its
  // first use.
  logic [STEP_W+1:0] step_triple;

  always_ff @(posedge clk) begin
    step_triple <= {2'b00, step} + {1'b0, step, 1'b0};
  end

  // Pick 0, C, 2C or 3C for one radix-4 digit of a fine time
  function automatic logic [POSITION_W-1:0] digit_multiple(input logic [1:0] digit);
    case (digit)
      2'd0: digit_multiple = '0;
      2'd1: digit_multiple = POSITION_W'(step);
      2'd2: digit_multiple = POSITION_W'({step, 1'b0});
      default: digit_multiple = POSITION_W'(step_triple);
    endcase
  endfunction

  // Scale each fine time by the timebase
  logic [EDGES-1:0][POSITION_W-1:0] product;

  always_comb begin
    for (int index = 0; index < EDGES; index++) begin
      product[index] = digit_multiple(slot_fine[index][1:0])
                     + (digit_multiple(slot_fine[index][3:2]) << 2)
                     + (digit_multiple(slot_fine[index][5:4]) << 4);
    end
  end

  // Find the last valid edge of each fine time
  // Only that edge's level is held for a positive time; earlier ones at the same time are
  // overwritten at once.
  logic [EDGES-1:0] slot_last_at_time;

  always_comb begin
    for (int channel = 0; channel < PART_CHANNELS; channel++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_last_at_time[SLOTS*channel + slot] = slot_valid[SLOTS*channel + slot];
        for (int later = slot + 1; later < SLOTS; later++) begin
          if (slot_valid[SLOTS*channel + later]
              && (slot_fine[SLOTS*channel + later] == slot_fine[SLOTS*channel + slot])) begin
            slot_last_at_time[SLOTS*channel + slot] = 1'b0;
          end
        end
      end
    end
  end

  // Columns touched and completed by the cycle
  // Column b0 + j is touched when j*8192 < frac(B) + C and completed when
  // (j+1)*8192 <= frac(B) + C, both in units of 2^-13 column.
  logic [SPAN_W-1:0]            span;
  logic [COLUMNS_PER_CYCLE-1:0] span_valid;
  logic [COLUMNS_PER_CYCLE-1:0] span_complete;

  assign span = SPAN_W'(base[STEP_FRAC-1:0]) + SPAN_W'(step);

  always_comb begin
    for (int column = 0; column < COLUMNS_PER_CYCLE; column++) begin
      span_valid[column] = (SPAN_W'(column * 8192) < span)
                        && (base[BASE_W-1 -: COL_W] <= COL_W'(COLUMNS - 1 - column));
      span_complete[column] = (SPAN_W'((column + 1) * 8192) <= span);
    end
  end

  // Stage 4 registers
  logic                              active_s4;
  logic                              first_s4;
  logic                              last_s4;
  logic [COL_W-1:0]                  first_column_s4;
  logic [PART_CHANNELS-1:0]          level_s4;
  logic [PART_CHANNELS-1:0]          known_s4;
  logic [COLUMNS_PER_CYCLE-1:0]      column_valid_s4;
  logic [COLUMNS_PER_CYCLE-1:0]      column_complete_s4;
  logic [EDGES-1:0]                  valid_s4;
  logic [EDGES-1:0]                  level_edge_s4;
  logic [EDGES-1:0]                  last_at_time_s4;
  logic [EDGES-1:0]                  fine_zero_s4;
  logic [STEP_FRAC-1:0]              fraction_s4;
  logic [EDGES-1:0][POSITION_W-1:0]  product_s4;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_s4 <= 1'b0;
      first_s4 <= 1'b0;
      last_s4 <= 1'b0;
    end else begin
      active_s4 <= record_active;
      first_s4 <= record_first;
      last_s4 <= record_last;
    end
  end

  always_ff @(posedge clk) begin
    first_column_s4 <= base[BASE_W-1 -: COL_W];
    level_s4 <= level;
    known_s4 <= level_known;
    column_valid_s4 <= span_valid;
    column_complete_s4 <= span_complete;
    valid_s4 <= slot_valid;
    level_edge_s4 <= slot_level;
    last_at_time_s4 <= slot_last_at_time;
    fraction_s4 <= base[STEP_FRAC-1:0];
    product_s4 <= product;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < EDGES; index++) begin
      fine_zero_s4[index] <= (slot_fine[index] == 6'd0);
    end
  end

  // Place each edge relative to the first column
  logic [EDGES-1:0][POSITION_W-1:0] position;
  logic [EDGES-1:0][INDEX_W-1:0]    position_index;
  logic [EDGES-1:0]                 on_boundary;

  always_comb begin
    for (int index = 0; index < EDGES; index++) begin
      position[index] = POSITION_W'({fraction_s4, 6'b000000}) + product_s4[index];
      position_index[index] = position[index][FRACTION_W +: INDEX_W];
      on_boundary[index] = (position[index][FRACTION_W-1:0] == '0);
    end
  end

  // Mark edges at the start of their column
  // The first column starts at B, which only an edge of fine time 0 meets. Every later
  // column starts on a whole column boundary.
  logic [EDGES-1:0]                         at_start;
  logic [EDGES-1:0][COLUMNS_PER_CYCLE-1:0] column_select;

  always_comb begin
    for (int index = 0; index < EDGES; index++) begin
      at_start[index] = (position_index[index] == '0) ? fine_zero_s4[index] : on_boundary[index];
      for (int column = 0; column < COLUMNS_PER_CYCLE; column++) begin
        column_select[index][column] = valid_s4[index] && (position_index[index] == INDEX_W'(column));
      end
    end
  end

  // Stage 5 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_active <= 1'b0;
      cycle_first <= 1'b0;
      cycle_last <= 1'b0;
    end else begin
      cycle_active <= active_s4;
      cycle_first <= first_s4;
      cycle_last <= last_s4;
    end
  end

  always_ff @(posedge clk) begin
    first_column <= first_column_s4;
    start_level <= level_s4;
    start_known <= known_s4;
    column_valid <= column_valid_s4;
    column_complete <= column_complete_s4;
    edge_column <= column_select;
    edge_at_start <= at_start;
    edge_level <= level_edge_s4;
    edge_last_at_time <= last_at_time_s4;
  end

endmodule
