{
 "top": "serles_btk",
 "files": [
  "rtl/btk_pkg.sv",
  "rtl/background.sv",
  "rtl/bist_collar.sv",
  "rtl/bist_seq.sv",
  "rtl/btk_clkgate.sv",
  "rtl/btk_clkmux.sv",
  "rtl/btk_core.sv",
  "rtl/btk_reset_sync.sv",
  "rtl/btk_sram_1p.sv",
  "rtl/btk_sram_2p.sv",
  "rtl/btk_sync.sv",
  "rtl/correction.sv",
  "rtl/labeler.sv",
  "rtl/moment_merge.sv",
  "rtl/moments.sv",
  "rtl/pix_fifo.sv",
  "rtl/pix_port.sv",
  "rtl/readout.sv",
  "rtl/readout_first_set.sv",
  "rtl/regfile.sv",
  "rtl/report.sv",
  "rtl/serles_btk.sv",
  "rtl/spi_slave.sv",
  "rtl/spot_filter.sv",
  "rtl/test_ctrl.sv",
  "rtl/track_assoc.sv",
  "rtl/track_divider.sv",
  "rtl/track_filter.sv",
  "rtl/track_unit.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "pix_clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "spi_sck",
   "period_ns": 40,
   "target_ns": 40
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "btk_tb",
  "files": [
   "model/btk_model.sv",
   "tb/btk_scene_pkg.sv",
   "tb/spi_master.sv",
   "tb/sensor_driver.sv",
   "tb/report_monitor.sv",
   "tb/btk_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=spi",
   "+test=windows",
   "+test=background",
   "+test=tracks",
   "+test=bigspot",
   "+test=readout",
   "+test=resets",
   "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
   "+test=pixreset",
   "+test=bist"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/btk_model.sv",
 "macros": [
  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x16_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_report_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}