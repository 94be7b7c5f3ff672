// Top scan shift testbench

`timescale 1ns/1ps

module mte_scan_tb_top;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic [511:0] edge_data = '0;
  logic         edge_record_start = 1'b0;
  logic [15:0]  trig_fail;
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [63:0]  rdo_data;
  logic         rdo_valid;
  logic         rdo_last;
  logic         rdo_ready = 1'b0;
  logic         scan_en = 1'b1;
  logic [41:0]  scan_in;
  logic [41:0]  scan_out;
  logic [9:0]   top_scan_in;

  // Partition chains stay at 0, since the partitions are stubs
  assign scan_in = {32'h0, top_scan_in};

  mte_top dut (.*);

  mte_scan_shift #(.CHAINS(10)) shift (
    .clk      (clk),
    .scan_in  (top_scan_in),
    .scan_out (scan_out[9:0])
  );

  // Both clocks at the shift period of 10 ns, in phase
  always #5.0 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // Watchdog
  initial begin
    #100000;
    $display("SCAN SHIFT FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
