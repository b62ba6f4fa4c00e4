{
  "top": "ulc_part",
  "files": [
    "rtl/ulc_pkg.sv",
    "rtl/ulc_clock_gate.sv",
    "rtl/ulc_part.sv",
    "rtl/ulc_part_arbiter.sv",
    "rtl/ulc_part_cmac.sv",
    "rtl/ulc_part_combiner.sv",
    "rtl/ulc_part_downdate.sv",
    "rtl/ulc_part_load_queue.sv",
    "rtl/ulc_part_multiplier.sv",
    "rtl/ulc_part_readback.sv",
    "rtl/ulc_part_samples.sv",
    "rtl/ulc_part_word_map.sv",
    "rtl/ulc_wram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ulc_tb",
    "files": [
      "rtl/ulc_cross_receive.sv",
      "rtl/ulc_cross_send.sv",
      "rtl/ulc_ctrl.sv",
      "rtl/ulc_detector.sv",
      "rtl/ulc_distribute.sv",
      "rtl/ulc_downdate.sv",
      "rtl/ulc_edge.sv",
      "rtl/ulc_fault_ctrl.sv",
      "rtl/ulc_final_add.sv",
      "rtl/ulc_gram.sv",
      "rtl/ulc_join.sv",
      "rtl/ulc_lane.sv",
      "rtl/ulc_load_router.sv",
      "rtl/ulc_out_fifo.sv",
      "rtl/ulc_reciprocal.sv",
      "rtl/ulc_reset_pipe.sv",
      "rtl/ulc_reset_sync.sv",
      "rtl/ulc_ring_node.sv",
      "rtl/ulc_sync.sv",
      "rtl/ulc_top.sv",
      "tb/ulc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/set0_dd12_weights.hex",
      "tests/cases/set0_dd5_21_weights.hex",
      "tests/cases/set0_dd5_weights.hex",
      "tests/cases/set0_gram.hex",
      "tests/cases/set0_weights.hex",
      "tests/cases/set1_dd30_5_weights.hex",
      "tests/cases/set1_dd30_weights.hex",
      "tests/cases/set1_gram.hex",
      "tests/cases/set1_weights.hex",
      "tests/cases/set2_dd0_weights.hex",
      "tests/cases/set2_gram.hex",
      "tests/cases/set2_weights.hex",
      "tests/cases/smp0_lane0.hex",
      "tests/cases/smp0_lane1.hex",
      "tests/cases/smp0_lane2.hex",
      "tests/cases/smp0_lane3.hex",
      "tests/cases/smp0_set0_dd5_21_out.hex",
      "tests/cases/smp0_set0_out.hex",
      "tests/cases/smp0_set2_dd0_out.hex",
      "tests/cases/smp0_set2_out.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=load_swap",
      "+test=ordering",
      "+test=faults",
      "+test=ring",
      "+test=resets",
      "+test=reset_length +verilator+rand+reset+2 +verilator+seed+7",
      "+test=extremes",
      "+test=arming",
      "+test=handshakes +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "instance": "dut.u_part_nw"
  },
  "spec": "doc/plan.rst",
  "model": "model/ulc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ulc_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "subcarrier_mac_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
