// Channel-checking partition

module mte_part
  import mte_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Edges and start levels
  input  logic [127:0] edge_data,
  input  logic [3:0]   edge_level,
  input  logic [3:0]   edge_known,

  // Framer control
  input  logic         ctl_gate_en,
  input  logic         ctl_active,
  input  logic         ctl_first,
  input  logic         ctl_last,
  input  logic [22:0]  ctl_base,
  input  logic [15:0]  ctl_step,
  input  logic [3:0]   ctl_chan_en,

  // Configuration access
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_wdata,
  input  logic         cfg_clear,
  output logic         cfg_rvalid,
  output logic [63:0]  cfg_rdata,
  output logic         cfg_busy,

  // Readout
  input  logic         rdo_valid,
  input  logic [9:0]   rdo_col,
  input  logic         rdo_clear,
  output logic         rdo_rvalid,
  output logic [63:0]  rdo_rdata,

  // Fail flags
  output logic [3:0]   fail_flags,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic gated_clk;

  // Stage 3 input registers
  logic [127:0]             edge_data_s3;
  logic [3:0]               edge_level_s3;
  logic [3:0]               edge_known_s3;
  logic                     active_s3;
  logic                     first_s3;
  logic                     last_s3;
  logic [BASE_W-1:0]        base_s3;
  logic [STEP_W-1:0]        step_s3;
  logic [PART_CHANNELS-1:0] channel_enable_s3;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active_s3 <= 1'b0;
      first_s3 <= 1'b0;
      last_s3 <= 1'b0;
    end else begin
      active_s3 <= ctl_active;
      first_s3 <= ctl_active && ctl_first;
      last_s3 <= ctl_active && ctl_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    edge_data_s3 <= edge_data;
    edge_level_s3 <= edge_level;
    edge_known_s3 <= edge_known;
    base_s3 <= ctl_base;
    step_s3 <= ctl_step;
    channel_enable_s3 <= ctl_chan_en;
  end

  // Column mapper
  logic                                                   cycle_active;
  logic                                                   cycle_first;
  logic                                                   cycle_last;
  logic [COL_W-1:0]                                       first_column;
  logic [PART_CHANNELS-1:0]                               start_level;
  logic [PART_CHANNELS-1:0]                               start_known;
  logic [COLUMNS_PER_CYCLE-1:0]                           column_valid;
  logic [COLUMNS_PER_CYCLE-1:0]                           column_complete;
  logic [PART_CHANNELS*SLOTS-1:0][COLUMNS_PER_CYCLE-1:0]  edge_column;
  logic [PART_CHANNELS*SLOTS-1:0]                         edge_at_start;
  logic [PART_CHANNELS*SLOTS-1:0]                         edge_level_map;
  logic [PART_CHANNELS*SLOTS-1:0]                         edge_last_at_time;

  mte_col_map u_col_map (
    .clk              (gated_clk),
    .rst              (rst),
    .edge_data        (edge_data_s3),
    .level            (edge_level_s3),
    .level_known      (edge_known_s3),
    .record_active    (active_s3),
    .record_first     (first_s3),
    .record_last      (last_s3),
    .base             (base_s3),
    .step             (step_s3),
    .cycle_active     (cycle_active),
    .cycle_first      (cycle_first),
    .cycle_last       (cycle_last),
    .first_column     (first_column),
    .start_level      (start_level),
    .start_known      (start_known),
    .column_valid     (column_valid),
    .column_complete  (column_complete),
    .edge_column      (edge_column),
    .edge_at_start    (edge_at_start),
    .edge_level       (edge_level_map),
    .edge_last_at_time(edge_last_at_time)
  );

  // Mask banks
  logic [PART_CHANNELS-1:0][COLUMNS_PER_CYCLE-1:0][3:0] column_field;

  mte_mask_fetch u_mask_fetch (
    .clk         (gated_clk),
    .rst         (rst),
    .fetch_valid (active_s3),
    .fetch_column(base_s3[BASE_W-1 -: COL_W]),
    .column_field(column_field),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata)
  );

  // Checks and commits
  logic [COLUMNS_PER_CYCLE-1:0]                  commit_valid;
  logic [COLUMNS_PER_CYCLE-1:0][COL_W-1:0]       commit_col;
  logic [COLUMNS_PER_CYCLE-1:0][PART_CHANNELS-1:0] commit_fail;

  mte_checker u_checker (
    .clk              (gated_clk),
    .rst              (rst),
    .channel_enable   (channel_enable_s3),
    .cycle_active     (cycle_active),
    .cycle_first      (cycle_first),
    .cycle_last       (cycle_last),
    .first_column     (first_column),
    .start_level      (start_level),
    .start_known      (start_known),
    .column_valid     (column_valid),
    .column_complete  (column_complete),
    .edge_column      (edge_column),
    .edge_at_start    (edge_at_start),
    .edge_level       (edge_level_map),
    .edge_last_at_time(edge_last_at_time),
    .column_field     (column_field),
    .fail_flags       (fail_flags),
    .commit_valid     (commit_valid),
    .commit_col       (commit_col),
    .commit_fail      (commit_fail)
  );

  // Control, clock gate and accumulator ports
  logic        rd_valid;
  logic [9:0]  rd_col;
  logic        rd_clear;
  logic        rd_rvalid;
  logic [63:0] rd_rdata;
  logic        clr_valid;
  logic [6:0]  clr_addr;

  mte_part_ctl u_ctl (
    .clk        (clk),
    .rst        (rst),
    .ctl_gate_en(ctl_gate_en),
    .scan_en    (scan_en),
    .gated_clk  (gated_clk),
    .cfg_clear  (cfg_clear),
    .cfg_busy   (cfg_busy),
    .rdo_valid  (rdo_valid),
    .rdo_col    (rdo_col),
    .rdo_clear  (rdo_clear),
    .rdo_rvalid (rdo_rvalid),
    .rdo_rdata  (rdo_rdata),
    .rd_valid   (rd_valid),
    .rd_col     (rd_col),
    .rd_clear   (rd_clear),
    .rd_rvalid  (rd_rvalid),
    .rd_rdata   (rd_rdata),
    .clr_valid  (clr_valid),
    .clr_addr   (clr_addr)
  );

  mte_fail_acc u_fail_acc (
    .clk         (gated_clk),
    .rst         (rst),
    .commit_valid(commit_valid),
    .commit_col  (commit_col),
    .commit_fail (commit_fail),
    .rd_valid    (rd_valid),
    .rd_col      (rd_col),
    .rd_clear    (rd_clear),
    .rd_rvalid   (rd_rvalid),
    .rd_rdata    (rd_rdata),
    .clr_valid   (clr_valid),
    .clr_addr    (clr_addr)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
