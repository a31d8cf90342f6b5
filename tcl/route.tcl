# ECO route

# eco::route_edited BLOCK DIR CHANGES routes the nets of the applied changes
# with every other net held, withdraws a change whose nets fail, and writes
# DIR/changes.tcl without the withdrawn changes. It returns a dict with the
# keys routed, withdrawn and times.
proc eco::route_edited {block dir changes} {
    error "elster-eco: eco::route_edited is not implemented yet"
}
