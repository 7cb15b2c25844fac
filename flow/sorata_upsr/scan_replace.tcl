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
