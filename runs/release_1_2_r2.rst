Release 1.2 candidate, second run
=================================

Run release_1_2_r2 is ``make signoff`` from a fresh clone of commit 1f77213
beside the locked files, with an empty build folder and the thread counts
that ``scripts/signoff.sh`` pins. Commit 1f77213 holds the layouts of
a58b299 (scan chains of the top end on reset synchronizers) and the
figures of record run make_signoff_3 on them. The partition was signed
off, the top was not::

    SIGNOFF PASS upsr_port: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL sorata_upsr (not signed off): 31 passed; failed: faults; not applicable: frozen, rebuilt
    OPEN  bench_index             -    48 failing items, each listed in signoff/pending
    wall time 4073 s
    46 passed, 1 open, 1 failed

Every other own check passed, the four-state check among them, which had
failed in run release_1_2. The routed DEFs have the same SHA-256 as those
of the development build of the same commit (``49aa003e…`` for the top,
``71911aee…`` for the partition).

The faults check
----------------

The check plants each fault in a copy of the project, and it first runs
the fault's command on a clean copy, which must pass. For the fault
``clock_table_slow_leaf`` that command is the clock table on the flow's
own extraction (``make flow-runs clock-table``), and it failed there::

    error clock_table_slow_leaf: the command fails without the fault
    FAIL     rx_clk1      6363     4.498     0.234  4.6 +- 0.1, spread 0.5

The same table on sign-off's extraction, the run's own ``clock_table``
step, read rx_clk1 at 4.511 ns and passed. The other rx_clk regions read
4.519 to 4.603 ns on the flow's extraction.

Cause: the route stage trims each clock branch until its registers' mean,
read through the partition's Liberty view, lies within 0.6 of a buffer
step of the target. A branch learns its step from its last change. The
partition branch of rx_clk1 lost one ``sg13g2_buf_1`` in the first round
and moved from +0.056 ns to -0.061 ns, a learned step of 0.117 ns, so the
window grew to 0.070 ns and the branch stayed 0.061 ns early. The views
read the partition's clock 0.021 to 0.028 ns later than flat timing
(``make view-latency``), and the clock table on the flow's extraction read
every rx_clk region about 0.04 ns earlier than the trim's figure, so the
region ended 0.102 ns early.

Fix, commit 2dadfab: the trim holds each branch within 0.05 ns, half of a
region's tolerance, and a change of one cell that swung a branch's error
past zero and made it larger is undone, after which the branch stays. On
the top rebuilt from it, the trim undid the rx_clk1 change in its second
round (partition branch +0.060 ns through the view), and the clock table on
the flow's extraction passes every region::

    PASS     sys_clk u_port1      874     5.015     0.060  5.1 +- 0.1, spread 0.5
    PASS     sys_clk top         8724     5.147     0.305  5.1 +- 0.1, spread 0.5
    PASS     rx_clk1             6363     4.618     0.165  4.6 +- 0.1, spread 0.5
    PASS     rx_clk3             6363     4.519     0.175  4.6 +- 0.1, spread 0.5

The margins stay small: a buffer step of up to 0.12 ns against the 0.05 ns
window leaves sys_clk's u_port1 branch 0.054 ns early through the view and
0.085 ns early on the flow's extraction, and the trim has no finer cell.

Wall time by stage, seconds::

    port_synth 3, floorplan to report 6, cts 10, grt 5, route 2, eco 3, final 4,
    abstract and views 14, gds 4
    top_synth 6, floorplan 2, place 11, place_check 35, cts 48, grt 12, route 22, eco 5,
    final 10, final_check 51, final_shift 5, views 7, gds 8
    upsr_port 673, record_power 176, idle_simulation 1662 (beside them), sorata_upsr 1373
    stitch 21, ir_share 0, handoff 18, scan_flush 21, xcheck_reset 24, bench_index 96,
    clock_table 118, idle_ratio 157, view_check 504, flat_timing 478, view_latency 148
    wall time 4073 s

Figures of this run: partition setup +0.274 ns and hold +0.060 ns, top
setup +0.196 ns (``scan_in[1]`` into ``u_port0`` under its one-period bound
of the functional mode) and hold +0.097 ns, power 208.05 mW at the typical
corner with the partition's 32.88 mW, idle ratio 2.43%.
