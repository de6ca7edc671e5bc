{
  "top": "rhone_corr",
  "files": [
    "rtl/rc_pkg.sv",
    "rtl/rc_bank_update.sv",
    "rtl/rc_chip_router.sv",
    "rtl/rc_clock_gate.sv",
    "rtl/rc_cluster.sv",
    "rtl/rc_cluster_node.sv",
    "rtl/rc_combiner.sv",
    "rtl/rc_command_split.sv",
    "rtl/rc_discriminator.sv",
    "rtl/rc_dump_buffer.sv",
    "rtl/rc_dump_merge.sv",
    "rtl/rc_dump_queue.sv",
    "rtl/rc_engine.sv",
    "rtl/rc_engine_node.sv",
    "rtl/rc_estimator.sv",
    "rtl/rc_formatter.sv",
    "rtl/rc_lane.sv",
    "rtl/rc_lane_accumulator.sv",
    "rtl/rc_lane_accumulators.sv",
    "rtl/rc_lane_carrier.sv",
    "rtl/rc_lane_code.sv",
    "rtl/rc_lane_replica.sv",
    "rtl/rc_lane_table.sv",
    "rtl/rc_lane_tap_phase.sv",
    "rtl/rc_lane_wipe.sv",
    "rtl/rc_meas_queue.sv",
    "rtl/rc_multiplier.sv",
    "rtl/rc_queue.sv",
    "rtl/rc_refill.sv",
    "rtl/rc_reset_control.sv",
    "rtl/rc_ring_bridge.sv",
    "rtl/rc_ring_node.sv",
    "rtl/rc_round_robin.sv",
    "rtl/rc_sample_buffer.sv",
    "rtl/rc_sample_path.sv",
    "rtl/rc_sequencer.sv",
    "rtl/rc_smoother.sv",
    "rtl/rc_sram_128x64.sv",
    "rtl/rc_sram_256x128.sv",
    "rtl/rc_sram_256x32.sv",
    "rtl/rc_sram_256x64.sv",
    "rtl/rc_sram_64x256.sv",
    "rtl/rc_sync.sv",
    "rtl/rc_top_registers.sv",
    "rtl/rhone_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6788,
      "target_ns": 0.6788
    },
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rc_tb",
    "files": [
      "model/rc_model_pkg.sv",
      "tb/rc_tb_pkg.sv",
      "tb/rc_tb.sv",
      "sim/ICGx1_ASAP7_75t_R.sv",
      "sim/fakeram7_128x64.sv",
      "sim/fakeram7_256x32.sv",
      "sim/fakeram7_64x256.sv",
      "sim/fakeram_256x128.sv",
      "sim/fakeram_256x64.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=refill",
      "+test=integrations",
      "+test=commands",
      "+test=registers",
      "+test=overruns",
      "+test=ring_reset_write",
      "+test=setup_collision",
      "+test=request_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rc_model_pkg.sv",
  "macros": [
    {
      "name": "rc_cluster",
      "model": "rtl/rc_cluster.sv"
    },
    {
      "name": "rc_engine",
      "model": "rtl/rc_engine.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "sim/fakeram7_256x32.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "sim/fakeram7_64x256.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "sim/fakeram7_128x64.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "sim/fakeram_256x128.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "sim/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rhone_corr.tcl",
    "sdc": [
      "constraints/rhone_corr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "On potential CBOC/TMBOC common receiver architectures (ION GNSS 2007)",
      "IS-GPS-800, Navstar GPS Space Segment/User Segment L1C Interface"
    ]
  }
}
