{
  "top": "sbe_engine",
  "files": [
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_coupling.sv",
    "build/eco/src/rtl/sram_state.sv",
    "build/eco/src/rtl/mac_slice.sv",
    "build/eco/src/rtl/update_unit.sv",
    "build/eco/src/rtl/part_seq.sv",
    "build/eco/src/rtl/sbe_partition.sv",
    "build/eco/src/rtl/sram_position.sv",
    "build/eco/src/rtl/sram_pump.sv",
    "build/eco/src/rtl/ahb_slave.sv",
    "build/eco/src/rtl/cdc_bridge.sv",
    "build/eco/src/rtl/load_stream.sv",
    "build/eco/src/rtl/position_store.sv",
    "build/eco/src/rtl/pump_table.sv",
    "build/eco/src/rtl/best_vector.sv",
    "build/eco/src/rtl/step_ctrl.sv",
    "build/eco/src/rtl/sbe_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbe_tb",
    "files": [
      "build/eco/src/tb/sbe_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +phase_ps=0",
      "+test=rollback +phase_ps=1130 +seed=2",
      "+test=backtoback +phase_ps=2270 +seed=3",
      "+test=walls +phase_ps=410 +seed=4",
      "+test=ecowalls +phase_ps=2890 +seed=9",
      "+test=hostcases +phase_ps=3050 +seed=5",
      "+test=resets +phase_ps=1770 +seed=6 +first_reset=core +verilator+rand+reset+2 +verilator+seed+6",
      "+test=resets +phase_ps=3590 +seed=7 +first_reset=fabric +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +phase_ps=2630 +seed=8 +core_period_ns=1.25 +first_reset=overlap +verilator+rand+reset+2 +verilator+seed+8",
      "+test=resets +phase_ps=990 +seed=10 +first_reset=together +verilator+rand+reset+2 +verilator+seed+10",
      "+test=exact_restore +phase_ps=1490 +seed=11",
      "+test=tolerance +phase_ps=2150 +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sbe.py",
  "macros": [
    "sbe_partition",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sbe_engine/config.mk",
    "sdc": [
      "constraints/sbe_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "step_turnaround_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
