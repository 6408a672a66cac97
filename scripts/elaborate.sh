#!/bin/sh
# ============================================================================
# elaborate.sh : elaborate the block at 12, 16 and 20 banks
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
kit=/opt/orfs/flow/platforms/asap7/verilog

passed=0
failed=0
for banks in 12 16 20; do
  if verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -GNUM_BANKS=$banks \
       --top-module nosean_tfe rtl/*.sv model/fakeregfile_128x64.v \
       model/ICGx1_ASAP7_75t_L.v $kit/fakeram_256x128.v > /dev/null 2>&1; then
    passed=$((passed + 1))
    echo "PASS elaborate NUM_BANKS=$banks"
  else
    failed=$((failed + 1))
    echo "FAIL elaborate NUM_BANKS=$banks"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
