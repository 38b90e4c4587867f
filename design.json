{
  "top": "xei",
  "files": [
    "build/eco5/rtl/xei_reset_sync.sv",
    "build/eco5/rtl/xei_reset_sync_held.sv",
    "build/eco5/rtl/xei_reset_sync_gated.sv",
    "build/eco5/rtl/xei_synchronizer.sv",
    "build/eco5/rtl/xei_clock_gate.sv",
    "build/eco5/rtl/xei_clock_divider.sv",
    "build/eco5/rtl/xei_sram_256x64.sv",
    "build/eco5/rtl/xei_capture_writer.sv",
    "build/eco5/rtl/xei_pass_sequencer.sv",
    "build/eco5/rtl/xei_delay_line.sv",
    "build/eco5/rtl/xei_lane.sv",
    "build/eco5/rtl/xei_lane_cluster.sv",
    "build/eco5/rtl/xei_normalizer.sv",
    "build/eco5/rtl/xei_seed_streamer.sv",
    "build/eco5/rtl/xei_axi_regs.sv",
    "build/eco5/rtl/xei.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "xei_tb",
    "files": [
      "build/eco4/tb/xei_tb_pkg.sv",
      "build/eco4/tb/xei_tb_axi.sv",
      "build/eco4/tb/xei_tb_capture.sv",
      "build/eco4/tb/xei_tb_seed.sv",
      "build/eco4/tb/xei_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=all_victims",
      "+test=capture_gaps",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi_access",
      "+test=abort",
      "+test=normalizer",
      "+test=back_to_back",
      "+test=command_edges",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xei_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "floorplan": {
    "core": [163.296, 116.64],
    "start_utilization": [0.535, 0.545],
    "final_utilization_most": 0.57,
    "spares": {"tiles": [10, 7], "share": 1.52, "utilization_most": 57.5}
  },
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/xei_func.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
