{
  "top": "abelia_sc",
  "files": [
    "build/strip_mask/src/rtl/common/clock_gate.v",
    "build/strip_mask/src/rtl/tile/tile_lane.v",
    "build/strip_mask/src/rtl/tile/seed_store.v",
    "build/strip_mask/src/rtl/tile/sign_accumulator.v",
    "build/strip_mask/src/rtl/tile/tile_result.v",
    "build/strip_mask/src/rtl/tile/road_tile.v",
    "build/strip_mask/src/rtl/top/reset_pipe.v",
    "build/strip_mask/src/rtl/top/strip_ram.v",
    "build/strip_mask/src/rtl/top/cluster_input.v",
    "build/strip_mask/src/rtl/top/config_regs.v",
    "build/strip_mask/src/rtl/top/strip_writer.v",
    "build/strip_mask/src/rtl/top/event_control.v",
    "build/strip_mask/src/rtl/top/seed_picker.v",
    "build/strip_mask/src/rtl/top/satellite_streamer.v",
    "build/strip_mask/src/rtl/top/result_collector.v",
    "build/strip_mask/src/rtl/top/phi_divider.v",
    "build/strip_mask/src/rtl/top/output_buffer.v",
    "build/strip_mask/src/rtl/top/abelia_sc.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8, "target_ns": 0.8}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "abelia_sc_tb",
    "files": ["build/strip_mask/src/tb/abelia_sc_tb.sv"],
    "inc": [],
    "data": ["build/strip_mask/src/tests/cases"],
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
      "+test=back_to_back +seed=10",
      "+test=mask +seed=11",
      "+test=mask_reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/strip_mask/src/model/abelia_sc.py",
  "macros": ["fakeregfile_64x64", "road_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/abelia_sc/config.mk", "sdc": ["constraints/abelia_sc.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
