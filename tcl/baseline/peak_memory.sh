#!/usr/bin/env bash
# Peak memory of the tool's processes
# usage: peak_memory.sh OUT_FILE [SECONDS]
# Samples every few seconds until killed, and keeps the highest sum of the
# resident memory of every OpenROAD session and engine process that
# elster-eco started, with the time and the processes of that sample.
set -u
out=$1
period=${2:-5}
peak=0
while true; do
    sample=$(ps -eo rss=,args= | awk '/elster-eco-round|elster-eco-engine/ && !/awk/ { sum += $1; names = names " " $2 } END { print sum + 0, names }')
    total=${sample%% *}
    if [ "$total" -gt "$peak" ]; then
        peak=$total
        printf 'peak %.1f GB at %s:%s\n' "$(echo "$total / 1048576" | bc -l)" "$(date +%H:%M:%S)" "${sample#* }" > "$out"
    fi
    sleep "$period"
done
