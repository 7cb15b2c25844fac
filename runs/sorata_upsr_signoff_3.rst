Top after the selector's view fix: levels fails
===============================================

The top rebuilt on the view fix of commit 8e5e196 (run sorata_upsr_route_4:
setup +0.213 ns and hold +0.067 ns in the flow) went through the whole
sign-off run with ``--record`` on 12 threads from a checkout of 4ffd5b6.
Every check passed but ``levels``::

    PASS  bench        14 of 14 items passed
    PASS  mutants      2 of 2 items passed, 1691 s
    PASS  drc          3 of 3 items passed, 1743 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail upsr_port: build/signoff/upsr_port/report.json says PASS, but changed since: rtl/top/upsr_read_sched.v, rtl/top/upsr_ptr_gen.v, rtl/top/upsr_selector.v
    figures: ... setup_slack_ns=0.16308 hold_slack_ns=0.065487 power_mw=176.13 synth_cells=40664
    SIGNOFF FAIL sorata_upsr (not signed off): 29 passed; failed: levels

The partition's bench instantiates the whole top, so its signed-off run
(upsr_port_signoff_3) counts the top's RTL among its inputs, and a change
of the top's RTL leaves that run stale even though the partition's own RTL
and GDS did not change. The partition's whole run was started again on the
same commit, and the top's after it.

The own checks on this layout pass: the clock table (partitions' sys_clk
5.056 to 5.106 ns, top 5.110 ns, rx_clk 4.616 to 4.641 ns, spread across
the hierarchy 0.250 ns), flat timing in both modes at both corners (worst
hold 0.026 ns at fast on a top shift-data pin, 0.270 ns from a partition
into the top), the scan flush of all 15 chains and the four-state reset
check of the RTL and both netlists.
