// Reset synchronizer

module mte_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] sync_n;
  logic [1:0] stage;

  // Assert asynchronously, release on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_n <= 2'b00;
    end else begin
      sync_n <= {sync_n[0], 1'b1};
    end
  end

  // Retime the assertion too, so every flop behind it sees reset on the same edge
  always_ff @(posedge clk) begin
    stage <= {stage[0], ~sync_n[1]};
  end

  assign rst = stage[1];

endmodule
