#!/usr/bin/env bash
# Points where two netlists differ, and proofs of cut points, by eqcheck
# tools/eco_points.sh changed WORK_DIR GOLDEN CANDIDATE OUT
# tools/eco_points.sh prove WORK_DIR GOLDEN CANDIDATE TOP OUT
set -euo pipefail

threads=4
wall_seconds=${ECO_POINTS_WALL:-600}
clocks="clk_sa, clk_sb, hclk, rc_clk, scan_clk"

usage() {
    echo "usage: $0 changed WORK_DIR GOLDEN CANDIDATE OUT" >&2
    echo "       $0 prove WORK_DIR GOLDEN CANDIDATE TOP OUT" >&2
    exit 2
}

[ $# -ge 1 ] || usage
command=$1
shift
case $command in
    changed) [ $# -eq 4 ] || usage; top=sumbawa_cal ;;
    prove) [ $# -eq 5 ] || usage; top=$4 ;;
    *) usage ;;
esac
golden=$(realpath "$2")
candidate=$(realpath "$3")
out=$(realpath -m "${!#}")

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the resolved folder with every input one level below.
mkdir -p "$1"
work_dir=$(realpath "$1")
inputs=$work_dir/inputs
rm -rf "$inputs" "$work_dir"/*.yaml "$work_dir"/*.json "$work_dir"/*.log "$work_dir"/*.txt
mkdir -p "$inputs"
rm -f "$out"

# Reads a job's report: prints the points that differ, or fails where the answer is not decided
# or the list is cut short. Exit 1 is taken only with every compare point compared.
read_report() {
    python3 - "$work_dir/$1.json" "$2" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
allowed = sys.argv[2]
verdict = report["verdict"]
comparison = report.get("comparison") or {}
diagnosis = report.get("diagnosis") or {}
unmatched = [entry for entry in diagnosis.get("unmatched", []) if entry["cause"] != "dead"]
codes = [reason["code"] for reason in report["reasons"]]


def fail(text):
    sys.exit("%s: %s (%s, exit %d)" % (sys.argv[1], text, verdict, report["exit_code"]))


if verdict == "INCONCLUSIVE" and codes == ["unmatched-registers"] and allowed == "unmatched":
    if not unmatched:
        fail("registers without partner, but none named")
    for entry in unmatched:
        print("unmatched", entry["design"], entry["register"])
    sys.exit(0)
if verdict not in ("EQUIVALENT", "NOT-EQUIVALENT"):
    fail("no decided answer: " + report["why"])
if unmatched:
    fail("registers without partner: " + ", ".join(entry["register"] for entry in unmatched))
if diagnosis.get("undecided") or diagnosis.get("open"):
    fail("points left undecided")
if verdict == "NOT-EQUIVALENT":
    differences = comparison["differences"]
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        fail("%d of %d compare points compared" % (comparison["compare_points_compared"],
                                                  comparison["compare_points_comparable"]))
    if comparison["differences_truncated"]:
        fail("the list of differences is cut short after %d" % len(differences))
    if comparison["differences_found"] != len(differences):
        fail("%d differences found and %d listed" % (comparison["differences_found"], len(differences)))
    if not differences:
        fail("not equivalent with no difference listed")
    for difference in differences:
        print("differs", difference["golden"])
for entry in diagnosis.get("unmatched", []):
    print("alone", entry["design"], entry["register"])
EOF
}

# One job in the work folder. Exit 0 and 1 are both answers here.
run_job() {
    local name=$1
    local status=0
    (cd "$work_dir" && eqcheck --config "$name.yaml" < /dev/null > "$name.run.log" 2>&1) || status=$?
    echo "$name: $(grep -h "Verdict:" "$work_dir/$name.run.log" | sed 's/.*Verdict:/Verdict:/' || true)"
    if [ $status -gt 2 ] || [ ! -f "$work_dir/$name.json" ]; then
        tail -n 5 "$work_dir/$name.run.log"
        echo "$name: eqcheck ended with exit $status" >&2
        exit 1
    fi
}

# Proof of a combinational cut
if [ "$command" = prove ]; then
    cp "$golden" "$inputs/golden.v"
    cp "$candidate" "$inputs/candidate.v"
    cat > "$work_dir/prove.yaml" <<EOF
input_paths: ['inputs/golden.v', 'inputs/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
registers: paired
threads: $threads
budget_wall_s: $wall_seconds
max_reported_differences: 100000000
report_json: 'prove.json'
log_file: 'prove.log'
EOF
    run_job prove
    read_report prove decided > "$work_dir/prove.txt"
    sed -n 's/^differs //p' "$work_dir/prove.txt" | sort -V > "$out"
    echo "prove: $(wc -l < "$out") outputs differ"
    exit 0
fi

# Libraries
kit_dir=${KIT_DIR:?KIT_DIR must name the folder of the SRAM views}
liberty=("$(realpath "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")")
for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    liberty+=("$(realpath "$kit_dir/${sram}_TT_1p8V_25C.lib")")
done
lib_list=""
for lib in "${liberty[@]}"; do
    lib_list+="${lib_list:+, }'$lib'"
done

# Netlists without scan_out
# The new netlist ties scan_out low and the base drives it from the stitched chains, so the port is
# taken off both sides. The chains themselves are held out by scan_en = 0.
for side in golden candidate; do
    python3 - "${!side}" "$inputs/$side.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header, end, body = text.partition(");")
header, ports = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
body, outputs = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", body,
                        count=1, flags=re.M)
if ports != 1 or outputs != 1:
    sys.exit(f"{sys.argv[1]}: no scan_out port to take off")
if "eco_cut_" in body:
    sys.exit(f"{sys.argv[1]}: names beginning eco_cut_ are kept for the cut points")
open(sys.argv[2], "w").write(header + end + body)
EOF
done

# Job on two netlists of the inputs folder, and any further keys
# Antenna diodes have no function, but their pins would count as points that observe a net, so a
# register whose only reader is a diode would be listed as removed.
write_job() {
    cat > "$work_dir/$1.yaml" <<EOF
input_paths: ['inputs/$2', 'inputs/$3']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
registers: paired
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
ignored_cells: [sky130_fd_sc_hd__diode_2]
threads: $threads
budget_wall_s: $wall_seconds
max_reported_differences: 100000000
report_json: '$1.json'
log_file: '$1.log'
${4:-}
EOF
}

# Copy of a netlist with the outputs of the listed registers cut. Every cut gets an input port
# eco_cut_N in both netlists, so that their ports stay alike. The registers of this side have
# their output nets driven from the port, or from a constant with "tie".
cut_netlist() {
    python3 - "$1" "$2" "$3" "$4" "${liberty[@]}" <<'EOF'
import re
import sys

source, target, cut_list, side = sys.argv[1:5]
outputs = {}
for path in sys.argv[5:]:
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*(cell|pin)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            if match.group(1) == "cell":
                cell, pin = match.group(2), None
            else:
                pin = match.group(2)
        elif pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs.setdefault(cell, set()).add(pin)

text = open(source).read()
header, end, body = text.partition(");")
ports, wires, assigns = [], [], []
for index, line in enumerate(open(cut_list).read().split("\n")[:-1]):
    design, name = line.split(" ", 1)
    port = "eco_cut_%d" % index
    ports.append(port)
    if design not in (side, "tie:" + side):
        continue
    plain = re.fullmatch(r"[A-Za-z_][\w$]*", name)
    label = re.escape(name) + r"\b" if plain else re.escape("\\" + name) + r"\s"
    match = re.search(r"^\s*(\S+)\s+" + label + r"\s*\((.*?)\)\s*;", body, re.M | re.S)
    if not match:
        sys.exit("%s: no instance %s" % (source, name))
    pins = match.group(2)
    for pin in sorted(outputs.get(match.group(1), ())):
        connection = re.search(r"\.%s\(\s*([^()]*?)\s*\)" % re.escape(pin), pins)
        if not connection or not connection.group(1):
            continue
        if design.startswith("tie:"):
            value = "1'b1" if pin.endswith("_N") else "1'b0"
        else:
            value = ("~" if pin.endswith("_N") else "") + port
        wires.append("eco_cut_open_%d_%s" % (index, pin))
        assigns.append(" assign %s = %s;\n" % (connection.group(1), value))
        pins = pins[:connection.start()] + ".%s(%s)" % (pin, wires[-1]) + pins[connection.end():]
    body = body[:match.start(2)] + pins + body[match.end(2):]
header += "".join(",\n    " + port for port in ports)
body = "".join("\n input %s;" % port for port in ports) + "".join("\n wire %s;" % wire for wire in wires) + body
position = body.rindex("endmodule")
open(target, "w").write(header + end + body[:position] + "".join(assigns) + body[position:])
EOF
}

started=$(date +%s)

# Registers paired by name
# With strict pairs eqcheck compares nothing while a compare point rests on a register that has
# no partner, so the first run only collects those registers. It takes one sweep of the points,
# because the full search spent its whole budget (378 s) looking for a relation to them.
write_job pairs golden.v candidate.v "search: points"
run_job pairs
read_report pairs unmatched > "$work_dir/pairs.txt"
sed -n 's/^unmatched //p' "$work_dir/pairs.txt" > "$work_dir/cuts.txt"

# Points under the cuts
# Each register without partner has its outputs cut to a free input, so that every point that
# reads it is compared as it stands in the other netlist.
if [ -s "$work_dir/cuts.txt" ]; then
    cut_netlist "$inputs/golden.v" "$inputs/golden_cut.v" "$work_dir/cuts.txt" golden
    cut_netlist "$inputs/candidate.v" "$inputs/candidate_cut.v" "$work_dir/cuts.txt" candidate
    write_job points golden_cut.v candidate_cut.v
    run_job points
    read_report points decided > "$work_dir/points.txt"
else
    cp "$work_dir/pairs.txt" "$work_dir/points.txt"
fi

# Registers of the base alone
# One that only the scan path reads (a lockup latch) is unread with scan_en held at 0. Each is
# tied low in one copy of the base and cut in another, and is kept only if a point then differs.
index=0
: > "$work_dir/removed.txt"
while read -r design name; do
    if [ "$design" = candidate ]; then
        sed "$((index + 1))s/^candidate /tie:candidate /" "$work_dir/cuts.txt" > "$work_dir/read_${index}_tied.txt"
        sed "$((index + 1))!s/^candidate /other /" "$work_dir/cuts.txt" > "$work_dir/read_${index}_cut.txt"
        cut_netlist "$inputs/candidate.v" "$inputs/read_${index}_tied.v" "$work_dir/read_${index}_tied.txt" tie:candidate
        cut_netlist "$inputs/candidate.v" "$inputs/read_${index}_cut.v" "$work_dir/read_${index}_cut.txt" candidate
        write_job "read_$index" "read_${index}_tied.v" "read_${index}_cut.v"
        run_job "read_$index"
        read_report "read_$index" decided > "$work_dir/read_$index.txt"
        if grep -q "^differs " "$work_dir/read_$index.txt"; then
            echo "$name" >> "$work_dir/removed.txt"
        fi
    fi
    index=$((index + 1))
done < "$work_dir/cuts.txt"

# Points by kind
python3 - "$work_dir" "$inputs/golden.v" "${liberty[@]:1}" > "$out.partial" <<'EOF'
import re
import sys

work_dir, golden = sys.argv[1:3]
macros = set()
for path in sys.argv[3:]:
    macros |= set(re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)', open(path).read(), re.M))
kinds = {}
for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", open(golden).read(), re.M):
    kinds[match.group(2).lstrip("\\")] = match.group(1)
macro_instances = [name for name, kind in kinds.items() if kind in macros]
ports = set(re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", open(golden).read(), re.M))
outputs = set()
for high, low, name in ports:
    if high:
        outputs |= {"%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)}
    else:
        outputs.add(name)

lines = set()
for line in open(work_dir + "/cuts.txt"):
    design, name = line.rstrip("\n").split(" ", 1)
    if design == "golden":
        lines.add(("new", name))
for line in open(work_dir + "/points.txt"):
    if line.startswith("alone golden "):
        lines.add(("new", line.rstrip("\n").split(" ", 2)[2]))
for line in open(work_dir + "/removed.txt"):
    lines.add(("removed", line.rstrip("\n")))
for line in open(work_dir + "/points.txt"):
    word, point = line.rstrip("\n").split(" ", 1)
    if word != "differs":
        continue
    if point in outputs:
        lines.add(("output", point))
        continue
    # A register's pin is written REGISTER:PIN and a macro's pin INSTANCE.PIN
    instance = point.rpartition(":")[0]
    macro = [name for name in macro_instances if point.startswith(name + ".")]
    if macro:
        lines.add(("output", macro[0] + "/" + point[len(macro[0]) + 1:]))
    elif instance in kinds and kinds[instance] not in macros:
        lines.add(("changed", instance))
    else:
        sys.exit("%s: point %s is neither a port, a register nor a macro pin" % (golden, point))
order = ["new", "removed", "changed", "output"]
for kind, name in sorted(lines, key=lambda line: (order.index(line[0]), [int(part) if part.isdigit() else part
                                                                         for part in re.split(r"(\d+)", line[1])])):
    print(kind, name)
EOF
mv "$out.partial" "$out"
echo "changed: $(wc -l < "$out") points in $(($(date +%s) - started)) s"
