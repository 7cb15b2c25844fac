First placement of the top level
================================

The top's RTL synthesized to 41,422 cells, 8,935 of them registers, with
the four partitions as their Liberty cells and the state RAM. The registers
are 2.7 times the plan's 3,300, and the 39,074 logic cells come close to the
42,000 that the size check allows against the limits' 28,000. With every flop counted at its scan
size the cells take 866,800 um2, so area sets the top strip at 429.6 um,
wider than the 280.6 um that the RAM, its keep-out, the logic band and the
east lane need. The partition abstract of that time is 1,600.3 x 1,013.0 um,
so the die is 2,060.2 x 4,165.6 um.

The flow ran ``make top-place top-check`` at 60ea279, with the partition's
LEF and slow timing view from its own flow. Placement ended at an overflow
of 0.0992, the chains were stitched by location (4,171 and 4,182 flops in
sys_clk, 534 in hclk and 12 in each rx_clk), and repair added 1,881
buffers. The slow corner at placement, with ideal clocks and estimated
wires::

    clock      endpoints  setup WNS  setup TNS   hold WNS   hold TNS   (ns)
    sys_clk        16992     -3.906    -44.034     -0.422     -5.085
    rx_clk0           57     -0.254     -7.491      0.502      0.000
    rx_clk1           57     -0.254     -7.491      0.382      0.000
    rx_clk2           57     -0.254     -7.491      0.515      0.000
    rx_clk3           57     -0.254     -7.491      0.484      0.000
    hclk            1084      4.480      0.000      0.485      0.000

Of the 23 sys_clk endpoints that miss, 20 start at
``u_frame_gen.beat_lane_path``. Each bit drives the read-address registers
of all four ports, which placement puts beside their partitions over 3 mm
of the strip, and the net reaches them through 17 repair buffers (10.6 ns).
The fix belongs in the RTL: a copy of the register for each port, or one
pipeline stage near each partition. The other three are a partition's
``ps_sd`` output and two selector paths.

The rx_clk misses are the line inputs, launched 5.8 ns after the falling
edge and captured by the partition at the next rising edge. With ideal
clocks the capture has none of the 3.5 ns of tree ahead of the partition's
gate, so these paths gain about that much once the tree is built. The hold
misses are the state RAM's data and address pins, which the plan gives a
delay cell each after the tree.

Two faults of the constraints showed on this run and were fixed before it.
The partition's configuration pins are timed against its rx_clk, and the
top drives them straight from hclk registers, which left four crossings
with no bound, 1.7 ns short as same-edge checks; each now has a
bound of one rx_clk period. The scan flops' checks on ``SCD`` do not depend
on ``scan_en``, so the stitched chains were timed as functional paths and
missed by up to 3 ns; the functional mode now cuts those pins, which the
shift mode times.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,060.2 x 4,165.6 um
   * - top strip
     - 429.6 um, 62.8% of its rows after repair
   * - all rows
     - 54.6%
   * - cells after repair
     - 63,265 instances, 1,072,800 um2
   * - run time, synthesis to the picture and the check
     - 1 min 49 s on 4 threads
   * - memory peak
     - 891 MB, in global placement

The floorplan check passed all 39 items, and ``signoff run --early`` on the
placed DEF passed lock, sdc, constrained and exceptions in both modes. It
notes that the false path to ``SCD`` lies inside one clock and needs the
project's own proof. In the shift mode every clock meets setup (sys_clk by
5.9 ns), and the hold misses are the same RAM pins.

A first look at the grid, with ``analyze_power_grid`` on this placement,
the top's own cells at a default activity of 0.1 (19.4 mW at the slow
corner) and the TopMetal2 straps as the sources, gave a static drop of
0.21% on VDD and 0.37% on VSS against the top's 1.5% share. It leaves out
the partitions' current, which the TopMetal2 straps also carry.

These figures rest on the partition's abstract and views as they stood,
and on ideal clocks. Not done: the clock tree, hold repair, routing and the
grid's IR drop, which follow in later stages.
