# Block loading and input checks

# eco::load_block BLOCK ?-odb FILE? ?-verilog FILE? ?-spef {CORNER FILE ...}?
# loads the block dict from eco::read_block into this session, or raises
# an error with errorcode {ECO INPUT} before the design is changed.
proc eco::load_block {block args} {
    error "elster-eco: eco::load_block is not implemented yet"
}
