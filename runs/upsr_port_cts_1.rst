Partition clock trees and the RAM clock pins
============================================

The trees were built from the placed partition with leaves of eight sinks at
most, since the cells' Liberty limits every pin to a fanout of 8, and a skew
limit of 0.3 ns. Once the ports had buffers of their own, the tree builder
chose inverter pairs and took 2,939 cells for the two trees. Given the
buffers as its only cells it took 1,675: 134 for sys_clk's 874 sinks, four
levels deep at most, and 1,541 for rx_clk's 6,351 sinks, six to eight levels
deep. Of rx_clk's sinks, 4,273 stand behind the 980 clock gates.

The tree builder put the four RAMs on a branch of their own, which reached
their clock pins 0.26 to 0.27 ns ahead of the registers. The early RAM clock
suits the store read, the worst sys_clk path, but it widens the spread that
the specification counts, since that includes the RAM clock pins. The clock
stage now puts ``sg13g2_buf_1`` cells in front of each RAM clock pin, one at
a time, until the pin is within 0.06 ns of the registers' mean at the slow
corner. That took 22 buffers on the eight pins.

Arrivals are midway between early and late, in ns, on placement estimates at
the slow corner after repair:

.. list-table::
   :header-rows: 1

   * - clock
     - registers' mean
     - RAMs' mean, own branch
     - spread, own branch
     - RAMs' mean, balanced
     - spread, balanced
   * - sys_clk
     - 0.837
     - 0.566
     - 0.327
     - 0.839
     - 0.061
   * - rx_clk
     - 1.458
     - 1.194
     - 0.335
     - 1.445
     - 0.104

Balancing cost the store read 0.24 ns of setup slack at the slow corner
(1.077 ns with the RAMs' own branch, 0.834 ns balanced). Every other group
kept its slack within 0.03 ns.

The port budgets were then read again against the built tree, and repair ran
at the slow and fast corners with a hold margin of 0.1 ns. Hold repair found
2,605 ends under the margin and added 656 hold cells. Most of them delay
output ports, since the boundary budget asks each output to hold 0.35 ns
after the mean clock arrival. The rest sit at RAM address and data pins and in
front of a few registers. After repair, on placement estimates:

.. list-table::
   :header-rows: 1

   * - group
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - sys_clk
     - 0.834
     - 0.249
     - 2.425
     - 0.100
   * - rx_clk
     - 1.079
     - 0.285
     - 0.634
     - 0.101
   * - crossings (path delay)
     - 3.801
     - none
     - 5.820
     - none
   * - recovery and removal
     - 0.658
     - 0.819
     - 2.103
     - 0.126

No slew, capacitance or fanout limit was broken. The partition's sys_clk tree
is shorter than the 1.1 ns that the plan expects after the root gate, and
rx_clk's is about 0.3 ns longer, so the top's trunks have to make up the
difference to reach 5.1 and 4.6 ns at the registers. The timing views give
the measured latency.

Not checked here: the hold across the hierarchy, which needs the top.
