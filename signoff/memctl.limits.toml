# memctl: the specification's limits

kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 2.0

[[timing.clock]]
name = "core_clk"
period_ns = 1.0

[[timing.clock]]
name = "phy_clk"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "reg_clk"
period_ns = 2.0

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
reason = "each reset input is asserted asynchronously and released through a sync_ff pair in its own domain, and reaches every other domain that it acts on through a pulse catcher and a second sync_ff pair, so that the copy asserts and releases on the receiving clock"

[[crossing]]
scheme = "reset"
from = ["*u_core_link.hold", "*u_phy_link.hold"]
reason = "each FIFO end's hold, set by its own domain's synchronized reset, clears the other domain's pulse catcher, whose output passes a sync_ff pair, so the far copy of each end's reset stays asserted until that end has left reset, and the end leaves reset only after a four-phase exchange of request and reply has shown that the far copy of its latest reset is asserted and has no earlier release left in its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_command_fifo.write_*", "*u_command_fifo.read_*", "*u_return_fifo.write_*", "*u_return_fifo.read_*"]
stages = 3
reason = "Gray-code FIFO pointers, whose top bit synthesis shares with the binary count, each into three sync_ff stages, so that a pointer cleared by the far domain's reset reaches no logic before the receiving end's own copy of that reset"

[[crossing]]
scheme = "synchroniser"
from = ["*core_config_ack", "*status_ack", "*u_phy.config_ack",
        "*u_regs.core_config_request", "*u_regs.phy_config_request", "*u_regs.status_request",
        "*u_core_link.request", "*u_phy_link.request", "*u_core_link.reply", "*u_phy_link.reply"]
reason = "the four-phase handshake requests and acknowledges, and the request and reply of each FIFO end's reset exchange, each into a sync_ff pair"

[[crossing]]
scheme = "qualified"
from = ["*snapshot_corrected", "*snapshot_uncorrectable", "*snapshot_partial", "*snapshot_error_tag",
        "*u_regs.phy_config", "*u_regs.core_config", "*u_command_fifo.storage", "*u_return_fifo.storage"]
reason = "status copies, configuration registers and FIFO words, held steady while the far side reads them after a synchronized handshake or pointer; a handshake's copy is taken once two samples in a row agree, so a reset of the sender cannot leave it half-changed"
