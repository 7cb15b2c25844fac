{
 "top": "sorata_upsr",
 "files": [
  "rtl/common/upsr_sync2.v",
  "rtl/common/upsr_reset_sync.v",
  "rtl/common/upsr_clock_gate.v",
  "rtl/port/port_store.v",
  "rtl/port/port_rx_capture.v",
  "rtl/port/port_ptr_engine.v",
  "rtl/port/port_path_table.v",
  "rtl/port/port_store_write.v",
  "rtl/port/port_b3_check.v",
  "rtl/port/port_sync.v",
  "rtl/port/upsr_port.v",
  "rtl/top/upsr_clk_ctrl.v",
  "rtl/top/upsr_ahb_regs.v",
  "rtl/top/upsr_reg_bridge.v",
  "rtl/top/upsr_frame_gen.v",
  "rtl/top/upsr_read_sched.v",
  "rtl/top/upsr_ptr_gen.v",
  "rtl/top/upsr_selector.v",
  "rtl/top/upsr_state_ram.v",
  "rtl/top/upsr_fab_tx.v",
  "rtl/top/sorata_upsr.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "sys_clk",
   "period_ns": 7.348,
   "target_ns": 7.348
  },
  {
   "port": "rx_clk0",
   "period_ns": 12.86,
   "target_ns": 12.86
  },
  {
   "port": "rx_clk1",
   "period_ns": 12.86,
   "target_ns": 12.86
  },
  {
   "port": "rx_clk2",
   "period_ns": 12.86,
   "target_ns": 12.86
  },
  {
   "port": "rx_clk3",
   "period_ns": 12.86,
   "target_ns": 12.86
  },
  {
   "port": "hclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "sys_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n3",
   "active": "low",
   "sync": false
  },
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sorata_upsr_tb",
  "files": [
   "tb/upsr_model_pkg.sv",
   "tb/sorata_upsr_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "plusargs": [
   "+test=workload",
   "+test=paths",
   "+test=resets",
   "+test=offset",
   "+test=idle",
   "+test=lanes",
   "+test=directed",
   "+test=adjust"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/upsr_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_2P_256x16_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "upsr_port"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/top.mk",
  "sdc": [
   "constraints/sorata_upsr.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_fabric_beats_per_frame",
  "claimed": 9720
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
