{
  "top": "rc_cluster",
  "files": [
    "rtl/rc_pkg.sv",
    "rtl/rc_bank_update.sv",
    "rtl/rc_clock_gate.sv",
    "rtl/rc_cluster.sv",
    "rtl/rc_cluster_node.sv",
    "rtl/rc_dump_buffer.sv",
    "rtl/rc_lane.sv",
    "rtl/rc_lane_accumulator.sv",
    "rtl/rc_lane_accumulators.sv",
    "rtl/rc_lane_carrier.sv",
    "rtl/rc_lane_code.sv",
    "rtl/rc_lane_replica.sv",
    "rtl/rc_lane_table.sv",
    "rtl/rc_lane_tap_phase.sv",
    "rtl/rc_lane_wipe.sv",
    "rtl/rc_refill.sv",
    "rtl/rc_sample_buffer.sv",
    "rtl/rc_sequencer.sv",
    "rtl/rc_sram_128x64.sv",
    "rtl/rc_sram_256x32.sv",
    "rtl/rc_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6788,
      "target_ns": 0.6788
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rc_tb",
    "files": [
      "rtl/rc_chip_router.sv",
      "rtl/rc_combiner.sv",
      "rtl/rc_command_split.sv",
      "rtl/rc_discriminator.sv",
      "rtl/rc_dump_merge.sv",
      "rtl/rc_dump_queue.sv",
      "rtl/rc_engine.sv",
      "rtl/rc_engine_node.sv",
      "rtl/rc_estimator.sv",
      "rtl/rc_formatter.sv",
      "rtl/rc_meas_queue.sv",
      "rtl/rc_multiplier.sv",
      "rtl/rc_queue.sv",
      "rtl/rc_reset_control.sv",
      "rtl/rc_ring_bridge.sv",
      "rtl/rc_ring_node.sv",
      "rtl/rc_round_robin.sv",
      "rtl/rc_sample_path.sv",
      "rtl/rc_smoother.sv",
      "rtl/rc_sram_256x128.sv",
      "rtl/rc_sram_256x64.sv",
      "rtl/rc_sync.sv",
      "rtl/rc_top_registers.sv",
      "rtl/rhone_corr.sv",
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
    "instance": "dut.u_cluster0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=refill",
      "+test=integrations",
      "+test=commands",
      "+test=registers",
      "+test=refill_slot_edge"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rc_model_pkg.sv",
  "macros": [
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rc_cluster.tcl",
    "sdc": [
      "constraints/rc_cluster.sdc"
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
