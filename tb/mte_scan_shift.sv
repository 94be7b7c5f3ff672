// Scan shift sequencer and checker

`timescale 1ns/1ps

module mte_scan_shift #(
  parameter int CHAINS = 8,
  parameter int MAX_LENGTH = 500
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int FLUSH = MAX_LENGTH + 10;
  localparam int WAIT = MAX_LENGTH + 10;
  localparam int RANDOM = 2 * MAX_LENGTH;
  localparam int CYCLES = FLUSH + WAIT + RANDOM;

  logic [CHAINS-1:0] driven [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];
  int expected_length [CHAINS];
  int expected_inverted [CHAINS];
  int errors = 0;

  initial scan_in = '0;

  // Report a fault and count it
  task automatic fault(input string text);
    errors++;
    $display("scan shift: FAIL %s", text);
  endtask

  initial begin
    int chains;

    $timeformat(-9, 0, " ns", 10);

    // Read the chain lengths traced from the netlist
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      fault($sformatf("expected %0d chains from the netlist trace", CHAINS));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain]) ||
          !$value$plusargs($sformatf("inverted_%0d=%%d", chain), expected_inverted[chain])) begin
        fault($sformatf("chain %0d has no traced length", chain));
        expected_length[chain] = 0;
        expected_inverted[chain] = 0;
      end
    end

    // Flush with zeros, send one marker, then shift random data
    $display("scan shift: %0d chains, %0d flush, %0d marker and %0d random cycles", CHAINS, FLUSH, WAIT, RANDOM);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      if (cycle < FLUSH) begin
        driven[cycle] = '0;
      end else if (cycle == FLUSH) begin
        driven[cycle] = '1;
      end else if (cycle < FLUSH + WAIT) begin
        driven[cycle] = '0;
      end else begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          driven[cycle][chain] = 1'($urandom);
        end
      end
      scan_in = driven[cycle];
      if (cycle % 500 == 0) begin
        $display("scan shift: cycle %0d at %t", cycle, $time);
      end
    end

    // Compare each chain with its trace and its own shifted data
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic flushed;
      int measured;
      int length;
      int checked;
      int mismatches;

      flushed = observed[FLUSH][chain];
      measured = 0;
      for (int cycle = FLUSH + 1; cycle < FLUSH + WAIT; cycle++) begin
        if (observed[cycle][chain] !== flushed) begin
          measured = cycle - FLUSH;
          break;
        end
      end
      if ($isunknown(flushed)) begin
        fault($sformatf("chain %0d: scan_out[%0d] is unknown after the flush", chain, chain));
      end else if (measured == 0) begin
        fault($sformatf("chain %0d: the marker never reached scan_out[%0d]", chain, chain));
      end else if (measured != expected_length[chain]) begin
        fault($sformatf("chain %0d: the marker took %0d cycles, the netlist holds %0d flops", chain, measured, expected_length[chain]));
      end
      if (!$isunknown(flushed) && flushed != 1'(expected_inverted[chain])) begin
        fault($sformatf("chain %0d: shifts %s, the netlist trace says %s", chain,
                        flushed ? "inverted" : "true", expected_inverted[chain] ? "inverted" : "true"));
      end

      length = expected_length[chain];
      if (length < 1 || length > MAX_LENGTH) begin
        fault($sformatf("chain %0d: length %0d is not within 1 to %0d", chain, length, MAX_LENGTH));
        continue;
      end

      // Check every bit after the flush, marker and random data alike
      checked = 0;
      mismatches = 0;
      for (int cycle = FLUSH; cycle < CYCLES; cycle++) begin
        logic want;
        want = driven[cycle - length][chain] ^ 1'(expected_inverted[chain]);
        checked++;
        if (observed[cycle][chain] !== want) begin
          mismatches++;
          if (mismatches <= 3) begin
            $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed[cycle][chain], want);
          end
        end
      end
      if (mismatches > 0) begin
        fault($sformatf("chain %0d: %0d of %0d bits differ", chain, mismatches, checked));
      end else begin
        $display("scan shift: pass chain %0d, %0d flops, marker after %0d cycles, %s, %0d bits", chain, length,
                 measured, expected_inverted[chain] ? "inverting" : "not inverting", checked);
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("scan shift: %0d faults", errors);
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
