# memctl: the specification's limits

kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "core_clk"
period_ns = 0.4

[[timing.clock]]
name = "phy_clk"
modes = ["func"]
period_ns = 0.4

[[timing.clock]]
name = "reg_clk"
period_ns = 0.8

[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "phy_rst_n", "reg_rst_n"]
reason = "each reset input is asserted asynchronously and released through a sync_ff pair in every domain that it acts on"
