{
  "top": "fde_antenna",
  "files": [
    "rtl/fde_antenna.v",
    "rtl/fde_slot_ctrl.v",
    "rtl/fde_fill.v",
    "rtl/fde_pingpong.v",
    "rtl/fde_sram_1r1w_128x64.v",
    "rtl/fde_readout.v",
    "rtl/fde_sram_sp_256x128.v",
    "rtl/fde_engine.v",
    "rtl/fde_addr_gen.v",
    "rtl/fde_bank_map.v",
    "rtl/fde_butterfly.v",
    "rtl/fde_twiddle_mult.v",
    "rtl/fde_booth_dot.v",
    "rtl/fde_booth_row.v",
    "rtl/fde_booth_encoder.v",
    "rtl/fde_twiddle_table.v",
    "rtl/fde_sram_sp_128x64.v",
    "rtl/fde_clock_gate.v",
    "rtl/fde_carry_save.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fde_top_tb",
    "files": [
      "rtl/fde_top.v",
      "rtl/fde_sample_skid.v",
      "rtl/fde_cfg_port.v",
      "rtl/fde_regs.v",
      "rtl/fde_sequencer.v",
      "rtl/fde_estimates.v",
      "rtl/fde_chinv.v",
      "rtl/fde_chinv_lane.v",
      "rtl/fde_booth16.v",
      "rtl/fde_combiner.v",
      "rtl/fde_combiner_sum.v",
      "rtl/fde_combiner_round.v",
      "rtl/fde_eq_out.v",
      "rtl/fde_reset_sync.v",
      "rtl/fde_sync2.v",
      "tb/fde_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_antenna0",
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
  "model": "model/fde_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fde_antenna.mk",
    "sdc": [
      "constraints/fde_antenna.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
