{
 "top": "rex_tap",
 "files": [
  "rtl/rex_tap.v",
  "rtl/rex_linebuf.v",
  "rtl/rex_correlator.v",
  "rtl/rex_lattice.v",
  "rtl/rex_resampler.v",
  "rtl/rex_cluster_fifo.v",
  "rtl/rex_reset_sync.v",
  "rtl/ihp/rex_clock_gate.v",
  "rtl/ihp/rex_sram_2p512x32.v"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.47,
   "target_ns": 8.47
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "rex_top_tb",
  "files": [
   "rtl/rex_top.v",
   "rtl/rex_axi_regs.v",
   "rtl/rex_mask_store.v",
   "rtl/rex_merge.v",
   "rtl/rex_station.v",
   "rtl/rex_tracking.v",
   "rtl/rex_divider.v",
   "rtl/ihp/rex_sram_1p256x32.v",
   "tb/rex_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/*/*.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=stall",
   "+test=overstall",
   "+test=short",
   "+test=skew",
   "+test=core_reset",
   "+test=axi_reset",
   "+test=swap",
   "+test=drift",
   "+test=edges",
   "+test=seam",
   "+test=yaw"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_tap0"
 },
 "spec": "doc/specification.rst",
 "model": "model/rex_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/rex_tap/config.mk",
  "sdc": [
   "constraints/rex_tap_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
