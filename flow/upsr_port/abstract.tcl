source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
set_thread_count $threads
read_db $build_dir/final.odb

# The top crosses the partition on TopMetal2 alone, so every layer up to TopMetal1 is blocked
# whole. Signal pins and the TopMetal1 supply straps stay pins.
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
