source flow/upsr_port/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $ram_lef
read_def $build_dir/final.def

# routed partition without fill
save_image -resolution $image_resolution -display_option {{Instances/Physical/Fill cell} false} $build_dir/final.png
