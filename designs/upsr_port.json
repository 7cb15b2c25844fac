{
 "top": "upsr_port",
 "files": [
  "rtl/common/upsr_sync2.v",
  "rtl/port/port_store.v",
  "rtl/port/port_rx_capture.v",
  "rtl/port/port_ptr_engine.v",
  "rtl/port/port_path_table.v",
  "rtl/port/port_store_write.v",
  "rtl/port/port_b3_check.v",
  "rtl/port/port_sync.v",
  "rtl/port/upsr_port.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "sys_clk",
   "period_ns": 7.348,
   "target_ns": 7.348
  },
  {
   "port": "rx_clk",
   "period_ns": 12.86,
   "target_ns": 12.86
  }
 ],
 "reset": {
  "port": "sys_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sorata_upsr_tb",
  "files": [
   "rtl/common/upsr_reset_sync.v",
   "rtl/common/upsr_clock_gate.v",
   "rtl/top/upsr_clk_ctrl.v",
   "rtl/top/upsr_ahb_regs.v",
   "rtl/top/upsr_reg_bridge.v",
   "rtl/top/upsr_frame_gen.v",
   "rtl/top/upsr_read_sched.v",
   "rtl/top/upsr_ptr_gen.v",
   "rtl/top/upsr_selector.v",
   "rtl/top/upsr_state_ram.v",
   "rtl/top/upsr_fab_tx.v",
   "rtl/top/sorata_upsr.v",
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
  "timescale": "1ns/1ps",
  "instance": "dut.u_port0"
 },
 "spec": "doc/specification.rst",
 "model": "tb/upsr_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_2P_256x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/port.mk",
  "sdc": [
   "constraints/upsr_port.func.sdc",
   "constraints/upsr_port.crossings.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
