// Mask banks and column select

module mte_mask_fetch
  import mte_pkg::*;
(
  input  logic                                                     clk,
  input  logic                                                     rst,

  // Fetch request, from the registered partition inputs
  input  logic                                                     fetch_valid,
  input  logic [COL_W-1:0]                                         fetch_column,

  // Fields of the touched columns, three cycles later
  output logic [PART_CHANNELS-1:0][COLUMNS_PER_CYCLE-1:0][3:0]     column_field,

  // Configuration access
  input  logic                                                     cfg_valid,
  input  logic                                                     cfg_write,
  input  logic [7:0]                                               cfg_addr,
  input  logic [63:0]                                              cfg_wdata,
  output logic                                                     cfg_rvalid,
  output logic [63:0]                                              cfg_rdata
);

  localparam int LANES = 4;
  localparam int LANE_W = PART_CHANNELS * 4;

  // Configuration input registers
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_word;
  logic [63:0] access_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= cfg_write;
    access_word <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // Words holding the touched columns
  // The cycle's columns span word w0 and, when they cross a word boundary, w0 + 1. Word
  // w0 + 1 = 256 would wrap to word 0, so it is never fetched; its columns lie past 1,023.
  logic [7:0] low_word;
  logic       high_needed;
  logic       even_needed;
  logic       odd_needed;
  logic [7:0] even_address;
  logic [6:0] odd_address;

  assign low_word = fetch_column[COL_W-1:2];
  assign high_needed = (fetch_column[1:0] > 2'(LANES - COLUMNS_PER_CYCLE)) && (low_word != 8'hFF);
  assign even_needed = fetch_valid && (!low_word[0] || high_needed);
  assign odd_needed = fetch_valid && (low_word[0] || high_needed);
  assign even_address = {1'b0, low_word[7:1]} + {7'd0, low_word[0]};
  assign odd_address = low_word[7:1];

  // Bank pins, configuration first
  logic        even_enable;
  logic        even_write;
  logic [6:0]  even_pin_address;
  logic [63:0] even_data;
  logic        odd_enable;
  logic        odd_write;
  logic [6:0]  odd_pin_address;
  logic [63:0] odd_data;

  assign even_enable = access_valid ? !access_word[0] : even_needed;
  assign even_write = access_valid && access_write && !access_word[0];
  assign even_pin_address = access_valid ? access_word[7:1] : even_address[6:0];
  assign odd_enable = access_valid ? access_word[0] : odd_needed;
  assign odd_write = access_valid && access_write && access_word[0];
  assign odd_pin_address = access_valid ? access_word[7:1] : odd_address;

  mte_mask_ram u_bank_even (
    .clk       (clk),
    .enable    (even_enable),
    .write     (even_write),
    .address   (even_pin_address),
    .write_data(access_data),
    .read_data (even_data)
  );

  mte_mask_ram u_bank_odd (
    .clk       (clk),
    .enable    (odd_enable),
    .write     (odd_write),
    .address   (odd_pin_address),
    .write_data(access_data),
    .read_data (odd_data)
  );

  // Column offset beside the bank read
  logic [2:0] offset_s4;
  logic [2:0] offset_s5;

  always_ff @(posedge clk) begin
    offset_s4 <= fetch_column[2:0];
    offset_s5 <= offset_s4;
  end

  // Register read data
  logic [63:0] even_data_s5;
  logic [63:0] odd_data_s5;

  always_ff @(posedge clk) begin
    even_data_s5 <= even_data;
    odd_data_s5 <= odd_data;
  end

  // Select the fields of each touched column
  // Lanes 0 to 3 hold word w0 and lanes 4 to 7 word w0 + 1, which sits in the other bank.
  logic [2*LANES-1:0][LANE_W-1:0]                            lanes;
  logic [PART_CHANNELS-1:0][COLUMNS_PER_CYCLE-1:0][3:0]      field_select;
  logic [2:0]                                                lane;

  assign lanes = offset_s5[2] ? {even_data_s5, odd_data_s5} : {odd_data_s5, even_data_s5};

  always_comb begin
    for (int column = 0; column < COLUMNS_PER_CYCLE; column++) begin
      lane = 3'(offset_s5[1:0]) + 3'(column);
      for (int channel = 0; channel < PART_CHANNELS; channel++) begin
        field_select[channel][column] = lanes[lane][4*channel +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    column_field <= field_select;
  end

  // Return configuration reads
  // The bank reads at the edge after the input registers, and its word is registered one
  // edge later, so the reply leaves three edges after the request was captured.
  logic read_pending;
  logic read_ready;
  logic pending_odd;
  logic ready_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_ready <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      read_pending <= access_valid && !access_write;
      read_ready <= read_pending;
      cfg_rvalid <= read_ready;
    end
  end

  always_ff @(posedge clk) begin
    pending_odd <= access_word[0];
    ready_odd <= pending_odd;
  end

  always_ff @(posedge clk) begin
    if (read_ready) begin
      cfg_rdata <= ready_odd ? odd_data_s5 : even_data_s5;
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

  // Address range and access rules
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !even_needed || (even_address < 8'd128))
    else $error("even mask bank address out of range");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(access_valid && fetch_valid))
    else $error("mask configuration access during a record");

endmodule
