{
  "top": "gansu_fec",
  "files": [
    "build/lanes2_lp2/src/rtl/fec_gf_mul.v",
    "build/lanes2_lp2/src/rtl/fec_gf_inv.v",
    "build/lanes2_lp2/src/rtl/fec_clock_gate.v",
    "build/lanes2_lp2/src/rtl/fec_sync.v",
    "build/lanes2_lp2/src/rtl/fec_reset_sync.v",
    "build/lanes2_lp2/src/rtl/fec_sram_256x32.v",
    "build/lanes2_lp2/src/rtl/fec_sram_1024x8.v",
    "build/lanes2_lp2/src/rtl/fec_tile.v",
    "build/lanes2_lp2/src/rtl/fec_flags.v",
    "build/lanes2_lp2/src/rtl/fec_syndrome.v",
    "build/lanes2_lp2/src/rtl/fec_bm.v",
    "build/lanes2_lp2/src/rtl/fec_chien_forney.v",
    "build/lanes2_lp2/src/rtl/fec_lane.v",
    "build/lanes2_lp2/src/rtl/fec_mover.v",
    "build/lanes2_lp2/src/rtl/fec_frame_ctrl.v",
    "build/lanes2_lp2/src/rtl/fec_apb_regs.v",
    "build/lanes2_lp2/src/rtl/gansu_fec.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "apb_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gansu_fec_tb",
    "files": [
      "build/lanes2_lp2/src/tb/gansu_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=both_resets +seed=6 +lanes=2",
      "+test=case +case=sizes_512 +lanes=2",
      "+test=core_reset +seed=4 +lanes=2",
      "+test=apb_reset +seed=5 +lanes=2",
      "+test=workload +lanes=2",
      "+test=registers +seed=3 +lanes=2",
      "+test=refill_sweep +lanes=2",
      "+test=irq_frame +lanes=2",
      "+test=irq_core_reset +lanes=2",
      "+test=irq_apb_reset +lanes=2",
      "+test=start_refused +lanes=2",
      "+test=start_races +lanes=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/fec_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "row_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "GANSU_FEC_LANES": "2"
  }
}
