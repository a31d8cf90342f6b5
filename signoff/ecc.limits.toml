# ecc: the specification's limits

kind = "block"
kit = "asap7"
cells = 25000

[timing]
max_delay_ns = 0.55

[[timing.clock]]
name = "clk"
period_ns = 0.55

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
from = ["rst_n"]
reason = "the reset input is asserted asynchronously and released through a sync_ff pair"
