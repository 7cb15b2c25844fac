read_db $::env(EQUIV_DATABASE)
write_verilog $::env(EQUIV_NETLIST)

# copy without the scan outputs, which the reference lacks
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_CHECKED)
