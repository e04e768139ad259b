{
  "top": "acq_top_rect",
  "files": [
    "build/acq_top_rect/src/rtl/common/clock_gate.sv",
    "build/acq_top_rect/src/rtl/common/reset_sync.sv",
    "build/acq_top_rect/src/rtl/common/sram_256x32.sv",
    "build/acq_top_rect/src/rtl/common/sram_512x64.sv",
    "build/acq_top_rect/src/rtl/common/sync_bit.sv",
    "build/acq_top_rect/src/rtl/cluster/acq_cluster.sv",
    "build/acq_top_rect/src/rtl/cluster/cluster_control.sv",
    "build/acq_top_rect/src/rtl/cluster/code_generator.sv",
    "build/acq_top_rect/src/rtl/cluster/correlator.sv",
    "build/acq_top_rect/src/rtl/cluster/dump_unit.sv",
    "build/acq_top_rect/src/rtl/cluster/epoch_decoder.sv",
    "build/acq_top_rect/src/rtl/cluster/job_intake.sv",
    "build/acq_top_rect/src/rtl/cluster/pass_sequencer.sv",
    "build/acq_top_rect/src/rtl/cluster/peak_detector.sv",
    "build/acq_top_rect/src/rtl/cluster/sample_buffer.sv",
    "build/acq_top_rect/src/rtl/cluster/sample_reader.sv",
    "build/acq_top_rect/src/rtl/cluster/sample_writer.sv",
    "build/acq_top_rect/src/rtl/cluster/tap_array.sv",
    "build/acq_top_rect/src/rtl/top/acq_top.sv",
    "build/acq_top_rect/src/rtl/top/axi_slave.sv",
    "build/acq_top_rect/src/rtl/top/channelizer.sv",
    "build/acq_top_rect/src/rtl/top/channelizer_lane.sv",
    "build/acq_top_rect/src/rtl/top/cluster_counters.sv",
    "build/acq_top_rect/src/rtl/top/epoch_monitor.sv",
    "build/acq_top_rect/src/rtl/top/job_sender.sv",
    "build/acq_top_rect/src/rtl/top/peak_capture.sv",
    "build/acq_top_rect/src/rtl/top/peak_handoff.sv",
    "build/acq_top_rect/src/rtl/top/register_file.sv",
    "build/acq_top_rect/src/rtl/top/result_unit.sv",
    "build/acq_top_rect/src/rtl/top/sample_fifo.sv",
    "build/acq_top_rect/src/rtl/top/scheduler.sv",
    "build/acq_top_rect/src/rtl/top/stream_relay.sv"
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
      "build/acq_top_rect/src/tb/acq_tb.sv"
    ],
    "inc": [
      "build/acq_top_rect/src/tb"
    ],
    "data": [
      "build/acq_top_rect/src/tests/cases/workload",
      "build/acq_top_rect/src/tests/cases/registers",
      "build/acq_top_rect/src/tests/cases/epoch_faults",
      "build/acq_top_rect/src/tests/cases/reset_min",
      "build/acq_top_rect/src/tests/cases/reset_cross",
      "build/acq_top_rect/src/tests/cases/window_faults"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/acq_top_rect/src/tests/cases",
      "+test=registers +cases=build/acq_top_rect/src/tests/cases",
      "+test=epoch_faults +cases=build/acq_top_rect/src/tests/cases",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+1 +cases=build/acq_top_rect/src/tests/cases",
      "+test=reset_cross +cases=build/acq_top_rect/src/tests/cases",
      "+test=window_faults +cases=build/acq_top_rect/src/tests/cases"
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
