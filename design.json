{
  "top": "sugarbird_eq",
  "files": [
    "rtl/eq_adder_tree.sv",
    "rtl/eq_bus_edge.sv",
    "rtl/eq_bus_stage.sv",
    "rtl/eq_chan_in.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_col_hub.sv",
    "rtl/eq_energy.sv",
    "rtl/eq_lane.sv",
    "rtl/eq_lane_sum.sv",
    "rtl/eq_reciprocal.sv",
    "rtl/eq_recursion.sv",
    "rtl/eq_regfile.sv",
    "rtl/eq_regs.sv",
    "rtl/eq_result_out.sv",
    "rtl/eq_row_buffer.sv",
    "rtl/eq_sample_in.sv",
    "rtl/eq_scheduler.sv",
    "rtl/eq_sram.sv",
    "rtl/eq_sram_feeder.sv",
    "rtl/eq_sync.sv",
    "rtl/eq_tile.sv",
    "rtl/eq_tile_ctrl.sv",
    "rtl/sugarbird_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sugarbird_eq_tb",
    "files": [
      "tb/eq_arithmetic.sv",
      "tb/sugarbird_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset +seed=2",
      "+test=config_reset +seed=3",
      "+test=settings +seed=4",
      "+test=back_pressure +seed=5",
      "+test=drain +seed=6",
      "+test=hazard +seed=7",
      "+test=extremes +seed=8",
      "+test=bus +seed=9",
      "+test=registers +seed=10",
      "+test=lengths +seed=11",
      "+test=reset_mid +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sugarbird_model.py",
  "macros": [
    "fakeram_256x128",
    "eq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sugarbird_eq/config.mk",
    "sdc": [
      "constraints/sugarbird_eq/func.sdc"
    ]
  },
  "goal": {
    "figure": "re_interval_x_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
