// Partition scan shift testbench

`timescale 1ns/1ps

module mte_scan_tb_part;

  logic         clk = 1'b0;
  logic         rst = 1'b0;
  logic [127:0] edge_data = '0;
  logic [3:0]   edge_level = '0;
  logic [3:0]   edge_known = '0;
  logic         ctl_gate_en = 1'b0;
  logic         ctl_active = 1'b0;
  logic         ctl_first = 1'b0;
  logic         ctl_last = 1'b0;
  logic [22:0]  ctl_base = '0;
  logic [15:0]  ctl_step = '0;
  logic [3:0]   ctl_chan_en = '0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [63:0]  cfg_wdata = '0;
  logic         cfg_clear = 1'b0;
  logic         cfg_rvalid;
  logic [63:0]  cfg_rdata;
  logic         cfg_busy;
  logic         rdo_valid = 1'b0;
  logic [9:0]   rdo_col = '0;
  logic         rdo_clear = 1'b0;
  logic         rdo_rvalid;
  logic [63:0]  rdo_rdata;
  logic [3:0]   fail_flags;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mte_part dut (.*);

  mte_scan_shift #(.CHAINS(8)) shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock of 10 ns
  always #5.0 clk = ~clk;

  // Watchdog
  initial begin
    #100000;
    $display("SCAN SHIFT FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
