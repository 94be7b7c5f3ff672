// Partition clock gate, clear and readout control

module mte_part_ctl
  import mte_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ctl_gate_en,
  input  logic        scan_en,
  output logic        gated_clk,

  // Count clear
  input  logic        cfg_clear,
  output logic        cfg_busy,

  // Readout requests and returns
  input  logic        rdo_valid,
  input  logic [9:0]  rdo_col,
  input  logic        rdo_clear,
  output logic        rdo_rvalid,
  output logic [63:0] rdo_rdata,

  // Accumulator readout port
  output logic        rd_valid,
  output logic [9:0]  rd_col,
  output logic        rd_clear,
  input  logic        rd_rvalid,
  input  logic [63:0] rd_rdata,

  // Accumulator clear port
  output logic        clr_valid,
  output logic [6:0]  clr_addr
);

  // Cycles that the last zero write trails its clear request
  localparam int CLEAR_DRAIN = 3;
  localparam int LAST_ADDRESS = COLUMNS / 8 - 1;

  logic       gate_enable;
  logic       clear_active;
  logic [6:0] clear_address;
  logic       clear_issue;
  logic       clear_last;
  logic [1:0] clear_drain;
  logic       busy_next;

  // Root clock gate
  // Reset forces the gate open, so that every flop behind it sees the synchronous reset.
  assign gate_enable = ctl_gate_en | rst;

  mte_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Sweep the clear address
  // A readout request takes its bank ahead of a clear, so the sweep waits for a cycle
  // without one.
  assign clear_issue = clear_active && !rd_valid;
  assign clear_last = clear_issue && (clear_address == 7'(LAST_ADDRESS));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      clear_active <= 1'b0;
    end else if (cfg_clear) begin
      clear_active <= 1'b1;
    end else if (clear_last) begin
      clear_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cfg_clear) begin
      clear_address <= '0;
    end else if (clear_issue) begin
      clear_address <= clear_address + 1'b1;
    end
  end

  assign clr_valid = clear_issue;
  assign clr_addr = clear_address;

  // Hold busy until the last zero word is written
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      clear_drain <= '0;
    end else if (cfg_clear) begin
      clear_drain <= '0;
    end else if (clear_last) begin
      clear_drain <= 2'(CLEAR_DRAIN);
    end else if (clear_drain != '0) begin
      clear_drain <= clear_drain - 1'b1;
    end
  end

  assign busy_next = cfg_clear || clear_active || (clear_drain > 2'd1);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cfg_busy <= 1'b0;
    end else begin
      cfg_busy <= busy_next;
    end
  end

  // Register readout requests
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rdo_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    rd_col <= rdo_col;
    rd_clear <= rdo_clear;
  end

  // Register readout returns
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rdo_rvalid <= 1'b0;
    end else begin
      rdo_rvalid <= rd_rvalid;
    end
  end

  always_ff @(posedge gated_clk) begin
    rdo_rdata <= rd_rdata;
  end

  // Arm the assertions a cycle after reset has acted
  // Before that, a random start state is no fault of the design, and $past must not
  // reach back before the reset.
  bit reset_seen = 1'b0;
  bit checks_armed = 1'b0;

  always @(posedge gated_clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    checks_armed <= reset_seen;
  end

  // Protocol checks
  assert property (@(posedge gated_clk) disable iff (rst !== 1'b0 || !checks_armed)
    !cfg_clear || (!clear_active && !rd_valid && !rdo_valid))
    else $error("count clear during a clear or a readout");

endmodule
