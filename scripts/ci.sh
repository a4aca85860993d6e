#!/bin/bash
# CI steps: each a make target; a failure listed in a pending file is a known miss
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
known=0
summary=build/ci/summary.txt
: > "$summary"

# a project check is listed by its step name alone (no colon)
listed() {
    cat signoff/pending tb/pending 2>/dev/null | awk '{print $1}' | grep -qx "$1"
}

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" > "$log" 2>&1; then
        if listed "$name"; then
            echo "ci: $name: FAIL (passes, but is still listed as pending: remove the row)" | tee -a "$summary"
            failed=$((failed + 1))
        else
            echo "ci: $name: PASS ($((SECONDS - start)) s)" | tee -a "$summary"
            passed=$((passed + 1))
        fi
    else
        tail -25 "$log"
        if listed "$name"; then
            echo "ci: $name: KNOWN MISS ($((SECONDS - start)) s, listed as pending)" | tee -a "$summary"
            known=$((known + 1))
        else
            echo "ci: $name: FAIL ($((SECONDS - start)) s)" | tee -a "$summary"
            failed=$((failed + 1))
        fi
    fi
}

step memory_release make test-memory-release
step model_selftest python3 -m model.selftest
step cases_current python3 -m model.gen_cases --check
step bench make bench-ci
step bench_tile make bench-tile
step bench_long make bench-long
step synthesis_equivalence make equiv
step placement make place
step check_floorplan make check_floorplan
step check_placed make check-placed
step placed_equivalence make equiv-placed
step placed_early make early-placed

# Two-lane grade: sign-off's lock, design and bench checks, the bench-side tile checks,
# and the flow through placement with its gates, equivalence proofs and early check
two=GRADE=gansu_fec_lanes2
step lanes2_bench make bench $two
step lanes2_bench_tile make bench-tile $two
step lanes2_synthesis_equivalence make equiv $two
step lanes2_placement make place $two
step lanes2_check_floorplan make check_floorplan $two
step lanes2_check_placed make check-placed $two
step lanes2_placed_equivalence make equiv-placed $two
step lanes2_placed_early make early-placed $two

# Memory clock gating revisions, the hand-offs: sign-off's lock, design and bench checks on
# their patched sources, and their synthesis with inferred clock gates, proved equal to the
# patched RTL and seen to fail with one gate held open
lp2=GRADE=gansu_fec_lp2
step lp2_bench make bench $lp2
step lp2_synthesis_equivalence make equiv-gated $lp2
lanes2_lp2=GRADE=gansu_fec_lanes2_lp2
step lanes2_lp2_bench make bench $lanes2_lp2
step lanes2_lp2_synthesis_equivalence make equiv-gated $lanes2_lp2

# ECO 3's bench runs on both hand-offs, and seen to fail on the ECO 2 RTL
step lp2_bench_eco3 make bench-eco3 $lp2
step lp2_bench_eco3_bad make bench-eco3-bad $lp2
step lanes2_lp2_bench_eco3 make bench-eco3 $lanes2_lp2
step lanes2_lp2_bench_eco3_bad make bench-eco3-bad $lanes2_lp2

# ECO 4's bench runs at one, two and three lanes on the hand-offs' RTL, which both hand-offs
# share, and seen to fail on the ECO 3 RTL at three lanes
step lp2_bench_eco4 make bench-eco4 $lp2
step lp2_bench_eco4_bad make bench-eco4-bad $lp2

echo
cat "$summary"
echo "known misses: $known"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
