{
  "top": "labasa_pnc",
  "files": [
    "rtl/pnc_sync.sv",
    "rtl/pnc_reset_sync.sv",
    "rtl/pnc_clock_div.sv",
    "rtl/pnc_clock_mux.sv",
    "rtl/pnc_clock_gate.sv",
    "rtl/pnc_sram_256x64.sv",
    "rtl/pnc_sram_256x256.sv",
    "rtl/pnc_clock_reset.sv",
    "rtl/pnc_sample_fifo.sv",
    "rtl/pnc_sample_store.sv",
    "rtl/pnc_est_queue.sv",
    "rtl/pnc_complex_multiply.sv",
    "rtl/pnc_trajectory.sv",
    "rtl/pnc_interp.sv",
    "rtl/pnc_derotator.sv",
    "rtl/pnc_front.sv",
    "rtl/pnc_twiddle.sv",
    "rtl/pnc_fft_permute.sv",
    "rtl/pnc_fft_butterfly.sv",
    "rtl/pnc_fft_ctrl.sv",
    "rtl/pnc_bin_out.sv",
    "rtl/pnc_fft.sv",
    "rtl/pnc_axil_regs.sv",
    "rtl/labasa_pnc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "fe_clk", "period_ns": 2.034, "target_ns": 2.034}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fe_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pnc_tb",
    "files": ["tb/pnc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=errors",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=reset_both",
      "+test=saturation",
      "+test=ncp",
      "+test=scale_enable",
      "+test=pairing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pnc_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
