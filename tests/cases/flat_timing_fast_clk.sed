s/^  set clk_period 888.9$/  set clk_period 500/
