Release 1.2 candidate
=====================

Run release_1_2 is ``make signoff`` from a fresh clone of commit 097577e
beside the locked files, with an empty build folder and the thread counts
that ``scripts/signoff.sh`` pins. It rebuilt both levels from RTL to GDS,
ran the sign-off command with the release bars on the partition and on the
top, and then the project's own checks. Both levels ended in SIGNOFF PASS.
One own check failed, so the release is not signed off::

    SIGNOFF PASS upsr_port: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sorata_upsr: 32 passed; not applicable: frozen, rebuilt
    FAIL  xcheck_reset           20 s  build/signoff/xcheck_reset.log
    OPEN  bench_index             -    48 failing items, each listed in signoff/pending
    wall time 3952 s
    46 passed, 1 open, 1 failed

The four-state check failed on the top's netlist::

    FAIL top netlist: scan_out unknown after reset: 282 samples from 1227.1 to 3291.9 ns, last 010010x01010100

Scan stitching by location had ended chain 8 on ``u_selector.record[24]``,
which the state RAM loads, so the RAM's unknown contents reached
``scan_out[8]`` until the selector's sweep had written it. In release 1.1
the chain ended elsewhere by chance. Commit a58b299 ends each of the top's
chains on the reset synchronizer nearest its end. On the top rebuilt from it,
``make xcheck-netlist`` passes (``PASS top netlist: scan_out known from reset
on``) and the floorplan check passes 46 of 46, but the flow's worst recovery
path there has +0.169 ns at the slow corner, and no sign-off or release run
was made of that layout.

The open step is the eight reads of the selector's view past their arrays
(run record bench_index_1), listed in ``signoff/pending``. The top's faults
check caught all 8 faults, the new ``gate_enable_three_buffers`` among them.
The routed DEFs equal those of run make_signoff_2 (same SHA-256), and the GDS
files hold the same records apart from their header timestamps.

Wall time by stage, seconds::

    port_synth 2, floorplan to report 5, cts 12, grt 4, route 3, eco 2, final 4,
    abstract and views 13, gds 4
    top_synth 5, floorplan 1, place 11, place_check 39, cts 55, grt 12, route 18, eco 5,
    final 8, final_check 60, final_shift 5, views 9, gds 10
    upsr_port 653, record_power 176, idle_simulation 1710 (beside them), sorata_upsr 1262
    stitch 21, ir_share 1, handoff 17, scan_flush 20, xcheck_reset 20, bench_index 83,
    clock_table 107, idle_ratio 141, view_check 442, flat_timing 429, view_latency 135
    wall time 3952 s (7052 s in release_1_1)

.. list-table:: Release 1.1 (run release_1_1) against run release_1_2
   :header-rows: 1

   * - figure
     - release 1.1
     - release_1_2
   * - partition setup / hold slack, sign-off
     - 0.393 / 0.063 ns
     - 0.274 / 0.060 ns
   * - top setup / hold slack, sign-off
     - 0.469 / 0.102 ns
     - 0.443 / 0.099 ns
   * - partition cell area
     - 663,962 um2
     - 671,633 um2 (570 spares)
   * - top cell area
     - 986,794 um2
     - 1,025,950 um2 (779 spares)
   * - top wire length
     - 4,214,910 um
     - 3,891,730 um
   * - top synthesized cells
     - 40,663
     - 40,606
   * - power, typical corner, full load
     - 208.9 mW (partition 32.78 mW)
     - 208.3 mW (partition 32.88 mW)
   * - idle ratio, flops behind root gates
     - 2.79%, 98.0%
     - 2.54%, 97.2%
   * - cells beyond the plan in the west strip / channels
     - 52 / 34
     - 0 / 0
   * - spare clusters, partition / top
     - none
     - 30 / 41
   * - own checks
     - 45 passed
     - 46 passed, 1 open, 1 failed (xcheck_reset)

The clock table of this run is in ``doc/clock_table.rst``. CI was not run
on these commits.
