#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
build=build/unit/stream
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build

run() {
    name=$1
    shift
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module ${name}_tb -Mdir $build/$name -o sim tb/unit/${name}_tb.sv "$@" > $build/$name.build.log 2>&1
    $build/$name/sim +vectors=$build/front_vectors.txt > $build/$name.log
    grep -q "^UNIT PASS" $build/$name.log
}

python3 tb/unit/front_vectors.py $build/front_vectors.txt

failed=0
for unit in nuc_pix_in nuc_rd_stream nuc_front nuc_out nuc_stream_chain; do
    case $unit in
        nuc_pix_in)    files="rtl/nuc_pix_in.sv" ;;
        nuc_rd_stream) files="rtl/nuc_rd_stream.sv rtl/nuc_fifo.sv" ;;
        nuc_front)     files="rtl/nuc_front.sv rtl/nuc_sram_1024x32.sv $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
        nuc_out)       files="rtl/nuc_out.sv rtl/nuc_fifo.sv" ;;
        nuc_stream_chain) files="rtl/nuc_pix_in.sv rtl/nuc_rd_stream.sv rtl/nuc_fifo.sv" ;;
    esac
    if run $unit $files; then
        grep "^UNIT" $build/$unit.log
    else
        echo "UNIT FAIL $unit (see $build/$unit.log)"
        failed=$((failed + 1))
    fi
done
test $failed -eq 0
