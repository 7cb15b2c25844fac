Release 1.0
===========

Run release_1_0 is ``make signoff`` from a fresh clone of commit 7dd9ff3
with an empty build folder and the thread counts that ``scripts/signoff.sh``
pins (synthesis 4, layout 8, sign-off 13, idle simulation 4, own checks 4).
It rebuilt both levels from RTL to GDS with the ECO stages, ran the sign-off
command with the release bars (``--release``) on the partition and then on
the top, and then the project's own checks. The final routed DEFs of both
levels have the same SHA-256 as those of run record_1_0, which renewed
``runs/signoff.csv`` from a separate clone.

The release bars compare the run's figures with ``runs/signoff.csv`` and
refuse ``--record``. The top counts each partition's power only from a
whole run of the partition that passed, which run record_1_0 did not have,
so step record_power renewed the top's power figure (``--only power
--record``) once the partition's release run had passed, and the top's
release run compared with it. The renewed figure (208.93 mW, from 77.81 mW)
was committed after the run.

Wall time by stage::

    port_synth 4 s, floorplan to report 13, cts 20, grt 8, route 7, eco 5, final 7,
    abstract and views 33, gds 10
    top_synth 16 s, floorplan 6, place 28, cts 122, grt 33, route 48, eco 19, final 34,
    final_shift 21, views 52, gds 31
    upsr_port      2884 s  SIGNOFF PASS upsr_port: 31 passed
    record_power    619 s  SIGNOFF PARTIAL, top power renewed to 208.93 mW
    idle_simulation 4062 s  beside the two steps above
    sorata_upsr    2893 s  SIGNOFF FAIL sorata_upsr: 31 passed; failed: faults
    stitch 33 s, scan_flush 0 (failed), ir_share 2, handoff 32, xcheck_reset 49,
    clock_table 224, idle_ratio 287, view_check 874, flat_timing 921, view_latency 302
    wall time 8951 s, 43 passed, 2 failed

Results
-------

.. list-table:: Sign-off with the release bars
   :header-rows: 1

   * - level
     - verdict
     - wall time
     - failed
   * - ``upsr_port``
     - SIGNOFF PASS, 31 checks passed (frozen, rebuilt and levels not applicable)
     - 2,884 s
     - nothing
   * - ``sorata_upsr``
     - SIGNOFF FAIL, 31 checks passed
     - 2,893 s
     - ``faults``, 3 of 7 items

The top's faults check printed::

    error clock_table_slow_leaf: the fault's build failed, which is no catch ...
          sed: can't read build/upsr_port/final.v: No such file or directory
    error idle_ratio_busy_idle: the command prints 'FAIL idle ratio' without the fault too
    fail fill_latency_past_bound: no item of bench went from pass to fail
    error flat_timing_slow_leaf: the fault's build failed, which is no catch ...

Two own-check faults edited the flow's netlist, which the flow runs no longer
read since they take the netlists written from the final DEFs, and the fault
copy lacked that file. The idle ratio's fault matched a FAIL text that make
echoes from its recipe. Commit 7728a5d plants the first two in the flow
run's netlist after making the flow runs and matches the ratio's own line in
the third. The same commit copies the flow's extractions without a rule
behind them: in this run the fault copies, which lack the level databases,
rebuilt the top's layout from its tree onward before each own check.

The fill-latency fault puts four more sys_clk stages into the read
scheduler's fill path (58.8 ns against the bound of 56.9 ns). Every bench
run passed with it. The bench holds each copy's fill latency to one value
over all justifications but compares it with no bound, and an earlier bench
caught the fault only through a switch check and a visit-sampling check that
the present runs no longer disturb. It stays in ``signoff/pending`` until
the bench measures the delay.

The partition's faults (Gray write pointer sent as binary, caught by
``crossings``; a broken scan chain, caught by the flush) and the top's root
gate enable taken from another partition's register (caught by
``electrical``, 6.868 ns slew at the gate's enable against 2.507 ns), IR
share and four-state reset faults were caught.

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
     - 63 s
     - 69 s

The partition's one surviving mutant is number 12
(``port_b3_check.v:49``, a bit of the B3 error count's next value inverted),
which run record bench_directed argues changes no output. DRC ran without
the kit's extra rules and without density, which the command leaves out of
a release over 10,000 cells, and with each partition and RAM as a black box
at the top.

Own checks
----------

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - result
   * - scan flush of all 15 chains
     - failed in the run (race, below); passed when run alone on the same build afterwards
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

The scan flush failed at once: its make call and the hand-off's rebuilt the
partition's synthesis stamp together, and one removed the scratch file that
the other was about to compare (``rm: cannot remove
'build/upsr_port/synth.hash.new'``). Commit 7728a5d names every stamp's
scratch file by the shell that writes it. The flush was run again alone on
the same build after the run ended (``make port-scan-flush top-scan-flush``)
and passed, which no whole run has repeated yet.
