#!/bin/bash
# RLS unit bench in Verilator: model vectors, then each lane count in each mode
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/rls
lanes=${LANES_LIST:-"3 4 5 6"}
# lint: every accepted lane count, then the store and publish
for lanes_value in 3 4 5 6; do
  verilator --lint-only -Wall -GLANES=$lanes_value --top-module rls_engine rtl/rls_engine.sv \
    rtl/rls_lane.sv rtl/rls_multiplier.sv rtl/rls_seed_rom.sv
done
verilator --lint-only -Wall --top-module rls_state rtl/rls_state.sv rtl/sram_256x32.sv \
  tests/unit/rls/sram_stub.sv
verilator --lint-only -Wall --top-module publish rtl/publish.sv rtl/publish_cordic.sv

python3 tests/unit/rls/gen_vectors.py --out $out/vectors --frames ${FRAMES:-3} --seed ${SEED:-1}
status=0
for lanes_value in $lanes; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rls_tb \
    -GLANES=$lanes_value -Mdir $out/obj_$lanes_value -o rls_tb \
    tests/unit/rls/rls_tb.sv tests/unit/rls/sram_stub.sv rtl/rls_engine.sv rtl/rls_lane.sv \
    rtl/rls_multiplier.sv rtl/rls_seed_rom.sv rtl/rls_state.sv rtl/sram_256x32.sv \
    rtl/publish.sv rtl/publish_cordic.sv > $out/build_$lanes_value.log 2>&1 \
    || { echo "build failed for LANES=$lanes_value"; tail -20 $out/build_$lanes_value.log; exit 1; }
  for mode in measure stress; do
    $out/obj_$lanes_value/rls_tb +vectors=$out/vectors +mode=$mode +seed=${SEED:-1} \
      | tee $out/run_${lanes_value}_$mode.log | grep -v "^- "
    grep -q "^UNIT PASS" $out/run_${lanes_value}_$mode.log || status=1
  done
done
exit $status
