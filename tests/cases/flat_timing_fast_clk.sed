s/^  set clk_period 800$/  set clk_period 500/
