source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
set_thread_count $threads
load_stage $build_dir/3_pins.odb

# Swap each plain flop for its scan twin before the grid is built, since scan replacement in the
# router's database fails once the grid exists on this kit. The twin takes the flop's name and
# nets, its SCE goes to scan_en, and SCD stays open until the chains are stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "${name}_plain"
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced by their scan twins"

# Synthesis ties the test enable of the clock gates that it infers low. Shift needs every gate
# open, so each tied SCE is moved onto scan_en. A gate of the RTL keeps the enable it was given,
# which the floorplan check then judges.
set gates 0
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
    incr gates
    set test_enable [$inst findITerm SCE]
    set tie [$test_enable getNet]
    set tied 0
    if {$tie ne "NULL"} {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {!$tied} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr moved
    if {![llength [$tie getBTerms]]} {
        set loads 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach iterm [$tie getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie
        }
    }
}
puts "scan: $moved of $gates clock gates moved onto scan_en"

save_stage $build_dir/4_scan.odb
