run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
upsr_port_grid_metal5,upsr_port,power grid,,,,,,
upsr_port_early_views,upsr_port,global placement,1.275,0.000,-0.346,0.0995,,883079
upsr_port_place_1,upsr_port,global placement,1.275,0.000,-0.346,0.0995,,883079
upsr_port_clock_gating,upsr_port,global placement,-1.181,-15.953,-0.373,0.0984,,841475
upsr_port_reset_trees,upsr_port,global placement,0.948,0.000,-0.373,0.0984,,842743
upsr_port_grid_metal5_2,upsr_port,power grid,,,,,,
upsr_port_cts_1,upsr_port,clock tree,0.634,0.000,0.100,,,883007
upsr_port_route_1,upsr_port,detailed route,0.599,0.000,0.077,0,0,890322
sorata_upsr_place_1,sorata_upsr,global placement,-3.906,-73.998,-0.422,0.0992,,1072795
upsr_port_signoff_1,upsr_port,sign-off,0.611,0.000,0.065,0,0,1564927
sorata_upsr_place_2,sorata_upsr,global placement,-0.265,-32.024,-0.418,0.0987,,1089934
sorata_upsr_route_1,sorata_upsr,global route,-0.513,-1.862,0.100,1388320,,1067419
sorata_upsr_cts_1,sorata_upsr,clock tree,-0.131,-0.131,0.101,,,
sorata_upsr_route_2,sorata_upsr,detailed route,0.205,0.000,0.091,1,0,979976
upsr_port_signoff_2,upsr_port,sign-off,,,,0,0,
sorata_upsr_signoff_1,sorata_upsr,sign-off,0.210,0.000,0.086,1,0,979976
upsr_port_route_2,upsr_port,detailed route,0.308,0.000,0.051,0,0,657207
sorata_upsr_route_3,sorata_upsr,detailed route,0.176,0.000,0.097,0,0,985090
upsr_port_signoff_3,upsr_port,sign-off,0.265,0.000,0.046,0,0,657207
sorata_upsr_signoff_2,sorata_upsr,sign-off,0.166,0.000,0.100,0,0,985090
sorata_upsr_route_4,sorata_upsr,detailed route,0.213,0.000,0.067,0,0,983269
upsr_port_signoff_4,upsr_port,sign-off,0.265,0.000,0.046,0,0,657207
sorata_upsr_signoff_4,sorata_upsr,sign-off,0.163,0.000,0.065,0,0,983269
make_signoff_1,upsr_port,sign-off,0.265,0.000,0.046,0,0,657207
make_signoff_1,sorata_upsr,sign-off,0.163,0.000,0.065,0,0,983269
views_clock_load,sorata_upsr,timing sign-off (first rebuild; hclk port skew failed),0.119,0.000,0.093,,,
views_clock_load,sorata_upsr,timing sign-off,0.202,0.000,0.097,,,
record_1_0,upsr_port,sign-off figures,0.393,0.000,0.063,0,0,663962
record_1_0,sorata_upsr,sign-off figures,0.469,0.000,0.102,0,0,986794
release_1_0,upsr_port,sign-off release,0.393,0.000,0.063,0,0,663962
release_1_0,sorata_upsr,sign-off release (faults failed),0.469,0.000,0.102,0,0,986794
release_1_0_r2,upsr_port,sign-off release,0.393,0.000,0.063,0,0,663962
release_1_0_r2,sorata_upsr,sign-off release,0.469,0.000,0.102,0,0,986794
release_1_1,upsr_port,sign-off release,0.393,0.000,0.063,0,0,663962
release_1_1,sorata_upsr,sign-off release,0.469,0.000,0.102,0,0,986794
sorata_upsr_place_3,sorata_upsr,global placement,1.200,0.000,-0.450,,,973547
sorata_upsr_place_3,sorata_upsr,detailed route,0.516,0.000,0.110,1,0,1026000
sorata_upsr_signoff_5,sorata_upsr,sign-off (electrical failed),0.479,0.000,0.096,,,
sorata_upsr_signoff_5,sorata_upsr,sign-off (partial),0.443,0.000,0.099,1,0,1026000
upsr_port_spares,upsr_port,sign-off (partial),0.274,0.000,0.060,,0,671633
bench_index_1,sorata_upsr,bench index checks (8 reads past their ends),,,,,,
release_1_2,upsr_port,sign-off release,0.274,0.000,0.060,0,0,671633
release_1_2,sorata_upsr,sign-off release (four-state check failed),0.443,0.000,0.099,0,0,1025950
make_signoff_3,sorata_upsr,sign-off record,0.196,0.000,0.097,,,1025970
release_1_2_r2,upsr_port,sign-off release,0.274,0.000,0.060,0,0,671633
release_1_2_r2,sorata_upsr,sign-off release (faults failed: clock table clean run),0.196,0.000,0.097,0,0,1025970
make_signoff_4,sorata_upsr,sign-off record,0.196,0.000,0.097,,,1025956
release_1_2_r3,upsr_port,sign-off release,0.274,0.000,0.060,0,0,671633
release_1_2_r3,sorata_upsr,sign-off release,0.196,0.000,0.097,0,0,1025956
release_1_3,upsr_port,sign-off release,0.274,0.000,0.060,0,0,671633
make_signoff_5,sorata_upsr,sign-off record,0.371,0.000,0.099,,,994964
release_1_3,sorata_upsr,sign-off release,0.371,0.000,0.099,0,0,994964
