Release 1.0, second run
=======================

Run release_1_0_r2 is ``make signoff`` from a fresh clone of commit 43357aa
with an empty build folder and the thread counts that ``scripts/signoff.sh``
pins (synthesis 4, layout 8, sign-off 13, idle simulation 4, own checks 4).
It rebuilt both levels from RTL to GDS with the ECO stages, ran the sign-off
command with the release bars (``--release``) on the partition and then on
the top, and then the project's own checks. Both levels ended in SIGNOFF
PASS, and every own check passed.

Commit 43357aa differs from the commit of run release_1_0 (7dd9ff3) in the
bench, the fault entries and the make stamps, not in the RTL, constraints or
flow scripts. The bench now checks the fill latency against its bound
(run record bench_fill_latency), waits on line rows through one shared
event and runs unused line clocks in phase with another port (run record
bench_speed). The final routed DEFs of both levels have the same SHA-256 as
those of release_1_0, and ``scripts/gds_same.py`` finds both GDS files the
same apart from the write times in their headers. The step record_power
renewed the top's power figure once the partition's release run had passed
and found it unchanged, so ``runs/signoff.csv`` is the file that the clone
held.

Wall time by stage::

    port_synth 5 s, floorplan to report 14, cts 23, grt 10, route 5, eco 5, final 8,
    abstract and views 32, gds 10
    top_synth 15 s, floorplan 5, place 25, cts 94, grt 23, route 43, eco 17, final 25,
    final_shift 12, views 24, gds 21
    upsr_port      2763 s  SIGNOFF PASS upsr_port: 31 passed
    record_power    601 s  SIGNOFF PARTIAL, top power 208.93 mW, unchanged
    idle_simulation 3641 s  beside the two steps above
    sorata_upsr    2986 s  SIGNOFF PASS sorata_upsr: 32 passed
    stitch 50 s, ir_share 2, handoff 43, scan_flush 47, xcheck_reset 44,
    clock_table 224, idle_ratio 288, view_check 823, flat_timing 874, view_latency 274
    wall time 8465 s, 45 passed, 0 failed

Results
-------

.. list-table:: Sign-off with the release bars
   :header-rows: 1

   * - level
     - verdict
     - wall time
   * - ``upsr_port``
     - SIGNOFF PASS, 31 checks passed (frozen, rebuilt and levels not applicable)
     - 2,763 s
   * - ``sorata_upsr``
     - SIGNOFF PASS, 32 checks passed (frozen and rebuilt not applicable)
     - 2,986 s

The last lines of the two runs::

    PASS  faults       2 of 2 items passed, 65 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS upsr_port: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  faults       7 of 7 items passed, 1469 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sorata_upsr: 32 passed; not applicable: frozen, rebuilt

The lock check compared the locked limits in both runs. Every planted fault was caught. The partition's two (the Gray write pointer
sent as binary, caught by ``crossings``, and a broken scan chain, caught by
the flush) and the top's seven::

    ir_share_over            the command exited with 2 and printed 'FAIL sorata_upsr VDD'
    xcheck_phase_no_reset    the command exited with 2 and printed 'FAIL rtl: fab_valid unknown after reset'
    clock_table_slow_leaf    the command exited with 2 and printed 'FAIL     sys_clk'
    idle_ratio_busy_idle     the command exited with 2 and printed 'FAIL idle ratio: 100.00% of the workload'
    fill_latency_past_bound  caught by bench:run/test=offset: BENCH FAIL 2 errors, first: output path 0
                             frame 10: fill latency past 56.9 ns, byte 7239 of copy 0 is missing from
                             the fill 43.0 ns after its write, so it counts 57.7 ns after it at the earliest
    flat_timing_slow_leaf    the command exited with 2 and printed 'FAIL func fast hold sys_clk: WNS -'
    gate_enable_astray       caught by electrical:slew/func/slow_1p08V_125C: 5 pins over; worst
                             u_clk_ctrl.sys_region[0].u_gate.u_cell/GATE 6.868 ns (at most 2.507)

Apart from the bench's run time, every figure of both reports equals the
one of run release_1_0 (93 figures of the partition, 121 of the top).

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - ``upsr_port``
     - ``sorata_upsr``
   * - setup and hold, worst over both modes and corners
     - +0.393 and +0.063 ns
     - +0.469 and +0.102 ns
   * - synthesized cells
     - 17,481
     - 40,663
   * - cell area
     - 663,962 um2
     - 986,794 um2
   * - power, typical corner, window of plain traffic at full load
     - 32.78 mW
     - 208.93 mW, each partition at 32.78 mW
   * - static IR drop, VDD and VSS
     - 0.034% and 0.058%
     - 0.137% and 0.113%
   * - mutants, all and control
     - 96.7% (29 of 30) and 100%
     - 100% and 100%
   * - lines and branches covered
     - 99.3% and 97.1%
     - 97.0% and 96.6%
   * - bench runs together, as the command timed them
     - 54 s (63 s in release_1_0)
     - 57 s (69 s in release_1_0)

The partition's one surviving mutant is number 12
(``port_b3_check.v:49``, a bit of the B3 error count's next value inverted),
which run record bench_directed argues changes no output. DRC ran 590 rules,
without the kit's extra rules and without density, which the command leaves
out of a release over 10,000 cells, and with each partition and RAM as a
black box at the top. Run drc_extra_rules ran all 862 rules on the same
layouts without a violation.

Own checks
----------

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - result
   * - scan flush of all 15 chains
     - passed
   * - four-state reset check, RTL and both netlists
     - passed
   * - clock table (doc/clock_table.rst)
     - passed: partitions' sys_clk 5.048 to 5.100 ns, top region 5.045 ns, spread 0.183 ns across the hierarchy; rx_clk 4.543 to 4.575 ns; hclk 2.710 ns
   * - flat timing, both modes, slow and fast
     - passed, 80 of 80 groups; worst setup +0.453 ns, worst hold +0.050 ns
   * - partition views' clock latency against flat timing
     - passed, 0.013 to 0.026 ns later than flat (limit 0.03 ns)
   * - hand-off set, and the top's views against flat timing
     - built for both levels; 213 of 213 items within tolerance at slow, typical and fast; largest differences ``hrdata`` latest clock-to-output -0.180 ns (tolerance 0.400) and the fabric outputs' earliest +0.102 ns (tolerance 0.147)
   * - IR share
     - passed: sum at a partition 0.248% (VDD) and 0.093% (VSS)
   * - idle ratio
     - passed: 2.79% (5.008 mW against 179.6 mW), 98.0% of flops behind the nine root gates

The clock table's header names commit ``43357aa-dirty``. The script opened
its own output, a tracked file, before it read the commit, so the clone was
dirty by that file alone. Commit 126f9be reads the commit first.

What was not run
----------------

The bench's runs still take more than the 40 s that the command asks for.
Metal density was checked in no run. The model run of the bench
(``scripts/run_bench.sh model``) is not part of sign-off and was not run
here.
