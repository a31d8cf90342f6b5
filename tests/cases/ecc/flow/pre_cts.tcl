# Clock tree preparation

# Estimate clock wires on M5, which has about a third of the platform's
# default clock resistance
set_wire_rc -clock -layer M5
