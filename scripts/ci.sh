#!/usr/bin/env bash
# Landing checks: sign-off function groups at both levels (coverage since the RTL freeze), both levels
# through placement with the flow's checks, early sign-off of both levels, a short ATPG run with its
# pattern simulation and planted faults, and the floorplan check.
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
function_checks="${FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# FUNCTION: bench and mutants of both levels, beside the flow
step_background() {
    local name="$1"
    shift
    ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc" ) &
}
step_background part-function signoff run signoff/pfd_part.toml -j 3 --only "$function_checks" --out "$out/signoff-part-function"
step_background top-function signoff run signoff/pfd_top.toml -j 3 --only "$function_checks" --out "$out/signoff-top-function"

# FLOW: both levels through placement, with the flow's own checks
step part-flow make part-report THREADS="$threads"
step part-early signoff run signoff/pfd_part.toml --early build/pfd_part/3_place.odb --out "$out/signoff-part-early"
step top-flow make top-place TOP_PART_VIEWS=placed THREADS="$threads"
step top-early signoff run signoff/pfd_top.toml --early build/pfd_top/3_place.odb --out "$out/signoff-top-early"

# PRODUCTION TEST, SHORT
# The ATPG's known-answer test, then stuck-at patterns on the placed partition, simulated in the gate
# model and checked with planted faults.
atpg_short() {
    local netlist=$out/atpg/pfd_part.v
    mkdir -p "$out/atpg"
    ODB=build/pfd_part/3_place.odb NETLIST="$netlist" openroad -no_init -exit scripts/write_netlist.tcl || return 1
    build/atpg/pfd_atpg --top pfd_part --netlist "$netlist" --chains build/pfd_part/scan_chains.tsv \
        --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM" --constraints constraints/pfd_part.atpg \
        --sets stuck_clk --max-patterns 64 --threads 2 --seed 1 --time-limit 600 --out "$out/atpg/part" || return 1
    bash patsim/short.sh "$netlist" "$out/atpg/part" "$out/atpg/short" 3
}
step atpg-known-answer make -C atpg BUILD="$PWD/build" test
step atpg-short atpg_short

# FLOORPLAN AND SCAN TARGETS, and the check seen failing on a turned SRAM
step floorplan-check make check-floorplan TOP_PART_VIEWS=placed TOP_CHAINS_STITCHED=1 THREADS="$threads"
step floorplan-check-fails-on-bad-input make check-floorplan-selftest TOP_PART_VIEWS=placed THREADS="$threads"

wait
for name in part-function top-function; do
    rc=$(cat "$out/$name.rc" 2>/dev/null || echo 1)
    if [ "$rc" = 0 ] && grep -q "^SIGNOFF" "$out/$name.log"; then
        passed=$((passed + 1))
        echo "PASS $name: $(grep '^SIGNOFF' "$out/$name.log" | tail -n 1)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name (exit $rc), last lines of $out/$name.log:"
        tail -n 40 "$out/$name.log" | sed 's/^/    /'
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
