#!/usr/bin/env bash
# The checks that every landing runs (make ci). Four lanes run side by side on the 15 cores of
# the build machine: the base revision's testbench, coverage and mutants; the testbenches of the final
# revision, the 1.3 GHz grade and revision 3; the chain from lint through synthesis, placement, the proof of
# the placed netlist and the early sign-off; and, once the base is placed, the grade's layout with its scan chains and channels. Within a lane the steps run in order. Every step's result is written to build/ci/results.txt,
# and make ci fails if any step failed or any lane ended without writing all of its steps.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
results=build/ci/results.txt
: > "$results"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" | tee -a "$results"
  else
    {
      echo "FAIL  $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
      tail -15 "build/ci/$name.log" | sed 's/^/      /'
    } | tee -a "$results"
  fi
}

# threads: 6 for the base bench, 4 for the other two benches, and the flow's 8 for placement, where the
# benches are mostly through
bench_lane() {
  step bench signoff run signoff/tdf.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 6
}

revision_lane() {
  step final-bench bash -c "make final-sources && signoff run signoff/tdf-final.toml --only lock,design,bench --out build/signoff/ci-final -j 4"
  step fast-bench bash -c "make fast-sources && signoff run signoff/tdf-fast.toml --only lock,design,bench --out build/signoff/ci-fast -j 4"
  step metal-bench make metal-bench
  step metal-bench-case make metal-bench-case
}

layout_lane() {
  step lint make lint
  step model make model-test
  step reset-xcheck make reset-xcheck
  step reset-xcheck-case make reset-xcheck-case
  step synthesis make synth
  step slvt make check-slvt
  step slvt-case make check-slvt-case
  step equivalence make equivalence
  step placement make place place-def place-netlist
  touch build/ci/placed
  step floorplan make check-floorplan
  step floorplan-bad-case make check-floorplan-case
  step macro-tracks make macro-tracks
  step macro-tracks-case make macro-tracks-case
  step utilization make check-utilization
  step utilization-case make check-utilization-case
  step outline-compare-case make outline-compare-case
  step script-cases make script-cases
  step spare-report-case make spare-report-case
  step mask-list-case make mask-list-case
  step metal-wires-case make metal-wires-case
  step views-check-case make views-check-case
  step scan-shift make scan-shift
  step scan-shift-case make scan-shift-case
  step placed-equivalence make equivalence-placed
  step placed-equivalence-case make equivalence-placed-case
  step early signoff run signoff/tdf.toml --early build/flow/results/asap7/tdf/base/3_place.def --out build/signoff/early -j 6
}

# the grade's layout starts from the base floorplan, so it waits for the layout lane's placement; then the scan
# shift through its restitched chains and the check of its north row's channels
grade_lane() {
  local waited=0
  while [ ! -e build/ci/placed ] && [ "$waited" -lt 2400 ]; do
    sleep 10
    waited=$((waited + 10))
  done
  step grade-layout make fast-layout
  step grade-chains make fast-chain-checks
}

rm -f build/ci/placed
bench_lane & bench_pid=$!
revision_lane & revision_pid=$!
layout_lane & layout_pid=$!
grade_lane & grade_pid=$!
lanes_ok=1
for pid in $bench_pid $revision_pid $layout_pid $grade_pid; do
  wait "$pid" || lanes_ok=0
done

expected=33
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "ci: $passed passed, $failed failed, of $expected steps"
if [ "$lanes_ok" -ne 1 ] || [ "$failed" -ne 0 ] || [ "$passed" -ne "$expected" ]; then
  [ "$((passed + failed))" -ne "$expected" ] && echo "ci: $((expected - passed - failed)) steps wrote no result"
  exit 1
fi
