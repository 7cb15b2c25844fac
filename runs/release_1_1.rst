Release 1.1
===========

Run release_1_1 is ``make signoff`` from a fresh clone of commit 9171128
with an empty build folder and the thread counts that ``scripts/signoff.sh``
pins (synthesis 4, layout 8, sign-off 13, idle simulation 4, own checks 4).
It rebuilt both levels from RTL to GDS with the ECO stages, ran the sign-off
command with the release bars (``--release``) on the partition and then on
the top, and then the project's own checks. Both levels ended in SIGNOFF
PASS, and all 45 steps passed in 7,052 s.

Commit 9171128 differs from release 1.0 (commit 43357aa) in the bench and
in documents and run records, not in the RTL, constraints or flow scripts.
The bench evaluates the design in the simulator's NBA region and builds in
half the time, with every run printing the same lines as before (run record
bench_sched). The final routed DEFs and the GDS files of both levels have
the same SHA-256 as those of run release_1_0_r2.

Wall time by stage::

    port_synth 4 s, floorplan to report 10, cts 18, grt 8, route 6, eco 5, final 7,
    abstract and views 27, gds 9
    top_synth 11 s, floorplan 4, place 24, cts 86, grt 21, route 32, eco 11, final 16,
    final_shift 10, views 20, gds 20
    upsr_port      1391 s  SIGNOFF PASS upsr_port: 31 passed (2763 s in release_1_0_r2)
    record_power    325 s  SIGNOFF PARTIAL, top power 208.93 mW, unchanged
    idle_simulation 2815 s  beside the two steps above
    sorata_upsr    2522 s  SIGNOFF PASS sorata_upsr: 32 passed (2986 s)
    stitch 36 s, ir_share 2, handoff 35, scan_flush 35, xcheck_reset 31,
    clock_table 169, idle_ratio 222, view_check 717, flat_timing 868, view_latency 293
    wall time 7052 s, 45 passed, 0 failed (8465 s in release_1_0_r2)

The last lines of the two runs::

    PASS  faults       2 of 2 items passed, 38 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS upsr_port: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  faults       7 of 7 items passed, 1352 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sorata_upsr: 32 passed; not applicable: frozen, rebuilt

Every planted fault was caught, with the same messages as in run
release_1_0_r2. Apart from the bench's run time, every figure of both
reports equals the one of run release_1_0_r2 (93 figures of the partition,
121 of the top), and the own checks printed the same result lines apart
from the four-state check's run times.

.. list-table:: Checks whose time follows the bench, seconds
   :header-rows: 1

   * - check
     - ``upsr_port`` release_1_0_r2
     - ``upsr_port`` release_1_1
     - ``sorata_upsr`` release_1_0_r2
     - ``sorata_upsr`` release_1_1
   * - bench runs together, as the command timed them
     - 54
     - 33
     - 57
     - 36
   * - bench
     - 737
     - 226
     - 326
     - 198
   * - coverage
     - 1,622
     - 491
     - 631
     - 350
   * - mutants
     - 2,403
     - 1,192
     - 1,504
     - 1,076
   * - gatesim
     - 2,545
     - 1,079
     - 1,223
     - 600
   * - faults
     - 65
     - 38
     - 1,469
     - 1,352

The figures of both runs are those of the table in
``runs/release_1_0_r2.rst``: setup and hold +0.393/+0.063 ns (partition) and
+0.469/+0.102 ns (top); mutants 96.7% and 100% (partition, survivor 12),
100% and 100% (top); coverage 99.3%/97.1% and 97.0%/96.6%; power 32.78 and
208.93 mW; clock table, flat timing (80 of 80 groups), view latency, view
check (213 of 213), IR share and idle ratio (2.79%) as there.

DRC ran 590 rules, without the kit's extra rules and density, as in every
release over 10,000 cells; run drc_extra_rules ran all 862 rules on the same
layouts. The lock check compared the locked limits in both runs.
