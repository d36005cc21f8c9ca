#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-${TMPDIR:-/tmp}/nuc_stage_unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

python3 "$root/tb/unit/nuc_stage_vectors.py" "$build"

verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --top-module nuc_stage_unit_tb -Mdir "$build/obj" \
    "$root/tb/unit/nuc_stage_unit_tb.sv" \
    "$root/rtl/nuc_stage.sv" "$root/rtl/nuc_rsqrt.sv" "$root/rtl/nuc_rsqrt_rom.sv" \
    "$root/rtl/nuc_multiplier.sv" "$root/rtl/nuc_normalize.sv" "$root/rtl/nuc_sram_1024x64.sv" \
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/verilator.log"

"$build/obj/Vnuc_stage_unit_tb" +vectors="$build" | tee "$build/run.log"
tail -n 1 "$build/run.log" | grep -q "UNIT PASS"
