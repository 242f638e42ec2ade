{
  "top": "eq_tile",
  "files": [
    "rtl/eq_clock_gate.sv",
    "rtl/eq_bus_stage.sv",
    "rtl/eq_regfile.sv",
    "rtl/eq_row_buffer.sv",
    "rtl/eq_lane.sv",
    "rtl/eq_lane_sum.sv",
    "rtl/eq_energy.sv",
    "rtl/eq_tile_ctrl.sv",
    "rtl/eq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eq_tile_tb",
    "files": [
      "tb/eq_arithmetic.sv",
      "tb/eq_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 1,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=mf",
      "+test=p1_p2 +seed=2",
      "+test=schedule +seed=3",
      "+test=gaps +seed=4",
      "+test=bypass +seed=5",
      "+test=extremes +seed=6",
      "+test=reset +seed=7",
      "+test=bus +seed=8",
      "+test=cut +seed=9",
      "+test=sample_timing +seed=10"
    ]
  },
  "spec": "doc/tile.rst",
  "model": "model/sugarbird_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_tile/config.mk",
    "sdc": [
      "constraints/eq_tile/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
