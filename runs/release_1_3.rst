Release 1.3
===========

Run release_1_3 is ``make signoff`` from a fresh clone of commit 58655ed
beside the locked files, with an empty build folder and the thread counts
that ``scripts/signoff.sh`` pins. It rebuilt both levels from RTL to GDS,
ECO stages included, ran the sign-off command with the release bars on the
partition and on the top, and then the project's own checks. Both levels
ended in SIGNOFF PASS, every planted fault was caught, and every own check
passed::

    SIGNOFF PASS upsr_port: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sorata_upsr: 32 passed; not applicable: frozen, rebuilt
    PASS  faults       2 of 2 items passed     (upsr_port)
    PASS  faults       8 of 8 items passed     (sorata_upsr)
    PASS  bench_index           157 s
    wall time 5025 s
    48 passed, 0 open, 0 failed

Commit 58655ed holds the top's RTL with the mends of commits db1bd97,
9a88ef4 and 0a436e2 (run record bench_adjust_1), the bench with run
``adjust``, and the figures of record run make_signoff_5. The release
compared its figures with them, and its ``record_power`` step renewed the
top's power line of ``runs/signoff.csv`` (204.99 mW). The routed DEFs have
the same SHA-256 as those of record run make_signoff_5 (``326c01a7…`` for the
top) and, for the partition, of release 1.2 (``71911aee…``), whose RTL and
scripts are unchanged. No functional ECO was made: the top was laid out
again by its flow, and the tree holds no ECO script or patch that the new
layout no longer needs.

Wall time by stage, seconds::

    port_synth 1, floorplan to report 5, cts 9, grt 4, route 2, eco 2, final 3,
    views 11, gds 4
    top_synth 5, floorplan 2, place 9, place_check 31, cts 49, grt 11, route 16, eco 6,
    final 7, final_check 47, final_shift 4, views 8, gds 8
    upsr_port 1008, record_power 249, idle_simulation 2081 (beside them), sorata_upsr 1811
    stitch 25, ir_share 2, handoff 24, scan_flush 31, xcheck_reset 28, bench_index 157,
    clock_table 152, idle_ratio 200, view_check 563, flat_timing 553, view_latency 159
    wall time 5025 s (4173 s in release_1_2_r3)

The sign-off runs took longer than in release 1.2 because the bench has a
run more and every mutant and gate-level check repeats it (the top's
mutants check took 945 s).

.. list-table:: Release 1.2 (run release_1_2_r3) against release 1.3 (run release_1_3)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - top setup / hold slack, sign-off
     - 0.196 / 0.097 ns
     - 0.371 / 0.099 ns
   * - top's worst setup path
     - ``scan_in[1]`` into ``u_port0``
     - the same
   * - top synthesized cells
     - 40,606
     - 40,029 (the per-copy spacing counts are gone)
   * - top cell area
     - 1,025,956 um2
     - 994,964 um2
   * - power, typical corner, full load
     - 208.05 mW
     - 204.99 mW
   * - idle ratio, flops behind root gates
     - 2.43%, 97.2%
     - 2.54%, 97.1%
   * - clock table, sys_clk top region / rx_clk
     - 5.120 ns / 4.529 to 4.631 ns
     - 5.033 ns / 4.576 to 4.620 ns
   * - flat timing, worst setup / hold
     - +0.722 / +0.056 ns
     - +0.805 / +0.056 ns
   * - mutants of the top (30, 20 drawn)
     - 100% and 100%
     - 96.7% and 100%, survivor 29 in the partition's path table
   * - bench index checks
     - 48 failing items, open
     - 63 passed

Not run in this release: the kit's extra DRC rules on the new top and metal
density. ``.ci/run`` passed 9 of 9 steps in 678 s in a fresh clone of commit
2dc0399 beside the locked files, with an empty HOME.
