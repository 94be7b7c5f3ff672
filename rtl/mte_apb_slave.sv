// APB slave

module mte_apb_slave (
  input  logic        pclk,
  input  logic        rst,

  // APB
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Register crossing
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata,
  input  logic        acknowledge_slverr,
  input  logic        clk_reset_state
);

  typedef enum logic [1:0] {
    RELEASE,
    IDLE,
    WAIT
  } state_t;

  state_t state;
  logic   acknowledge_seen;
  logic   clk_in_reset;
  logic   reset_noticed;
  logic   start;

  // Synchronize acknowledge and the clk reset state
  mte_sync u_acknowledge_sync (
    .clk(pclk),
    .d  (acknowledge),
    .q  (acknowledge_seen)
  );

  mte_sync u_reset_state_sync (
    .clk(pclk),
    .d  (clk_reset_state),
    .q  (clk_in_reset)
  );

  // Take a transfer from its setup phase on
  assign start = apb_sel && !apb_ready && state == IDLE;

  // Hold address and data from the request to the acknowledge
  always_ff @(posedge pclk) begin
    if (start) begin
      request_address <= apb_addr[11:2];
      request_write <= apb_write;
      request_wdata <= apb_wdata;
    end
  end

  // Handshake and completion
  // An acknowledge raised before a clk reset reaches this side at most one cycle after the
  // reset state does, so a transfer still unacknowledged one cycle after the reset state was
  // seen is ended with an error; the clk side will not serve it after its reset.
  always_ff @(posedge pclk) begin
    if (rst) begin
      state <= RELEASE;
      request <= 1'b0;
      reset_noticed <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= 1'b0;
      reset_noticed <= state == WAIT && clk_in_reset;
      case (state)
        RELEASE: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            if (clk_in_reset) begin
              apb_ready <= 1'b1;
              apb_slverr <= 1'b1;
              apb_rdata <= '0;
            end else begin
              request <= 1'b1;
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (acknowledge_seen) begin
            apb_ready <= 1'b1;
            apb_slverr <= acknowledge_slverr;
            apb_rdata <= acknowledge_rdata;
            request <= 1'b0;
            state <= RELEASE;
          end else if (reset_noticed) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata <= '0;
            request <= 1'b0;
            state <= RELEASE;
          end
        end
        default: begin
          state <= RELEASE;
        end
      endcase
    end
  end

  // Check that an access phase keeps its select
  access_selected: assert property (@(posedge pclk) disable iff (rst !== 1'b0) !apb_enable || apb_sel);

  // Check that request data stay still while the request is up
  request_held: assert property (@(posedge pclk) disable iff (rst !== 1'b0)
    !(request && $past(request)) ||
    (request_address == $past(request_address) && request_write == $past(request_write) &&
     request_wdata == $past(request_wdata)));

endmodule
