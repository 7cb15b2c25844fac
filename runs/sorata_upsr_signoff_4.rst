Top signed off with the selector's view fix
===========================================

After the partition's run upsr_port_signoff_4 on the same commit, the top of
run sorata_upsr_route_4 went through the whole sign-off run with
``--record`` on 13 threads from a checkout of commit 4ffd5b6. It took 28
minutes::

    PASS  bench        14 of 14 items passed
            note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        48 of 48 items passed
    PASS  lvs          11 of 11 items passed, 872 s
    PASS  ir           2 of 2 items passed, 947 s
    PASS  mutants      2 of 2 items passed, 1486 s
    PASS  drc          3 of 3 items passed, 1651 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS sorata_upsr: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sorata_upsr_signoff_2 (commit 9f27fb4)
     - this run (commit 4ffd5b6)
   * - setup and hold slack
     - 0.166 and 0.100 ns
     - 0.163 and 0.065 ns
   * - mutants, all and control
     - 86.7% and 85%
     - 86.7% (26 of 30) and 85% (17 of 20), the same seven survivors
   * - line and branch coverage
     - 96.8% and 95.6%
     - 96.8% and 95.6%
   * - power on the workload run, partitions included
     - 176.4 mW
     - 174.7 mW
   * - static IR drop, VDD and VSS
     - 0.105% and 0.146%
     - 0.099% and 0.131%
   * - synthesized cells
     - 40,505
     - 40,664

The worst setup path is the scan input of chain 1 into u_port0, bounded to
one sys_clk period in the functional mode. With both whole runs on hand,
``make ir-share`` passes: the sums of both levels' worst drops are 0.141%
(VDD) and 0.174% (VSS), and at a partition 0.235% and 0.071%, against 3%.
The top's rows of ``runs/signoff.csv`` come from this run.
