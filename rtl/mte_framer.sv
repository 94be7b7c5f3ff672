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

  // The multiply takes three edges from its count register to its product register, so the
  // first three ends of a record come from small multiples of the step instead.
  localparam int MULTIPLY_LATENCY = 3;
  localparam int DRAIN_CYCLES = 16;

  logic [3:0]        partition_enabled;
  logic              start_now;
  logic              active_next;
  logic              continuing;
  logic [BASE_W-1:0] count;
  logic [1:0]        early;
  logic [23:0]       end_position;
  logic [23:0]       end_next;
  logic [17:0]       step_triple;
  logic [BASE_W-1:0] multiply_count;
  logic [21:0]       partial_low;
  logic [21:0]       partial_middle_low;
  logic [21:0]       partial_middle_high;
  logic [20:0]       partial_high;
  logic [23:0]       product;
  logic [4:0]        drain_count;
  logic [3:0]        demand;
  logic [3:0][4:0]   hold_count;

  genvar p;

  for (p = 0; p < PARTITIONS; p++) begin : gen_enabled
    assign partition_enabled[p] = channel_enable[4*p +: 4] != '0;
  end

  // Start, go on or stop
  // A record goes on only while run stays set, so clearing run ends it at once.
  assign start_now = run && record_start;
  assign active_next = run && (record_start || continuing);

  // Keep three times the step ready
  always_ff @(posedge clk) begin
    step_triple <= 18'(timebase) + {1'b0, timebase, 1'b0};
  end

  // Multiply stage 1: slices of the count times the step
  always_ff @(posedge clk) begin
    partial_low <= multiply_count[5:0] * timebase;
    partial_middle_low <= multiply_count[11:6] * timebase;
    partial_middle_high <= multiply_count[17:12] * timebase;
    partial_high <= multiply_count[22:18] * timebase;
  end

  // Multiply stage 2: (n + 1) x C, the end of cycle n
  always_ff @(posedge clk) begin
    product <= 24'(partial_low) + 24'({partial_middle_low, 6'd0}) +
      24'({partial_middle_high, 12'd0}) + 24'({partial_high, 18'd0}) + 24'(timebase);
  end

  // Pick the end of the next cycle
  always_comb begin
    if (start_now) begin
      end_next = 24'(timebase);
    end else begin
      case (early)
        2'd0: end_next = 24'({timebase, 1'b0});
        2'd1: end_next = 24'(step_triple);
        default: end_next = product;
      endcase
    end
  end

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
      multiply_count <= '0;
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
          multiply_count <= BASE_W'(MULTIPLY_LATENCY);
        end else begin
          ctl_base <= end_position[22:0];
          count <= count + 1'b1;
          early <= early + {1'b0, early != 2'd2};
          multiply_count <= count + BASE_W'(MULTIPLY_LATENCY + 1);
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

  // Partition root gate enables
  // The pin term opens a gate in the cycle before the record's first edges reach the
  // partition's pins. Every demand holds the gate open for the drain after it.
  for (p = 0; p < PARTITIONS; p++) begin : gen_gate
    assign demand[p] = access_request[p] ||
      (partition_enabled[p] && (active_next || (run && edge_record_start)));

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

  // Check the base and end against a plain multiply
  base_product: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !ctl_active || 40'(ctl_base) == 40'(count) * 40'(timebase));

  end_product: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !ctl_active || 40'(end_position) == (40'(count) + 40'd1) * 40'(timebase));

  base_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !ctl_active || 24'(ctl_base) < 24'(COLUMNS << STEP_FRAC));

endmodule
