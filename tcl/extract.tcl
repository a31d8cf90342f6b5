# Parasitic extraction

# eco::extract BLOCK DIR writes DIR/CORNER.spef for each corner of the block
# and returns a dict of corner and file.
proc eco::extract {block dir} {
    error "elster-eco: eco::extract is not implemented yet"
}
