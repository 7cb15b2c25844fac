# u_port0's sys_clk root gate enabled by the register of u_port3's gate, three
# partitions to the south, with both enable nets routed again
set build build/sorata_upsr
set_thread_count 4

read_db $build/final.odb
set block [ord::get_db_block]

proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    error "no driver on [[$iterm getNet] getName]"
}

set gate [driver_of [[$block findInst u_port0] findITerm sys_clk]]
set other [driver_of [[$block findInst u_port3] findITerm sys_clk]]
set enable [$gate findITerm GATE]
set own [$enable getNet]
set astray [[$other findITerm GATE] getNet]
puts "[$gate getName]/GATE moved from [$own getName] to [$astray getName], driven by [[driver_of [$other findITerm GATE]] getName]"

# wires of both nets laid again
set_routing_layers -signal Metal2-TopMetal1
global_route -start_incremental
$enable disconnect
$enable connect $astray
foreach net [list $own $astray] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -verbose 1

write_db $build/final.odb
write_def $build/final.def
