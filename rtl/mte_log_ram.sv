// Event log bank

module mte_log_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic bank_clk;

  // Clock the macro only in cycles that access it
  // The macro has no reset and nothing reads it in reset, so the gate stays shut then.
  mte_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  fakeram_256x64 u_macro (
    .clk    (bank_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
