#!/usr/bin/env bash
# ==============================================================================
#  run.sh : unit benches of the top control (Icarus)
# ==============================================================================
set -euo pipefail

cd "$(dirname "$0")/../../.."
out="${BUILD_DIR:-build/top_ctrl}"
mkdir -p "$out"
bench=tests/unit/top_ctrl
icg="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
failed=0

check() {
    local log="$1"
    if grep -q '^PASS' "$log" && ! grep -q '^FAIL' "$log"; then
        echo "PASS $(basename "$log" .log)"
    else
        echo "FAIL $(basename "$log" .log)"
        failed=1
    fi
}

# ------------------------------------------------------------------ register port
iverilog -g2005 -o "$out/tb_register_port.vvp" -s tb_register_port \
    $bench/tb_register_port.v rtl/fde_cfg_port.v rtl/fde_regs.v rtl/fde_sync2.v rtl/fde_reset_sync.v
vvp -n "$out/tb_register_port.vvp" > "$out/register_port.log" 2>&1 || true
check "$out/register_port.log"

# ------------------------------------------------------------------ sequencer
iverilog -g2005 -o "$out/tb_sequencer.vvp" -s tb_sequencer \
    $bench/tb_sequencer.v $bench/tb_partition_model.v $bench/tb_combiner_model.v \
    $bench/tb_eq_out_model.v $bench/tb_chinv_model.v rtl/fde_sequencer.v
for scenario in 1 2 3 4 5 6 7; do
    vvp -n "$out/tb_sequencer.vvp" +scenario=$scenario > "$out/sequencer_$scenario.log" 2>&1 || true
    check "$out/sequencer_$scenario.log"
    grep '^FIGURE' "$out/sequencer_$scenario.log" || true
done

# ------------------------------------------------------------------ integration
iverilog -g2005 -o "$out/tb_top_smoke.vvp" -s tb_top_smoke \
    $bench/tb_top_smoke.v rtl/*.v rtl/models/*.v "$icg" 2> "$out/tb_top_smoke.build.log"
vvp -n "$out/tb_top_smoke.vvp" > "$out/top_smoke_ofdm.log" 2>&1 || true
check "$out/top_smoke_ofdm.log"
vvp -n "$out/tb_top_smoke.vvp" +single_carrier > "$out/top_smoke_sc.log" 2>&1 || true
check "$out/top_smoke_sc.log"

exit $failed
