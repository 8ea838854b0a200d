#!/bin/sh
# Front-end unit bench in Verilator: run.sh [BUILD_DIR]
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/front/unit}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$build"

python3 "$here/front_vectors.py" basic "$build/basic" --seed 1
python3 "$here/front_vectors.py" extreme "$build/extreme"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module front_tb -Mdir "$build/obj" \
    "$here/front_tb.sv" \
    "$root/rtl/sample_intake.sv" "$root/rtl/tone_nco.sv" "$root/rtl/correlator.sv" \
    "$root/rtl/corr_store.sv" "$root/rtl/despreader.sv" "$root/rtl/frame_ctrl.sv" \
    "$root/rtl/sync_2ff.sv" "$root/rtl/sram_512x32.sv" "$sram" > "$build/build.log"

# The kit's SRAM model reports every access; only the bench's own lines are kept.
for case in basic extreme; do
    "$build/obj/Vfront_tb" "+vectors=$build/$case" > "$build/$case.log" 2>&1 || status=fail
    grep -v -E "Reading|Writing" "$build/$case.log" | grep -E "ERROR|PASS|FAIL|frames" || true
    grep -q "^PASS" "$build/$case.log" || status=fail
done

if [ -n "$status" ]; then
    echo "front bench: FAIL"
    exit 1
fi
echo "front bench: PASS"
