// Accumulator bank and root gate probes

package mte_probe_pkg;

  // Number of the rising clk edge to come, published by the testbench at each falling edge
  longint next_edge = 0;

  // Accumulator reads that found their address still waiting for an earlier write
  // A read counts as forwarded when an earlier read of the same word has not yet been
  // followed by its write, the write landing at the read's own edge included, because the
  // macro then returns the old word. Only commits read and write in pairs, so the testbench
  // opens the window around records alone and clears it when it opens.
  bit     bank_window = 0;
  longint bank_reads [4][8];
  longint forwarded [4][8][4];
  int     banks_found = 0;

  // Root clock gates, by partition, kept for the last 1,024 edges
  longint gate_passed_at [4][1024];
  longint gate_enable_at [4][1024];
  bit     gate_enable_seen [4][1024];
  int     gates_found = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Digit that follows a name in an instance path, or -1
  function automatic int index_after(string path, string name);
    for (int i = 0; i + name.len() < path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name && path[i + name.len()] >= "0" && path[i + name.len()] <= "9") begin
        return path[i + name.len()] - "0";
      end
    end
    return -1;
  endfunction

  function automatic void open_bank_window();
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 8; b++) begin
        bank_reads[p][b] = 0;
        for (int d = 0; d < 4; d++) begin
          forwarded[p][b][d] = 0;
        end
      end
    end
    bank_window = 1;
  endfunction

  function automatic bit gate_passed(int partition, longint edge_number);
    return gate_passed_at[partition][edge_number % 1024] == edge_number;
  endfunction

  // Enable seen just before the given edge, 'x' when the edge was not watched
  function automatic logic gate_enable(int partition, longint edge_number);
    if (gate_enable_at[partition][edge_number % 1024] != edge_number) begin
      return 1'bx;
    end
    return gate_enable_seen[partition][edge_number % 1024];
  endfunction

  function automatic void clear_gates();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 1024; i++) begin
        gate_passed_at[p][i] = -1;
        gate_enable_at[p][i] = -1;
      end
    end
  endfunction

endpackage

// Accumulator bank: reads and writes of each word at the macro's pins
module mte_bank_probe (
  input logic       rclk,
  input logic       ren_in,
  input logic [6:0] raddr_in,
  input logic       wen_in,
  input logic [6:0] waddr_in
);

  int     partition = -1;
  int     bank = -1;
  bit     watching = 0;
  int     waiting [128];
  longint last_read [128];

  initial begin
    string path;
    path = $sformatf("%m");
    partition = mte_probe_pkg::index_after(path, "u_part");
    bank = mte_probe_pkg::index_after(path, "u_bank");
    if (partition >= 0 && bank >= 0) begin
      mte_probe_pkg::banks_found++;
    end
    for (int i = 0; i < 128; i++) begin
      waiting[i] = 0;
      last_read[i] = -1000;
    end
  end

  // Handle the read before the write of the same edge
  always @(posedge rclk) begin
    longint now;
    now = mte_probe_pkg::next_edge;
    if (mte_probe_pkg::bank_window && !watching) begin
      for (int i = 0; i < 128; i++) begin
        waiting[i] = 0;
      end
    end
    watching = mte_probe_pkg::bank_window;
    if (partition >= 0 && bank >= 0 && watching) begin
      if (ren_in === 1'b1) begin
        mte_probe_pkg::bank_reads[partition][bank]++;
        if (waiting[raddr_in] > 0) begin
          longint distance;
          distance = now - last_read[raddr_in];
          mte_probe_pkg::forwarded[partition][bank][distance > 3 ? 3 : distance]++;
        end
        waiting[raddr_in]++;
        last_read[raddr_in] = now;
      end
      if (wen_in === 1'b1 && waiting[waddr_in] > 0) begin
        waiting[waddr_in]--;
      end
    end
  end

endmodule

// Root clock gate of a partition: its enable before each edge and the edges it passes
module mte_root_gate_probe (
  input logic clock,
  input logic enable,
  input logic gated_clock
);

  int partition = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    if (mte_probe_pkg::contains(path, "u_root_gate")) begin
      partition = mte_probe_pkg::index_after(path, "u_part");
      if (partition >= 0) begin
        mte_probe_pkg::gates_found++;
      end
    end
  end

  // Sample the enable before the edge updates it
  always @(posedge clock) begin
    if (partition >= 0) begin
      mte_probe_pkg::gate_enable_at[partition][mte_probe_pkg::next_edge % 1024] = mte_probe_pkg::next_edge;
      mte_probe_pkg::gate_enable_seen[partition][mte_probe_pkg::next_edge % 1024] = enable === 1'b1;
    end
  end

  always @(posedge gated_clock) begin
    if (partition >= 0) begin
      mte_probe_pkg::gate_passed_at[partition][mte_probe_pkg::next_edge % 1024] = mte_probe_pkg::next_edge;
    end
  end

endmodule

bind fakeregfile_128x64 mte_bank_probe u_bank_probe (.rclk(rclk), .ren_in(ren_in), .raddr_in(raddr_in), .wen_in(wen_in),
  .waddr_in(waddr_in));
bind ICGx2_ASAP7_75t_L mte_root_gate_probe u_root_probe (.clock(CLK), .enable(ENA), .gated_clock(GCLK));
