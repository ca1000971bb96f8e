{
  "top": "wrb_top",
  "files": [
    "build/eco_src/rtl/wrb_pkg.sv",
    "build/eco_src/rtl/wrb_clock_gate.sv",
    "build/eco_src/rtl/wrb_sync.sv",
    "build/eco_src/rtl/wrb_reset_sync.sv",
    "build/eco_src/rtl/wrb_sram_64x64.sv",
    "build/eco_src/rtl/wrb_position.sv",
    "build/eco_src/rtl/wrb_slot_table.sv",
    "build/eco_src/rtl/wrb_readout.sv",
    "build/eco_src/rtl/wrb_part.sv",
    "build/eco_src/rtl/wrb_ingress.sv",
    "build/eco_src/rtl/wrb_admit.sv",
    "build/eco_src/rtl/wrb_notify.sv",
    "build/eco_src/rtl/wrb_release.sv",
    "build/eco_src/rtl/wrb_regs.sv",
    "build/eco_src/rtl/wrb_regport.sv",
    "build/eco_src/rtl/wrb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wrb_tb",
    "files": [
      "build/eco_src/tb/wrb_tb_pkg.sv",
      "build/eco_src/tb/wrb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=collisions +seed=2",
      "+test=masks +seed=3",
      "+test=latency +seed=4",
      "+test=reuse +seed=5",
      "+test=enables +seed=6",
      "+test=core_reset +seed=7",
      "+test=reg_reset +seed=8",
      "+test=ack_reset +seed=9",
      "+test=stray +seed=10",
      "+test=depth +seed=11",
      "+test=waiting +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/wrb_model.py",
  "macros": [
    "fakeregfile_64x64",
    "wrb_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wrb_top_func.sdc",
      "constraints/wrb_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transfers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
