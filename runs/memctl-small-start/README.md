# Reduced memctl start

The reduced start is built by `make memctl-small-start` at a period of 650 ps, and its block file is `build/memctl-small/start/memctl_small.block`.
