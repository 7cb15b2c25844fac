# The netlist is written from the DEF, not from the flow's database, so that
# it comes out byte for byte as the sign-off run's copy, which the power step
# compares it with.
foreach lef $::env(IDLE_LEFS) {
    read_lef $lef
}
read_def $::env(IDLE_DEF)
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $::env(IDLE_NETLIST)
