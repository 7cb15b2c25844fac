make signoff from a clean checkout
==================================

``make signoff`` ran once end to end from a fresh clone of commit fd2a29a
with an empty build folder, with the thread counts that
``scripts/signoff.sh`` pins (synthesis 4, layout 8, own checks 4, sign-off
13). It rebuilt both levels from RTL to GDS, the ECO stages included, ran
the whole sign-off of the partition and then of the top with ``--record``,
and then the project's own checks.

Wall time by stage::

    port_synth 3 s, floorplan to report 7 s, cts 31, grt 7, route 4, eco 3, final 5,
    abstract and views 13, gds 8
    top_synth 9 s, floorplan 3, place 19, cts 69, grt 14, route 26, eco 8, final 13,
    final_shift 6, views 14, gds 17
    upsr_port    3048 s   SIGNOFF PASS upsr_port: 29 passed
    sorata_upsr  2420 s   SIGNOFF PASS sorata_upsr: 30 passed
    scan_flush 26 s, xcheck_reset 34, clock_table 219, flat_timing 734, ir_share 1,
    idle_ratio 3786
    wall time 10547 s, 39 passed, 0 failed

The layouts are byte for byte those of the signed-off commit 4ffd5b6
(``final.def`` of both levels and the partition's timing views have the
same SHA-256), since the RTL, constraints and layout scripts are unchanged
and the outlines now fixed at the freeze are the ones the cells gave. Both
ECO stages reported nothing to fix::

    design upsr_port, ECO on the routed database, extracted
    nothing to fix: setup and hold met at every corner, no slew, capacitance or fanout violation
    the routed database is passed on unchanged
    router DRC violations 0, antenna violations 0, wiring faults 0

No class of check moved on the layouts: setup, hold, slew, capacitance and
fanout, DRC and antennas, LVS and IR are those of runs upsr_port_signoff_4
and sorata_upsr_signoff_4. What moved is the bench's.

.. list-table::
   :header-rows: 1

   * - figure
     - runs of commit 4ffd5b6
     - this run
   * - partition setup and hold
     - +0.265 and +0.046 ns
     - +0.265 and +0.046 ns
   * - top setup and hold
     - +0.163 and +0.065 ns
     - +0.163 and +0.065 ns
   * - partition mutants, all and control
     - 90% and 95%
     - 96.7% (29 of 30) and 100%
   * - top mutants, all and control
     - 86.7% and 85%
     - 90% (27 of 30) and 95% (19 of 20)
   * - partition lines and branches
     - 99.3% and 97.0%
     - 99.3% and 97.0%
   * - top lines and branches
     - 96.8% and 95.6%
     - 97.0% and 96.5%
   * - partition power, workload
     - 26.02 mW over the whole run
     - 32.82 mW over the load window
   * - top power, workload
     - 174.7 mW over the whole run
     - 207.7 mW over the load window
   * - bench runs together, as sign-off timed them
     - 58 s (six runs)
     - 56 s at the partition and 57 s at the top (seven runs)

The idle ratio now takes its full load from the same window of plain
traffic and reads 2.80% (4.968 mW idle against 177.6 mW of standard cells),
against 4.09% from the last output frame before, with 98.0% of the flops
(37,399 of 38,172) behind the nine root gates. Most of the idle ratio's hour
goes into building the netlist simulation with the bench (27 minutes) and
its two passes of the workload run. The clock table, flat timing and IR
share give the figures of the earlier runs, within 0.01% on IR.

Power now reads the workload run's window of plain traffic at full load
(376.0 to 501.0 us), which the bench reports as figures and the sign-off
configuration names under ``[power]``.

The partition's only survivor is mutant 12, which changes no output (run
record bench_directed). The top's draw has four survivors. The bench of
commit 4ffd5b6 caught all four (0 and 6 in workload, 13 and 102 in lanes),
so the shortened runs lost them:

- 0, bit 1 of ring A's ``path_quiet`` after a D5 H1 stuck at 1 (caught
  before by workload)
- 6, a bit of the candidate pointer in port 1's path table stuck at 1
  (caught before by workload)
- 13, port 0's ``window_last`` stuck at 1 (caught before by lanes)
- 102, a select bit of lane 2's SD window count in port 0 stuck at 0
  (caught before by lanes)

They are open and need better tests. The bench time stays over the 40 s
that the sign-off command's note asks for.
