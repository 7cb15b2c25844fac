set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(TOP_BUILD)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(PORT_LEF)
read_def $build/placed.def

# Placement density in 30 um bins over the macros, seven pixels a bin. Single
# cells drawn at this scale make the file too large to commit.
set bin 30
gui::set_heatmap Placement GridX $bin
gui::set_heatmap Placement GridY $bin
save_image -resolution [expr {$bin / 7.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/* false} -display_option {Layers/Metal1 true} \
    -display_option {{Heat Maps/Placement Density} true} $build/placed.png
