set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(TOP_BUILD)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(PORT_LEF)
read_def $build/placed.def

# Cells and macros on Metal1 alone. Cells are drawn only where a row is at
# least a pixel tall, and more layers make the file too large to commit.
set row [lindex [[ord::get_db_block] getRows] 0]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]
save_image -resolution [expr {0.99 * $row_height}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/* false} -display_option {Layers/Metal1 true} \
    -display_option {{Misc/Detailed view} false} $build/placed.png
