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
    WAIT,
    REFUSE
  } state_t;

  state_t state;
  logic   acknowledge_seen;
  logic   clk_in_reset;
  logic   reset_noticed;
  logic   start;
  logic   access_phase;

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

  // Take a transfer from its setup phase on, and complete it only in its access phase
  assign start = apb_sel && !apb_ready && state == IDLE;
  assign access_phase = apb_sel && apb_enable;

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
  // seen is ended with an error; the clk side will not serve it after its reset. A transfer
  // refused at its setup phase waits in REFUSE for its access phase. Response data and
  // error are driven only with the ready pulse.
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
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
      reset_noticed <= state == WAIT && clk_in_reset;
      case (state)
        RELEASE: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            if (!clk_in_reset) begin
              request <= 1'b1;
              state <= WAIT;
            end else if (access_phase) begin
              apb_ready <= 1'b1;
              apb_slverr <= 1'b1;
            end else begin
              state <= REFUSE;
            end
          end
        end
        REFUSE: begin
          if (access_phase) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            state <= IDLE;
          end
        end
        WAIT: begin
          if (access_phase && acknowledge_seen) begin
            apb_ready <= 1'b1;
            apb_slverr <= acknowledge_slverr;
            apb_rdata <= acknowledge_rdata;
            request <= 1'b0;
            state <= RELEASE;
          end else if (access_phase && reset_noticed) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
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

  // Arm the assertions a cycle after reset has acted
  // Before that, a random start state is no fault of the design, and $past must not
  // reach back before the reset.
  bit reset_seen = 1'b0;
  bit checks_armed = 1'b0;

  always @(posedge pclk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    checks_armed <= reset_seen;
  end

  // Check that an access phase keeps its select
  access_selected: assert property (@(posedge pclk) disable iff (rst !== 1'b0 || !checks_armed) !apb_enable || apb_sel);

  // Check that a response comes only in an access phase
  ready_in_access: assert property (@(posedge pclk) disable iff (rst !== 1'b0 || !checks_armed)
    !apb_ready || $past(apb_sel && apb_enable));

  response_with_ready: assert property (@(posedge pclk) disable iff (rst !== 1'b0 || !checks_armed)
    apb_ready || (!apb_slverr && apb_rdata == '0));

  // Check that request data stay still while the request is up
  request_held: assert property (@(posedge pclk) disable iff (rst !== 1'b0 || !checks_armed)
    !(request && $past(request)) ||
    (request_address == $past(request_address) && request_write == $past(request_write) &&
     request_wdata == $past(request_wdata)));

endmodule
