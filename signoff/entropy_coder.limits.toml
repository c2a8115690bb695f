# Entropy coder limits
kind = "block"
kit = "asap7"
cells = 25000

[timing]
max_delay_ns = 2.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "coder_clk"
period_ns = 0.83

[[timing.clock]]
name = "half_clk"
period_ns = 1.66

[[timing.clock]]
name = "bus_clk"
period_ns = 2.0

[[timing.clock]]
name = "test_clk"
period_ns = 1.66

[[timing.port]]
name = "*"
input_pct = [5, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
