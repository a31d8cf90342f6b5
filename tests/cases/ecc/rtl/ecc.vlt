`verilator_config
// Lint waivers for the ECC block

// the memory controller's ECC file holds two modules
lint_off -rule DECLFILENAME -file "*/memctl_ecc.sv"

// The write code instance uses only its encoder, so its decoder's outputs
// are left open.
lint_off -rule PINCONNECTEMPTY -file "*/ecc.sv"

// the memory controller's command and status codes
lint_off -rule UNUSEDPARAM -file "*/memctl_pkg.sv"
