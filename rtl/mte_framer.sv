// Record framer

module mte_framer
  import mte_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Record start at the pin and at stage 1
  input  logic        edge_record_start,
  input  logic        record_start,

  // Settings
  input  logic        run,
  input  logic        run_set,
  input  logic [15:0] channel_enable,
  input  logic [15:0] timebase,

  // Clock gates
  input  logic [3:0]  access_request,
  output logic [3:0]  ctl_gate_en,
  output logic [3:0]  distribute_enable,
  output logic [3:0]  position_enable,

  // Record control at stage 2
  output logic        ctl_active,
  output logic        ctl_first,
  output logic        ctl_last,
  output logic [22:0] ctl_base,

  // Status
  output logic        record_active,
  output logic        record_busy,
  output logic [31:0] record_number
);

  // The multiply takes four edges from its count register to its product register, so the
  // first four ends of a record come from small multiples of the step instead.
  localparam int MULTIPLY_LATENCY = 4;
  localparam int MULTIPLY_W = 24;
  localparam int SLICE_W = 4;
  localparam int SLICES = MULTIPLY_W / SLICE_W;
  localparam int DIGITS = MULTIPLY_W / 2;
  localparam int DRAIN_CYCLES = 16;

  logic [3:0]                         partition_enabled;
  logic                               start_now;
  logic                               active_next;
  logic                               continuing;
  logic [BASE_W-1:0]                  count;
  logic [1:0]                         early;
  logic [23:0]                        end_position;
  logic [23:0]                        end_next;
  logic [STEP_W-1:0]                  step;
  logic [17:0]                        step_triple;
  logic [MULTIPLY_W-1:0]              multiply_next;
  logic [DIGITS-1:0][2:0]             digit_select;
  logic [SLICES-1:0][MULTIPLY_W-1:0]  slice_aligned;
  logic [MULTIPLY_W-1:0]              low_sum;
  logic [MULTIPLY_W/2-1:0]            high_sum;
  logic [MULTIPLY_W-1:0]              product;
  logic [4:0]                         drain_count;
  logic [3:0]                         record_demand;
  logic [3:0]                         demand;
  logic [3:0][4:0]                    hold_count;

  genvar p;

  for (p = 0; p < PARTITIONS; p++) begin : gen_enabled
    assign partition_enabled[p] = channel_enable[4*p +: 4] != '0;
  end

  // Start, go on or stop
  // A record goes on only while run stays set, so clearing run ends it at once.
  assign start_now = run && record_start;
  assign active_next = run && (record_start || continuing);

  // Keep a local copy of the step and three times it
  // The step is static while a record runs or drains, because the register file refuses
  // TIMEBASE writes then, so the copies settle long before a record can start.
  always_ff @(posedge clk) begin
    step <= timebase;
    step_triple <= 18'(step) + {1'b0, step, 1'b0};
  end

  // Multiple of the step for one radix-4 digit, from its one-hot select
  function automatic logic [17:0] digit_times_step(input logic [2:0] select,
                                                   input logic [STEP_W-1:0] value,
                                                   input logic [17:0] triple);
    return ({18{select[0]}} & 18'(value)) | ({18{select[1]}} & {1'b0, value, 1'b0}) |
      ({18{select[2]}} & triple);
  endfunction

  // Multiply stage 1: each 4-bit slice of the count times the step
  // A slice is two radix-4 digits, each choosing 0, C, 2C or 3C. A slice keeps only the bits
  // that land below bit 24 once shifted into place.
  for (genvar k = 0; k < SLICES; k++) begin : gen_slice
    localparam int WIDTH = (MULTIPLY_W - SLICE_W*k < 20) ? MULTIPLY_W - SLICE_W*k : 20;

    logic [WIDTH-1:0] slice_product;

    always_ff @(posedge clk) begin
      slice_product <= WIDTH'(20'(digit_times_step(digit_select[2*k], step, step_triple)) +
        {digit_times_step(digit_select[2*k + 1], step, step_triple), 2'b00});
    end

    assign slice_aligned[k] = MULTIPLY_W'(slice_product) << (SLICE_W*k);
  end

  // Multiply stage 2: the low and high halves of the count times the step
  // The high half only adds into bits 12 and up.
  always_ff @(posedge clk) begin
    low_sum <= slice_aligned[0] + slice_aligned[1] + slice_aligned[2];
    high_sum <= 12'((slice_aligned[3] + slice_aligned[4] + slice_aligned[5]) >> 12);
  end

  // Multiply stage 3: (n + 2) x C, the end of cycle n + 1
  // The sum is taken modulo 2^24. Every end that a record uses lies below 2^24, because
  // the cycle before it ended below 2^23.
  always_ff @(posedge clk) begin
    product <= low_sum + {high_sum, 12'd0};
  end

  // Pick the end of the next cycle
  always_comb begin
    if (start_now) begin
      end_next = 24'(step);
    end else begin
      case (early)
        2'd0: end_next = 24'({step, 1'b0});
        2'd1: end_next = 24'(step_triple);
        2'd2: end_next = 24'({step, 2'b00});
        default: end_next = product;
      endcase
    end
  end

  // Multiplier, one-hot by radix-4 digit
  // The product register holds (n + 2) x C in the cycle of count n and lies three edges
  // behind the digit registers, so the multiplier leads the count by five.
  assign multiply_next = start_now ? MULTIPLY_W'(MULTIPLY_LATENCY + 1) :
    MULTIPLY_W'(count) + MULTIPLY_W'(MULTIPLY_LATENCY + 2);

  // Stage 2 record registers
  // The base of a cycle is the end of the one before, a register copy with no arithmetic.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_active <= 1'b0;
      ctl_first <= 1'b0;
      ctl_last <= 1'b0;
      continuing <= 1'b0;
      ctl_base <= '0;
      end_position <= '0;
      count <= '0;
      early <= '0;
      digit_select <= '0;
    end else begin
      ctl_active <= active_next;
      ctl_first <= start_now;
      ctl_last <= active_next && end_next[23];
      continuing <= active_next && !end_next[23];
      if (active_next) begin
        end_position <= end_next;
        if (start_now) begin
          ctl_base <= '0;
          count <= '0;
          early <= 2'd0;
        end else begin
          ctl_base <= end_position[22:0];
          count <= count + 1'b1;
          early <= early + {1'b0, early != 2'd3};
        end
        for (int digit = 0; digit < DIGITS; digit++) begin
          digit_select[digit] <= {multiply_next[2*digit +: 2] == 2'd3, multiply_next[2*digit +: 2] == 2'd2,
            multiply_next[2*digit +: 2] == 2'd1};
        end
      end
    end
  end

  assign record_active = ctl_active;

  // Record number
  always_ff @(posedge clk) begin
    if (rst || run_set) begin
      record_number <= '0;
    end else if (start_now) begin
      record_number <= record_number + 1'b1;
    end
  end

  // Drain after a record
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
    end else if (active_next) begin
      drain_count <= 5'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  assign record_busy = drain_count != '0;

  // Distribution gates
  // Open for the edge that loads a record cycle into stage 2.
  assign distribute_enable = partition_enabled & {4{active_next}};

  // Record demand of each partition
  // The pin term is high in the cycle before stage 1 takes a record's first edges, and
  // the record term in the cycle before each edge that distributes a record cycle. A start
  // in the cycle that sets run is honoured, so that write counts too.
  for (p = 0; p < PARTITIONS; p++) begin : gen_demand
    assign record_demand[p] = partition_enabled[p] &&
      (active_next || ((run || run_set) && edge_record_start));
  end

  // Stage 1 position gates
  // Each is open for every edge at which stage 1 takes edges that the next edge distributes,
  // and for the one edge after a record's last cycle.
  assign position_enable = record_demand;

  // Partition root gate enables
  // The pin term opens a gate in the cycle before the record's first edges reach the
  // partition's pins. Every demand holds the gate open for the drain after it.
  for (p = 0; p < PARTITIONS; p++) begin : gen_gate
    assign demand[p] = access_request[p] || record_demand[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        hold_count[p] <= '0;
        ctl_gate_en[p] <= 1'b0;
      end else begin
        if (demand[p]) begin
          hold_count[p] <= 5'(DRAIN_CYCLES);
        end else if (hold_count[p] != '0) begin
          hold_count[p] <= hold_count[p] - 1'b1;
        end
        ctl_gate_en[p] <= demand[p] || hold_count[p] != '0;
      end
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

  // Check that the step copies are settled while a record runs or drains
  step_settled: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(run || record_busy) || (step == timebase && 18'(step_triple) == 18'(3 * 18'(timebase))));

  // Check the base and end against a plain multiply
  base_product: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !ctl_active || 40'(ctl_base) == 40'(count) * 40'(timebase));

  end_product: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !ctl_active || 40'(end_position) == (40'(count) + 40'd1) * 40'(timebase));

  base_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !ctl_active || 24'(ctl_base) < 24'(COLUMNS << STEP_FRAC));

  // Check that stage 1 took new positions at the edge before every distribution
  for (p = 0; p < PARTITIONS; p++) begin : gen_position_check
    position_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
      !distribute_enable[p] || $past(position_enable[p]));
  end

endmodule
