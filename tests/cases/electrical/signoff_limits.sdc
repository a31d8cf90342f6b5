# Sign-off limits
# Sign-off holds slew and load below the Liberty limits that the stock flow
# repaired to (320 ps, and 23 to 92 fF by drive). A block owner meets this
# when the sign-off limits are tighter than the implementation ones.
#
# The limits are taken from the reduced start's own spread. On its own SPEF,
# 1% of its 17,299 data pins have a slew above about 168 ps at the slow
# corner and 128 ps at the fast one, and 1% of its 5,497 data drivers a load
# above 15.4 fF and 17.3 fF. The judge measure of the start with these limits finds
# 239 pins over the slew limit at the slow corner and 52 at the fast one, and
# 38 and 43 drivers over the load limit, in each mode.
set_max_transition 160 [current_design]

# OpenSTA takes a load limit on the design or on a port, never on a pin or a
# clock, so the clock tree's own drivers are held to it too. Eight of them at
# the slow corner and nine at the fast one are over it at the start, the root
# buffers at about 80 fF.
set_max_capacitance 20 [current_design]
