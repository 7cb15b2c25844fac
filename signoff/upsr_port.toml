include = "signoff/upsr_port.limits.toml"
design = "designs/upsr_port.json"

[files]
synth = "build/upsr_port/synth.v"
def = "build/upsr_port/final.def"
gds = "build/upsr_port/upsr_port.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/upsr_port.func.sdc", "constraints/upsr_port.crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upsr_port.shift.sdc", "constraints/upsr_port.crossings.sdc"]

# line inputs, timed at the partition's own pins
[[timing.port]]
name = ["rx_data*", "rx_fs"]
input_ns = [0.3, 5.8]
against = "pin"
optional = true

# boundary pins, the partition's share of the register-to-register budget
[[timing.port]]
name = ["*"]
input_ns = [-0.35, 3.9]
output_ns = [-0.35, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[allow]]
what = "constant_output"
names = ["st_rd_data"]
reason = "store words use bits 9:0, and bits 15:10 of each lane are never written, so they read as zero"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets arrive synchronized from the top, which applies the test-mode bypass; the port stays for the scan hookup that both levels share"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["cfg_path_en"]
to = ["u_sync.gen_path_en[*].u_path_en.stage1"]
reason = "each path's provisioning bit is a level of its own"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_sd_window", "cfg_sd_threshold"]
to = ["u_sync.gen_sd_cfg[*].u_window.stage1", "u_sync.gen_sd_cfg[*].u_threshold.stage1"]
reason = "signal-degrade settings change only while the port is not running, so every bit has settled before the rx side leaves reset"

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].u_store_write.write_gray", "gen_lane[*].u_b3_check.degrade", "u_path_table.status_ais", "u_path_table.status_lock", "u_path_table.status_lop", "u_sync.answer_toggle", "u_sync.request_toggle"]
reason = "write pointers in Gray code change one bit per store write; path status bits are levels; the counter read handshake moves by toggles"

[[crossing]]
scheme = "qualified"
from = ["u_sync.request_path"]
to = ["u_sync.taken_path"]
reason = "the path number is held from the request toggle until the acknowledge, and taken once the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sync.held_count"]
to = ["u_sync.mon_count"]
reason = "the count is held from the acknowledge toggle until the next request, and taken once the toggle has passed its synchronizer"

# full load: the workload run's frame of plain traffic ahead of its forced switches, every port provisioned, no loss of signal
[power]
workload = "test=workload"
from_ns = "load_from_ns"
to_ns = "load_to_ns"

# faults of the partition's own hazards and checks

# Sign-off does not judge Gray coding, so the binary bus shows only as a crossing from a register
# that no entry lists. The crossing check needs no layout, and the synthesized netlist stands in
# for the routed one.
[[fault]]
name = "write_pointer_binary"
patch = "tests/faults/gray_pointer_binary.patch"
build = "make port-synth && make -f tools/tools.mk -f tests/faults/faults.mk synth-def"
fails = "crossings"

# The flush reads the routed netlist, which must not be remade from the database here.
[[fault]]
name = "scan_chain_broken"
build = "sed -i -f tests/cases/upsr_port_scan_break.sed build/upsr_port/final.v"
command = "make -o build/upsr_port/final.odb port-scan-flush"
says = "FAIL chain 0 on rx_clk"
release = true
needs = ["build/upsr_port/final.v", "build/upsr_port/final.odb"]
