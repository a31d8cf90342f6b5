# Change list apply

# eco::apply_changes FILE sources a change list on the loaded block, change
# by change, and withdraws an illegal change with its dependants. It returns
# a dict with the keys applied, withdrawn (change and reason), cells and nets.
# eco::undo_changes takes every applied change back, exactly.
proc eco::apply_changes {file} {
    error "elster-eco: eco::apply_changes is not implemented yet"
}

proc eco::undo_changes {} {
    error "elster-eco: eco::undo_changes is not implemented yet"
}
