# ties the scan input of one flop on the rx_clk chain low
/^ *sg13g2_sdfrbpq_[12] \\gen_engine\[0\]\.u_engine\.ais\$_DFF_PN0_ /,/;$/s/\.SCD([^)]*)/.SCD(1'b0)/
