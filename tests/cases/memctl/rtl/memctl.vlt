`verilator_config
// Lint waivers for the memory controller

// several small modules share a file
lint_off -rule DECLFILENAME -file "*/memctl_cdc.sv"
lint_off -rule DECLFILENAME -file "*/memctl_ecc.sv"
lint_off -rule DECLFILENAME -file "*/asap7_cells.v"

// The released resets are also read as levels in their own domain, to hold
// the host port and to flip the read epoch.
lint_off -rule SYNCASYNCNET -file "*/memctl_cdc.sv"

// The return FIFO never fills, because the PHY side issues a read only with
// room for its data, and only the command FIFO's count is not needed.
lint_off -rule PINCONNECTEMPTY -file "*/memctl.sv"

// register fields and macro bits that carry nothing
lint_off -rule UNUSEDSIGNAL -file "*/memctl_regs.sv" -match "*reg_pwdata*"
lint_off -rule UNUSEDSIGNAL -file "*/memctl_sram.sv" -match "*macro_out*"

// the platform's SRAM models
lint_off -rule SPECIFYIGN -file "*/fakeram7_*.v"
lint_off -rule UNUSEDSIGNAL -file "*/fakeram7_*.v"
