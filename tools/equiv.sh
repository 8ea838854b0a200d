#!/usr/bin/env bash
# Equivalence of a netlist with the RTL, by eqcheck
# tools/equiv.sh WORK_DIR NETLIST STAGES_DIR KIT_DIR RTL_FILES...
set -euo pipefail

top=sumbawa_cal
threads=4
wall_seconds=300
clocks="clk_sa, clk_sb, hclk, rc_clk, scan_clk"

work_dir=$1
netlist=$2
stages_dir=$3
kit_dir=$4
shift 4

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the resolved folder with every input one level below.
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
inputs=$work_dir/inputs
rm -rf "$inputs" "$work_dir/equiv.json" "$work_dir/equiv.log"
mkdir -p "$inputs"

# Libraries
liberty=("$(realpath "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")")
for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    liberty+=("$(realpath "$kit_dir/${sram}_TT_1p8V_25C.lib")")
done
lib_options=()
lib_list=""
for lib in "${liberty[@]}"; do
    lib_options+=(--lib "$lib")
    lib_list+="${lib_list:+, }'$lib'"
done

# Reference from the RTL
# scan_out is tied low in the RTL and driven by the stitched chains in the netlist, so the port is
# taken off both sides. The chains themselves are held out by scan_en = 0 below.
gatesyn ref --top $top "${lib_options[@]}" --remove-port scan_out --threads $threads \
    --findings "$inputs/findings.txt" -o "$inputs/reference.v" "$@"

# Netlist without scan_out
python3 - "$netlist" "$inputs/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header, end, body = text.partition(");")
header, ports = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
body, outputs = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", body,
                        count=1, flags=re.M)
if ports != 1 or outputs != 1:
    sys.exit(f"{sys.argv[1]}: no scan_out port to take off")
open(sys.argv[2], "w").write(header + end + body)
EOF

# Synthesis stages guide the search
cp -r "$stages_dir" "$inputs/stages"

# Job
# Several clocks need control_rule off, so glitches and crossings are left to the clock-domain
# check. The reference's x values are free, so the proof holds whatever they are.
golden_x=${GOLDEN_X:-free}
cat > "$work_dir/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $wall_seconds
report_json: 'equiv.json'
log_file: 'equiv.log'
EOF

# Only exit 0 is a proof: 2 is no answer, which a real difference can also end in.
cd "$work_dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict:" run.log || tail -n 20 run.log
exit $status
