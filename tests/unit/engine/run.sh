#!/bin/sh
# ============================================================================
# run.sh
# Build and run the engine unit testbench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/engine
cases=${CASES:-$root/tests/cases}

mkdir -p "$build"
if [ -d "$cases" ]; then
    cases=$(cd "$cases" && pwd)
fi

# Vectors from the reference model when the project set is absent
if [ ! -f "$cases/eng_fwd_n6.in.hex" ]; then
    cases=$build/cases
    python3 "$root/tests/unit/engine/make_vectors.py" "$cases"
fi

# A random twiddle table reaches the multiplier ranges and the saturation
# that the project set leaves out
stress=$build/stress
python3 "$root/tests/unit/engine/make_vectors.py" --random-table "$stress"

# Bench clock gate model unless the project provides one
icg=$root/rtl/models/ICGx1_ASAP7_75t_R.v
if [ ! -f "$icg" ]; then
    icg=$root/tests/unit/engine/ICGx1_ASAP7_75t_R.v
fi

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_engine --Mdir "$build/obj" -o tb_engine \
    "$root/tests/unit/engine/tb_engine.sv" \
    "$root/rtl/fde_engine.v" \
    "$root/rtl/fde_addr_gen.v" \
    "$root/rtl/fde_bank_map.v" \
    "$root/rtl/fde_butterfly.v" \
    "$root/rtl/fde_twiddle_table.v" \
    "$root/rtl/fde_twiddle_mult.v" \
    "$root/rtl/fde_booth_dot.v" \
    "$root/rtl/fde_booth_row.v" \
    "$root/rtl/fde_carry_save.v" \
    "$root/rtl/fde_booth_encoder.v" \
    "$root/rtl/fde_clock_gate.v" \
    "$root/rtl/fde_sram_sp_128x64.v" \
    "$root/rtl/models/fakeram7_128x64.v" \
    "$icg" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

status=0
for set in "$cases" "$stress"; do
    log=$build/run_$(basename "$set").log
    "$build/obj/tb_engine" +cases="$set" "$@" > "$log" 2>&1 || true
    grep -v "^pass " "$log" | grep -v "^- " || true
    echo "$set: $(grep -c '^pass ' "$log") blocks passed"
    grep -q "ENGINE BENCH PASS" "$log" || status=1
done
exit $status
