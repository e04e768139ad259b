{
  "top": "acq_top",
  "files": [
    "build/time_overwrite/src/rtl/common/clock_gate.sv",
    "build/time_overwrite/src/rtl/common/reset_sync.sv",
    "build/time_overwrite/src/rtl/common/sram_256x32.sv",
    "build/time_overwrite/src/rtl/common/sram_512x64.sv",
    "build/time_overwrite/src/rtl/common/sync_bit.sv",
    "build/time_overwrite/src/rtl/cluster/acq_cluster.sv",
    "build/time_overwrite/src/rtl/cluster/cluster_control.sv",
    "build/time_overwrite/src/rtl/cluster/code_generator.sv",
    "build/time_overwrite/src/rtl/cluster/correlator.sv",
    "build/time_overwrite/src/rtl/cluster/dump_unit.sv",
    "build/time_overwrite/src/rtl/cluster/epoch_decoder.sv",
    "build/time_overwrite/src/rtl/cluster/job_intake.sv",
    "build/time_overwrite/src/rtl/cluster/pass_sequencer.sv",
    "build/time_overwrite/src/rtl/cluster/peak_detector.sv",
    "build/time_overwrite/src/rtl/cluster/sample_buffer.sv",
    "build/time_overwrite/src/rtl/cluster/sample_reader.sv",
    "build/time_overwrite/src/rtl/cluster/sample_writer.sv",
    "build/time_overwrite/src/rtl/cluster/tap_array.sv",
    "build/time_overwrite/src/rtl/top/acq_top.sv",
    "build/time_overwrite/src/rtl/top/axi_slave.sv",
    "build/time_overwrite/src/rtl/top/channelizer.sv",
    "build/time_overwrite/src/rtl/top/channelizer_lane.sv",
    "build/time_overwrite/src/rtl/top/cluster_counters.sv",
    "build/time_overwrite/src/rtl/top/epoch_monitor.sv",
    "build/time_overwrite/src/rtl/top/job_sender.sv",
    "build/time_overwrite/src/rtl/top/peak_capture.sv",
    "build/time_overwrite/src/rtl/top/peak_handoff.sv",
    "build/time_overwrite/src/rtl/top/register_file.sv",
    "build/time_overwrite/src/rtl/top/result_unit.sv",
    "build/time_overwrite/src/rtl/top/sample_fifo.sv",
    "build/time_overwrite/src/rtl/top/scheduler.sv",
    "build/time_overwrite/src/rtl/top/stream_relay.sv"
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
      "build/time_overwrite/src/tb/acq_tb.sv"
    ],
    "inc": [
      "build/time_overwrite/src/tb"
    ],
    "data": [
      "build/time_overwrite/src/tests/cases/workload",
      "build/time_overwrite/src/tests/cases/registers",
      "build/time_overwrite/src/tests/cases/epoch_faults",
      "build/time_overwrite/src/tests/cases/reset_min",
      "build/time_overwrite/src/tests/cases/reset_cross"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/time_overwrite/src/tests/cases",
      "+test=registers +cases=build/time_overwrite/src/tests/cases",
      "+test=epoch_faults +cases=build/time_overwrite/src/tests/cases",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+1 +cases=build/time_overwrite/src/tests/cases",
      "+test=reset_cross +cases=build/time_overwrite/src/tests/cases"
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
