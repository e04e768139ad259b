{
  "top": "acq_cluster",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/sync_bit.sv",
    "rtl/cluster/acq_cluster.sv",
    "rtl/cluster/cluster_control.sv",
    "rtl/cluster/code_generator.sv",
    "rtl/cluster/correlator.sv",
    "rtl/cluster/dump_unit.sv",
    "rtl/cluster/epoch_decoder.sv",
    "rtl/cluster/job_intake.sv",
    "rtl/cluster/pass_sequencer.sv",
    "rtl/cluster/peak_detector.sv",
    "rtl/cluster/sample_buffer.sv",
    "rtl/cluster/sample_reader.sv",
    "rtl/cluster/sample_writer.sv",
    "rtl/cluster/tap_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acq_tb",
    "files": [
      "rtl/top/acq_top.sv",
      "rtl/top/axi_slave.sv",
      "rtl/top/channelizer.sv",
      "rtl/top/channelizer_lane.sv",
      "rtl/top/cluster_counters.sv",
      "rtl/top/epoch_monitor.sv",
      "rtl/top/job_sender.sv",
      "rtl/top/peak_capture.sv",
      "rtl/top/peak_handoff.sv",
      "rtl/top/register_file.sv",
      "rtl/top/result_unit.sv",
      "rtl/top/sample_fifo.sv",
      "rtl/top/scheduler.sv",
      "rtl/top/stream_relay.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/workload",
      "tests/cases/registers",
      "tests/cases/epoch_faults",
      "tests/cases/reset_min",
      "tests/cases/reset_cross",
      "tests/cases/window_faults"
    ],
    "seconds": 40,
    "instance": "dut.u_cluster_0",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=epoch_faults",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_cross",
      "+test=window_faults"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/acq_cluster/func.sdc"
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