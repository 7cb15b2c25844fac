include = "signoff/sorata_upsr.limits.toml"
design = "designs/sorata_upsr.json"
patience = 4

[files]
synth = "build/sorata_upsr/synth.v"
def = "build/sorata_upsr/final.def"
gds = "build/sorata_upsr/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "upsr_port"
lef = "build/upsr_port/upsr_port.lef"
gds = "build/upsr_port/upsr_port.gds"
lib = { slow = "build/upsr_port/upsr_port_slow.lib", typical = "build/upsr_port/upsr_port_typ.lib", fast = "build/upsr_port/upsr_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sorata_upsr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sorata_upsr.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave serves every transfer as a single and ignores protection; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rx_los*"]
to = ["u_clk_ctrl.status_sync[*].u_los.stage1"]
reason = "loss of signal is an asynchronous level from the line interface"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_tgl_q", "u_ahb_regs.port_en_q", "u_ahb_regs.req_tgl_q", "u_clk_ctrl.rx_region[*].state", "u_clk_ctrl.status_sync[*].u_los.stage2", "u_clk_ctrl.sys_region[*].running", "u_clk_ctrl.sys_region[*].state", "u_read_sched*.evt_lock_tgl", "u_reg_bridge.ack_q", "u_selector.evt_switch_tgl", "u_selector.sweep_done"]
reason = "port enables and status bits are levels, each on its own synchronizer; the register handshake, the configuration copy and the event reports move by toggles; an event toggle moves at most once in eight sys_clk cycles (lock changes, held pending in between) or once a 64-cycle visit (switches), both longer than two hclk periods, so hclk samples every level; the gate sequencers exchange request and acknowledge levels"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n*"]
to = ["u_clk_ctrl.rx_region[*].u_reset.first_stage", "u_clk_ctrl.rx_region[*].u_reset.second_stage", "u_clk_ctrl.rx_region[*].u_sequencer_reset.first_stage", "u_clk_ctrl.rx_region[*].u_sequencer_reset.second_stage"]
reason = "each line reset asserts at any time and is released through a two-stage synchronizer in its rx_clk"

[[crossing]]
scheme = "reset"
from = ["sys_rst_n"]
to = ["u_ahb_regs.u_cfg_reset.first_stage", "u_ahb_regs.u_cfg_reset.second_stage", "u_clk_ctrl.sys_region[*].u_reset.first_stage", "u_clk_ctrl.sys_region[*].u_reset.second_stage", "u_clk_ctrl.u_aon_reset.first_stage", "u_clk_ctrl.u_aon_reset.second_stage"]
reason = "the system reset asserts at any time and is released through a two-stage synchronizer in sys_clk, and in hclk for the configuration registers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.req_write_q", "u_ahb_regs.req_wdata_q", "u_ahb_regs.req_addr_q"]
to = ["u_reg_bridge.write_q", "u_reg_bridge.wdata_q", "u_reg_bridge.addr_q"]
reason = "the request is held from its toggle until the acknowledge, and the bridge takes it once the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.holdoff_out", "u_ahb_regs.wtr_out"]
to = ["u_reg_bridge.holdoff_q", "u_reg_bridge.wtr_q"]
reason = "the timer settings are held from the configuration toggle until the next write, and the bridge copies them once the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.rsp_err_q", "u_reg_bridge.rsp_rdata_q"]
to = ["u_ahb_regs.state", "u_ahb_regs.response_q"]
reason = "the response is held from the acknowledge toggle until the next request, and the bus side takes it once the toggle has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_ahb_regs.port_cfg[*].path_enable", "u_ahb_regs.port_cfg[*].window", "u_ahb_regs.port_cfg[*].threshold"]
to = ["u_port*.cfg_path_en", "u_port*.cfg_sd_window", "u_port*.cfg_sd_threshold"]
reason = "the partition takes every configuration bit through its own two-stage synchronizer, which its own sign-off checks; the signal-degrade settings change only while the port is not running"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan data moves only in the shift mode, where each chain keeps to one clock"

# full load: the workload run's frame of plain traffic ahead of its forced switches, every port provisioned, no loss of signal
[power]
workload = "test=workload"
from_ns = "load_from_ns"
to_ns = "load_to_ns"

# faults of the design's own hazards and of the project's own checks

# Four more sys_clk stages put the fill eight edges (58.8 ns) after the write, past the 56.9 ns of
# one rx_clk plus six sys_clk cycles, while three (51.5 ns) stay within the bound. The offset run
# places one byte 43.0 ns old at an H1 sample, and the late copy misses it and increments, which the
# checker reports as "fill latency past 56.9 ns".
[[fault]]
name = "fill_latency_past_bound"
patch = "tests/faults/fill_latency_late.patch"
fails = "bench"

# The enable of u_port0's sys_clk gate comes from u_port3's gate register, 3 mm to the south, and
# both enable nets are routed again on the signed-off database. The 3 mm net breaks the slew and
# capacitance limits at every corner (6.84 ns at the GATE pin and 833 fF at slow).
[[fault]]
name = "gate_enable_astray"
build = "make -f tools/tools.mk -f tests/faults/faults.mk gate-enable-astray"
fails = "electrical"
needs = ["build/sorata_upsr/final.odb"]

# Three buffers stand between the top region's gate and its enable register, one cell more than the
# enable may pass. The floorplan stage traces each root gate's enable back to its register and must
# stop there, naming the second buffer, where the trace gives up.
[[fault]]
name = "gate_enable_three_buffers"
build = "make -f tools/tools.mk -f tests/faults/faults.mk build/gate_enable_depth/synth.v && sed -i -f tests/cases/gate_enable_three_buffers.sed build/gate_enable_depth/synth.v"
command = "make -f tools/tools.mk -f tests/faults/faults.mk gate-enable-depth"
says = "is enabled through more than two cells"
needs = ["build/sorata_upsr/synth.v", "build/upsr_port/upsr_port_slow.lib"]

[[fault]]
name = "xcheck_phase_no_reset"
patch = "tests/faults/frame_phase_no_reset.patch"
command = "make xcheck-rtl"
says = "FAIL rtl: fab_valid unknown after reset"
release = true

# The top's own run empties build/signoff/sorata_upsr when it starts, and a fault's copy of the build
# was seen to leave out the files of the sign-off runs under build/signoff. The own checks below
# therefore read each level's flow layout and extraction (make flow-runs), which exist before either run.
[[fault]]
name = "clock_table_slow_leaf"
build = "make PORT_RUN=build/checks_sta/flow/upsr_port TOP_RUN=build/checks_sta/flow/sorata_upsr flow-runs && sed -i -f tests/cases/clock_table_slow_leaf.sed build/checks_sta/flow/upsr_port/layout/final.v"
command = "make PORT_RUN=build/checks_sta/flow/upsr_port TOP_RUN=build/checks_sta/flow/sorata_upsr flow-runs clock-table"
says = "FAIL     sys_clk"
release = true
needs = ["build/upsr_port/final.def", "build/upsr_port/upsr_port.lef", "build/upsr_port/upsr_port.spef", "build/sorata_upsr/final.def",
    "build/sorata_upsr/sorata_upsr*.spef"]

[[fault]]
name = "flat_timing_slow_leaf"
build = "make PORT_RUN=build/checks_sta/flow/upsr_port TOP_RUN=build/checks_sta/flow/sorata_upsr flow-runs && sed -i -f tests/cases/clock_table_slow_leaf.sed build/checks_sta/flow/upsr_port/layout/final.v"
command = "make PORT_RUN=build/checks_sta/flow/upsr_port TOP_RUN=build/checks_sta/flow/sorata_upsr flow-runs flat-timing"
says = "FAIL func fast hold sys_clk: WNS -"
release = true
needs = ["build/upsr_port/final.def", "build/upsr_port/upsr_port.lef", "build/upsr_port/upsr_port.spef", "build/sorata_upsr/final.def",
    "build/sorata_upsr/sorata_upsr*.spef"]

# Each level's report is written only when its run ends, so the drops come from copies of the figures
# of runs upsr_port_signoff_4 and sorata_upsr_signoff_4. The fault swaps in the case whose top VDD
# is over the level's share.
[[fault]]
name = "ir_share_over"
build = "cp tests/cases/ir_share_over/sorata_upsr/report.json tests/faults/ir_share_within/sorata_upsr/report.json"
command = "make ir-share PORT_RUN=tests/faults/ir_share_within/upsr_port TOP_RUN=tests/faults/ir_share_within/sorata_upsr"
says = "FAIL sorata_upsr VDD"
release = true

# The judging step reads the activity already written, so the simulation is not run again: the
# workload's activity stands in for idle. make echoes recipes that hold other FAIL texts of the
# idle ratio, so the catch is the ratio's own line.
[[fault]]
name = "idle_ratio_busy_idle"
build = "cp build/checks_sta/idle/workload.saif build/checks_sta/idle/idle.saif"
command = "make -o build/checks_sta/idle/idle.saif -o build/checks_sta/idle/workload.saif PORT_RUN=build/checks_sta/flow/upsr_port TOP_RUN=build/checks_sta/flow/sorata_upsr flow-runs idle-ratio"
says = "FAIL idle ratio: 100.00% of the workload"
release = true
needs = ["build/checks_sta/idle/workload.saif", "build/checks_sta/idle/idle.saif", "build/upsr_port/final.def",
    "build/upsr_port/upsr_port.lef", "build/upsr_port/upsr_port.spef", "build/sorata_upsr/final.def",
    "build/sorata_upsr/sorata_upsr*.spef"]
