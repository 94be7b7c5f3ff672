// Failure event log

module mte_event_log
  import mte_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Stage 9 flags and stage 2 record control
  input  logic [15:0] flags,
  input  logic [3:0]  any_fail,
  input  logic        first,
  input  logic [9:0]  first_column,

  // Commands
  input  logic        run_set,
  input  logic        clear,

  // Entry reads
  input  logic        read,
  input  logic [8:0]  read_index,
  output logic        read_valid,
  output logic [63:0] read_data,

  // Status
  output logic [9:0]  count,
  output logic [31:0] lost,
  output logic        full
);

  localparam int ENTRIES = 512;

  logic [8:3]       first_delay;
  logic [9:3][9:0]  column_delay;
  logic [31:0]      entry_record;
  logic             entry_hit;
  logic             write_valid;
  logic             write_bank;
  logic [7:0]       write_address;
  logic [63:0]      write_entry;
  logic             read_pending;
  logic             read_in_range;
  logic [8:0]       read_entry;
  logic             read_go;
  logic             read_issued;
  logic             read_bank;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_rdata;
  logic             record_load;
  logic             status_load;
  logic             entry_load;
  logic             read_load;
  logic             record_clk;
  logic             status_clk;
  logic             entry_clk;
  logic             read_clk;

  // Delay record control from stage 2 to the flags' stage
  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay <= '0;
    end else begin
      first_delay <= {first_delay[7:3], first};
    end
  end

  always_ff @(posedge clk) begin
    column_delay <= {column_delay[8:3], first_column};
  end

  // Record number of the stage 9 cycle
  // This and the register groups below are clocked only when they load, because the log
  // holds still in idle. Each gate's enable is exactly its group's load condition.
  assign record_load = rst || run_set || first_delay[8];

  mte_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (record_load),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (rst || run_set) begin
      entry_record <= '0;
    end else if (first_delay[8]) begin
      entry_record <= entry_record + 1'b1;
    end
  end

  // Entry write register, entry k to bank k mod 2
  // The write enable drives every entry and address register, so it is formed from the
  // registered failure bits and a registered full flag with no more than one OR gate.
  assign entry_hit = any_fail != '0;
  assign status_load = rst || clear || entry_hit || write_valid;
  assign entry_load = entry_hit && !full;

  mte_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (status_load),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  mte_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (entry_load),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst || clear) begin
      write_valid <= 1'b0;
      count <= '0;
      full <= 1'b0;
      lost <= '0;
    end else begin
      write_valid <= entry_hit && !full;
      if (entry_hit && !full) begin
        count <= count + 1'b1;
        full <= count == 10'(ENTRIES - 1);
      end else if (entry_hit && lost != '1) begin
        lost <= lost + 1'b1;
      end
    end
  end

  always_ff @(posedge entry_clk) begin
    if (entry_load) begin
      write_bank <= count[0];
      write_address <= count[8:1];
      write_entry <= {entry_record, 6'd0, column_delay[9], flags};
    end
  end

  // Entry reads wait while the writer holds their bank
  // Entries alternate between the banks, so the wait is one cycle at most.
  assign read_go = read_pending && read_in_range &&
    !(write_valid && write_bank == read_entry[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_issued <= 1'b0;
      read_valid <= 1'b0;
      read_in_range <= 1'b0;
    end else begin
      read_valid <= 1'b0;
      read_issued <= read_go;
      if (read) begin
        read_pending <= 1'b1;
        read_in_range <= 10'(read_index) < count;
      end else if (read_go || (read_pending && !read_in_range)) begin
        read_pending <= 1'b0;
      end
      if (read_pending && !read_in_range) begin
        read_valid <= 1'b1;
      end
      if (read_issued) begin
        read_valid <= 1'b1;
      end
    end
  end

  assign read_load = read || read_go || (read_pending && !read_in_range) || read_issued;

  mte_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_load),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read) begin
      read_entry <= read_index;
    end
    if (read_go) begin
      read_bank <= read_entry[0];
    end
    if (read_pending && !read_in_range) begin
      read_data <= '0;
    end else if (read_issued) begin
      read_data <= bank_rdata[read_bank];
    end
  end

  // Log banks
  // The bank enables also gate the macros' clocks in the wrappers.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    assign bank_write[bank] = write_valid && write_bank == bank[0];
    assign bank_enable[bank] = bank_write[bank] || (read_go && read_entry[0] == bank[0]);
    assign bank_address[bank] = bank_write[bank] ? write_address : read_entry[8:1];
  end

  mte_log_ram u_bank0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (bank_enable[0]),
    .write     (bank_write[0]),
    .address   (bank_address[0]),
    .write_data(write_entry),
    .read_data (bank_rdata[0])
  );

  mte_log_ram u_bank1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (bank_enable[1]),
    .write     (bank_write[1]),
    .address   (bank_address[1]),
    .write_data(write_entry),
    .read_data (bank_rdata[1])
  );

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

  // Check the registered failure bits against the flags
  any_fail_agrees: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    (any_fail != '0) == (flags != '0));

  // Check the log never holds more than its size
  count_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) count <= 10'(ENTRIES));

  full_agrees: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) full == (count == 10'(ENTRIES)));

  // Check a read never meets a write in one bank
  read_write_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(read_go && bank_write[read_entry[0]]));

endmodule
