{
  "top": "nantong_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_twiddle_pkg.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_256x128.sv",
    "rtl/acq_sram_256x64.sv",
    "rtl/acq_ring.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_code_load.sv",
    "rtl/acq_block_scale.sv",
    "rtl/acq_twiddle.sv",
    "rtl/acq_butterfly.sv",
    "rtl/acq_fft_control.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_crossbar.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_peak.sv",
    "rtl/nantong_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9765625, "target_ns": 0.9765625},
    {"port": "ring_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "nantong_acq_tb",
    "files": ["tb/nantong_acq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=capture",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=status",
      "+test=ties",
      "+test=multi",
      "+test=doppler",
      "+test=weak",
      "+test=plateau",
      "+test=power_up"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "hypothesis_cycles_at_4_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
