# Snapshot export

# eco::export_snapshot BLOCK DIR writes every snapshot file into DIR.
proc eco::export_snapshot {block dir} {
    error "elster-eco: eco::export_snapshot is not implemented yet"
}
