// Fail-flag registers

module mte_trigger (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] part_flags,
  output logic [15:0] flags,
  output logic [15:0] trig_fail
);

  // Stage 9 in the spine band, stage 10 at the north pins
  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= '0;
      trig_fail <= '0;
    end else begin
      flags <= part_flags;
      trig_fail <= flags;
    end
  end

endmodule
