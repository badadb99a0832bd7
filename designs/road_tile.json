{
  "top": "road_tile",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/tile/tile_lane.v",
    "rtl/tile/seed_store.v",
    "rtl/tile/sign_accumulator.v",
    "rtl/tile/tile_result.v",
    "rtl/tile/road_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "abelia_sc_tb",
    "files": [
      "sim/fakeregfile_64x64.v",
      "rtl/top/reset_pipe.v",
      "rtl/top/strip_ram.v",
      "rtl/top/cluster_input.v",
      "rtl/top/config_regs.v",
      "rtl/top/strip_writer.v",
      "rtl/top/event_control.v",
      "rtl/top/seed_picker.v",
      "rtl/top/satellite_streamer.v",
      "rtl/top/result_collector.v",
      "rtl/top/phi_divider.v",
      "rtl/top/output_buffer.v",
      "rtl/top/abelia_sc.v",
      "tb/abelia_sc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=full84 +seed=2",
      "+test=stall +seed=3",
      "+test=stalls +seed=4",
      "+test=config +seed=5",
      "+test=reset +seed=6",
      "+test=edges +seed=7",
      "+test=limits +seed=8",
      "+test=short +seed=9",
      "+test=back_to_back +seed=10"
    ],
    "instance": "dut.u_tile_00"
  },
  "spec": "doc/specification.rst",
  "model": "model/abelia_sc.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/road_tile/config.mk",
    "sdc": [
      "constraints/road_tile.sdc"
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
