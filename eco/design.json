{
  "top": "fde_top",
  "files": [
    "build/eco_src/rtl/fde_top.v",
    "build/eco_src/rtl/fde_sample_skid.v",
    "build/eco_src/rtl/fde_cfg_port.v",
    "build/eco_src/rtl/fde_regs.v",
    "build/eco_src/rtl/fde_sequencer.v",
    "build/eco_src/rtl/fde_estimates.v",
    "build/eco_src/rtl/fde_chinv.v",
    "build/eco_src/rtl/fde_chinv_lane.v",
    "build/eco_src/rtl/fde_booth16.v",
    "build/eco_src/rtl/fde_carry_save.v",
    "build/eco_src/rtl/fde_combiner.v",
    "build/eco_src/rtl/fde_combiner_sum.v",
    "build/eco_src/rtl/fde_combiner_round.v",
    "build/eco_src/rtl/fde_eq_out.v",
    "build/eco_src/rtl/fde_reset_sync.v",
    "build/eco_src/rtl/fde_sync2.v",
    "build/eco_src/rtl/fde_antenna.v",
    "build/eco_src/rtl/fde_slot_ctrl.v",
    "build/eco_src/rtl/fde_fill.v",
    "build/eco_src/rtl/fde_pingpong.v",
    "build/eco_src/rtl/fde_sram_1r1w_128x64.v",
    "build/eco_src/rtl/fde_readout.v",
    "build/eco_src/rtl/fde_sram_sp_256x128.v",
    "build/eco_src/rtl/fde_engine.v",
    "build/eco_src/rtl/fde_addr_gen.v",
    "build/eco_src/rtl/fde_bank_map.v",
    "build/eco_src/rtl/fde_butterfly.v",
    "build/eco_src/rtl/fde_twiddle_mult.v",
    "build/eco_src/rtl/fde_booth_dot.v",
    "build/eco_src/rtl/fde_booth_row.v",
    "build/eco_src/rtl/fde_booth_encoder.v",
    "build/eco_src/rtl/fde_twiddle_table.v",
    "build/eco_src/rtl/fde_sram_sp_128x64.v",
    "build/eco_src/rtl/fde_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fde_top_tb",
    "files": [
      "build/eco_src/tb/fde_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sc_sources",
      "+test=ofdm_stress +seed=2",
      "+test=sc_stress +seed=3",
      "+test=idle_reset +seed=4",
      "+test=core_reset +seed=5",
      "+test=cfg_reset +seed=6",
      "+test=both_reset +seed=7",
      "+test=core_reset_sweep +seed=8",
      "+test=cfg_reset_sweep +seed=9",
      "+test=flush +seed=10",
      "+test=binary_point"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_src/model/fde_model.py",
  "macros": [
    "fde_antenna",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fde_top.mk",
    "sdc": [
      "constraints/fde_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
