#!/usr/bin/env bash
# Global-route overflow of a grade over a fixed set of placer draws.
#   tools/overflow_draws.sh NAME "SEEDS" [MAKE_VARIABLE=VALUE ...]
# lays each seed out from floorplan to global route in build/<grade>/layout_dev/draws/NAME/sSEED
# (GRADE, THREADS and any other setting come from the arguments; JOBS draws side by side,
# default 3) and writes NAME.tsv there: seed, the router's summary of the first pass and after
# repair (edges, tracks), the congestion report's count after repair (check_groute_overflow.py:
# fewest and most edges) and the worst setup and hold slack after repair. Each draw starts
# from an empty folder; TABLE_ONLY=1 writes the table from the draws already made.
set -euo pipefail
name=$1; seeds=$2; shift 2
jobs=${JOBS:-3}
grade_dir=$(make --no-print-directory -s print-grade-dir "$@")
out=$grade_dir/layout_dev/draws/$name
mkdir -p "$out"
run_draw() {
    local seed=$1; shift
    # make goes by dates, so a draw left from other settings would be taken as it is
    rm -rf "$out/s$seed"
    make --no-print-directory -f flow/layout.mk groute LAYOUT_DIR="$out/s$seed" PLACE_SEED="$seed" "$@" \
        > "$out/s$seed.log" 2>&1 || { echo "draw $seed failed: $out/s$seed.log" >&2; return 1; }
}
export -f run_draw
export out
[ -n "${TABLE_ONLY:-}" ] || printf '%s\n' $seeds | xargs -P "$jobs" -I{} bash -c 'run_draw {} "$@"' _ "$@"
{
    printf 'seed\tfirst_edges\tfirst_tracks\trepaired_edges\trepaired_tracks\treport_fewest\treport_most\tsetup_ns\thold_ns\n'
    for seed in $seeds; do
        dir=$out/s$seed
        summary=$(grep 'GRT-9010' "$dir/7_groute.log" | sed -E 's/.*\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks.*/\1 \2/')
        [ "$(echo "$summary" | wc -l)" -eq 2 ] || { echo "draw $seed: no two overflow summaries" >&2; exit 1; }
        report=$(python3 scripts/check_groute_overflow.py "$dir/7_groute_congestion_repaired.rpt" 1000000 \
            | sed -nE 's/.* ([0-9]+) to ([0-9]+) gcell edges$/\1 \2/p')
        [ -n "$report" ] || { echo "draw $seed: report unread" >&2; exit 1; }
        slack=$(awk '/^after repair/ { after = 1 } after && /^worst slack/ { printf "%s ", $NF }' "$dir/7_groute_timing.rpt")
        set -- $summary $report $slack
        [ $# -eq 8 ] || { echo "draw $seed: figures missing" >&2; exit 1; }
        printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$seed" "$@"
    done
} > "$out/$name.tsv"
cat "$out/$name.tsv"
awk -F'\t' 'NR > 1 { print $7 }' "$out/$name.tsv" | sort -n | awk '{ v[NR] = $1 } END { printf "median of the report count (most): %s over %d draws, range %s to %s\n", v[int((NR + 1) / 2)], NR, v[1], v[NR] }'
awk -F'\t' 'NR > 1 { print $4 }' "$out/$name.tsv" | sort -n | awk '{ v[NR] = $1 } END { printf "median of the router summary: %s, range %s to %s\n", v[int((NR + 1) / 2)], v[1], v[NR] }'
