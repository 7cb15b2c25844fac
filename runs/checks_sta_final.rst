Own checks on the signed-off layouts
====================================

The project's own checks were run on the layouts of commit 4ffd5b6: the
partition of run upsr_port_route_2 and the top of run sorata_upsr_route_4,
each as its sign-off run exported it (``build/signoff/upsr_port`` and
``build/signoff/sorata_upsr``), with both levels' parasitics stitched at the
partition pins.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush, ``make port-scan-flush top-scan-flush``
     - every chain of both levels shifts its pattern through exactly its
       length: 15 chains at the top, 6,347 and 870 flops in each partition
   * - four-state reset, ``make xcheck-rtl xcheck-netlist``
     - every control output known from reset on, in the RTL and in both
       netlists
   * - clock table, ``make clock-table``
     - every region passes (doc/clock_table.rst): partitions' sys_clk 5.056
       to 5.106 ns, top 5.110 ns, rx_clk 4.616 to 4.641 ns, hclk 2.648 ns;
       spread 0.250 ns across the hierarchy
   * - flat timing, ``make flat-timing``
     - setup and hold met in both modes at slow and fast; worst hold 0.026 ns
       (fast, a top shift-data pin), 0.270 ns from a partition into the top,
       0.503 ns from the top into a partition
   * - IR share, ``make ir-share``
     - see the figures of the final whole runs in the README
   * - idle ratio
     - 4.09% of the workload's standard-cell power (4.968 mW against
       121.36 mW, typical corner), 37,399 of 38,172 flops (98.0%) behind
       the nine root gates

The idle ratio's simulation ran on the flow's final netlist of the top
(``build/sorata_upsr/final.v``), and its power step on the sign-off export
of the same layout, which differs from it only in the order of its wire
declarations::

    make idle-ratio CHECKS_THREADS=4 CHECKS_BUILD=build/idle_t1 \
        IDLE_TOP_NETLIST=build/sorata_upsr/final.v \
        IDLE_PORT_NETLIST=build/signoff/upsr_port/layout/final.v
    IDLE_ACTIVITY=build/idle_t1/idle/idle.saif \
        WORKLOAD_ACTIVITY=build/idle_t1/idle/workload.saif \
        TOP_NETLIST=build/signoff/sorata_upsr/layout/final.v \
        FLAT_SPEF_DIR=build/idle_t1/stitched \
        sta -no_init -exit -threads 4 scripts/idle_ratio.tcl

The first make ended without a figure, since the target did not yet depend
on the stitched typical-corner parasitics (fixed in 4ffd5b6), and the
second gave the figures as estimates, because the script calls them final
only on the sign-off export. The workload's window is its last output
frame, which now holds the end of the forced switches to protection and
4 us of loss of signal on every port that the bench added this session. Its
standard-cell power is therefore lower than that of a frame at full load
(121.4 mW against 176.6 mW on the earlier layouts), and the ratio higher
than before (4.09% against 2.81%). The ratio stays well within its limit.
