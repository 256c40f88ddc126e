{
  "top": "giu",
  "files": [
    "rtl/giu_sync.v",
    "rtl/giu_reset_sync.v",
    "rtl/giu_clock_mux.v",
    "rtl/giu_icg.v",
    "rtl/giu_sram_sp.v",
    "rtl/giu_sram_2p.v",
    "rtl/giu_ingress.v",
    "rtl/giu_staging.v",
    "rtl/giu_chan_bank.v",
    "rtl/giu_inv_bank.v",
    "rtl/giu_apb.v",
    "rtl/giu_lane.v",
    "rtl/giu_reduce.v",
    "rtl/giu_recip.v",
    "rtl/giu_vector.v",
    "rtl/giu_drift.v",
    "rtl/giu_seq.v",
    "rtl/giu_core.v",
    "rtl/giu.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "giu_tb",
    "files": ["tb/giu_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=join_leave", "+test=precoder", "+test=rebuild", "+test=errors",
                 "+test=reset_core", "+test=reset_apb", "+test=reset_both", "+test=reset_sweep",
                 "+test=config_change", "+test=strong_weak", "+test=equal_rebuild"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/giu_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/giu_func.sdc"]},
  "goal": {"figure": "bench_report_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
