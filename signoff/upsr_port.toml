include = "signoff/upsr_port.limits.toml"
design = "designs/upsr_port.json"

[files]
synth = "build/upsr_port/synth.v"
def = "build/upsr_port/final.def"
gds = "build/upsr_port/final.gds"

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
