// Partition stub for top netlist simulation

module mte_part (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] edge_data,
  input  logic [3:0]   edge_level,
  input  logic [3:0]   edge_known,
  input  logic         ctl_gate_en,
  input  logic         ctl_active,
  input  logic         ctl_first,
  input  logic         ctl_last,
  input  logic [22:0]  ctl_base,
  input  logic [15:0]  ctl_step,
  input  logic [3:0]   ctl_chan_en,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_wdata,
  input  logic         cfg_clear,
  output logic         cfg_rvalid,
  output logic [63:0]  cfg_rdata,
  output logic         cfg_busy,
  input  logic         rdo_valid,
  input  logic [9:0]   rdo_col,
  input  logic         rdo_clear,
  output logic         rdo_rvalid,
  output logic [63:0]  rdo_rdata,
  output logic [3:0]   fail_flags,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign cfg_rvalid = 1'b0;
  assign cfg_rdata = '0;
  assign cfg_busy = 1'b0;
  assign rdo_rvalid = 1'b0;
  assign rdo_rdata = '0;
  assign fail_flags = '0;
  assign scan_out = '0;

endmodule
