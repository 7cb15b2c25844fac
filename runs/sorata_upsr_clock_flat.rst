Flat clock arrival across the partition boundary
================================================

The clock table of the last session's layouts put the partitions' registers
0.31 to 0.35 ns early on sys_clk and 0.44 to 0.47 ns early on rx_clk, while
the top flow's own table, which takes the partitions' latency from their
timing views, had every region within 0.05 ns of its target.

Cause
-----

The flat analysis read the partition's SPEF under each instance and the top's
SPEF on its own. A net that crosses a partition pin is then two nets, and the
delay calculator uses only the wire on the driver's side. The partition's
wire from its clock pin to the root buffer (53 fF on sys_clk, 79 fF on
rx_clk) was lost, so the root gate drove almost nothing:

.. list-table:: u_port0, slow corner, slew / late arrival in ns
   :header-rows: 1

   * - pin
     - split reading
     - stitched
     - top alone with the view, partition alone at that slew
   * - ``clkbuf_0_sys_clk/A``
     - 0.161 / 4.288
     - 0.545 / 4.584
     - 0.524 / 4.556
   * - ``clkbuf_0_rx_clk/A``
     - 0.105 / 3.110
     - 0.613 / 3.506
     - 0.596 / 3.475
   * - ``ps_lock[0]`` at ``copy_lock[0]/D``
     - 0.110 / 6.997
     - 0.447 / 7.707
     - 0.452 / 7.588

``scripts/spef_stitch.py`` now writes one SPEF of both levels per corner, in
which each of the 2,412 boundary nets holds both sides joined at the
partition pin, under the top's net name (the delay calculator looks a
driver's parasitics up under the highest net it belongs to). The flat
scripts read that file and stop if any driver is left partly annotated.

Second cause: the views' clock pins
-----------------------------------

With the stitched reading, the layouts of this session (partition with the
capture fix, top routed on its views, commit 46bb45a) gave:

.. list-table:: slow corner, mean arrival in ns
   :header-rows: 1

   * - region
     - top flow, from the view
     - flat, stitched
     - difference
   * - sys_clk u_port0 to u_port3
     - 5.137, 5.070, 5.086, 5.057
     - 5.231, 5.159, 5.171, 5.147
     - +0.085 to +0.094
   * - rx_clk0 to rx_clk3
     - 4.569, 4.634, 4.565, 4.550
     - 4.625, 4.693, 4.625, 4.612
     - +0.056 to +0.062

sys_clk u_port0 failed at 5.231 ns. The partition's view gives its clock pins
65 fF, less than the wire and root buffer behind them, so its registers are
later than the view predicts by a steady 0.09 ns (sys_clk) and 0.06 ns
(rx_clk). The top flow now adds those figures to the view's latency when it
balances the trunks and trims the branches
(``flow/sorata_upsr/figures.tcl``).

Result
------

Rerouted from the tree on, the top flow's table has every region within
0.04 ns of its target, and the flat table of the same layout (top
parasitics from a sign-off ``--only parasitics`` run) agrees with it within
0.01 ns:

.. list-table:: flat, stitched, slow corner
   :header-rows: 1

   * - region
     - mean ns
     - spread ns
   * - sys_clk u_port0 to u_port3
     - 5.125, 5.066, 5.114, 5.081
     - 0.089
   * - sys_clk top
     - 5.104
     - 0.191
   * - sys_clk across the hierarchy
     - 5.102
     - 0.191
   * - rx_clk0 to rx_clk3
     - 4.631, 4.611, 4.621, 4.611
     - 0.136
   * - hclk
     - 2.676
     - 0.435

Every row passes. Coupling between wires of the two levels is in neither
SPEF and is not modelled. The stitcher refuses a boundary net with several
drivers or joined to two top nets; none occur here.

Flat timing
-----------

``make flat-timing`` on the same layouts, with the stitched parasitics and
the top's constraints (whose shift-data setup cut now reaches the
partitions' pins), passes every group in both modes at both corners:

.. list-table:: worst slack in ns
   :header-rows: 1

   * - check
     - func slow
     - func fast
   * - setup sys_clk / rx_clk0
     - 0.716 / 2.664
     - passes
   * - hold sys_clk / rx_clk0
     - 0.228 / 0.249
     - 0.067 / 0.034
   * - partition to top, setup / hold
     - 0.716 / 0.951
     - passes / 0.301
   * - top to partition, setup / hold
     - 2.466 / 1.243
     - passes / 0.474

Before the stitching, hold on the top's scan-data pins missed by up to
0.031 ns at fast, and a chain entry inside u_port0 missed the scan-in bound
by 0.566 ns. The script counts 3,475 hold cells on boundary nets, 3,464 of
them inside the partitions and 11 at the top.
