#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -15 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

step lint make lint
step model make model-test
step bench signoff run signoff/tdf.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8
step final-bench bash -c "make final-sources && signoff run signoff/tdf-final.toml --only lock,design,bench --out build/signoff/ci-final -j 8"
step fast-bench bash -c "make fast-sources && signoff run signoff/tdf-fast.toml --only lock,design,bench --out build/signoff/ci-fast -j 8"
step reset-xcheck make reset-xcheck
step reset-xcheck-case make reset-xcheck-case
step synthesis make synth
step slvt make check-slvt
step slvt-case make check-slvt-case
step equivalence make equivalence
step placement make place place-def place-netlist
step floorplan make check-floorplan
step floorplan-bad-case make check-floorplan-case
step utilization make check-utilization
step utilization-case make check-utilization-case
step outline-compare-case make outline-compare-case
step script-cases make script-cases
step scan-shift make scan-shift
step scan-shift-case make scan-shift-case
step early signoff run signoff/tdf.toml --early build/flow/results/asap7/tdf/base/3_place.def --out build/signoff/early -j 8

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
