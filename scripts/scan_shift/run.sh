#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAIN_LIST WORK_DIR"
  exit 2
fi
netlist=$1
chain_list=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

for file in "$netlist" "$chain_list"; do
  [ -f "$file" ] || { echo "FAIL $file does not exist"; exit 1; }
done
for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool is not installed"; exit 1; }
done
mkdir -p "$work"

# cell models from the Liberty functions
"$here/cells.sh" "$work/cells.v"

# structure of the chains, and what the simulation expects of each
trace=0
rm -f "$work/expected.txt"
python3 "$here/chains.py" "$netlist" "$chain_list" "$work/expected.txt" | tee "$work/trace.log" || trace=1

# shift
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
  "$here/scan_shift_tb.sv" "$work/cells.v" "$root"/model/cells/*.sv "$root"/rtl/macros/*.sv "$netlist" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL the shift simulation did not build"; exit 1; }
shift_result=0
"$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 +chains="$work/expected.txt" > "$work/shift.log" 2>&1 || shift_result=1
grep -v "^- " "$work/shift.log" | grep "chain\|scan shift\|Error\|error" || true
grep -q "^scan shift: 16 of 16 chains passed" "$work/shift.log" || shift_result=1

if [ $trace -ne 0 ] || [ $shift_result -ne 0 ]; then
  echo "scan shift check: FAIL"
  exit 1
fi
echo "scan shift check: passed"
