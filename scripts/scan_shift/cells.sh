#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTPUT.v"
  exit 2
fi
output=$1
command -v yosys > /dev/null || { echo "FAIL yosys is not installed"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "FAIL FLOW_HOME is not set"; exit 1; }
mkdir -p "$(dirname "$output")"

# read_liberty skips the clock gates, whose function is a state table, so model/cells supplies them
commands=""
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT SLVT; do
    library=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* 2> /dev/null | head -1)
    [ -n "$library" ] || { echo "FAIL no SS Liberty file for $group $vt"; exit 1; }
    commands="$commands read_liberty -ignore_miss_func $library;"
  done
done
yosys -q -l "$output.log" -p "$commands write_verilog -noattr $output.raw"

# every other clock gate size and flavor behaves as the one in model/cells
gates=$(for vt in LVT SLVT; do
  zcat -f "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib* | grep -o "cell *( *ICG[A-Za-z0-9_]*" | sed 's/.*( *//'
done | sort -u | grep -v "^ICGx2_ASAP7_75t_L$")
[ -n "$gates" ] || { echo "FAIL no clock gate cells in the Liberty files"; exit 1; }
{
  echo "// generated from the ASAP7 SS Liberty files by scripts/scan_shift/cells.sh, not edited by hand"
  cat "$output.raw"
  for gate in $gates; do
    echo "module $gate (input CLK, input ENA, input SE, output GCLK);"
    echo "  ICGx2_ASAP7_75t_L u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    echo "endmodule"
  done
} > "$output"
rm "$output.raw"
echo "$output: $(grep -c '^module' "$output") cell models"
