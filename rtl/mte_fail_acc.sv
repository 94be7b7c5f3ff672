// Failure count accumulator

module mte_fail_acc
  import mte_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // Commits from the checker
  input  logic [COLUMNS_PER_CYCLE-1:0]       commit_valid,
  input  logic [COLUMNS_PER_CYCLE-1:0][9:0]  commit_col,
  input  logic [COLUMNS_PER_CYCLE-1:0][3:0]  commit_fail,

  // Readout port
  input  logic                               rd_valid,
  input  logic [9:0]                         rd_col,
  input  logic                               rd_clear,
  output logic                               rd_rvalid,
  output logic [63:0]                        rd_rdata,

  // Clear port
  input  logic                               clr_valid,
  input  logic [6:0]                         clr_addr
);

  localparam int BANKS = 8;
  localparam int COUNT_W = 16;
  localparam int WORD_W = PART_CHANNELS * COUNT_W;

  // Add each failing channel to its count, holding at the maximum
  function automatic logic [WORD_W-1:0] increment(input logic [WORD_W-1:0] word,
                                                  input logic [PART_CHANNELS-1:0] fail);
    logic [COUNT_W-1:0] count;
    for (int channel = 0; channel < PART_CHANNELS; channel++) begin
      count = word[COUNT_W*channel +: COUNT_W];
      if (fail[channel] && !(&count)) begin
        count = count + 1'b1;
      end
      increment[COUNT_W*channel +: COUNT_W] = count;
    end
  endfunction

  // Bank selection
  logic [BANKS-1:0][COLUMNS_PER_CYCLE-1:0] commit_hit;
  logic [BANKS-1:0]                        commit_take;
  logic [BANKS-1:0][6:0]                   commit_address;
  logic [BANKS-1:0][PART_CHANNELS-1:0]     commit_bits;
  logic [BANKS-1:0]                        readout_take;
  logic [BANKS-1:0]                        clear_take;

  // Request stage, drives the read port
  logic [BANKS-1:0]                        request_read;
  logic [BANKS-1:0]                        request_write;
  logic [BANKS-1:0]                        request_zero;
  logic [BANKS-1:0]                        request_return;
  logic [BANKS-1:0][6:0]                   request_address;
  logic [BANKS-1:0][PART_CHANNELS-1:0]     request_fail;

  // Lookup stage, read data and forwarding
  logic [BANKS-1:0]                        lookup_write;
  logic [BANKS-1:0]                        lookup_zero;
  logic [BANKS-1:0]                        lookup_return;
  logic [BANKS-1:0][6:0]                   lookup_address;
  logic [BANKS-1:0][PART_CHANNELS-1:0]     lookup_fail;
  logic [BANKS-1:0][WORD_W-1:0]            read_data;
  logic [BANKS-1:0]                        forward_update;
  logic [BANKS-1:0]                        forward_written;
  logic [BANKS-1:0][WORD_W-1:0]            lookup_word;

  // Update stage, drives the write port
  logic [BANKS-1:0]                        update_write;
  logic [BANKS-1:0]                        update_zero;
  logic [BANKS-1:0]                        update_return;
  logic [BANKS-1:0][6:0]                   update_address;
  logic [BANKS-1:0][PART_CHANNELS-1:0]     update_fail;
  logic [BANKS-1:0][WORD_W-1:0]            current_word;
  logic [BANKS-1:0][WORD_W-1:0]            write_word;

  // Last write, one cycle after it
  logic [BANKS-1:0]                        written_valid;
  logic [BANKS-1:0][6:0]                   written_address;
  logic [BANKS-1:0][WORD_W-1:0]            written_word;

  // Readout return
  logic [2:0]                              readout_pending;

  // Steer commits to banks by column
  // A commit without fail bits changes no count, so it is dropped here to save a bank access.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      commit_address[bank] = '0;
      commit_bits[bank] = '0;
      for (int slot = 0; slot < COLUMNS_PER_CYCLE; slot++) begin
        commit_hit[bank][slot] = commit_valid[slot] && (commit_fail[slot] != '0) && (commit_col[slot][2:0] == 3'(bank));
        commit_address[bank] = commit_address[bank] | ({7{commit_hit[bank][slot]}} & commit_col[slot][9:3]);
        commit_bits[bank] = commit_bits[bank] | ({PART_CHANNELS{commit_hit[bank][slot]}} & commit_fail[slot]);
      end
      commit_take[bank] = |commit_hit[bank];
    end
  end

  // Give commits priority, then readout, then clear
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      readout_take[bank] = rd_valid && (rd_col[2:0] == 3'(bank)) && !commit_take[bank];
      clear_take[bank] = clr_valid && !commit_take[bank] && !(rd_valid && (rd_col[2:0] == 3'(bank)));
    end
  end

  // Register bank requests
  always_ff @(posedge clk) begin
    if (rst) begin
      request_read <= '0;
      request_write <= '0;
      request_zero <= '0;
      request_return <= '0;
    end else begin
      request_read <= commit_take | readout_take;
      request_write <= commit_take | (readout_take & {BANKS{rd_clear}}) | clear_take;
      request_zero <= (readout_take & {BANKS{rd_clear}}) | clear_take;
      request_return <= readout_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (commit_take[bank]) begin
        request_address[bank] <= commit_address[bank];
      end else if (readout_take[bank]) begin
        request_address[bank] <= rd_col[9:3];
      end else begin
        request_address[bank] <= clr_addr;
      end
      request_fail[bank] <= commit_bits[bank];
    end
  end

  // Banks
  mte_acc_ram u_bank0 (
    .clk          (clk),
    .read_enable  (request_read[0]),
    .read_address (request_address[0]),
    .read_data    (read_data[0]),
    .write_enable (update_write[0]),
    .write_address(update_address[0]),
    .write_data   (write_word[0])
  );

  mte_acc_ram u_bank1 (
    .clk          (clk),
    .read_enable  (request_read[1]),
    .read_address (request_address[1]),
    .read_data    (read_data[1]),
    .write_enable (update_write[1]),
    .write_address(update_address[1]),
    .write_data   (write_word[1])
  );

  mte_acc_ram u_bank2 (
    .clk          (clk),
    .read_enable  (request_read[2]),
    .read_address (request_address[2]),
    .read_data    (read_data[2]),
    .write_enable (update_write[2]),
    .write_address(update_address[2]),
    .write_data   (write_word[2])
  );

  mte_acc_ram u_bank3 (
    .clk          (clk),
    .read_enable  (request_read[3]),
    .read_address (request_address[3]),
    .read_data    (read_data[3]),
    .write_enable (update_write[3]),
    .write_address(update_address[3]),
    .write_data   (write_word[3])
  );

  mte_acc_ram u_bank4 (
    .clk          (clk),
    .read_enable  (request_read[4]),
    .read_address (request_address[4]),
    .read_data    (read_data[4]),
    .write_enable (update_write[4]),
    .write_address(update_address[4]),
    .write_data   (write_word[4])
  );

  mte_acc_ram u_bank5 (
    .clk          (clk),
    .read_enable  (request_read[5]),
    .read_address (request_address[5]),
    .read_data    (read_data[5]),
    .write_enable (update_write[5]),
    .write_address(update_address[5]),
    .write_data   (write_word[5])
  );

  mte_acc_ram u_bank6 (
    .clk          (clk),
    .read_enable  (request_read[6]),
    .read_address (request_address[6]),
    .read_data    (read_data[6]),
    .write_enable (update_write[6]),
    .write_address(update_address[6]),
    .write_data   (write_word[6])
  );

  mte_acc_ram u_bank7 (
    .clk          (clk),
    .read_enable  (request_read[7]),
    .read_address (request_address[7]),
    .read_data    (read_data[7]),
    .write_enable (update_write[7]),
    .write_address(update_address[7]),
    .write_data   (write_word[7])
  );

  // Advance to lookup
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_write <= '0;
      lookup_zero <= '0;
      lookup_return <= '0;
    end else begin
      lookup_write <= request_write;
      lookup_zero <= request_zero;
      lookup_return <= request_return;
    end
  end

  always_ff @(posedge clk) begin
    lookup_address <= request_address;
    lookup_fail <= request_fail;
  end

  // Forward words still in flight
  // The bank returns the old word when its write lands at the edge of the read, so the word
  // being written now and the one written at the last edge both bypass the read data.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      forward_update[bank] = update_write[bank] && (update_address[bank] == lookup_address[bank]);
      forward_written[bank] = written_valid[bank] && (written_address[bank] == lookup_address[bank]);
      if (forward_update[bank]) begin
        lookup_word[bank] = write_word[bank];
      end else if (forward_written[bank]) begin
        lookup_word[bank] = written_word[bank];
      end else begin
        lookup_word[bank] = read_data[bank];
      end
    end
  end

  // Advance to update
  always_ff @(posedge clk) begin
    if (rst) begin
      update_write <= '0;
      update_zero <= '0;
      update_return <= '0;
    end else begin
      update_write <= lookup_write;
      update_zero <= lookup_zero;
      update_return <= lookup_return;
    end
  end

  always_ff @(posedge clk) begin
    update_address <= lookup_address;
    update_fail <= lookup_fail;
    current_word <= lookup_word;
  end

  // Form the word to write
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (update_zero[bank]) begin
        write_word[bank] = '0;
      end else begin
        write_word[bank] = increment(current_word[bank], update_fail[bank]);
      end
    end
  end

  // Hold the last write for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= '0;
    end else begin
      written_valid <= update_write;
    end
  end

  always_ff @(posedge clk) begin
    written_address <= update_address;
    written_word <= write_word;
  end

  // Return readout words in order
  // The return valid runs beside the banks, so a readout that lost its bank to a commit still
  // answers at its fixed latency, with a zero word.
  always_ff @(posedge clk) begin
    if (rst) begin
      readout_pending <= '0;
    end else begin
      readout_pending <= {readout_pending[1:0], rd_valid};
    end
  end

  assign rd_rvalid = readout_pending[2];

  always_comb begin
    rd_rdata = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      rd_rdata = rd_rdata | ({WORD_W{update_return[bank]}} & current_word[bank]);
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

  // Protocol checks
  // An unknown column makes a range check fail in four-state simulation.
  for (genvar first = 0; first < COLUMNS_PER_CYCLE; first++) begin : g_commit_checks
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
      !commit_valid[first] || (int'(commit_col[first]) < COLUMNS))
      else $error("commit column out of range");

    for (genvar second = first + 1; second < COLUMNS_PER_CYCLE; second++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        !(commit_valid[first] && commit_valid[second]) || (commit_col[first][2:0] != commit_col[second][2:0]))
        else $error("two commits to one bank in a cycle");
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !rd_valid || (int'(rd_col) < COLUMNS))
    else $error("readout column out of range");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !clr_valid || (int'(clr_addr) < COLUMNS / BANKS))
    else $error("clear address out of range");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !rd_valid || !commit_take[rd_col[2:0]])
    else $error("readout meets a commit in its bank");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !clr_valid || ((commit_take == '0) && !rd_valid))
    else $error("clear meets a commit or a readout");

endmodule
