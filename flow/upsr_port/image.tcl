source flow/upsr_port/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $ram_lef
read_def $build_dir/placed.def

save_image -resolution 3.0 $build_dir/placed.png
