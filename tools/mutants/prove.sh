#!/usr/bin/env bash
# Equivalence of a mutated module with the original, by eqcheck
# tools/mutants/prove.sh WORK_DIR CASE
#
# The mutated source is the module's RTL with one change, written by mutate.py. Synthesis of the
# mutant gives a netlist, which is proved against the original RTL and against the mutant's own
# RTL. Both proofs must pass, and then the two RTL versions agree at every output.
set -euo pipefail

work_dir=$1
case_name=$2
here=$(dirname "$(realpath "$0")")
threads=4
wall_seconds=120
liberty=$(realpath "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")

# eqcheck refuses a path through a symbolic link and inputs in its working folder
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
inputs=$work_dir/inputs
rm -rf "$inputs" "$work_dir"/*.yaml "$work_dir"/*.log "$work_dir"/*.json
mkdir -p "$inputs"

read -r top source < <(python3 "$here/mutate.py" "$case_name" "$inputs/mutant.sv")

gatesyn ref --top "$top" --lib "$liberty" --threads $threads -o "$inputs/original.v" "$source"
gatesyn ref --top "$top" --lib "$liberty" --threads $threads -o "$inputs/mutant_ref.v" "$inputs/mutant.sv"
gatesyn "$here/synth_module.tcl" "$top" "$inputs/mutant_net.v" "$inputs/mutant.sv" > "$work_dir/synth.log" 2>&1

# Mode strict compares from the first cycle. Registers are free, because synthesis drops the bits
# of y[15] that only feed its sign test and the golden still holds them.
write_job() {
    cat > "$work_dir/$1.yaml" <<JOB
input_paths:
  - ['inputs/$2', 'inputs/$2.boxes']
  - ['inputs/mutant_net.v', 'inputs/$2.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$liberty']
mode: strict
registers: free
golden_x: free
coarse_cells: true
clock: [clk]
threads: $threads
budget_wall_s: $wall_seconds
report_json: '$1.json'
log_file: '$1.log'
JOB
}

write_job original original.v
write_job mutant mutant_ref.v

# Only exit 0 is a proof.
cd "$work_dir"
status=0
for job in original mutant; do
    job_status=0
    eqcheck --config $job.yaml > $job.run.log 2>&1 || job_status=$?
    echo "$job: $(grep -h "Verdict:" $job.run.log || tail -n 5 $job.run.log)"
    [ $job_status -eq 0 ] || status=$job_status
done
exit $status
