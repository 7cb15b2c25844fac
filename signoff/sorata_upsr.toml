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
