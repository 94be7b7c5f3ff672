// Register file

module mte_regs
  import mte_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Register crossing
  input  logic             request,
  input  logic [9:0]       request_address,
  input  logic             request_write,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic [31:0]      acknowledge_rdata,
  output logic             acknowledge_slverr,
  output logic             clk_reset_state,

  // Settings
  output logic             run,
  output logic             run_set,
  output logic [15:0]      channel_enable,
  output logic [15:0]      timebase,
  output logic [15:0]      trig_enable,

  // Framer status
  input  logic             record_active,
  input  logic             record_busy,
  input  logic [31:0]      record_number,

  // Trigger port
  input  logic [15:0]      trig_fail,

  // Partition clock gates
  output logic [3:0]       gate_request,
  input  logic [3:0]       gate_enable,

  // Partition configuration access
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [63:0]      cfg_wdata,
  output logic [3:0]       cfg_clear,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][63:0] cfg_rdata,
  input  logic [3:0]       cfg_busy,

  // Readout
  output logic             readout_start,
  output logic             readout_clear,
  input  logic             readout_active,

  // Event log
  output logic             log_clear,
  output logic             log_read,
  output logic [8:0]       log_index,
  input  logic             log_read_valid,
  input  logic [63:0]      log_read_data,
  input  logic [9:0]       log_count,
  input  logic [31:0]      log_lost,
  input  logic             log_full
);

  // Register selects
  localparam int ID = 0;
  localparam int CTRL = 1;
  localparam int CHAN_EN = 2;
  localparam int TIMEBASE = 3;
  localparam int STATUS = 4;
  localparam int COMMAND = 5;
  localparam int RECORD_NUMBER = 6;
  localparam int MASK_ADDR = 7;
  localparam int MASK_WDATA_LO = 8;
  localparam int MASK_WDATA_HI = 9;
  localparam int MASK_CMD = 10;
  localparam int MASK_RDATA_LO = 11;
  localparam int MASK_RDATA_HI = 12;
  localparam int LOG_COUNT = 13;
  localparam int LOG_LOST = 14;
  localparam int LOG_INDEX = 15;
  localparam int LOG_DATA_LO = 16;
  localparam int LOG_DATA_HI = 17;
  localparam int TRIG_EN = 18;
  localparam int REGISTERS = 19;

  localparam logic [REGISTERS-1:0] READ_ONLY =
    (REGISTERS'(1) << ID) | (REGISTERS'(1) << STATUS) | (REGISTERS'(1) << RECORD_NUMBER) |
    (REGISTERS'(1) << MASK_RDATA_LO) | (REGISTERS'(1) << MASK_RDATA_HI) |
    (REGISTERS'(1) << LOG_COUNT) | (REGISTERS'(1) << LOG_LOST) |
    (REGISTERS'(1) << LOG_DATA_LO) | (REGISTERS'(1) << LOG_DATA_HI);

  localparam logic [REGISTERS-1:0] STOPPED_ONLY =
    (REGISTERS'(1) << CHAN_EN) | (REGISTERS'(1) << TIMEBASE) | (REGISTERS'(1) << COMMAND) |
    (REGISTERS'(1) << MASK_CMD);

  localparam logic [31:0] ID_VALUE = {24'h4D5445, 4'd3, 4'(COLUMNS_PER_CYCLE)};
  localparam logic [15:0] FASTEST_STEP = 16'(COLUMNS_PER_CYCLE * (1 << STEP_FRAC));
  localparam logic [15:0] LARGEST_SLOW_STEP = 16'((COLUMNS_PER_CYCLE - 1) * (1 << STEP_FRAC));

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_EXECUTE,
    ACCESS_MASK_OPEN,
    ACCESS_MASK_WAIT,
    ACCESS_LOG_WAIT
  } access_state_t;

  typedef enum logic [2:0] {
    CLEAR_IDLE,
    CLEAR_OPEN,
    CLEAR_SENT,
    CLEAR_SETTLE,
    CLEAR_WAIT
  } clear_state_t;

  access_state_t        state;
  clear_state_t         clear_state;
  logic                 request_seen;
  logic                 armed;
  logic                 serve;
  logic [11:0]          access_offset;
  logic                 access_write;
  logic [31:0]          access_wdata;
  logic [REGISTERS-1:0] match;
  logic [REGISTERS-1:0] selected;
  logic                 refuse;
  logic                 refused;
  logic                 busy;
  logic                 stopped;
  logic                 clear_active;
  logic                 mask_active;
  logic                 timebase_legal;
  logic                 command_legal;
  logic                 execute;
  logic                 write_accept;
  logic                 execute_mask;
  logic                 execute_log;
  logic                 execute_finish;
  logic                 mask_read_finish;
  logic                 mask_write_finish;
  logic                 log_finish;
  logic                 acknowledge_set;
  logic [31:0]          read_value;
  logic [31:0]          response_data;
  logic [31:0]          status_value;
  logic [9:0]           mask_address;
  logic [1:0]           mask_part;
  logic [31:0]          mask_wdata_low;
  logic [31:0]          mask_wdata_high;
  logic [63:0]          mask_rdata;
  logic                 mask_write_mode;
  logic                 cfg_load;
  logic                 access_clk;
  logic                 decode_clk;
  logic                 settings_clk;
  logic                 staging_clk;
  logic                 mask_rdata_clk;
  logic                 acknowledge_clk;
  logic                 mask_write_pending;
  logic                 log_high_half;
  logic                 fail_seen;

  // Synchronize the request
  mte_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  // Send the reset state to pclk one register late
  // The delay keeps it from overtaking an acknowledge raised in the first cycle of a reset.
  always_ff @(posedge clk) begin
    clk_reset_state <= rst;
  end

  // Serve a request only after seeing it low since the last one or the reset
  assign serve = state == ACCESS_IDLE && armed && request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end else if (serve) begin
      armed <= 1'b0;
    end
  end

  // Capture the held request
  // This and the data register groups below are clocked only when they load, because the
  // register file holds still between accesses. Each gate's enable is exactly its group's
  // load condition.
  mte_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (serve),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (serve) begin
      access_offset <= {request_address, 2'b00};
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // Decode the offset
  always_comb begin
    match = '0;
    case (access_offset)
      12'h000: match[ID] = 1'b1;
      12'h004: match[CTRL] = 1'b1;
      12'h008: match[CHAN_EN] = 1'b1;
      12'h00C: match[TIMEBASE] = 1'b1;
      12'h010: match[STATUS] = 1'b1;
      12'h014: match[COMMAND] = 1'b1;
      12'h018: match[RECORD_NUMBER] = 1'b1;
      12'h01C: match[TRIG_EN] = 1'b1;
      12'h020: match[MASK_ADDR] = 1'b1;
      12'h024: match[MASK_WDATA_LO] = 1'b1;
      12'h028: match[MASK_WDATA_HI] = 1'b1;
      12'h02C: match[MASK_CMD] = 1'b1;
      12'h030: match[MASK_RDATA_LO] = 1'b1;
      12'h034: match[MASK_RDATA_HI] = 1'b1;
      12'h040: match[LOG_COUNT] = 1'b1;
      12'h044: match[LOG_LOST] = 1'b1;
      12'h048: match[LOG_INDEX] = 1'b1;
      12'h04C: match[LOG_DATA_LO] = 1'b1;
      12'h050: match[LOG_DATA_HI] = 1'b1;
      default: match = '0;
    endcase
  end

  // Judge the access
  assign busy = record_busy || readout_active || clear_active || mask_active;
  assign stopped = !run && !busy;

  assign timebase_legal = access_wdata[15:0] != 16'd0 &&
    (access_wdata[15:0] <= LARGEST_SLOW_STEP || access_wdata[15:0] == FASTEST_STEP);

  assign command_legal = !(access_wdata[0] && access_wdata[1]) &&
    !(access_wdata[2] && !access_wdata[1]);

  assign refuse = match == '0 ||
    (access_write && (
      (match & READ_ONLY) != '0 ||
      ((match & STOPPED_ONLY) != '0 && !stopped) ||
      (match[CTRL] && access_wdata[0] && !run && busy) ||
      (match[TIMEBASE] && !timebase_legal) ||
      (match[COMMAND] && !command_legal)));

  mte_clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (state == ACCESS_DECODE),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (state == ACCESS_DECODE) begin
      selected <= match;
      refused <= refuse;
    end
  end

  // Sort the executed access
  assign execute = state == ACCESS_EXECUTE;
  assign write_accept = execute && !refused && access_write;
  assign execute_mask = write_accept && selected[MASK_CMD];
  assign execute_log = execute && !refused && !access_write &&
    (selected[LOG_DATA_LO] || selected[LOG_DATA_HI]);
  assign execute_finish = execute && !execute_mask && !execute_log;
  assign mask_read_finish = state == ACCESS_MASK_WAIT && !mask_write_mode &&
    cfg_rvalid[mask_part];
  assign log_finish = state == ACCESS_LOG_WAIT && log_read_valid;

  // Commands and run changes act at the execute edge
  assign run_set = write_accept && selected[CTRL] && access_wdata[0] && !run;
  assign readout_start = write_accept && selected[COMMAND] && access_wdata[1];
  assign readout_clear = access_wdata[2];
  assign log_clear = write_accept && selected[COMMAND] && access_wdata[3];
  assign log_read = execute_log;

  // Access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ACCESS_IDLE;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (serve) begin
            state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          state <= ACCESS_EXECUTE;
        end
        ACCESS_EXECUTE: begin
          if (execute_mask) begin
            state <= ACCESS_MASK_OPEN;
          end else if (execute_log) begin
            state <= ACCESS_LOG_WAIT;
          end else begin
            state <= ACCESS_IDLE;
          end
        end
        ACCESS_MASK_OPEN: begin
          if (gate_enable[mask_part]) begin
            state <= ACCESS_MASK_WAIT;
          end
        end
        ACCESS_MASK_WAIT: begin
          if (mask_write_finish || mask_read_finish) begin
            state <= ACCESS_IDLE;
          end
        end
        ACCESS_LOG_WAIT: begin
          if (log_read_valid) begin
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Settings and mask staging registers
  mte_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (rst || write_accept),
    .test_enable(scan_en),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      run <= 1'b0;
      channel_enable <= 16'hFFFF;
      timebase <= FASTEST_STEP;
      trig_enable <= 16'hFFFF;
      mask_address <= '0;
      mask_wdata_low <= '0;
      mask_wdata_high <= '0;
      log_index <= '0;
    end else if (write_accept) begin
      if (selected[CTRL]) begin
        run <= access_wdata[0];
      end
      if (selected[CHAN_EN]) begin
        channel_enable <= access_wdata[15:0];
      end
      if (selected[TIMEBASE]) begin
        timebase <= access_wdata[15:0];
      end
      if (selected[TRIG_EN]) begin
        trig_enable <= access_wdata[15:0];
      end
      if (selected[MASK_ADDR]) begin
        mask_address <= access_wdata[9:0];
      end
      if (selected[MASK_WDATA_LO]) begin
        mask_wdata_low <= access_wdata;
      end
      if (selected[MASK_WDATA_HI]) begin
        mask_wdata_high <= access_wdata;
      end
      if (selected[LOG_INDEX]) begin
        log_index <= access_wdata[8:0];
      end
    end
  end

  assign mask_part = mask_address[9:8];

  // Mask access to one partition
  // The request goes out only in a cycle after the partition's gate enable was seen high.
  // A read returns through the partition's band registers, five cycles after the request.
  assign mask_active = state == ACCESS_MASK_OPEN || state == ACCESS_MASK_WAIT;

  assign cfg_load = state == ACCESS_MASK_OPEN && gate_enable[mask_part];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= '0;
      mask_write_pending <= 1'b0;
    end else begin
      cfg_valid <= '0;
      if (cfg_load) begin
        cfg_valid <= 4'b0001 << mask_part;
      end
      mask_write_pending <= cfg_valid != '0 && cfg_write;
    end
  end

  mte_clock_gate u_mask_rdata_gate (
    .clk        (clk),
    .enable     (rst || mask_read_finish),
    .test_enable(scan_en),
    .gated_clk  (mask_rdata_clk)
  );

  always_ff @(posedge mask_rdata_clk) begin
    if (rst) begin
      mask_rdata <= '0;
    end else if (mask_read_finish) begin
      mask_rdata <= cfg_rdata[mask_part];
    end
  end

  mte_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (execute_mask || cfg_load),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (execute_mask) begin
      mask_write_mode <= access_wdata[0];
    end
    if (cfg_load) begin
      cfg_write <= mask_write_mode;
      cfg_addr <= mask_address[7:0];
      cfg_wdata <= {mask_wdata_high, mask_wdata_low};
    end
  end

  // Acknowledge a mask write at the edge that writes the SRAM
  assign mask_write_finish = mask_write_pending;

  // Count clear in every partition
  // Busy rises at the partition pins one edge after the pulse and reaches this file through
  // the band register one edge later, so the wait for its fall starts two edges after the
  // pulse.
  assign clear_active = clear_state != CLEAR_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_state <= CLEAR_IDLE;
      cfg_clear <= '0;
    end else begin
      cfg_clear <= '0;
      case (clear_state)
        CLEAR_IDLE: begin
          if (write_accept && selected[COMMAND] && access_wdata[0]) begin
            clear_state <= CLEAR_OPEN;
          end
        end
        CLEAR_OPEN: begin
          if (gate_enable == 4'b1111) begin
            cfg_clear <= 4'b1111;
            clear_state <= CLEAR_SENT;
          end
        end
        CLEAR_SENT: begin
          clear_state <= CLEAR_SETTLE;
        end
        CLEAR_SETTLE: begin
          clear_state <= CLEAR_WAIT;
        end
        CLEAR_WAIT: begin
          if (cfg_busy == '0) begin
            clear_state <= CLEAR_IDLE;
          end
        end
        default: begin
          clear_state <= CLEAR_IDLE;
        end
      endcase
    end
  end

  // Partition gate requests
  always_comb begin
    gate_request = {4{clear_active}};
    if (mask_active) begin
      gate_request[mask_part] = 1'b1;
    end
  end

  // Remember which half of a log entry was asked for
  always_ff @(posedge clk) begin
    if (execute_log) begin
      log_high_half <= selected[LOG_DATA_HI];
    end
  end

  // Remember a failure since the run was set
  // The register is a spare flop in the metal-only change of release 1.4, which has no reset
  // pin, so the synchronized reset clears it through the next-state logic.
  always_ff @(posedge clk) begin
    if (rst || run_set) begin
      fail_seen <= 1'b0;
    end else if (trig_fail != '0) begin
      fail_seen <= 1'b1;
    end
  end

  // Read data
  assign status_value = {24'd0, fail_seen, log_lost != '0, log_full, clear_active, readout_active,
    busy, record_active, run};

  always_comb begin
    read_value = '0;
    read_value |= {32{selected[ID]}} & ID_VALUE;
    read_value |= {32{selected[CTRL]}} & {31'd0, run};
    read_value |= {32{selected[CHAN_EN]}} & {16'd0, channel_enable};
    read_value |= {32{selected[TIMEBASE]}} & {16'd0, timebase};
    read_value |= {32{selected[STATUS]}} & status_value;
    read_value |= {32{selected[RECORD_NUMBER]}} & record_number;
    read_value |= {32{selected[TRIG_EN]}} & {16'd0, trig_enable};
    read_value |= {32{selected[MASK_ADDR]}} & {22'd0, mask_address};
    read_value |= {32{selected[MASK_WDATA_LO]}} & mask_wdata_low;
    read_value |= {32{selected[MASK_WDATA_HI]}} & mask_wdata_high;
    read_value |= {32{selected[MASK_RDATA_LO]}} & mask_rdata[31:0];
    read_value |= {32{selected[MASK_RDATA_HI]}} & mask_rdata[63:32];
    read_value |= {32{selected[LOG_COUNT]}} & {22'd0, log_count};
    read_value |= {32{selected[LOG_LOST]}} & log_lost;
    read_value |= {32{selected[LOG_INDEX]}} & {23'd0, log_index};
  end

  always_comb begin
    response_data = '0;
    if (log_finish) begin
      response_data = log_high_half ? log_read_data[63:32] : log_read_data[31:0];
    end else if (execute_finish && !refused && !access_write) begin
      response_data = read_value;
    end
  end

  // Acknowledge
  // The acknowledge and its data have no reset, so an acknowledge raised just before a clk
  // reset stays up until the request is seen low. Every completion but a mask write is
  // dropped at an edge that resets the domain, because its effect is reset too; a mask write
  // is acknowledged exactly when the partition writes the SRAM, whatever the reset does then.
  // A request seen low during its service gets no acknowledge.
  assign acknowledge_set = request_seen && !armed &&
    (((execute_finish || mask_read_finish || log_finish) && !rst) || mask_write_finish);

  always_ff @(posedge clk) begin
    if (acknowledge_set) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  mte_clock_gate u_acknowledge_gate (
    .clk        (clk),
    .enable     (acknowledge_set),
    .test_enable(scan_en),
    .gated_clk  (acknowledge_clk)
  );

  always_ff @(posedge acknowledge_clk) begin
    if (acknowledge_set) begin
      acknowledge_rdata <= response_data;
      acknowledge_slverr <= execute_finish && refused;
    end
  end

  // Arm the assertions a cycle after reset has acted
  // Before that, a random start state is no fault of the design, and $past must not
  // reach back before the reset.
  bit reset_seen = 1'b0;
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    checks_armed <= reset_seen;
  end

  // Check that a mask request finds its partition clock running
  mask_request_gated: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    (cfg_valid & ~$past(gate_enable)) == '0);

endmodule
