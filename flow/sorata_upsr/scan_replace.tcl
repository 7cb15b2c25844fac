# every flop of the top becomes its scan twin, with SCE on scan_en; the data
# pins are connected when the chains are stitched after global placement
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach instance [$block getInsts] {
    set twin [scan_twin [[$instance getMaster] getName]]
    if {$twin eq ""} continue
    set name [$instance getName]
    set nets {}
    foreach iterm [$instance getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    # a master with other pins cannot be swapped in place
    odb::dbInst_destroy $instance
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr replaced
}
puts "scan: $replaced flops replaced by their scan twins"

# Synthesis ties the test enable of every gate that it infers low, and shift
# needs every gate open, so each tied SCE moves onto scan_en. The nine root
# gates of the RTL have theirs on scan_en already and stay as they are.
set inferred 0
foreach instance [instances_of sg13g2_slgcp_1] {
    set test_enable [$instance findITerm SCE]
    set tie [$test_enable getNet]
    if {$tie eq "NULL" || $tie eq $scan_enable} continue
    set driver ""
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        error "scan: [$instance getName]/SCE is neither on scan_en nor tied"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr inferred
    set loads [lmap iterm [$tie getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads] && ![llength [$tie getBTerms]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
}
puts "scan: $inferred inferred clock gates moved onto scan_en"
