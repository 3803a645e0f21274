#!/bin/sh
# cell counts of synthesis runs, one folder each, named by the value of TAPS
set -e
printf '%-5s %12s %12s %10s %6s %10s %14s\n' TAPS logic_cells all_cells buffers ties registers cell_area_um2
for run in "$@"; do
    stat="$run/synth_cells.txt"
    test -s "$stat" || { echo "no cell report in $run" >&2; exit 1; }
    awk -v taps="$(basename "$run")" '
        /^=== / { blocks++ }
        blocks == 1 && $3 ~ /^sg13g2_/ {
            all += $1; area += $2
            if ($3 ~ /^sg13g2_buf_/) buffers += $1
            else if ($3 ~ /^sg13g2_tie/) ties += $1
            if ($3 ~ /^sg13g2_s?df/) registers += $1
        }
        END {
            if (all == 0) { print "no cells counted for TAPS " taps > "/dev/stderr"; exit 1 }
            printf "%-5s %12d %12d %10d %6d %10d %14.0f\n", taps, all - buffers - ties, all, buffers, ties, registers, area
        }' "$stat"
done
