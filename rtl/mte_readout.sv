// Raster readout

module mte_readout
  import mte_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Command
  input  logic             start,
  input  logic             clear_after_read,
  output logic             active,

  // Partition clock gates
  output logic [3:0]       gate_request,
  input  logic [3:0]       gate_enable,

  // Partition readout ports
  output logic [3:0]       request_valid,
  output logic [9:0]       request_column,
  output logic             request_clear,
  input  logic [3:0]       response_valid,
  input  logic [3:0][63:0] response_data,

  // Output stream
  output logic [63:0]      rdo_data,
  output logic             rdo_valid,
  output logic             rdo_last,
  input  logic             rdo_ready
);

  // A credit is taken at the edge after its request is issued and comes back at the edge
  // after its word leaves the FIFO. With the partition's read latency of 5 (at most 6), the
  // band register and the FIFO write, that is 8 cycles (at most 9) when nothing stalls, so
  // 16 credits and FIFO words keep the stream at one word per cycle.
  localparam int FIFO_DEPTH = 16;
  localparam int WORDS = PARTITIONS * COLUMNS;

  logic [1:0]  issue_part;
  logic [9:0]  issue_column;
  logic        issue_done;
  logic        clear_mode;
  logic [4:0]  credits;
  logic        issue;
  logic        pop;
  logic        fifo_pop;
  logic        output_open;
  logic        any_response;
  logic [63:0] response_word;
  logic        fifo_write;
  logic [11:0] returned_count;
  logic [64:0] fifo [FIFO_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fifo_count;
  logic        skid_valid;
  logic [64:0] skid_word;
  logic        output_load;
  logic        request_clk;
  logic        fifo_clk;
  logic        skid_clk;
  logic        output_clk;

  // Issue against credits, to partitions whose clock runs
  assign issue = active && !issue_done && credits != '0 && gate_enable[issue_part];

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      issue_done <= 1'b0;
      issue_part <= '0;
      issue_column <= '0;
      clear_mode <= 1'b0;
      credits <= 5'(FIFO_DEPTH);
      request_valid <= '0;
    end else begin
      request_valid <= '0;
      credits <= credits - 5'(issue) + 5'(fifo_pop);
      if (start) begin
        active <= 1'b1;
        issue_done <= 1'b0;
        issue_part <= '0;
        issue_column <= '0;
        clear_mode <= clear_after_read;
      end else begin
        if (issue) begin
          request_valid <= 4'b0001 << issue_part;
          issue_column <= issue_column + 1'b1;
          if (issue_column == 10'(COLUMNS - 1)) begin
            issue_part <= issue_part + 1'b1;
            issue_done <= issue_part == 2'(PARTITIONS - 1);
          end
        end
        if (pop && rdo_last) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Gate each data register group with its own load enable
  // The readout holds still in idle and during records, and its 1,200 data flops were the
  // largest share of the idle power. Each gate's enable is exactly its group's load condition.
  mte_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (issue) begin
      request_column <= issue_column;
      request_clear <= clear_mode;
    end
  end

  // Ask for the clock of the partition being read
  // The framer holds the gate through the drain, which covers the last responses.
  assign gate_request = (active && !issue_done) ? 4'b0001 << issue_part : 4'b0000;

  // Take the returned word from the band registers
  // Every partition has the same fixed latency and one request goes out per cycle, so at
  // most one partition answers in a cycle. A band data register holds its last word, so
  // each is masked by its own valid.
  always_comb begin
    any_response = 1'b0;
    response_word = '0;
    for (int part = 0; part < PARTITIONS; part++) begin
      if (response_valid[part]) begin
        any_response = 1'b1;
        response_word = response_word | response_data[part];
      end
    end
  end

  assign fifo_write = active && any_response;

  always_ff @(posedge clk) begin
    if (rst) begin
      returned_count <= '0;
    end else if (start) begin
      returned_count <= '0;
    end else if (fifo_write) begin
      returned_count <= returned_count + 1'b1;
    end
  end

  // Output FIFO
  mte_clock_gate u_fifo_gate (
    .clk        (clk),
    .enable     (fifo_write),
    .test_enable(scan_en),
    .gated_clk  (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (fifo_write) begin
      fifo[write_pointer] <= {returned_count == 12'(WORDS - 1), response_word};
    end
  end

  // Leave the FIFO whenever the skid register is empty
  // The ready input then only chooses between holding and loading the output register.
  assign fifo_pop = fifo_count != '0 && !skid_valid;
  assign output_open = !rdo_valid || rdo_ready;
  assign pop = rdo_valid && rdo_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + 5'(fifo_write) - 5'(fifo_pop);
      if (fifo_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Load the skid register with each word that leaves the FIFO
  // It is read only while skid_valid is set, which needs a pop in the cycle that sets it.
  mte_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (fifo_pop),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (fifo_pop) begin
      skid_word <= fifo[read_pointer];
    end
  end

  // Output and skid registers
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      rdo_valid <= 1'b0;
    end else if (output_open) begin
      skid_valid <= 1'b0;
      rdo_valid <= skid_valid || fifo_pop;
    end else begin
      skid_valid <= skid_valid || fifo_pop;
    end
  end

  assign output_load = output_open && (skid_valid || fifo_pop);

  mte_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (rst || output_load),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      rdo_last <= 1'b0;
      rdo_data <= '0;
    end else if (output_load) begin
      {rdo_last, rdo_data} <= skid_valid ? skid_word : fifo[read_pointer];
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

  // Check the output holds a word until it is taken
  output_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !$past(rdo_valid && !rdo_ready) ||
    (rdo_valid && rdo_data == $past(rdo_data) && rdo_last == $past(rdo_last)));

  // Check the credits keep the FIFO from overflowing
  fifo_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    fifo_count <= 5'(FIFO_DEPTH));

  // Check at most one partition answers in a cycle
  one_response: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    (response_valid & (response_valid - 1'b1)) == '0);

endmodule
