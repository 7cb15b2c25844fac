Release 1.2
===========

Run release_1_2_r3 is ``make signoff`` from a fresh clone of commit 3b4ff09
beside the locked files, with an empty build folder and the thread counts
that ``scripts/signoff.sh`` pins. It rebuilt both levels from RTL to GDS,
ECO stages included, ran the sign-off command with the release bars on the
partition and on the top, and then the project's own checks. Both levels
ended in SIGNOFF PASS, every planted fault was caught, and every own check
passed but the bench index check, which is open on the eight reads that
``signoff/pending`` lists::

    SIGNOFF PASS upsr_port: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sorata_upsr: 32 passed; not applicable: frozen, rebuilt
    PASS  faults       2 of 2 items passed     (upsr_port)
    PASS  faults       8 of 8 items passed     (sorata_upsr)
    OPEN  bench_index             -    48 failing items, each listed in signoff/pending
    wall time 4173 s
    47 passed, 1 open, 0 failed

Commit 3b4ff09 holds the layout scripts of 2dadfab (the clock trim holds
each branch within 0.05 ns, run record release_1_2_r2) and the figures of
record run make_signoff_4. The release compared its figures with them; the
top's power line of ``runs/signoff.csv`` was renewed by the run's
``record_power`` step (208.05 mW), since the command counts the partition's
power only from a passed whole run. The routed DEFs have the same SHA-256 as
those of the development build of 2dadfab (``949478a1…`` for the top,
``71911aee…`` for the partition, which is unchanged since run release_1_2).

Wall time by stage, seconds::

    port_synth 2, floorplan to report 5, cts 9, grt 4, route 3, eco 2, final 3,
    abstract and views 11, gds 5
    top_synth 5, floorplan 1, place 11, place_check 31, cts 48, grt 12, route 24, eco 7,
    final 8, final_check 55, final_shift 5, views 7, gds 8
    upsr_port 665, record_power 189, idle_simulation 1818 (beside them), sorata_upsr 1362
    stitch 19, ir_share 1, handoff 18, scan_flush 20, xcheck_reset 23, bench_index 92,
    clock_table 117, idle_ratio 150, view_check 470, flat_timing 457, view_latency 134
    wall time 4173 s (7052 s in release_1_1)

Own checks:

- scan flush of all 15 chains: passed.
- four-state reset check, RTL and both netlists: passed (``scan_out`` known
  from reset on; chain 8 had failed in run release_1_2).
- clock table: every region passes; sys_clk partitions 5.050 to 5.123 ns,
  top region 5.120 ns, rx_clk 4.529 to 4.631 ns, hclk 2.706 ns
  (``doc/clock_table.rst``).
- flat timing, both modes, slow and fast: 80 items passed; worst clock group
  setup +0.722 ns (sys_clk, func, slow), worst hold +0.056 ns (rx_clk inside
  a partition, fast).
- partition views' clock latency: 8 of 8 within 0.03 ns (+0.011 to +0.028 ns).
- hand-off set built; the top's three views within tolerance of flat timing,
  70 items each.
- IR share: passed.
- idle ratio: 2.43%, 37,399 of 38,494 flops (97.2%) behind the nine root gates.
- bench index: open, 48 failing items, each on a read listed in
  ``signoff/pending`` (run record bench_index_1).

.. list-table:: Release 1.1 (run release_1_1) against release 1.2 (run release_1_2_r3)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - partition setup / hold slack, sign-off
     - 0.393 / 0.063 ns
     - 0.274 / 0.060 ns
   * - top setup / hold slack, sign-off
     - 0.469 / 0.102 ns
     - 0.196 / 0.097 ns
   * - top's worst setup path
     - ``u_port3/ps_sd[37]`` to ``u_read_sched3.copy_sd[37]`` through four ``sg13g2_buf_1``
     - ``scan_in[1]`` into ``u_port0`` under its one-period bound of the functional mode
   * - partition cell area
     - 663,962 um2
     - 671,633 um2 (570 spares)
   * - top cell area
     - 986,794 um2
     - 1,025,956 um2 (779 spares)
   * - top wire length
     - 4,214,910 um
     - 3,896,980 um
   * - top synthesized cells
     - 40,663
     - 40,606
   * - power, typical corner, full load
     - 208.9 mW (partition 32.78 mW)
     - 208.05 mW (partition 32.88 mW)
   * - idle ratio, flops behind root gates
     - 2.79%, 98.0%
     - 2.43%, 97.2%
   * - cells beyond the plan in the west strip / channels
     - 52 / 34
     - 0 / 0
   * - spare clusters, partition / top
     - none
     - 30 / 41
   * - own checks
     - 45 passed
     - 47 passed, 1 open (bench index)
   * - wall time of ``make signoff``
     - 7,052 s
     - 4,173 s

The top's setup slack fell from +0.443 ns (run release_1_2) to +0.196 ns
with the layout of commit a58b299, the first whose scan chains end on reset
synchronizers; why that change moved this path was not traced. The worst
path is no data path: it is the wire from the ``scan_in[1]`` pin to the
partition's scan input, which the functional mode bounds to one sys_clk
period from the clock's mean arrival; the shift mode times it against its
own clock.
