#!/bin/sh
# ==============================================================================
# run_models.sh : build and check the Murphi protocol models
# ==============================================================================
#
# Usage: model/run_models.sh [--bug]
# With --bug (or MODEL_BUG=1) every BUG_ constant is set true in a copy, and
# each model must then fail with an error trace.

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT="$ROOT/build/model"
LIMIT=300
THREADS=4

BUG=${MODEL_BUG:-0}
if [ "${1:-}" = "--bug" ]; then
  BUG=1
fi

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_models: $tool not found"
    exit 1
  fi
done

mkdir -p "$OUT" || exit 1

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

status=0
found=0

for source in "$ROOT"/model/tfe_*.m; do
  [ -f "$source" ] || continue
  found=1
  name=$(basename "$source" .m)

  if [ "$BUG" = 1 ]; then
    if ! grep -q '^ *BUG_[A-Z_]* *: *false;' "$source"; then
      echo "$name: no BUG_ constant to set"
      status=1
      continue
    fi
    name="${name}_bug"
    sed 's/^\( *BUG_[A-Z_]* *:\) *false;/\1 true;/' "$source" > "$OUT/$name.m" || exit 1
    source="$OUT/$name.m"
  fi

  # Generate and compile
  if ! rumur --threads "$THREADS" --output "$OUT/$name.c" "$source"; then
    echo "$name: rumur failed"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$OUT/$name" "$OUT/$name.c" -lpthread; then
    echo "$name: compile failed"
    status=1
    continue
  fi

  # Check
  start=$(date +%s)
  timeout "$LIMIT" "$OUT/$name" > "$OUT/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$OUT/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
  errors=$(grep -cE 'error\(s\) found' "$OUT/$name.log")

  if [ "$code" = 124 ]; then
    echo "$name: FAIL, did not finish in $LIMIT s (log $OUT/$name.log)"
    status=1
  elif [ "$BUG" = 1 ]; then
    if [ "$code" != 0 ] && [ "$errors" != 0 ]; then
      echo "$name: FAIL as expected, $states"
      grep -m 1 -A 2 'error trace for the error' "$OUT/$name.log" | tail -n 1
    else
      echo "$name: PASS with the bug set, expected FAIL (exit $code, log $OUT/$name.log)"
      status=1
    fi
  elif [ "$code" = 0 ] && [ -n "$states" ] && [ "$errors" = 0 ]; then
    echo "$name: PASS, $states (${seconds} s wall)"
  else
    echo "$name: FAIL (exit $code, log $OUT/$name.log)"
    grep -m 1 -A 2 'error trace for the error' "$OUT/$name.log" | tail -n 1
    status=1
  fi
done

if [ "$found" = 0 ]; then
  echo "run_models: no model in $ROOT/model"
  exit 1
fi

exit $status
