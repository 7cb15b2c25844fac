Top signed off
==============

The top rerouted on the partition of run upsr_port_signoff_3 (run
sorata_upsr_route_3: trunks allowing for the views' early clock latency,
shift-data setup cut hierarchically) went through the whole sign-off run
with ``--record`` on 14 threads, from a checkout of commit 9f27fb4. The
bench was the one with the short frames and the pointer, B3 and switch
checks on every port. The partition's own run had passed on the same GDS
and RTL, so ``levels`` could pass. It took 30 minutes::

    PASS  bench        14 of 14 items passed, 137 s
    PASS  slack        48 of 48 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 253 s
    PASS  power        8 of 8 items passed, 596 s
    PASS  gatesim      12 of 12 items passed, 824 s
    PASS  lvs          11 of 11 items passed, 850 s
    PASS  ir           2 of 2 items passed, 882 s
    PASS  mutants      2 of 2 items passed, 1513 s
    PASS  drc          3 of 3 items passed, 1770 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sorata_upsr: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sorata_upsr_signoff_1
     - this run
   * - setup slack
     - 0.210 ns
     - 0.166 ns, the always-on reset synchronizer to a region's running flag
   * - hold slack
     - 0.086 ns
     - 0.100 ns
   * - mutants, all and control
     - 46.7% and 50%
     - 86.7% (26 of 30) and 85% (17 of 20)
   * - line and branch coverage
     - above 90%
     - 96.8% and 95.6%
   * - power on the workload run, typical corner
     - partitions left out
     - 176.4 mW, each partition counted with the 26.37 mW of its own run
   * - static IR drop, VDD and VSS
     - partitions left out
     - 0.105% and 0.146%
   * - DRC with the extra rules, LVS
     - not finished, error
     - clean, clean
   * - synthesized cells
     - 40,522
     - 40,505

The top's DRC with the extra rules had also run alone on the layout before
this one (59 minutes on two threads) and was clean. The bench's six runs
took 50 s together, over the 40 s that the sign-off command advises for
gate-level and mutant runs. The survivors of the mutant draw are two
registers loaded while their reset is held (``errors``, ``beat_valid``), a
window flag that a window of zero never closes, a test pin of a clock gate,
a region close that is two cycles late, a spacing field of one ring B copy
whose missing increments need about four more frames at -300 ppm, and a
Gray pointer of one path whose fill is off by a constant.
