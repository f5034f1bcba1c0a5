#!/bin/bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/eqcheck.sh NETLIST STAGES|none OUT_DIR [scan]" >&2
  exit 5
fi

netlist=$1
stages=$2
out=$3
scan=${4:-}
if [ ! -s "$netlist" ]; then
  echo "no netlist at $netlist" >&2
  exit 5
fi

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeram7_64x256.lib" "$lib_dir/fakeram_256x128.lib")

rtl=(rtl/tdf_pkg.sv rtl/tdf_parse_pkg.sv)
for file in rtl/*.sv; do
  case " ${rtl[*]} " in
    *" $file "*) ;;
    *) rtl+=("$file") ;;
  esac
done

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/ref" "$out/net" "$out/stages"
mkdir -p "$out/ref" "$out/net"

remove=()
if [ "$scan" = scan ]; then
  remove=(--remove-port scan_out)
fi

lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
gatesyn ref --top tdf "${lib_words[@]}" "${remove[@]}" --findings "$out/ref/findings.txt" -o "$out/ref/tdf.v" "${rtl[@]}"

# scan_out becomes an inner wire of the netlist's copy
if [ "$scan" = scan ]; then
  perl -0pe 's/(module tdf\s*\([^;]*?),\s*scan_out\s*\)/$1)/; s/(module tdf\s*\([^;]*?)\bscan_out\s*,\s*/$1/; s/\boutput\s+(\[15:0\]\s*scan_out\s*;)/wire $1/' "$netlist" > "$out/net/tdf.v"
else
  cp "$netlist" "$out/net/tdf.v"
fi

hints=
if [ "$stages" != none ]; then
  cp -r "$stages" "$out/stages"
  hints="hints: ['stages']"
fi

# the search gets EQCHECK_BUDGET_S seconds, and a run still alive five minutes past them is stopped and fails
budget=${EQCHECK_BUDGET_S:-3600}

liberty_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['ref/tdf.v', 'ref/tdf.v.boxes']
  - ['net/tdf.v', 'ref/tdf.v.boxes']
verilog_design1_top: 'tdf'
verilog_design2_top: 'tdf'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fabric_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
$hints
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$out"
status=0
timeout --kill-after=30 $((budget + 300)) eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status"
exit $status
