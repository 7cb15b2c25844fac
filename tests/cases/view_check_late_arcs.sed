/^    pin("sys_clk") {/,/^    }/{
  /timing_type : max_clock_tree_path;/,/^      }/{
    /cell_rise\|cell_fall/,/^        }/s/\([",]\)\([0-9]\)/\11\2/g
  }
}
/^    pin("fab_sof") {/,/^    }/{
  /timing_type : rising_edge;/,/^      }/{
    /cell_rise\|cell_fall/,/^        }/s/\([",]\)\([0-9]\)/\11\2/g
  }
}
