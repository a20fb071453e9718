#!/usr/bin/env bash
# Steps of the full sign-off run, from whatever build/ holds (empty in a clean
# checkout). Every step runs, and the run fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-run
rm -rf "$out"
mkdir -p "$out"
jobs="${SIGNOFF_JOBS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$out/$name.log"
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "$out/$name.log"
    echo "FAIL $name (log: $out/$name.log)"
  fi
}

# LAYOUTS
step slice-layout make finish-slice NUM_CORES="$jobs"
step top-layout make finish-top NUM_CORES="$jobs"

# SIGN-OFF COMMAND
# The slice's run goes to its default folder, where the top's check of the
# levels finds it.
step slice-signoff signoff run signoff/sca_slice.toml -j "$jobs" --record
step top-signoff signoff run signoff/verden_sca.toml -j "$jobs" --record

# PROJECT SCRIPTS
step latency python3 tests/latency/run.py
step reset-x python3 tests/reset_x/run.py
step scan-slice make scan-slice NUM_CORES="$jobs"
step scan-top make scan-top NUM_CORES="$jobs"
# Stands in for the top's gate-level simulation while the sign-off's own
# fails in its Verilator model (signoff/pending, verden_sca:gatesim)
step gate-apb make gate-apb
step targets make targets NUM_CORES="$jobs"
step flat-timing make flat-timing NUM_CORES="$jobs"

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
