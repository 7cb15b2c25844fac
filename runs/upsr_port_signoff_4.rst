Partition signed off again with the top's view fix
==================================================

The partition's bench instantiates the whole top, so its run
upsr_port_signoff_3 went stale when the top's RTL changed for the
selector's view (run sorata_upsr_signoff_3). The partition's RTL, layout
and GDS are those of run upsr_port_route_2. The whole run with
``--record`` on 11 threads, from a checkout of commit 4ffd5b6 with the
bench of that commit (short frames, checks on every port, the T1 check),
took 40 minutes::

    PASS  bench        10 of 10 items passed
            note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS upsr_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - upsr_port_signoff_3
     - this run
   * - setup and hold slack
     - 0.265 and 0.046 ns
     - 0.265 and 0.046 ns
   * - mutants, all and control
     - 90% and 95%
     - 90% (27 of 30) and 95% (19 of 20)
   * - line and branch coverage
     - 99.3% and 97.0%
     - 99.3% and 97.0%
   * - power on the workload run
     - 26.37 mW
     - 26.02 mW, from the longer workload run
   * - static IR drop, VDD and VSS
     - 0.045% and 0.046%
     - 0.042% and 0.043%

The row of ``runs/signoff.csv`` comes from this run.
