# Re-time after changes

# eco::retime BLOCK DIR ?-edited NETS? writes timing.tsv, electrical.tsv and
# figures.tsv into DIR. The nets in NETS get the rc estimate in place of
# their SPEF parasitics.
proc eco::retime {block dir args} {
    error "elster-eco: eco::retime is not implemented yet"
}
