# one leaf of the partition's sys_clk tree driven by a delay cell
s/^ sg13g2_buf_[0-9]* clkbuf_leaf_9_sys_clk / sg13g2_dlygate4sd3_1 clkbuf_leaf_9_sys_clk /
