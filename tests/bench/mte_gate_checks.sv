// Clock gate checks

package mte_gate_pkg;

  // clk domain state, published at each falling clk edge
  bit     reset_acted = 0;
  longint released_edges = 0;
  bit     scan_en = 0;

  // Cycles in which every watched gate must stay shut
  // In the idle run these are all cycles from the seventh clk edge after rst_n rises. The
  // position gates are open while rst is high, which lasts through the fifth edge after the rise
  // (the sixth when rst_n rises close to an edge). A bench opens further windows with quiet.
  bit     idle_run = 0;
  bit     quiet = 0;
  longint judged_cycles = 0;

  typedef enum int {WATCH_BANK, WATCH_POSITION_GATE, WATCH_BANK_GATE} watch_kind_t;

  typedef struct {
    string       path;
    watch_kind_t kind;
    longint      edges;
    longint      checked;
  } watch_t;

  watch_t watches [$];

  function automatic bit judging();
    return !scan_en && (quiet || (idle_run && released_edges >= 6));
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Drop the bench top, the design instance and the watcher from a %m path
  function automatic string place(string path, string watcher);
    int first;
    int dots;
    first = 0;
    dots = 0;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        dots++;
        if (dots == 2) begin
          first = i + 1;
        end
      end
      if (path.substr(i, i + watcher.len()) == {".", watcher}) begin
        return path.substr(first, i - 1);
      end
    end
    return path;
  endfunction

  function automatic int enrol(string path, watch_kind_t kind);
    watch_t entry;
    entry.path = place(path, kind == WATCH_BANK ? "u_bank_watch" : "u_gate_watch");
    entry.kind = kind;
    entry.edges = 0;
    entry.checked = 0;
    watches.push_back(entry);
    return watches.size() - 1;
  endfunction

  // Print one line for each watched pin, then fail if a gate was not found
  function automatic void report();
    int found [3];
    found = '{0, 0, 0};
    foreach (watches[i]) begin
      found[watches[i].kind]++;
      case (watches[i].kind)
        WATCH_BANK: begin
          $display("gate check: %s clock rose %0d times, %0d after reset checked with ce_in high",
                   watches[i].path, watches[i].edges, watches[i].checked);
        end
        default: begin
          if (judged_cycles > 0) begin
            $display("gate check: %s passed %0d edges, none of them in %0d cycles that must leave it shut",
                     watches[i].path, watches[i].edges, judged_cycles);
          end else begin
            $display("gate check: %s passed %0d edges, no cycle of this run needs it shut",
                     watches[i].path, watches[i].edges);
          end
        end
      endcase
    end
    if (found[WATCH_BANK] != 2 || found[WATCH_POSITION_GATE] != 4 || found[WATCH_BANK_GATE] != 2) begin
      $error("gate check: found %0d log bank macros, %0d position gates and %0d log bank gates, expected 2, 4 and 2",
             found[WATCH_BANK], found[WATCH_POSITION_GATE], found[WATCH_BANK_GATE]);
    end
    if (idle_run && judged_cycles < 1000) begin
      $error("gate check: only %0d idle cycles judged", judged_cycles);
    end
  endfunction

endpackage

// clk domain state from the top's ports
module mte_gate_monitor (
  input logic clk,
  input logic rst_n,
  input logic scan_en
);

  int     reset_edges = 0;
  longint released = 0;

  initial begin
    string test;
    if ($value$plusargs("test=%s", test) && test == "idle") begin
      mte_gate_pkg::idle_run = 1;
    end
  end

  always @(scan_en) begin
    mte_gate_pkg::scan_en = scan_en;
  end

  // Count edges in and out of reset
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges < 1000) begin
        reset_edges++;
      end
      released = 0;
    end else begin
      released++;
    end
    if (mte_gate_pkg::judging()) begin
      mte_gate_pkg::judged_cycles++;
    end
  end

  // Publish between edges, so that every watcher reads a settled value at a rising edge
  // Reset reaches every clk flop at the fourth edge after rst_n falls, the fifth when the fall
  // is close to an edge, so the bank enables are known from the sixth.
  always @(negedge clk) begin
    if (reset_edges >= 5) begin
      mte_gate_pkg::reset_acted = 1;
    end
    mte_gate_pkg::released_edges = rst_n ? released : 0;
  end

endmodule

// Log bank macro: its clock rises only in a cycle that accesses it
module mte_bank_watch (
  input logic clk,
  input logic ce_in
);

  int id = -1;

  initial begin
    id = mte_gate_pkg::enrol($sformatf("%m"), mte_gate_pkg::WATCH_BANK);
  end

  // Read ce_in at the clock edge, as the macro does
  always @(posedge clk) begin
    if (id >= 0) begin
      mte_gate_pkg::watches[id].edges++;
      if (mte_gate_pkg::reset_acted && !mte_gate_pkg::scan_en) begin
        mte_gate_pkg::watches[id].checked++;
        if (ce_in !== 1'b1) begin
          $error("gate check: %s clock rose at %0.3f ns with ce_in %b", mte_gate_pkg::watches[id].path, $realtime, ce_in);
        end
      end
    end
  end

endmodule

// Position and log bank gates: no edge passes while the block must be idle
module mte_gate_watch (
  input logic gated_clk
);

  int id = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    if (mte_gate_pkg::contains(path, "gen_position[")) begin
      id = mte_gate_pkg::enrol(path, mte_gate_pkg::WATCH_POSITION_GATE);
    end else if (mte_gate_pkg::contains(path, "u_event_log.u_bank")) begin
      id = mte_gate_pkg::enrol(path, mte_gate_pkg::WATCH_BANK_GATE);
    end
  end

  always @(posedge gated_clk) begin
    if (id >= 0) begin
      mte_gate_pkg::watches[id].edges++;
      if (mte_gate_pkg::judging()) begin
        $error("gate check: %s passed a clk edge at %0.3f ns while the block must be idle", mte_gate_pkg::watches[id].path,
               $realtime);
      end
    end
  end

endmodule

bind mte_top mte_gate_monitor u_gate_monitor (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
bind fakeram_256x64 mte_bank_watch u_bank_watch (.clk(clk), .ce_in(ce_in));
bind ICGx2_ASAP7_75t_L mte_gate_watch u_gate_watch (.gated_clk(GCLK));
