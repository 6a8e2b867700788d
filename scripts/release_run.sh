#!/usr/bin/env bash
# release_run.sh : make release. Runs make test first (it builds the
# netlist that the routing lane uses), then the routing lane (four seeds,
# the committed seed's bitstream, every seed's sign-off) beside three
# simulation lanes (full-length runs, coverage, four-state run, netlist
# smoke test, protocol model, model figures). Each target runs on, whatever
# an earlier one did; its log, exit status and wall time go to
# $BUILD/release/targets, and the summary to $BUILD/release/summary.txt.
# Exit status 1 when any target failed.
set -u
BUILD=${BUILD:-build}
MAKE=${MAKE:-make}
OUT=$BUILD/release/targets
mkdir -p "$OUT"
SUMMARY=$BUILD/release/summary.txt

# The simulation targets are split into three lanes of about an hour each
# (model figures 70 min, netlist smoke 51 min, the rest together about
# 50 min in the release run of 46db904), so they end before the routing.
ROUTE_LANE="pnr-seeds bit bit-seeds signoff-seeds signoff-lms-slice"
SIM_LANE_A="model-figures"
SIM_LANE_B="netlist-smoke icarus-4state model"
SIM_LANE_C="tb-long coverage tb-gaps"
SIM_LANE="$SIM_LANE_A $SIM_LANE_B $SIM_LANE_C"

run_target() {
    local target=$1 start end status
    start=$(date +%s)
    "$MAKE" --no-print-directory "$target" > "$OUT/$target.log" 2>&1
    status=$?
    end=$(date +%s)
    echo "$target $status $((end - start))" > "$OUT/$target.result"
    echo "release: $target exit $status after $((end - start)) s (log $OUT/$target.log)"
}

run_lane() {
    local target
    for target in "$@"; do run_target "$target"; done
}

rm -f "$OUT"/*.result "$SUMMARY"

# the model needs rumur beside CI's tools
bash .ci/install release > "$OUT/install.log" 2>&1 \
    || { echo "release: tool install failed, log $OUT/install.log"; exit 1; }
echo "release: commit $(git rev-parse --short HEAD 2>/dev/null || echo none), started $(date -u +%FT%TZ)"
begin=$(date +%s)
run_target test
run_lane $ROUTE_LANE & route=$!
run_lane $SIM_LANE_A & lane_a=$!
run_lane $SIM_LANE_B & lane_b=$!
run_lane $SIM_LANE_C
wait $route $lane_a $lane_b

failed=0
{
    echo "commit $(git rev-parse --short HEAD 2>/dev/null || echo none)"
    echo "wall time $(( $(date +%s) - begin )) s"
    printf '%-20s %6s %8s\n' target exit seconds
    for target in test $ROUTE_LANE $SIM_LANE; do
        if [ -f "$OUT/$target.result" ]; then
            read -r name status seconds < "$OUT/$target.result"
        else
            name=$target status=none seconds=-
        fi
        [ "$status" = 0 ] || failed=1
        printf '%-20s %6s %8s\n' "$name" "$status" "$seconds"
    done
} > "$SUMMARY"
cat "$SUMMARY"
[ $failed = 0 ] && echo "release: every target passed" || echo "release: FAILED, see $SUMMARY"
exit $failed
