#!/usr/bin/env bash
# Whole sign-off run
set -u -o pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
build=${BUILD:-build}
threads=${NUM_CORES:-8}
out=$build/signoff_all
mkdir -p "$out"
rm -f "$out"/*.result

# Run one step, log it, and go on after a failure
step() {
    local name=$1
    shift
    echo "=== $name: start $(date +%H:%M:%S): $*"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" >"$out/$name.result"
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        echo "FAIL $((SECONDS - start))" >"$out/$name.result"
        echo "=== $name: FAIL ($((SECONDS - start)) s), see $out/$name.log"
        return 1
    fi
}

make_step() {
    make BUILD="$build" NUM_CORES="$threads" "$@"
}

# Tile to GDS, its views, and its checks
if step tile_flow make_step tile-gds tile-views; then
    step tile_signoff signoff run signoff/ciu_tile.toml -j "$threads" -D build="$build" --out "$out/ciu_tile"
    step tile_layout make_step check-layout LEVEL=tile INPUT="$build/ciu_tile/6_final.odb"
    step tile_layout_fault make_step check-layout-fault LEVEL=tile INPUT="$build/ciu_tile/6_final.odb"
    step tile_scan_shift make_step check-scan-shift LEVEL=tile NETLIST="$build/ciu_tile/6_final.v"
    step tile_scan_shift_fault make_step check-scan-shift-fault LEVEL=tile NETLIST="$build/ciu_tile/6_final.v"
fi

# Four-state reset simulation on the RTL
step reset_x make_step check-reset-x
step reset_x_fault make_step check-reset-x-fault

# Top to GDS, and its checks
if step top_flow make_step top-gds top-views; then
    step top_power_sources make_step check-power-sources
    step top_signoff signoff run signoff/ciu_top.toml -j "$threads" -D build="$build" -D tile_report="$out/ciu_tile/report.json" --out "$out/ciu_top"
    step top_layout make_step check-layout LEVEL=top INPUT="$build/ciu_top/6_final.odb"
    step top_layout_fault make_step check-layout-fault LEVEL=top INPUT="$build/ciu_top/6_final.odb"
    step top_scan_shift make_step check-scan-shift LEVEL=top NETLIST="$build/ciu_top/6_final.v" TILE_NETLIST="$build/ciu_tile/6_final.v"
    step flat_timing make_step flat-timing
    step flat_timing_fault make_step flat-timing-fault
    step handoff make_step handoff
    step handoff_fault make_step handoff-fault
fi

# Summarize, counting a step that never ran as failed
failed=0
for name in tile_flow tile_signoff tile_layout tile_layout_fault tile_scan_shift tile_scan_shift_fault \
    reset_x reset_x_fault top_flow top_power_sources top_signoff top_layout top_layout_fault top_scan_shift flat_timing flat_timing_fault handoff handoff_fault; do
    result=$(cut -d' ' -f1 "$out/$name.result" 2>/dev/null || echo "not run")
    echo "$name: $result"
    [ "$result" = pass ] || failed=$((failed + 1))
done
echo "signoff: $failed steps failed or did not run, in $SECONDS s"
[ "$failed" -eq 0 ]
