{
  "top": "held_gate",
  "files": [
    "rtl/common/clock_gate.sv",
    "tests/cases/gating_bad/held_gate.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    }
  ],
  "bench": {
    "top": "held_gate_tb",
    "files": [
      "tests/cases/gating_bad/held_gate_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  }
}
