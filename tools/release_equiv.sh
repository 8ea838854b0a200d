#!/usr/bin/env bash
# Equivalence of the RTL with a release's RTL, unit by unit, by eqcheck
# tools/release_equiv.sh WORK_DIR RELEASE_RTL_DIR KIT_DIR RTL_FILES...
set -euo pipefail

top=sumbawa_cal
threads=4
wall_seconds=${RELEASE_EQUIV_WALL:-600}
block_clocks="clk_sa, clk_sb, hclk, rc_clk, scan_clk"
here=$(dirname "$(realpath "$0")")

# Units that hold the changes since release 1.1
# Each is proved alone, and the block is proved with them as black boxes on both sides.
units=(correlator corr_store despreader rls_engine rls_state publish)

# Outputs that no proof can take
# The correlator keeps its sums in 16 slots behind a pointer that cal_rst_n clears, where 1.1
# shifted them along a chain with no position. After a reset outside a frame the two hold each
# receiver's sum in another slot, and wr_data differs until the first instant of a frame restarts
# every sum. The store takes wr_data only inside a frame, and the testbench covers that. The unit
# is proved without these outputs, and once more with them, where no proof is expected.
declare -A unprovable=([correlator]="wr_data")

if [ $# -lt 4 ]; then
    echo "usage: $0 WORK_DIR RELEASE_RTL_DIR KIT_DIR RTL_FILES..." >&2
    exit 2
fi

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so every job
# runs in a resolved folder with its inputs one level below.
mkdir -p "$1"
work_dir=$(realpath "$1")
release_rtl=$(realpath "$2")
kit_dir=$(realpath "$3")
shift 3
declare -A rtl_by_name
rtl=()
for file in "$@"; do
    rtl+=("$(realpath "$file")")
    rtl_by_name[$(basename "$file")]=$(realpath "$file")
done
release_files=("$release_rtl"/*.sv)
if [ ! -e "${release_files[0]}" ]; then
    echo "release_equiv: no RTL in $release_rtl" >&2
    exit 1
fi
rm -rf "${work_dir:?}"/*
summary=$work_dir/summary.txt

# Libraries
liberty=("$(realpath "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")")
for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    liberty+=("$kit_dir/${sram}_TT_1p8V_25C.lib")
done
lib_options=()
lib_list=""
for lib in "${liberty[@]}"; do
    [ -f "$lib" ] || { echo "release_equiv: no Liberty file $lib" >&2; exit 1; }
    lib_options+=(--lib "$lib")
    lib_list+="${lib_list:+, }'$lib'"
done

# Files changed since the release
changed=()
for file in "${rtl[@]}"; do
    name=$(basename "$file")
    cmp -s "$file" "$release_rtl/$name" || changed+=("${name%.sv}")
done
for file in "${release_files[@]}"; do
    name=$(basename "$file")
    [ -n "${rtl_by_name[$name]:-}" ] || changed+=("${name%.sv} (removed)")
done
echo "release_equiv: changed since the release: ${changed[*]:-none}" | tee "$summary"

# Ports of a flat module: list its inputs, add an unused input, turn an output into a wire, or
# tie the open pins of one name to the input of that name.
ports() {
    python3 - "$@" <<'EOF'
import re
import sys

action, path = sys.argv[1:3]
text = open(path).read()
head, end, body = text.partition(");")
if not end:
    sys.exit(f"{path}: no module header")


def declared(direction, port):
    pattern = r"^\s*%s\b(\s*\[[^\]]*\])?\s*%s\s*;" % (direction, re.escape(port))
    return re.search(pattern, body, flags=re.M)


if action == "inputs":
    for match in re.finditer(r"^\s*input\b(?:\s*\[[^\]]*\])?\s*([\w$]+)\s*;", body, flags=re.M):
        print(match.group(1))
    sys.exit(0)

port = sys.argv[3]
if action == "add_input":
    if declared("input", port):
        sys.exit(0)
    head = head.rstrip() + ", " + port
    body = "\n  input %s;" % port + body
elif action == "drop_output":
    head, in_header = re.subn(r",\s*%s\b|\b%s\s*," % (port, port), "", head, count=1)
    body, in_body = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s*%s\s*;" % re.escape(port),
                            r"\1wire\2 %s;" % port, body, count=1, flags=re.M)
    if in_header != 1 or in_body != 1:
        sys.exit(f"{path}: no output {port} to take off")
elif action == "tie_open":
    body, count = re.subn(r"\.%s\(\s*\)" % re.escape(port), ".%s(%s)" % (port, port), body)
    print(count)
else:
    sys.exit(f"unknown action {action}")
open(path, "w").write(head + end + body)
EOF
}

# Job file: folder, job, golden, candidate, top, clocks, constants, control rule
write_job() {
    cat > "$1/$2.yaml" <<EOF
input_paths:
  - ['inputs/$3', 'inputs/$3.boxes']
  - ['inputs/$4', 'inputs/$3.boxes']
verilog_design1_top: '$5'
verilog_design2_top: '$5'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$6]
control_rule: $8
constants: {$7}
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $wall_seconds
report_json: '$2.json'
log_file: '$2.log'
EOF
}

# Runs a job and leaves its exit status, verdict and time in job_status, verdict and seconds.
run_job() {
    local start=$SECONDS
    job_status=0
    (cd "$1" && eqcheck --config "$2.yaml" > "$2.run.log" 2>&1) || job_status=$?
    seconds=$((SECONDS - start))
    verdict=$(grep -h -o "Verdict: [A-Z-]*" "$1/$2.run.log" | tail -n 1 | cut -d " " -f 2 || true)
    verdict=${verdict:-none}
}

# Held inputs of a candidate: scan_en and scan_mode at 0 where it has them
held_inputs() {
    local held=""
    local inputs_list
    inputs_list=$(ports inputs "$1")
    for port in scan_en scan_mode; do
        if grep -q -x "$port" <<< "$inputs_list"; then
            held+="${held:+, }$port: 0"
        fi
    done
    echo "$held"
}

note() {
    printf "release_equiv: %-12s %-16s %4d s  %s\n" "$1" "$2" "$3" "$4" | tee -a "$summary"
}

failed=""

# Block reference
# The release's top and unchanged units around boxes of the units, whose ports come from the
# present files. The release's units have no scan_en, so their boxes take the port as the present
# top wires it, which the units' own proofs match with an unused input.
block=$work_dir/block
mkdir -p "$block/inputs" "$block/rtl"
cp "${release_files[@]}" "$block/rtl/"
box_options=()
for unit in "${units[@]}"; do
    if [ -z "${rtl_by_name[$unit.sv]:-}" ]; then
        echo "release_equiv: no file $unit.sv in the RTL" >&2
        exit 1
    fi
    cp "${rtl_by_name[$unit.sv]}" "$block/rtl/"
    box_options+=(--blackbox "$unit")
done
gatesyn ref --top $top "${lib_options[@]}" "${box_options[@]}" --boxes-by-parameters --threads $threads \
    --findings "$block/inputs/findings.txt" -o "$block/inputs/reference.v" "$block/rtl"/*.sv \
    > "$block/reference.log" 2>&1 || { tail -n 20 "$block/reference.log"; exit 1; }
tied=$(ports tie_open "$block/inputs/reference.v" scan_en)
echo "release_equiv: scan_en tied to $tied boxes of the release's block" >> "$summary"

# Parameters that the block gives a unit, from the comments of the boxes file
python3 - "$block/inputs/reference.v.boxes" > "$block/parameters.txt" <<'EOF'
import re
import sys

seen = {}
for line in open(sys.argv[1]):
    match = re.match(r"//\s*\S+:\s*(\w+)\s*#\((.*)\)\s*$", line)
    if not match:
        continue
    values = " ".join("%s=%s" % pair for pair in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    if seen.setdefault(match.group(1), values) != values:
        sys.exit(f"{match.group(1)} has two sets of parameters")
for unit, values in seen.items():
    print(unit, values)
EOF
declare -A unit_parameters
while read -r unit parameters; do
    unit_parameters[$unit]=$parameters
done < "$block/parameters.txt"

# Units
for unit in "${units[@]}"; do
    folder=$work_dir/$unit
    inputs=$folder/inputs
    mkdir -p "$inputs"
    parameters=${unit_parameters[$unit]:-}
    parameter_options=()
    for parameter in $parameters; do
        parameter_options+=(-G "$parameter")
    done

    gatesyn "$here/release_synth.tcl" $unit "$inputs/netlist_all.v" "$inputs/stages" "$kit_dir" "" \
        "$parameters" "${rtl[@]}" > "$folder/synth.log" 2>&1 || { tail -n 20 "$folder/synth.log"; exit 1; }
    held=$(held_inputs "$inputs/netlist_all.v")

    # The unit with every output
    gatesyn ref --top $unit "${lib_options[@]}" "${parameter_options[@]}" --boxes-by-parameters \
        --threads $threads --findings "$inputs/findings_all.txt" -o "$inputs/reference_all.v" \
        "${release_files[@]}" > "$folder/reference_all.log" 2>&1 || { tail -n 20 "$folder/reference_all.log"; exit 1; }
    ports add_input "$inputs/reference_all.v" scan_en
    listed=${unprovable[$unit]:-}
    if [ -z "$listed" ]; then
        mv "$inputs/reference_all.v" "$inputs/reference.v"
        mv "$inputs/reference_all.v.boxes" "$inputs/reference.v.boxes"
        mv "$inputs/netlist_all.v" "$inputs/netlist.v"
        write_job "$folder" equiv reference.v netlist.v $unit clk "$held" on
        run_job "$folder" equiv
        note $unit "$verdict" $seconds "exit $job_status"
        [ $job_status -eq 0 ] || failed+=" $unit"
        continue
    fi

    # The unit without its listed outputs, which must be proved
    remove_options=()
    cp "$inputs/netlist_all.v" "$inputs/netlist.v"
    for output in $listed; do
        remove_options+=(--remove-port "$output")
        ports drop_output "$inputs/netlist.v" "$output"
    done
    gatesyn ref --top $unit "${lib_options[@]}" "${parameter_options[@]}" "${remove_options[@]}" \
        --boxes-by-parameters --threads $threads --findings "$inputs/findings.txt" -o "$inputs/reference.v" \
        "${release_files[@]}" > "$folder/reference.log" 2>&1 || { tail -n 20 "$folder/reference.log"; exit 1; }
    ports add_input "$inputs/reference.v" scan_en
    write_job "$folder" equiv reference.v netlist.v $unit clk "$held" on
    run_job "$folder" equiv
    note $unit "$verdict" $seconds "exit $job_status, without $listed"
    [ $job_status -eq 0 ] || failed+=" $unit"

    # With them, a difference or no answer is expected. A refused input or a crash still fails.
    write_job "$folder" equiv_all reference_all.v netlist_all.v $unit clk "$held" on
    run_job "$folder" equiv_all
    case $job_status in
        0) note $unit "$verdict" $seconds "exit 0, with $listed, which is proved now and can leave the list" ;;
        1 | 2) note $unit "$verdict" $seconds "exit $job_status, with $listed, listed as not provable" ;;
        *) note $unit "$verdict" $seconds "exit $job_status, with $listed"; failed+=" $unit" ;;
    esac
done

# Block
gatesyn "$here/release_synth.tcl" $top "$block/inputs/netlist.v" "$block/inputs/stages" "$kit_dir" \
    "${units[*]}" "" "${rtl[@]}" > "$block/synth.log" 2>&1 || { tail -n 20 "$block/synth.log"; exit 1; }
# With several clocks the control rule is off, so glitches and crossings are left to the crossing
# check of sign-off.
write_job "$block" equiv reference.v netlist.v $top "$block_clocks" "$(held_inputs "$block/inputs/netlist.v")" off
run_job "$block" equiv
note block "$verdict" $seconds "exit $job_status, units as black boxes"
[ $job_status -eq 0 ] || failed+=" block"

if [ -n "$failed" ]; then
    echo "release_equiv: FAIL:$failed" | tee -a "$summary"
    exit 1
fi
echo "release_equiv: PASS" | tee -a "$summary"
