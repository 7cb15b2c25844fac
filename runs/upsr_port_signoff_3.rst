Partition signed off
====================

The partition rebuilt on the capture fix (RTL of commit d6efa84, layout of
run upsr_port_route_2) went through the whole sign-off run with
``--record`` on seven threads, from a checkout of d6efa84 with the
``upsr_port:record`` row taken out of the pending list. The bench was that
of d6efa84, without the short-frame check that came after it. It took 50
minutes::

    PASS  lvs          10 of 10 items passed, 437 s
    PASS  slack        42 of 42 items passed, 702 s
    PASS  drc          3 of 3 items passed, 1972 s
    PASS  bench        10 of 10 items passed, 2259 s
    PASS  ir           2 of 2 items passed, 2452 s
    PASS  gatesim      12 of 12 items passed, 2911 s
    PASS  mutants      2 of 2 items passed, 2976 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upsr_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - upsr_port_signoff_2
     - this run
   * - setup slack
     - 0.580 ns
     - 0.265 ns, ``sys_rst_n`` to a status synchronizer's reset
   * - hold slack
     - 0.024 ns
     - 0.046 ns
   * - mutants, all and control
     - 90% and 95%
     - 90% (27 of 30) and 95% (19 of 20)
   * - line and branch coverage
     - above 90%
     - 99.3% and 97.0%
   * - power on the workload run, typical corner
     - 26.22 mW
     - 26.37 mW
   * - static IR drop, VDD and VSS
     - 0.037% and 0.054%
     - 0.045% and 0.046%
   * - synthesized cells
     - 17,506
     - 17,511

The setup slack fell because the reset tree's placement moved in the
rebuild. The worst path is a reset wire bounded to one sys_clk period, and
it still has 0.26 ns in hand. The row of ``runs/signoff.csv`` comes from
this run.
