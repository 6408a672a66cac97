#!/bin/sh
# ==============================================================================
# reset_xprop.sh : four-state reset simulation of a gate netlist
# ==============================================================================

# Usage: reset_xprop.sh NETLIST [WORK_DIR]
# Prints one line, reset_xprop: PASS or FAIL with the count of unknown
# control samples, and exits 1 on FAIL.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
work=${2:-$root/build/checks/reset_xprop}

fail() {
    echo "reset_xprop: FAIL, $*"
    exit 1
}

[ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist '$netlist'"
command -v iverilog >/dev/null || fail "iverilog is not installed"
mkdir -p "$work"

# Models
"$root/scripts/cell_models.sh" "$work/cells" > "$work/models.log" 2>&1 || fail "no cell models ($(tail -n 1 "$work/models.log"))"

# Build
iverilog -g2012 -o "$work/reset_xprop.vvp" -s reset_xprop_tb \
    "$root/scripts/reset_xprop_tb.sv" "$netlist" \
    "$work/cells/cells.v" "$work/cells/fakeram_256x128.v" \
    "$root/model/fakeregfile_128x64.v" "$root/model/ICGx1_ASAP7_75t_L.v" \
    > "$work/build.log" 2>&1 || fail "iverilog did not build, see $work/build.log"

# Run
timeout 1200 vvp -n "$work/reset_xprop.vvp" > "$work/run.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp ended with status $status, see $work/run.log"
grep '^reset_xprop: [a-z]' "$work/run.log" | head -n 10
result=$(grep '^reset_xprop: \(PASS\|FAIL\)' "$work/run.log")
[ -n "$result" ] || fail "no result line in $work/run.log"
echo "$result ($(basename "$netlist"))"
case $result in
    "reset_xprop: PASS"*) exit 0 ;;
    *) exit 1 ;;
esac
