#!/usr/bin/env bash
# Equivalence of the RTL with a release's RTL, unit by unit, by eqcheck
# tools/release_equiv.sh WORK_DIR RELEASE_RTL_DIR KIT_DIR RTL_FILES...
set -euo pipefail

top=sumbawa_cal
threads=4
wall_seconds=${RELEASE_EQUIV_WALL:-600}
block_clocks="clk_sa, clk_sb, hclk, rc_clk, scan_clk"
here=$(dirname "$(realpath "$0")")

# Units that hold the changes since release 1.4
# Each is proved alone, and the block is proved with them as black boxes on both sides.
units=(ahb_regs reset_sync rls_engine rls_state publish)
declare -A unit_clocks=([ahb_regs]="hclk, cal_clk")

# Every job holds these inputs where the module has them: both resets inactive and scan off.
held_values=(cal_rst_n:1 hresetn:1 core_rst_n:1 rst_n:1 arst_n:1 scan_en:0 scan_mode:0 test_mode:0)

# Ports of one side alone
# release_ties: an input of the release's unit that the present one lacks, tied in the reference
# and left off the release's top in the block. 1.4's slave took the bus reset into cal_clk as
# hrst_cal_n, which is high while hresetn is held.
# joined_inputs: an input of the present unit that the netlist reads as another input, and that
# the release's block feeds from the other's net. The engine's port_rst_n is the core reset taken
# at an edge, which the reset_sync job proves equal to rst_n.
# copied_outputs: an output of the present unit that the release's reference copies from another.
# In the block the candidate reads the other output in its place.
declare -A release_ties=([ahb_regs]="hrst_cal_n=1'h1")
declare -A joined_inputs=([rls_engine]="port_rst_n=rst_n")
declare -A copied_outputs=([reset_sync]="edge_rst_n=rst_n")

# A power-up with held low and seen high gives edge_rst_n high while rst_n is still low, for up to
# two edges, so the reset_sync job lets its first two clk ticks go unseen.
declare -A settle_ticks=([reset_sync]=2)

# Units that no proof can take
# The slave's new registers (bus_reset, req_own, xfer_addr, xfer_restart) follow 1.4's only in
# states that a reset reaches, where req_own is high whenever a request is up. With hresetn held
# every power-up state counts, and no relation to 1.4's registers is found. eqcheck frees a reset
# input again after its reset cycles and refuses one that is also held, so a job cannot start from
# a reset and then hold it. The job must end without a proof, and a difference that its search
# finds fails the target.
searched_only=(ahb_regs)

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

# Ports of a flat module
# inputs: list the inputs. add_input PORT: add an unused input. drop_output PORT: make an output
# a wire. tie_input PORT VALUE: make an input a wire of that value. join_input PORT OTHER: read
# the input PORT as the input OTHER. copy_output PORT OTHER: add an output that copies OTHER.
# tie_open PIN NET: tie the open pins of one name to a net, or with NET "@PIN" to the net of that
# pin of the same instance. join_output PIN OTHER: in each instance that drives both, the net of
# PIN is read as that of OTHER.
ports() {
    python3 - "$@" <<'EOF'
import re
import sys

action, path = sys.argv[1:3]
arguments = sys.argv[3:]
text = open(path).read()
head, end, body = text.partition(");")
if not end:
    sys.exit(f"{path}: no module header")


def declared(direction, port):
    pattern = r"^\s*%s\b(\s*\[[^\]]*\])?\s*%s\s*;" % (direction, re.escape(port))
    return re.search(pattern, body, flags=re.M)


def take_off_header(port):
    global head
    head, count = re.subn(r",\s*%s\b|\b%s\s*," % (port, port), "", head, count=1)
    if count != 1:
        sys.exit(f"{path}: no port {port} in the header")


def add_before_end(line):
    global body
    body, count = re.subn(r"\bendmodule\b", line + "\nendmodule", body, count=1)
    if count != 1:
        sys.exit(f"{path}: no endmodule")


def instances():
    return re.finditer(r"^(\s*)([\w$]+)\s+(\\\S+\s|[\w$]+)\s*\(\n(.*?)\n\s*\);", body,
                       flags=re.M | re.S)


def pins(connections):
    found = {}
    for match in re.finditer(r"\.([\w$]+)\s*\(([^()]*)\)", connections):
        found[match.group(1)] = match.group(2).strip()
    return found


if action == "inputs":
    for match in re.finditer(r"^\s*input\b(?:\s*\[[^\]]*\])?\s*([\w$]+)\s*;", body, flags=re.M):
        print(match.group(1))
    sys.exit(0)

port = arguments[0]
if action == "add_input":
    if declared("input", port):
        sys.exit(0)
    head = head.rstrip() + ", " + port
    body = "\n  input %s;" % port + body
elif action == "drop_output":
    take_off_header(port)
    body, count = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s*%s\s*;" % re.escape(port),
                          r"\1wire\2 %s;" % port, body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{path}: no output {port} to take off")
elif action == "tie_input":
    take_off_header(port)
    body, count = re.subn(r"^\s*input\s*%s\s*;\n" % re.escape(port), "", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{path}: no one-bit input {port} to tie")
    if not declared("wire", port):
        body = "\n  wire %s;" % port + body
    add_before_end("  assign %s = %s;" % (port, arguments[1]))
elif action == "join_input":
    take_off_header(port)
    body, count = re.subn(r"^\s*input\s*%s\s*;\n" % re.escape(port), "", body, count=1, flags=re.M)
    if count != 1 or not declared("input", arguments[1]):
        sys.exit(f"{path}: no one-bit inputs {port} and {arguments[1]} to join")
    body = re.sub(r"^\s*wire\s*%s\s*;\n" % re.escape(port), "", body, flags=re.M)
    body = re.sub(r"\(\s*%s\s*\)" % re.escape(port), "(%s)" % arguments[1], body)
elif action == "copy_output":
    if not re.search(r"^\s*output\s*%s\s*;" % re.escape(arguments[1]), body, flags=re.M):
        sys.exit(f"{path}: no one-bit output {arguments[1]} to copy")
    head = head.rstrip() + ", " + port
    body = "\n  output %s;" % port + body
    add_before_end("  assign %s = %s;" % (port, arguments[1]))
elif action == "tie_open":
    count = 0
    for match in reversed(list(instances())):
        connections = pins(match.group(4))
        if connections.get(port) != "":
            continue
        net = arguments[1]
        if net.startswith("@"):
            net = connections.get(net[1:], "")
            if not net:
                sys.exit(f"{path}: {match.group(3).strip()} has no net on {arguments[1][1:]}")
        tied = re.sub(r"\.%s\s*\(\s*\)" % re.escape(port), ".%s(%s)" % (port, net), match.group(4))
        body = body[:match.start(4)] + tied + body[match.end(4):]
        count += 1
    print(count)
elif action == "join_output":
    renames = {}
    for match in reversed(list(instances())):
        connections = pins(match.group(4))
        if not connections.get(port) or not connections.get(arguments[1]):
            continue
        renames[connections[port]] = connections[arguments[1]]
        kept = [line for line in match.group(4).split("\n") if not re.match(r"\s*\.%s\s*\(" % port, line)]
        kept[-1] = kept[-1].rstrip().rstrip(",")
        body = body[:match.start(4)] + "\n".join(kept) + body[match.end(4):]
    for old, new in renames.items():
        if not re.fullmatch(r"[\w$]+", old):
            sys.exit(f"{path}: cannot rename the net {old}")
        body = re.sub(r"^\s*wire\s*%s\s*;\n" % re.escape(old), "", body, flags=re.M)
        body = re.sub(r"(?<![\w$\\])%s(?![\w$])" % re.escape(old), new, body)
    print(len(renames))
else:
    sys.exit(f"unknown action {action}")
open(path, "w").write(head + end + body)
EOF
}

# Job file: folder, job, golden, candidate, top, clocks, constants, control rule, settle ticks
write_job() {
    cat > "$1/$2.yaml" <<EOF
input_paths:
  - ['inputs/$3', 'inputs/$3.boxes']
  - ['inputs/$4', 'inputs/$3.boxes']
verilog_design1_top: '$5'
verilog_design2_top: '$5'
liberty_files: [$lib_list]
mode: replace${9:+
settle_ticks: $9}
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

# Held inputs of a netlist, from held_values
held_inputs() {
    local held=""
    local inputs_list
    inputs_list=$(ports inputs "$1")
    for pair in "${held_values[@]}"; do
        if grep -q -x "${pair%%:*}" <<< "$inputs_list"; then
            held+="${held:+, }${pair%%:*}: ${pair#*:}"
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
# present files. The open pins of the boxes (scan_en and the joined inputs) are tied as the present
# top wires them, and pins that only the release's units have are left off its top. 1.4's bus
# reset synchronizer (u_bus_reset) then drives nothing.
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
    for tie in ${release_ties[$unit]:-}; do
        sed -i -E "/^\s*\.${tie%%=*}\s*\(/d" "$block/rtl/$top.sv"
    done
done
gatesyn ref --top $top "${lib_options[@]}" "${box_options[@]}" --boxes-by-parameters --threads $threads \
    --findings "$block/inputs/findings.txt" -o "$block/inputs/reference.v" "$block/rtl"/*.sv \
    > "$block/reference.log" 2>&1 || { tail -n 20 "$block/reference.log"; exit 1; }
tied=$(ports tie_open "$block/inputs/reference.v" scan_en scan_en)
echo "release_equiv: scan_en tied to $tied boxes of the release's block" >> "$summary"
for unit in "${units[@]}"; do
    for join in ${joined_inputs[$unit]:-}; do
        tied=$(ports tie_open "$block/inputs/reference.v" "${join%%=*}" "@${join#*=}")
        echo "release_equiv: ${join%%=*} tied to the net of ${join#*=} in $tied boxes of the release's block" >> "$summary"
    done
done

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

    gatesyn "$here/release_synth.tcl" $unit "$inputs/netlist.v" "$inputs/stages" "$kit_dir" "" \
        "$parameters" "${rtl[@]}" > "$folder/synth.log" 2>&1 || { tail -n 20 "$folder/synth.log"; exit 1; }
    gatesyn ref --top $unit "${lib_options[@]}" "${parameter_options[@]}" --boxes-by-parameters \
        --threads $threads --findings "$inputs/findings.txt" -o "$inputs/reference.v" \
        "${release_files[@]}" > "$folder/reference.log" 2>&1 || { tail -n 20 "$folder/reference.log"; exit 1; }

    # Ports of one side alone
    changes=""
    for port in $(ports inputs "$inputs/netlist.v"); do
        case $port in
            scan_en | scan_mode) ports add_input "$inputs/reference.v" "$port" ;;
        esac
    done
    for tie in ${release_ties[$unit]:-}; do
        ports tie_input "$inputs/reference.v" "${tie%%=*}" "${tie#*=}"
        changes+=", release's ${tie%%=*} tied to ${tie#*=}"
    done
    for join in ${joined_inputs[$unit]:-}; do
        ports join_input "$inputs/netlist.v" "${join%%=*}" "${join#*=}"
        changes+=", ${join%%=*} read as ${join#*=}"
    done
    for copy in ${copied_outputs[$unit]:-}; do
        ports copy_output "$inputs/reference.v" "${copy%%=*}" "${copy#*=}"
        changes+=", release's ${copy%%=*} copied from ${copy#*=}"
    done

    settle=${settle_ticks[$unit]:-}
    [ -z "$settle" ] || changes+=", $settle ticks unseen"
    write_job "$folder" equiv reference.v netlist.v $unit "${unit_clocks[$unit]:-clk}" \
        "$(held_inputs "$inputs/netlist.v")" on "$settle"
    run_job "$folder" equiv

    if [[ " ${searched_only[*]} " == *" $unit "* ]]; then
        # no answer is expected, and a difference or a refused input fails
        case $job_status in
            0) note $unit "$verdict" $seconds "exit 0$changes, proved now and can leave the list" ;;
            2) note $unit "$verdict" $seconds "exit 2$changes, listed as not provable, no difference found" ;;
            *) note $unit "$verdict" $seconds "exit $job_status$changes"; failed+=" $unit" ;;
        esac
        continue
    fi
    note $unit "$verdict" $seconds "exit $job_status$changes"
    [ $job_status -eq 0 ] || failed+=" $unit"
done

# Block
gatesyn "$here/release_synth.tcl" $top "$block/inputs/netlist.v" "$block/inputs/stages" "$kit_dir" \
    "${units[*]}" "" "${rtl[@]}" > "$block/synth.log" 2>&1 || { tail -n 20 "$block/synth.log"; exit 1; }
for unit in "${units[@]}"; do
    for copy in ${copied_outputs[$unit]:-}; do
        joined=$(ports join_output "$block/inputs/netlist.v" "${copy%%=*}" "${copy#*=}")
        echo "release_equiv: ${copy%%=*} read as ${copy#*=} at $joined boxes of the present block" >> "$summary"
    done
done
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
