// Edge input and distribution

module mte_edge_in
  import mte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Edge stream pins
  input  logic [511:0]          edge_data,
  input  logic                  edge_record_start,

  // Stage 1 record start
  output logic                  record_start,

  // Stage 1 position gates
  input  logic [3:0]            position_enable,

  // Stage 2 distribution
  input  logic [3:0]            distribute_enable,
  output logic [3:0][127:0]     part_edge_data,
  output logic [3:0][3:0]       part_edge_level,
  output logic [3:0][3:0]       part_edge_known
);

  localparam int SLOT_COUNT = CHANNELS * SLOTS;
  localparam int PART_SLOTS = PART_CHANNELS * SLOTS;

  logic [SLOT_COUNT-1:0] valid_stage1;
  logic [SLOT_COUNT-1:0] level_stage1;
  logic [PARTITIONS-1:0][PART_SLOTS-1:0][5:0] position_stage1;
  logic [CHANNELS-1:0]   level;
  logic [CHANNELS-1:0]   known;
  logic [CHANNELS-1:0]   level_after;
  logic [CHANNELS-1:0]   known_after;
  logic [3:0]            position_clk;
  logic [3:0]            distribute_clk;

  // Stage 1 valid and level bits, taken in every cycle for the level trackers
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      valid_stage1[slot] <= edge_data[8*slot + 7];
      level_stage1[slot] <= edge_data[8*slot + 6];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_start <= 1'b0;
    end else begin
      record_start <= edge_record_start;
    end
  end

  // Level after the stage 1 cycle, from its last valid slot
  always_comb begin
    level_after = level;
    known_after = known;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (valid_stage1[SLOTS*channel + slot]) begin
          level_after[channel] = level_stage1[SLOTS*channel + slot];
          known_after[channel] = 1'b1;
        end
      end
    end
  end

  // Level at the start of the stage 1 cycle, tracked in every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      level <= '0;
      known <= '0;
    end else begin
      level <= level_after;
      known <= known_after;
    end
  end

  // Stage 1 position bits, one clock gate per partition
  // The gate passes every edge whose stage 1 data the distribution gate loads at the next
  // edge, so a distributed slot never pairs new valid and level bits with an old position.
  // It is also open in reset, so that stage 2 leaves reset with known contents.
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_position
    mte_clock_gate u_gate (
      .clk        (clk),
      .enable     (position_enable[p] || rst),
      .test_enable(scan_en),
      .gated_clk  (position_clk[p])
    );

    logic [PART_SLOTS-1:0][5:0] position;

    always_ff @(posedge position_clk[p]) begin
      for (int slot = 0; slot < PART_SLOTS; slot++) begin
        position[slot] <= edge_data[128*p + 8*slot +: 6];
      end
    end

    assign position_stage1[p] = position;
  end

  // Stage 2 distribution registers, one clock gate per partition
  // The gate is also open in reset so that the registers leave it with known contents.
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_distribute
    mte_clock_gate u_gate (
      .clk        (clk),
      .enable     (distribute_enable[p] || rst),
      .test_enable(scan_en),
      .gated_clk  (distribute_clk[p])
    );

    logic [127:0] data_stage1;
    logic [127:0] data_stage2;
    logic [3:0]   level_stage2;
    logic [3:0]   known_stage2;

    always_comb begin
      for (int slot = 0; slot < PART_SLOTS; slot++) begin
        data_stage1[8*slot +: 8] = {valid_stage1[PART_SLOTS*p + slot],
          level_stage1[PART_SLOTS*p + slot], position_stage1[p][slot]};
      end
    end

    always_ff @(posedge distribute_clk[p]) begin
      data_stage2 <= data_stage1;
      level_stage2 <= level[4*p +: 4];
      known_stage2 <= known[4*p +: 4];
    end

    assign part_edge_data[p] = data_stage2;
    assign part_edge_level[p] = level_stage2;
    assign part_edge_known[p] = known_stage2;
  end

endmodule
