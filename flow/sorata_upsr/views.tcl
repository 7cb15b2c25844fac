set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set build $::env(TOP_BUILD)
set_thread_count $::env(TOP_THREADS)

# abstracts
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$ram_cell.lef
read_lef $::env(PORT_LEF)

# slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${ram_cell}_slow_1p08V_125C.lib
read_liberty $::env(PORT_LIB)
