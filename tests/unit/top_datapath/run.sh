#!/bin/sh
# ============================================================================
# run.sh
# Top datapath unit benches
# ============================================================================

# Cases are generated into build/top_datapath/cases from the model.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/top_datapath
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$OUT/cases"
cd "$ROOT"

python3 tests/unit/top_datapath/gen_cases.py "$OUT/cases"

RTL="rtl/fde_carry_save.v rtl/fde_booth16.v rtl/fde_chinv_lane.v rtl/fde_chinv.v
     rtl/fde_estimates.v rtl/fde_combiner.v rtl/fde_combiner_sum.v rtl/fde_combiner_round.v
     rtl/fde_eq_out.v rtl/fde_sram_sp_256x128.v rtl/fde_clock_gate.v rtl/models/fakeram_256x128.v"

status=0
for lanes in 1 2 3; do
    iverilog -g2005 -s tb_chinv -Ptb_chinv.LANES=$lanes -o "$OUT/tb_chinv_$lanes.vvp" \
        tests/unit/top_datapath/tb_chinv.v $RTL "$CELLS" 2>"$OUT/iverilog.log"
    for name in chinv_random chinv_edge chinv_full; do
        vvp -n "$OUT/tb_chinv_$lanes.vvp" +case="$OUT/cases/$name" | tee "$OUT/$name.$lanes.log" | grep -E "PASS|FAIL|ERROR" | head -20
        grep -q "^PASS" "$OUT/$name.$lanes.log" || status=1
    done
done

iverilog -g2005 -s tb_recip -o "$OUT/tb_recip.vvp" tests/unit/top_datapath/tb_recip.v $RTL "$CELLS" 2>"$OUT/iverilog.log"
vvp -n "$OUT/tb_recip.vvp" | tee "$OUT/recip.log" | grep -E "PASS|FAIL|ERROR" | head -20
grep -q "^PASS" "$OUT/recip.log" || status=1

iverilog -g2005 -s tb_combiner -o "$OUT/tb_combiner.vvp" tests/unit/top_datapath/tb_combiner.v $RTL "$CELLS" 2>"$OUT/iverilog.log"
for seed in 1 2 3; do
    vvp -n "$OUT/tb_combiner.vvp" +case="$OUT/cases/comb_round" +seed=$seed | tee "$OUT/comb_round.$seed.log" | grep -E "PASS|FAIL|ERROR" | head -20
    grep -q "^PASS" "$OUT/comb_round.$seed.log" || status=1
done

exit $status
