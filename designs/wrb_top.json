{
  "top": "wrb_top",
  "files": [
    "rtl/wrb_pkg.sv",
    "rtl/wrb_clock_gate.sv",
    "rtl/wrb_sync.sv",
    "rtl/wrb_reset_sync.sv",
    "rtl/wrb_sram_64x64.sv",
    "rtl/wrb_position.sv",
    "rtl/wrb_slot_table.sv",
    "rtl/wrb_readout.sv",
    "rtl/wrb_part.sv",
    "rtl/wrb_ingress.sv",
    "rtl/wrb_admit.sv",
    "rtl/wrb_notify.sv",
    "rtl/wrb_release.sv",
    "rtl/wrb_regs.sv",
    "rtl/wrb_regport.sv",
    "rtl/wrb_top.sv"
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
      "tb/wrb_tb_pkg.sv",
      "tb/wrb_tb.sv"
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
