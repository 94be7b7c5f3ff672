// Sanfordite-MTE top level

module mte_top
  import mte_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Edge stream
  input  logic [511:0] edge_data,
  input  logic         edge_record_start,

  // Trigger
  output logic [15:0]  trig_fail,

  // APB
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // Raster readout
  output logic [63:0]  rdo_data,
  output logic         rdo_valid,
  output logic         rdo_last,
  input  logic         rdo_ready,

  // Scan
  input  logic         scan_en,
  input  logic [41:0]  scan_in,
  output logic [41:0]  scan_out
);

  genvar p;

  // Resets
  logic clk_reset_synced;
  logic rst;
  logic [3:0] part_rst;
  logic pclk_rst;

  // Register crossing
  logic request;
  logic [9:0] request_address;
  logic request_write;
  logic [31:0] request_wdata;
  logic acknowledge;
  logic [31:0] acknowledge_rdata;
  logic acknowledge_slverr;
  logic clk_reset_state;

  // Settings and status
  logic run;
  logic run_set;
  logic [15:0] channel_enable;
  logic [15:0] timebase;
  logic [15:0] trig_enable;
  logic record_active;
  logic record_busy;
  logic [31:0] record_number;

  // Record path
  logic record_start;
  logic [3:0] distribute_enable;
  logic [3:0] position_enable;
  logic [3:0][127:0] part_edge_data;
  logic [3:0][3:0] part_edge_level;
  logic [3:0][3:0] part_edge_known;
  logic ctl_active;
  logic ctl_first;
  logic ctl_last;
  logic [22:0] ctl_base;
  logic [3:0] ctl_gate_en;
  logic [3:0] register_gate_request;
  logic [3:0] readout_gate_request;

  // Partition access
  logic [3:0] part_cfg_valid;
  logic part_cfg_write;
  logic [7:0] part_cfg_addr;
  logic [63:0] part_cfg_wdata;
  logic [3:0] part_cfg_clear;
  logic [3:0] part_cfg_rvalid;
  logic [3:0][63:0] part_cfg_rdata;
  logic [3:0] part_cfg_busy;
  logic [3:0] part_rdo_valid;
  logic [9:0] part_rdo_col;
  logic part_rdo_clear;
  logic [3:0] part_rdo_rvalid;
  logic [3:0][63:0] part_rdo_rdata;
  logic [3:0][3:0] part_fail_flags;
  logic [3:0][7:0] part_scan_out;

  // Band registers on partition outputs
  logic [3:0] band_cfg_rvalid;
  logic [3:0][63:0] band_cfg_rdata;
  logic [3:0] band_cfg_busy;
  logic [3:0] band_rdo_rvalid;
  logic [3:0][63:0] band_rdo_rdata;

  // Flags, log and readout
  logic [15:0] stage9_flags;
  logic [3:0] stage9_any_fail;
  logic readout_start;
  logic readout_clear;
  logic readout_active;
  logic log_clear;
  logic log_read;
  logic [8:0] log_index;
  logic log_read_valid;
  logic [63:0] log_read_data;
  logic [9:0] log_count;
  logic [31:0] log_lost;
  logic log_full;

  // Synchronize both resets
  mte_reset_sync u_clk_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (clk_reset_synced)
  );

  mte_reset_sync u_pclk_reset_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .rst  (pclk_rst)
  );

  // Distribute the clk reset from one register stage
  // The top's own reset and each partition's come from registers of the same stage, so every
  // clk flop enters and leaves reset at the same edge.
  always_ff @(posedge clk) begin
    rst <= clk_reset_synced;
    part_rst <= {PARTITIONS{clk_reset_synced}};
  end

  // APB side of the register crossing
  mte_apb_slave u_apb_slave (
    .pclk              (pclk),
    .rst               (pclk_rst),
    .apb_addr          (apb_addr),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .acknowledge_slverr(acknowledge_slverr),
    .clk_reset_state   (clk_reset_state)
  );

  // Register file
  mte_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .acknowledge_slverr(acknowledge_slverr),
    .clk_reset_state   (clk_reset_state),
    .run               (run),
    .run_set           (run_set),
    .channel_enable    (channel_enable),
    .timebase          (timebase),
    .trig_enable       (trig_enable),
    .record_active     (record_active),
    .record_busy       (record_busy),
    .record_number     (record_number),
    .trig_fail         (trig_fail),
    .gate_request      (register_gate_request),
    .gate_enable       (ctl_gate_en),
    .cfg_valid         (part_cfg_valid),
    .cfg_write         (part_cfg_write),
    .cfg_addr          (part_cfg_addr),
    .cfg_wdata         (part_cfg_wdata),
    .cfg_clear         (part_cfg_clear),
    .cfg_rvalid        (band_cfg_rvalid),
    .cfg_rdata         (band_cfg_rdata),
    .cfg_busy          (band_cfg_busy),
    .readout_start     (readout_start),
    .readout_clear     (readout_clear),
    .readout_active    (readout_active),
    .log_clear         (log_clear),
    .log_read          (log_read),
    .log_index         (log_index),
    .log_read_valid    (log_read_valid),
    .log_read_data     (log_read_data),
    .log_count         (log_count),
    .log_lost          (log_lost),
    .log_full          (log_full)
  );

  // Edge input, level tracking and distribution
  mte_edge_in u_edge_in (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .edge_data        (edge_data),
    .edge_record_start(edge_record_start),
    .record_start     (record_start),
    .position_enable  (position_enable),
    .distribute_enable(distribute_enable),
    .part_edge_data   (part_edge_data),
    .part_edge_level  (part_edge_level),
    .part_edge_known  (part_edge_known)
  );

  // Record framing and partition clock enables
  mte_framer u_framer (
    .clk              (clk),
    .rst              (rst),
    .edge_record_start(edge_record_start),
    .record_start     (record_start),
    .run              (run),
    .run_set          (run_set),
    .channel_enable   (channel_enable),
    .timebase         (timebase),
    .access_request   (register_gate_request | readout_gate_request),
    .ctl_gate_en      (ctl_gate_en),
    .distribute_enable(distribute_enable),
    .position_enable  (position_enable),
    .ctl_active       (ctl_active),
    .ctl_first        (ctl_first),
    .ctl_last         (ctl_last),
    .ctl_base         (ctl_base),
    .record_active    (record_active),
    .record_busy      (record_busy),
    .record_number    (record_number)
  );

  // Partitions
  mte_part u_part0 (
    .clk        (clk),
    .rst        (part_rst[0]),
    .edge_data  (part_edge_data[0]),
    .edge_level (part_edge_level[0]),
    .edge_known (part_edge_known[0]),
    .ctl_gate_en(ctl_gate_en[0]),
    .ctl_active (ctl_active),
    .ctl_first  (ctl_first),
    .ctl_last   (ctl_last),
    .ctl_base   (ctl_base),
    .ctl_step   (timebase),
    .ctl_chan_en(channel_enable[3:0]),
    .cfg_valid  (part_cfg_valid[0]),
    .cfg_write  (part_cfg_write),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_clear  (part_cfg_clear[0]),
    .cfg_rvalid (part_cfg_rvalid[0]),
    .cfg_rdata  (part_cfg_rdata[0]),
    .cfg_busy   (part_cfg_busy[0]),
    .rdo_valid  (part_rdo_valid[0]),
    .rdo_col    (part_rdo_col),
    .rdo_clear  (part_rdo_clear),
    .rdo_rvalid (part_rdo_rvalid[0]),
    .rdo_rdata  (part_rdo_rdata[0]),
    .fail_flags (part_fail_flags[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[17:10]),
    .scan_out   (part_scan_out[0])
  );

  mte_part u_part1 (
    .clk        (clk),
    .rst        (part_rst[1]),
    .edge_data  (part_edge_data[1]),
    .edge_level (part_edge_level[1]),
    .edge_known (part_edge_known[1]),
    .ctl_gate_en(ctl_gate_en[1]),
    .ctl_active (ctl_active),
    .ctl_first  (ctl_first),
    .ctl_last   (ctl_last),
    .ctl_base   (ctl_base),
    .ctl_step   (timebase),
    .ctl_chan_en(channel_enable[7:4]),
    .cfg_valid  (part_cfg_valid[1]),
    .cfg_write  (part_cfg_write),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_clear  (part_cfg_clear[1]),
    .cfg_rvalid (part_cfg_rvalid[1]),
    .cfg_rdata  (part_cfg_rdata[1]),
    .cfg_busy   (part_cfg_busy[1]),
    .rdo_valid  (part_rdo_valid[1]),
    .rdo_col    (part_rdo_col),
    .rdo_clear  (part_rdo_clear),
    .rdo_rvalid (part_rdo_rvalid[1]),
    .rdo_rdata  (part_rdo_rdata[1]),
    .fail_flags (part_fail_flags[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[25:18]),
    .scan_out   (part_scan_out[1])
  );

  mte_part u_part2 (
    .clk        (clk),
    .rst        (part_rst[2]),
    .edge_data  (part_edge_data[2]),
    .edge_level (part_edge_level[2]),
    .edge_known (part_edge_known[2]),
    .ctl_gate_en(ctl_gate_en[2]),
    .ctl_active (ctl_active),
    .ctl_first  (ctl_first),
    .ctl_last   (ctl_last),
    .ctl_base   (ctl_base),
    .ctl_step   (timebase),
    .ctl_chan_en(channel_enable[11:8]),
    .cfg_valid  (part_cfg_valid[2]),
    .cfg_write  (part_cfg_write),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_clear  (part_cfg_clear[2]),
    .cfg_rvalid (part_cfg_rvalid[2]),
    .cfg_rdata  (part_cfg_rdata[2]),
    .cfg_busy   (part_cfg_busy[2]),
    .rdo_valid  (part_rdo_valid[2]),
    .rdo_col    (part_rdo_col),
    .rdo_clear  (part_rdo_clear),
    .rdo_rvalid (part_rdo_rvalid[2]),
    .rdo_rdata  (part_rdo_rdata[2]),
    .fail_flags (part_fail_flags[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[33:26]),
    .scan_out   (part_scan_out[2])
  );

  mte_part u_part3 (
    .clk        (clk),
    .rst        (part_rst[3]),
    .edge_data  (part_edge_data[3]),
    .edge_level (part_edge_level[3]),
    .edge_known (part_edge_known[3]),
    .ctl_gate_en(ctl_gate_en[3]),
    .ctl_active (ctl_active),
    .ctl_first  (ctl_first),
    .ctl_last   (ctl_last),
    .ctl_base   (ctl_base),
    .ctl_step   (timebase),
    .ctl_chan_en(channel_enable[15:12]),
    .cfg_valid  (part_cfg_valid[3]),
    .cfg_write  (part_cfg_write),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_clear  (part_cfg_clear[3]),
    .cfg_rvalid (part_cfg_rvalid[3]),
    .cfg_rdata  (part_cfg_rdata[3]),
    .cfg_busy   (part_cfg_busy[3]),
    .rdo_valid  (part_rdo_valid[3]),
    .rdo_col    (part_rdo_col),
    .rdo_clear  (part_rdo_clear),
    .rdo_rvalid (part_rdo_rvalid[3]),
    .rdo_rdata  (part_rdo_rdata[3]),
    .fail_flags (part_fail_flags[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[41:34]),
    .scan_out   (part_scan_out[3])
  );

  // Register partition returns in the spine band
  // The partition's output budget leaves room for band wiring and a register only, so
  // every use of a return takes it from these registers. The data registers sit behind
  // clock gates opened by their valid, which saves their clock power and keeps the valid
  // pin's load to a gate enable instead of a multiplexer select on every data bit.
  for (p = 0; p < PARTITIONS; p++) begin : gen_band
    logic        cfg_data_clk;
    logic        rdo_data_clk;
    logic [63:0] cfg_rdata;
    logic [63:0] rdo_rdata;

    always_ff @(posedge clk) begin
      if (rst) begin
        band_cfg_rvalid[p] <= 1'b0;
        band_cfg_busy[p] <= 1'b0;
        band_rdo_rvalid[p] <= 1'b0;
      end else begin
        band_cfg_rvalid[p] <= part_cfg_rvalid[p];
        band_cfg_busy[p] <= part_cfg_busy[p];
        band_rdo_rvalid[p] <= part_rdo_rvalid[p];
      end
    end

    mte_clock_gate u_cfg_data_gate (
      .clk        (clk),
      .enable     (part_cfg_rvalid[p]),
      .test_enable(scan_en),
      .gated_clk  (cfg_data_clk)
    );

    always_ff @(posedge cfg_data_clk) begin
      cfg_rdata <= part_cfg_rdata[p];
    end

    assign band_cfg_rdata[p] = cfg_rdata;

    mte_clock_gate u_rdo_data_gate (
      .clk        (clk),
      .enable     (part_rdo_rvalid[p]),
      .test_enable(scan_en),
      .gated_clk  (rdo_data_clk)
    );

    always_ff @(posedge rdo_data_clk) begin
      rdo_rdata <= part_rdo_rdata[p];
    end

    assign band_rdo_rdata[p] = rdo_rdata;
  end

  // Scan outputs
  // The top's own chains are stitched after placement, so their outputs are tied off here.
  assign scan_out[9:0] = '0;
  for (p = 0; p < PARTITIONS; p++) begin : gen_scan
    assign scan_out[10 + 8*p +: 8] = part_scan_out[p];
  end

  // Fail flags to the trigger
  mte_trigger u_trigger (
    .clk        (clk),
    .rst        (rst),
    .part_flags (part_fail_flags),
    .trig_enable(trig_enable),
    .flags      (stage9_flags),
    .any_fail   (stage9_any_fail),
    .trig_fail  (trig_fail)
  );

  // Event log
  mte_event_log u_event_log (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .flags       (stage9_flags),
    .any_fail    (stage9_any_fail),
    .first       (ctl_first),
    .first_column(ctl_base[22:13]),
    .run_set     (run_set),
    .clear       (log_clear),
    .read        (log_read),
    .read_index  (log_index),
    .read_valid  (log_read_valid),
    .read_data   (log_read_data),
    .count       (log_count),
    .lost        (log_lost),
    .full        (log_full)
  );

  // Raster readout
  mte_readout u_readout (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (readout_start),
    .clear_after_read(readout_clear),
    .active          (readout_active),
    .gate_request    (readout_gate_request),
    .gate_enable     (ctl_gate_en),
    .request_valid   (part_rdo_valid),
    .request_column  (part_rdo_col),
    .request_clear   (part_rdo_clear),
    .response_valid  (band_rdo_rvalid),
    .response_data   (band_rdo_rdata),
    .rdo_data        (rdo_data),
    .rdo_valid       (rdo_valid),
    .rdo_last        (rdo_last),
    .rdo_ready       (rdo_ready)
  );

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

  // Check that every partition request finds its clock enabled a cycle ahead
  // A partition whose clock was stopped at the last edge must show idle returns and flags,
  // because the band registers sample them in every cycle.
  for (p = 0; p < PARTITIONS; p++) begin : gen_gate_check
    request_gated: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
      !(part_cfg_valid[p] || part_cfg_clear[p] || part_rdo_valid[p]) || $past(ctl_gate_en[p]));

    stopped_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
      $past(ctl_gate_en[p] || part_rst[p]) ||
      !(part_cfg_rvalid[p] || part_cfg_busy[p] || part_rdo_rvalid[p] || part_fail_flags[p] != '0));
  end

endmodule
