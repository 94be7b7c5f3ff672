// Sanfordite-MTE package

package mte_pkg;

  // Sizing parameter, legal 2 to 4
  localparam int COLUMNS_PER_CYCLE = 4;

  localparam int CHANNELS = 16;
  localparam int PARTITIONS = 4;
  localparam int PART_CHANNELS = 4;
  localparam int SLOTS = 4;
  localparam int COLUMNS = 1024;

  // Fixed-point widths
  localparam int STEP_FRAC = 13;
  localparam int STEP_W = 16;
  localparam int BASE_W = 23;
  localparam int COL_W = 10;

  // Scan chains
  localparam int PART_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 10;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + PARTITIONS * PART_SCAN_CHAINS;

endpackage
