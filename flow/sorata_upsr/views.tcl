set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set build $::env(TOP_BUILD)
set_thread_count $::env(TOP_THREADS)

# abstracts
# Sign-off reads the layout with the flow platform's technology LEF and cell
# views, whose generated vias are named otherwise than the kit's, so the
# layout is built on the same files. The RAM comes from the kit.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$ram_cell.lef
read_lef $::env(PORT_LEF)

# timing views by corner
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $kit/sg13g2_sram/lib/${ram_cell}_slow_1p08V_125C.lib $::env(PORT_LIB)] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/sg13g2_sram/lib/${ram_cell}_fast_1p32V_m55C.lib $::env(PORT_FAST_LIB)]]

# a session of one corner reads its views without naming it
proc read_corners {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib [dict get $::corner_libs $corner] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}
