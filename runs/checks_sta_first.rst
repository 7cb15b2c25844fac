First runs of the clock table, flat timing, IR share and idle ratio
===================================================================

The four checks of the targets that sign-off does not measure were first run
on the partition alone, and then on both levels as the first whole sign-off
runs of the partition and the top exported them (``build/signoff/upsr_port``
and ``build/signoff/sorata_upsr``, layouts and parasitics of all three
corners). Those runs were still going when the checks read them, so the IR
share had no top figure yet. The idle ratio needs its own simulation of both
netlists, about an hour, and was run on the top exported by an earlier check
run of the top's configuration, against the partition of the run
``port_full1``.

Clock table
-----------

On the partition alone, at the slow corner, the sys_clk tree reaches its 874
sinks (870 flops and the read clocks of the four RAMs) at a mean of 0.861 ns
with a spread of 0.075 ns. The rx_clk tree reaches its 6,351 sinks at
1.454 ns with a spread of 0.125 ns.

With the top linked, the spreads pass and the partitions miss their
insertion targets. The table is ``doc/clock_table.rst``.

.. list-table::
   :header-rows: 1

   * - region
     - sinks
     - mean ns
     - spread ns
     - verdict
   * - sys_clk ``u_port0`` to ``u_port3``
     - 874 each
     - 4.754 to 4.793
     - 0.070
     - FAIL, 0.31 to 0.35 ns early
   * - sys_clk top
     - 8,755
     - 5.072
     - 0.447
     - PASS
   * - sys_clk across the hierarchy
     - 12,251
     - 4.987
     - 0.456
     - PASS
   * - top offset from 5.1 ns
     -
     - -0.028
     -
     - PASS, fabric setup 2.450 ns and hold 0.576 ns
   * - rx_clk0 to rx_clk3
     - 6,363 each
     - 4.126 to 4.157
     - 0.502 to 0.575
     - FAIL, 0.44 to 0.47 ns early and over 0.5 ns of spread
   * - hclk
     - 534
     - 2.718
     - 0.455
     - PASS

The partitions' sys_clk gates see the trunk at 3.79 to 3.83 ns, and the tree
after each gate takes about 0.96 ns, so their sinks arrive about 0.3 ns
early. The top region's gate sees the trunk at 3.05 ns and its tree takes
2.0 ns. The rx gates see their clocks at 2.75 to 2.78 ns against the plan's
3.5 ns, and the trees after them take about 1.4 ns. The partitions' sys_clk
branches need about 0.3 ns more delay ahead of their gates and the rx
branches about 0.45 ns, and the rx spread must come below 0.5 ns.

Flat timing
-----------

Each mode and corner was timed in a session of its own with the top's
constraints, both levels' netlists and each level's parasitics. The paths
across the boundary, from register to register, all pass:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - partition to top, setup and hold
     - top to partition, setup and hold
   * - func slow
     - 1.426 and 0.918 ns
     - 2.638 and 1.533 ns
   * - func fast
     - 4.834 and 0.310 ns
     - 5.437 and 0.553 ns
   * - shift slow
     - 44.078 and 0.918 ns
     - 8.034 and 1.533 ns
   * - shift fast
     - 47.486 and 0.310 ns
     - 11.203 and 0.553 ns

The boundary nets hold 4,509 delay and hold cells, 4,488 of them inside the
four partitions (1,122 each) and 21 at the top. They come from the
partition's own hold budget of 0.35 ns on each pin, which its repair meets at
the fast corner, and not from skew between the regions.

The misses are on scan data pins:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - group
     - WNS
     - worst endpoint
   * - func slow
     - path delay, setup
     - -0.566 ns
     - ``u_port0/u_sync.gen_gray[136].u_gray.stage1`` SCD pin
   * - func and shift, fast
     - sys_clk, hold
     - -0.027 ns
     - ``u_read_sched1.copy_ais[4]`` SCD pin
   * - func and shift, fast
     - rx_clk0, rx_clk2, rx_clk3, hold
     - -0.018 to -0.031 ns
     - SCD pins of the rx gate sequencers in ``u_clk_ctrl``

The path delay miss is a scan hop inside a partition. The top's constraints
bound every path from rx_clkN to sys_clk to one sys_clk period, and that
bound reaches the SCD pins of the partitions' flops too, while the top's
setup cut on SCD pins matches only the top's own cells. The partition's
constraints bound only the synchronizers' D pins. The two levels'
constraints must agree on these pins before the flat figure can pass. The
hold misses are at the top's own SCD pins, whose hold the top keeps on
purpose, and are for its hold repair.

IR share
--------

The partition's sign-off run ``port_func2`` measured 0.037% (0.444 mV) on VDD
and 0.0535% (0.642 mV) on VSS, within its 1.5% share. ``port_full1`` could not
measure it, because its bench did not build. The top's run had not written
its report yet, so the check fails with the top not measured.

Idle ratio
----------

The bench's idle and workload runs were simulated on the netlists of both
levels with cells taken from the typical Liberty. Each run passed twice, once
to find its window and once to write its activity: the bench's own idle
window (40 us) and the last output frame of the workload (125 us). Every pin
of the design was annotated. Power is OpenSTA's at the typical corner with
each level's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - top netlist
     - idle, standard cells
     - workload, standard cells
     - ratio
     - flops behind root gates
   * - synthesized, without its tree or parasitics (estimate)
     - 2.548 mW
     - 205.6 mW
     - 1.24%
     - 37,430 of 38,203, 98.0%
   * - routed, with its parasitics
     - 4.968 mW
     - 176.6 mW
     - 2.81%
     - 37,430 of 38,203, 98.0%

The RAMs took 31.4 mW in the workload and 0.002 mW in idle. Of the 773 flops
outside the root gates, 534 are on hclk, 199 on the ungated sys_clk branch
and 10 on each rx_clk. Both targets are met with a wide margin.

Failure cases
-------------

Each check was run once on a bad input and failed as it should. The clock
table and flat timing tests time the partition alone, where the partition of
the whole run passes, so that the top's own misses cannot make them fail.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - clock table
     - a sys_clk leaf buffer of the partition swapped for a delay cell
     - spread 0.606 ns, FAIL, against 0.070 ns as built
   * - flat timing
     - the same netlist
     - func fast hold sys_clk -0.121 ns, FAIL, against 0.052 ns as built
   * - IR share
     - reports of 1.2% and 1.9% on VDD
     - top over its share and sum 3.1%, FAIL
   * - idle ratio
     - workload activity as idle, rx root gates renamed
     - ratio 100%, gated flops 31.5%, FAIL

Run times
---------

On four threads the clock table took 20 s on the partition and 2 minutes with
the top, and the four flat timing sessions 9.5 minutes. The idle ratio took
24 minutes to build the simulation, 4 minutes for the idle run and 30 minutes
for the workload run, each twice, and 3 minutes for power.

Not run
-------

None of these figures comes from a finished sign-off. The IR share has no top
figure, and the idle ratio was not repeated on the netlists of the whole
sign-off runs.
