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

  // Stage 2 distribution
  input  logic [3:0]            distribute_enable,
  output logic [3:0][127:0]     part_edge_data,
  output logic [3:0][3:0]       part_edge_level,
  output logic [3:0][3:0]       part_edge_known
);

  logic [511:0]         edge_stage1;
  logic [CHANNELS-1:0]  level;
  logic [CHANNELS-1:0]  known;
  logic [CHANNELS-1:0]  level_after;
  logic [CHANNELS-1:0]  known_after;
  logic [3:0]           distribute_clk;

  // Stage 1 input registers
  always_ff @(posedge clk) begin
    edge_stage1 <= edge_data;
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
        if (edge_stage1[32*channel + 8*slot + 7]) begin
          level_after[channel] = edge_stage1[32*channel + 8*slot + 6];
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

  // Stage 2 distribution registers, one clock gate per partition
  // The gate is also open in reset so that the registers leave it with known contents.
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_distribute
    mte_clock_gate u_gate (
      .clk        (clk),
      .enable     (distribute_enable[p] || rst),
      .test_enable(scan_en),
      .gated_clk  (distribute_clk[p])
    );

    logic [127:0] data_stage2;
    logic [3:0]   level_stage2;
    logic [3:0]   known_stage2;

    always_ff @(posedge distribute_clk[p]) begin
      data_stage2 <= edge_stage1[128*p +: 128];
      level_stage2 <= level[4*p +: 4];
      known_stage2 <= known[4*p +: 4];
    end

    assign part_edge_data[p] = data_stage2;
    assign part_edge_level[p] = level_stage2;
    assign part_edge_known[p] = known_stage2;
  end

endmodule
