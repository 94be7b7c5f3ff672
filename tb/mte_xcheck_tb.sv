// Four-state reset check

`timescale 1ns/1ps

module mte_xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [511:0] edge_data;
  logic         edge_record_start;
  logic [15:0]  trig_fail;
  logic [11:0]  apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [63:0]  rdo_data;
  logic         rdo_valid;
  logic         rdo_last;
  logic         rdo_ready;
  logic         scan_en;
  logic [41:0]  scan_in;
  logic [41:0]  scan_out;

  int errors = 0;
  bit checking = 1'b0;

  mte_top dut (.*);

  always #0.44445 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // Drive known stimulus, leave every flop and memory at X
  initial begin
    edge_data = '0;
    edge_record_start = 1'b0;
    apb_addr = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = '0;
    rdo_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Toggle the edge stream as in idle
  always @(posedge clk) begin
    for (int word = 0; word < 16; word++) begin
      edge_data[32 * word +: 32] <= $urandom;
    end
  end

  // Check control outputs on every edge once reset has acted
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({trig_fail, rdo_valid, rdo_last})) begin
        errors++;
        if (errors < 10) $display("X on clk-domain control output at %t: trig_fail=%b rdo_valid=%b rdo_last=%b", $time, trig_fail, rdo_valid, rdo_last);
      end
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      if ($isunknown({apb_ready, apb_slverr})) begin
        errors++;
        if (errors < 10) $display("X on APB control output at %t: ready=%b slverr=%b", $time, apb_ready, apb_slverr);
      end
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    apb_addr <= address;
    apb_write <= 1'b0;
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    @(posedge pclk);
    apb_enable <= 1'b1;
    do @(posedge pclk); while (apb_ready !== 1'b1);
    data = apb_rdata;
    error = apb_slverr;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic error;

    $display("xcheck: resets low from time 0");
    #100;
    presetn = 1'b1;
    rst_n = 1'b1;
    $display("xcheck: resets released at %t", $time);

    // Allow the synchronizers and distribution stages to act
    #100;
    checking = 1'b1;
    $display("xcheck: checking control outputs from %t", $time);
    #500;

    $display("xcheck: reading ID");
    apb_read(12'h000, data, error);
    if ($isunknown(data) || error !== 1'b0) begin
      errors++;
      $display("ID read gave %h error %b", data, error);
    end
    apb_read(12'h010, data, error);
    if ($isunknown(data) || error !== 1'b0) begin
      errors++;
      $display("STATUS read gave %h error %b", data, error);
    end
    #200;

    if (errors == 0) begin
      $display("xcheck: no control output unknown after reset");
      $display("XCHECK PASS");
    end else begin
      $display("xcheck: %0d unknown samples", errors);
      $display("XCHECK FAIL");
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
