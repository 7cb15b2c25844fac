# three buffers between the top region's gate and its enable register
/^  wire \\u_clk_ctrl\.sys_region\[4\]\.gate_enable ;$/a\
  wire enable_buffered_1 ;\
  wire enable_buffered_2 ;\
  wire enable_buffered_3 ;
/^  sg13g2_slgcp_1 \\u_clk_ctrl\.sys_region\[4\]\.u_gate\.u_cell  ($/,/^  );$/{
  s/\.GATE(\\u_clk_ctrl\.sys_region\[4\]\.gate_enable )/.GATE(enable_buffered_3)/
  /^  );$/a\
  sg13g2_buf_1 enable_buffer_1 (\
    .X(enable_buffered_1),\
    .A(\\u_clk_ctrl.sys_region[4].gate_enable )\
  );\
  sg13g2_buf_1 enable_buffer_2 (\
    .X(enable_buffered_2),\
    .A(enable_buffered_1)\
  );\
  sg13g2_buf_1 enable_buffer_3 (\
    .X(enable_buffered_3),\
    .A(enable_buffered_2)\
  );
}
