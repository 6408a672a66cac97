#!/bin/sh
# ============================================================================
# run.sh : build the testbench with Verilator and run every run
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${TB_WORK:-$root/build/tb}
mkdir -p "$work"
cd "$root" || exit 1

# Kit SRAM model, with its ORed write made a plain write as sign-off does
sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
  /opt/orfs/flow/platforms/asap7/verilog/fakeram_256x128.v > "$work/fakeram_256x128.v"

# Build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 -CFLAGS -O0 \
  --top-module tfe_tb --Mdir "$work/obj" \
  "$work/fakeram_256x128.v" model/fakeregfile_128x64.v model/ICGx1_ASAP7_75t_L.v rtl/*.sv \
  model/tfe_ref_pkg.sv tb/tfe_tb.sv > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Runs
# A run listed in signoff/pending is a known miss: it still runs and is reported,
# but does not fail the script.
passed=0
failed=0
unlisted=0
for run in workload bank_latency resets order lap config rewind reset_pulses sweep powerup; do
  # The power-up run starts with every variable and memory at all ones.
  case $run in
    powerup) start=+verilator+rand+reset+1 ;;
    *)       start= ;;
  esac
  timeout 60 "$work/obj/Vtfe_tb" +test=$run $start +period_ns=1 > "$work/$run.log" 2>&1
  last=$(grep -v '^- ' "$work/$run.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$work/$run.log"; then
    passed=$((passed + 1))
    echo "PASS $run"
  else
    failed=$((failed + 1))
    if grep -q "^nosean_tfe:bench:run/test=$run[[:space:]]" signoff/pending 2>/dev/null; then
      echo "FAIL $run, listed in signoff/pending ($work/$run.log)"
    else
      unlisted=$((unlisted + 1))
      echo "FAIL $run ($work/$run.log)"
    fi
  fi
  grep '^FIGURE' "$work/$run.log"
done
echo "$passed passed, $failed failed"
[ "$unlisted" -eq 0 ]
