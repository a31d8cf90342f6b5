# Hold repair after the clock tree, from the setup repair's database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc

# Use the cells that the tree step may use
set_dont_use $::env(DONT_USE_CELLS)

# Time with the built tree. The SDC that the tree step wrote already counts
# port budgets from the register that it picked with the tree's wires
# estimated, and keeps that register. It is not read again here: with no
# wires estimated, the SDC would pick another register (the return FIFO's
# word storage[0][17] of the full-size block, whose fast-corner clock
# arrival lies 32 ps after the mean), and the budgets of the DFI inputs
# would then hide hold violations. The dont-touch marks are in the database.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair hold and legalize with the tree step's padding
repair_timing_helper -hold
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
