lassign $argv top file_list sdc_file out_dir threads clock_gate
file mkdir $out_dir
set_thread_count $threads

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rams {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# libraries, cells first for their units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach ram $rams {
    read_liberty $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib
}
if {[info exists env(BLOCK_LIBS)]} {
    foreach lib $env(BLOCK_LIBS) {
        read_liberty $lib
    }
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $rams {
    read_lef $kit/sg13g2_sram/lef/$ram.lef
}
if {[info exists env(BLOCK_LEFS)]} {
    foreach lef $env(BLOCK_LEFS) {
        read_lef $lef
    }
}

# cells left to the layout flow
set_dont_use -quiet {sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate4sd*}

# A level that names a clock gate has its register enables turned into gates of that cell, which
# the cells' Liberty bars from use.
if {$clock_gate ne ""} {
    unset_dont_use $clock_gate
    set_clock_gating -cells $clock_gate
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# sources
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    lappend sources $line
}
close $list
read_rtl -top $top {*}$sources

# registers keep their names and polarity for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# The slew target of the constraints is for placed wires, which synthesis
# does not have, so it reads them without it. A copy is read only then,
# since a file that sources others by its own folder must stay where it is.
set source_sdc [open $sdc_file]
set lines [split [read $source_sdc] \n]
close $source_sdc
set kept [lsearch -all -inline -not -glob [lmap line $lines { string trim $line }] set_max_transition*]
if {[llength $kept] == [llength $lines]} {
    read_sdc -read_dir /opt/signoff $sdc_file
} else {
    set synthesis_sdc [open $out_dir/synthesis.sdc w]
    puts $synthesis_sdc [join $kept \n]
    close $synthesis_sdc
    read_sdc -read_dir /opt/signoff $out_dir/synthesis.sdc
}

# instantiated clock gates stay, also one whose enable is constant
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

if {$clock_gate ne ""} {
    synthesize -stages $out_dir/hints
} else {
    synthesize
}
report_results

write_netlist $out_dir/synth.v
write_register_record $out_dir/synth.registers.tsv
write_cell_counts -netlist $out_dir/synth.v -top $top $out_dir/synth.counts.txt
if {$clock_gate ne ""} {
    write_hints $out_dir/hints
}

# cells by kind, buffers and ties apart from logic
set kinds [dict create macros 0 registers 0 clock_gates 0 buffers 0 ties 0 logic 0]
set counts [open $out_dir/synth.counts.txt]
foreach line [split [read $counts] \n] {
    if {[llength $line] != 3 || ![string is integer [lindex $line 0]] || [lindex $line 2] eq "cells"} continue
    lassign $line count area cell
    switch -glob $cell {
        RM_* { dict incr kinds macros $count }
        sg13g2_*df* { dict incr kinds registers $count }
        sg13g2_*lgcp* { dict incr kinds clock_gates $count }
        sg13g2_buf_* - sg13g2_dlygate* { dict incr kinds buffers $count }
        sg13g2_tie* { dict incr kinds ties $count }
        default { dict incr kinds logic $count }
    }
}
close $counts
set summary [open $out_dir/synth.cells.txt w]
set logic_cells 0
dict for {kind count} $kinds {
    puts $summary [format "%-12s %7d" $kind $count]
    if {$kind ni {buffers ties}} {
        incr logic_cells $count
    }
}
puts $summary [format "%-12s %7d" logic_cells $logic_cells]
close $summary
