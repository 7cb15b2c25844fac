run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
upsr_port_grid_metal5,upsr_port,power grid,,,,,,
upsr_port_early_views,upsr_port,global placement,1.275,0.000,-0.346,0.0995,,883079
upsr_port_place_1,upsr_port,global placement,1.275,0.000,-0.346,0.0995,,883079
