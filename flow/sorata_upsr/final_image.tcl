set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(TOP_BUILD)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(PORT_LEF)
read_def $build/final.def

# Routed top without fill and without the supply straps, which would cover
# the partitions. At 4.5 um a pixel the picture stays small enough to commit.
set resolution 4.5
save_image -resolution $resolution -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final.png
