{
  "top": "acq_top",
  "files": [
    "build/epoch_late_bound/src/rtl/common/clock_gate.sv",
    "build/epoch_late_bound/src/rtl/common/reset_sync.sv",
    "build/epoch_late_bound/src/rtl/common/sram_256x32.sv",
    "build/epoch_late_bound/src/rtl/common/sram_512x64.sv",
    "build/epoch_late_bound/src/rtl/common/sync_bit.sv",
    "build/epoch_late_bound/src/rtl/cluster/acq_cluster.sv",
    "build/epoch_late_bound/src/rtl/cluster/cluster_control.sv",
    "build/epoch_late_bound/src/rtl/cluster/code_generator.sv",
    "build/epoch_late_bound/src/rtl/cluster/correlator.sv",
    "build/epoch_late_bound/src/rtl/cluster/dump_unit.sv",
    "build/epoch_late_bound/src/rtl/cluster/epoch_decoder.sv",
    "build/epoch_late_bound/src/rtl/cluster/job_intake.sv",
    "build/epoch_late_bound/src/rtl/cluster/pass_sequencer.sv",
    "build/epoch_late_bound/src/rtl/cluster/peak_detector.sv",
    "build/epoch_late_bound/src/rtl/cluster/sample_buffer.sv",
    "build/epoch_late_bound/src/rtl/cluster/sample_reader.sv",
    "build/epoch_late_bound/src/rtl/cluster/sample_writer.sv",
    "build/epoch_late_bound/src/rtl/cluster/tap_array.sv",
    "build/epoch_late_bound/src/rtl/top/acq_top.sv",
    "build/epoch_late_bound/src/rtl/top/axi_slave.sv",
    "build/epoch_late_bound/src/rtl/top/channelizer.sv",
    "build/epoch_late_bound/src/rtl/top/channelizer_lane.sv",
    "build/epoch_late_bound/src/rtl/top/cluster_counters.sv",
    "build/epoch_late_bound/src/rtl/top/epoch_monitor.sv",
    "build/epoch_late_bound/src/rtl/top/job_sender.sv",
    "build/epoch_late_bound/src/rtl/top/peak_capture.sv",
    "build/epoch_late_bound/src/rtl/top/peak_handoff.sv",
    "build/epoch_late_bound/src/rtl/top/register_file.sv",
    "build/epoch_late_bound/src/rtl/top/result_unit.sv",
    "build/epoch_late_bound/src/rtl/top/sample_fifo.sv",
    "build/epoch_late_bound/src/rtl/top/scheduler.sv",
    "build/epoch_late_bound/src/rtl/top/stream_relay.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "axi_clk",
      "period_ns": 15.686,
      "target_ns": 15.686
    },
    {
      "port": "smp_clk",
      "period_ns": 61.094,
      "target_ns": 61.094
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "build/epoch_late_bound/src/tb/acq_tb.sv"
    ],
    "inc": [
      "build/epoch_late_bound/src/tb"
    ],
    "data": [
      "build/epoch_late_bound/src/tests/cases/workload",
      "build/epoch_late_bound/src/tests/cases/registers",
      "build/epoch_late_bound/src/tests/cases/epoch_faults",
      "build/epoch_late_bound/src/tests/cases/reset_min",
      "build/epoch_late_bound/src/tests/cases/reset_cross"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/epoch_late_bound/src/tests/cases",
      "+test=registers +cases=build/epoch_late_bound/src/tests/cases",
      "+test=epoch_faults +cases=build/epoch_late_bound/src/tests/cases",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+1 +cases=build/epoch_late_bound/src/tests/cases",
      "+test=reset_cross +cases=build/epoch_late_bound/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "acq_cluster"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/acq_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_ms_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
