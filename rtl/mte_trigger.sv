// Fail-flag registers

module mte_trigger
  import mte_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] part_flags,
  input  logic [15:0] trig_enable,
  output logic [15:0] flags,
  output logic [3:0]  any_fail,
  output logic [15:0] trig_fail
);

  // Stage 9 in the spine band, stage 10 at the north pins
  // TRIG_EN masks only the trigger port, so the flags that the log and counts see stay whole.
  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= '0;
      trig_fail <= '0;
    end else begin
      flags <= part_flags;
      trig_fail <= flags & trig_enable;
    end
  end

  // Any failure of each partition, beside its stage 9 flags
  // The event log takes its write enable from these, so that the flags feed no wide OR on
  // the way to the log's entry registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      any_fail <= '0;
    end else begin
      for (int part = 0; part < PARTITIONS; part++) begin
        any_fail[part] <= part_flags[4*part +: 4] != '0;
      end
    end
  end

endmodule
