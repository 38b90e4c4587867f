{
  "top": "xei",
  "files": [
    "rtl/xei_reset_sync.sv",
    "rtl/xei_clock_gate.sv",
    "rtl/xei_clock_divider.sv",
    "rtl/xei_sram_256x64.sv",
    "rtl/xei_capture_writer.sv",
    "rtl/xei_pass_sequencer.sv",
    "rtl/xei_delay_line.sv",
    "rtl/xei_lane.sv",
    "rtl/xei_lane_cluster.sv",
    "rtl/xei_normalizer.sv",
    "rtl/xei_seed_streamer.sv",
    "rtl/xei_axi_regs.sv",
    "rtl/xei.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "xei_tb",
    "files": [
      "tb/xei_tb_pkg.sv",
      "tb/xei_tb_axi.sv",
      "tb/xei_tb_capture.sv",
      "tb/xei_tb_seed.sv",
      "tb/xei_tb.sv"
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
      "+test=command_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xei_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "floorplan": {
    "aspect": 1.4,
    "utilization": 0.54,
    "spares": {"tiles": [10, 7], "share": 1.51, "utilization_most": 57}
  },
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/xei_func.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
