Own-check faults mended
=======================

Run release_1_0 could not plant or judge three of the top's own-check
faults (see run record release_1_0). Commit 7728a5d mends them: the clock
table's and flat timing's faults edit the flow run's partition netlist after
``make flow-runs`` has written it, the flow runs copy the level extractions
without a flow rule behind them, and the idle ratio's fault looks for the
ratio's own line.

Run fault_check_1 judged the three entries alone, with ``signoff run
--only faults -j 8`` on a copy of ``signoff/sorata_upsr.toml`` that holds
only them without ``release = true`` (the command refuses ``--only`` in a
release), in a checkout of commit 7728a5d whose layouts have the same
SHA-256 as those of run release_1_0. Each passed on the clean copy and
failed with its fault::

    clock_table_slow_leaf  FAIL     sys_clk u_port0 ... 5.089  0.602  5.1 +- 0.1, spread 0.5
    flat_timing_slow_leaf  FAIL func fast hold sys_clk: WNS -0.141 ns, TNS -4.322 ns
    idle_ratio_busy_idle   FAIL idle ratio: 100.00% of the workload's standard-cell power
    PASS  faults       3 of 3 items passed, 1433 s

No whole run holds these entries yet. The fill-latency fault is not mended
by this commit and stays in ``signoff/pending``.
