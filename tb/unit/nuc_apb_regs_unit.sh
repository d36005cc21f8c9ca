#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
test -d build || { rm -f build; mkdir build; }
out=build/unit
mkdir -p $out
options="--binary --timing --timescale 1ns/1ps -Wno-fatal -j 2"

verilator $options --top-module nuc_regs_tb -Mdir $out/regs -o nuc_regs_tb \
    rtl/nuc_regs.sv tb/unit/nuc_regs_tb.sv > $out/regs_build.log 2>&1
verilator $options --top-module nuc_apb_tb -Mdir $out/apb -o nuc_apb_tb \
    rtl/nuc_sync.sv rtl/nuc_reset_sync.sv rtl/nuc_apb.sv rtl/nuc_regs.sv tb/unit/nuc_apb_tb.sv > $out/apb_build.log 2>&1

failed=0
$out/regs/nuc_regs_tb > $out/regs.log
grep -q "^UNIT PASS" $out/regs.log || failed=$((failed + 1))
grep "^UNIT" $out/regs.log

# Reset pulses at the specified minimum and below it. At 20 ns a request can
# still be high when the main side leaves its reset, which tests that such a
# request is never taken up.
for seed in 1 2 3 4 5 6 7 8 9 10 11 12; do
    for length in 80 40 20; do
        log=$out/apb_${seed}_${length}.log
        $out/apb/nuc_apb_tb +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 \
            +main_reset_ns=$length +apb_reset_ns=$length > $log
        grep -q "^UNIT PASS" $log || failed=$((failed + 1))
        echo "seed $seed, resets $length ns: $(grep '^UNIT' $log)"
    done
done

echo "$failed failed"
test $failed -eq 0
