#!/bin/sh
# ==============================================================================
# scan_shift.sh : shift simulation through every scan chain
# ==============================================================================

# Usage: scan_shift.sh DATABASE [WORK_DIR]
# Traces the chains of a stitched database, writes its netlist and shifts a
# pattern through all chains at once in Verilator. Prints one line,
# scan_shift: PASS or FAIL with its figures, and exits 1 on FAIL.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-}
work=${2:-$root/build/checks/scan_shift}

fail() {
    echo "scan_shift: FAIL, $*"
    exit 1
}

[ -n "$database" ] && [ -f "$database" ] || fail "no database '$database'"
for tool in openroad verilator yosys; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

# Models
"$root/scripts/cell_models.sh" "$work/cells" > "$work/models.log" 2>&1 || fail "no cell models ($(tail -n 1 "$work/models.log"))"

# Trace and netlist
CHECK_DB=$database SCAN_NETLIST=$work/netlist.v SCAN_INCLUDE=$work/scan_chains.svh \
    timeout 1200 openroad -exit -no_splash -threads 4 "$root/scripts/scan_chains.tcl" > "$work/trace.log" 2>&1
trace_status=$?
grep '^scan_chains: ' "$work/trace.log" | grep -v 'chain *[0-9]*, ' | head -n 5
trace=$(grep '^scan_chains: \(FAIL\|[0-9]* chains whole\)' "$work/trace.log" | tail -n 1)
[ -n "$trace" ] || fail "the chain trace ended with status $trace_status, see $work/trace.log"
[ -f "$work/scan_chains.svh" ] && [ -f "$work/netlist.v" ] || fail "the chain trace wrote no netlist, see $work/trace.log"

# Tap cells have no function and no model
: > "$work/physical.v"
for cell in $(grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$work/netlist.v" | sort -u); do
    echo "module $cell (); endmodule" >> "$work/physical.v"
done

# Build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    -j 4 --top-module scan_shift_tb --Mdir "$work/obj" -I"$work" \
    "$work/cells/cells.v" "$work/cells/fakeram_256x128.v" "$work/physical.v" \
    "$root/model/fakeregfile_128x64.v" "$root/model/ICGx1_ASAP7_75t_L.v" \
    "$work/netlist.v" "$root/scripts/scan_shift_tb.sv" > "$work/build.log" 2>&1 || {
    grep -m 3 '%Error' "$work/build.log"
    fail "verilator did not build, see $work/build.log"
}

# Run
timeout 1200 "$work/obj/Vscan_shift_tb" > "$work/run.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "the simulation ended with status $status, see $work/run.log"
grep '^scan_shift: chain' "$work/run.log" | head -n 10
result=$(grep '^scan_shift: \(PASS\|FAIL\)' "$work/run.log")
[ -n "$result" ] || fail "no result line in $work/run.log"

# Verdict
trace_figure=${trace#scan_chains: }
trace_figure=${trace_figure#FAIL, }
case "$result:$trace" in
    "scan_shift: PASS"*:"scan_chains: FAIL"*)
        echo "scan_shift: FAIL, ${result#scan_shift: PASS, }, but $trace_figure ($(basename "$database"))"
        exit 1 ;;
    "scan_shift: PASS"*)
        echo "$result, $trace_figure ($(basename "$database"))"
        exit 0 ;;
    *)
        echo "$result, $trace_figure ($(basename "$database"))"
        exit 1 ;;
esac
