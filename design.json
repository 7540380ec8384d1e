{
 "top": "crdsa_sic",
 "files": [
  "rtl/engine_pkg.sv",
  "rtl/prefix_adder.sv",
  "rtl/sine_table.sv",
  "rtl/complex_mac.sv",
  "rtl/cordic_vectoring.sv",
  "rtl/correlator.sv",
  "rtl/solver.sv",
  "rtl/regenerator.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_1024x64.sv",
  "rtl/frame_writer.sv",
  "rtl/frame_store.sv",
  "rtl/symbol_buffer.sv",
  "rtl/job_control.sv",
  "rtl/subtract_readout.sv",
  "rtl/bist_engine.sv",
  "rtl/sic_carrier.sv",
  "rtl/clock_mux.sv",
  "rtl/sram_256x32.sv",
  "rtl/test_clocking.sv",
  "rtl/sample_stage.sv",
  "rtl/burst_receiver.sv",
  "rtl/slot_state.sv",
  "rtl/dispatcher.sv",
  "rtl/replica_scheduler.sv",
  "rtl/clean_merge.sv",
  "rtl/ahb_regs.sv",
  "rtl/core_regs.sv",
  "rtl/tap.sv",
  "rtl/mbist_ctrl.sv",
  "rtl/crdsa_sic.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 9.52,
   "target_ns": 9.52
  },
  {
   "port": "hclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "tck",
   "period_ns": 50.0,
   "target_ns": 50.0
  },
  {
   "port": "test_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "crdsa_sic_tb",
  "files": [
   "tb/ahb_master.sv",
   "tb/tap_driver.sv",
   "tb/crdsa_sic_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=mbist",
   "+test=mbist_trst",
   "+test=reset_core",
   "+test=reset_ahb",
   "+test=reset_tap",
   "+test=swap_rmw",
   "+test=swap_backpressure",
   "+test=burst_rules",
   "+test=registers",
   "+test=frame_reuse",
   "+test=test_clocks"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/crdsa_model/datapath.py",
 "macros": [
  "sic_carrier",
  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/crdsa_sic/config.mk",
  "sdc": [
   "constraints/crdsa_sic.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cancel_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}