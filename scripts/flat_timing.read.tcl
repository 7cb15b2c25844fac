proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [environment STA_MODE func]
set corner [environment STA_CORNER slow]
set port_run [environment PORT_RUN build/signoff/upsr_port]
set top_run [environment TOP_RUN build/signoff/sorata_upsr]
set port_netlist [environment PORT_NETLIST $port_run/layout/final.v]
set top_netlist [environment TOP_NETLIST $top_run/layout/final.v]
set partitions {u_port0 u_port1 u_port2 u_port3}

# partition alone without a top netlist
set flat [file exists $top_netlist]

# libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_names {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ {typ_1p20V_25C typ_1p20V_25C}
}
lassign [dict get $corner_names $corner] cell_corner ram_corner
set spef_name $cell_corner.spef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_$ram_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$ram_corner.lib

# netlists
if {![file exists $port_netlist]} {
    error "no partition netlist at $port_netlist"
}
read_verilog $port_netlist
if {$flat} {
    read_verilog $top_netlist
    link_design sorata_upsr
} else {
    link_design upsr_port
}

# parasitics
# Flat timing reads one SPEF from scripts/spef_stitch.py, in which a net that
# crosses a partition pin holds the wire of both sides. Read per level, the
# sides are separate nets and the delay calculator sees only the driver's side.
set port_spef [environment PORT_SPEF $port_run/parasitics/$spef_name]
set top_spef [environment TOP_SPEF $top_run/parasitics/$spef_name]
set flat_spef [environment FLAT_SPEF_DIR build/checks_sta/stitched]/$spef_name
set annotated {}
if {![file exists $port_spef]} {
    error "no partition parasitics at $port_spef"
}
if {$flat} {
    if {![file exists $flat_spef]} {
        error "no stitched parasitics at $flat_spef, made from $top_spef and $port_spef"
    }
    foreach level_spef [list $top_spef $port_spef] {
        if {![file exists $level_spef] || [file mtime $level_spef] > [file mtime $flat_spef]} {
            error "stitched parasitics at $flat_spef are not made from $level_spef"
        }
    }
    read_spef $flat_spef

    # A driver that misses some of its loads sees only part of its net.
    sta::with_output_to_variable annotation {
        report_parasitic_annotation
    }
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
        error "stitched parasitics at $flat_spef leave nets in part: $annotation"
    }
    lappend annotated sorata_upsr upsr_port
} else {
    read_spef $port_spef
    lappend annotated upsr_port
}

# constraints
# The SDC measures the mean clock arrival for its port budgets and needs the
# parasitics first. Its set_load is timed right only after the SPEF is read again.
set ::clock_tree_built 1
if {$flat} {
    read_sdc constraints/sorata_upsr.$mode.sdc
    read_spef $flat_spef
} else {
    read_sdc constraints/upsr_port.$mode.sdc
    read_spef $port_spef
}
set_propagated_clock [all_clocks]
