Top-level clock trunks and trees
================================

The clock stage builds the trunks of the plan from the placed top, lets the
tree builder grow only the trees behind them, and then brings every branch to
its clock's insertion target. All figures are at the slow corner, midway
between early and late arrival. A partition's registers are taken from the
arrival at its clock pin and the earliest and latest latency that its timing
view gives for the slew there.

Structure
---------

``sys_clk`` enters at the middle of the east edge. Its stem stands in the east
lane and ends in a split buffer there. From the split, bars of ``sg13g2_buf_8``
repeaters, at most 300 um apart, run north and south in the lane to the
channels between ports 0 and 1 and between ports 2 and 3, cross the strip to
the column of the partitions' gates and split again to each gate, about
1,960 um in all. The top region's gate and the always-on registers take short
branches from the split. Each ``rx_clkN`` has a stem and a split in the west
strip, with a branch to its gate and one to its ten always-on registers.
``hclk`` has one tree from its pin. The floorplan now also fixes the two
stages of each partition's reset synchronizer in the rows above its gate,
because the placer had put some of them in the west strip, 1,650 um from the
gate that clocks them, and the gate's output slew was over 3 ns.

The tree builder then grows trees on the listed nets only and keeps the
trunk's own buffers. With leaves of eight sinks at most and a skew limit of
0.3 ns, the top region's 8,548 sinks took 1,291 buffers at a latency of 1.72
to 1.99 ns, and the 199 always-on sys_clk registers took 72. The RAM's two
clock pins came out early on a branch of their own, and got three and two
``sg13g2_buf_1``.

The stage then measures each branch at a probe, the partition's clock pin or
the register nearest the branch's mean, and puts ``sg13g2_dlygate4sd3_1``
cells (0.571 ns each) and ``sg13g2_buf_1`` cells (0.107 ns) ahead of the
branch's head until the probe meets its aim. The stem of each clock takes the
delay that all its branches need, less 0.1 ns, so that the branches after the
split differ by a few buffers at most. The trunks hold 204 cells on the
routed top: 30 delay cells, 138 single buffers, 15 tap buffers and 21
repeaters.

.. list-table:: Arrival at the root gates, routed
   :header-rows: 1

   * - gate
     - arrival
   * - four partitions, sys_clk
     - 3.79 to 3.83 ns
   * - top region, sys_clk
     - 3.06 ns
   * - four partitions, rx_clk
     - 2.76 to 2.80 ns

The partitions' trees after the gate and the gate itself take 1.28 to 1.29 ns,
the top region's 2.05 ns. The plan expected about 1.1 ns after the gates.

Estimates and the routed wires
------------------------------

The branches were balanced on placement estimates, which the global routes
and the extracted wires do not bear out. The global routes made the sys_clk
branches 0.18 to 0.32 ns faster than the estimates, and the extraction, with
the capacitance times 1.12 as sign-off reads the slow corner, left them 0.08
to 0.26 ns short. The route stage therefore measures each branch again on the
extracted wires and adds or takes out cells ahead of its head, then routes
the change. A buffer's step was about 0.1 ns on most branches, but 0.20 to
0.21 ns for the first ones ahead of a reset synchronizer's buffer, so each
branch learns its own step from the round before. Three rounds of changes were
needed and a fourth found nothing to change.

.. list-table:: Offset of each region's mean from its target, in ns
   :header-rows: 1

   * - region
     - placement estimates
     - global routes
     - extracted, before the trim
     - extracted, after the trim
   * - sys_clk, u_port0 to u_port3
     - +0.025 to +0.042
     - -0.156 to -0.136
     - -0.228 to -0.188
     - -0.031 to +0.022
   * - sys_clk, top
     - +0.008
     - -0.311
     - -0.080 behind the gate, the rest within 0.064
     - +0.014
   * - rx_clk0 to rx_clk3
     - -0.039 to +0.045
     - -0.067 to +0.019
     - -0.065 at u_port3, the rest within 0.064
     - -0.029 to +0.049
   * - hclk
     - +0.052
     - -0.163
     - -0.073
     - +0.024

Routed and trimmed, every region's mean lies within 0.05 ns of its target.
The spread of sys_clk is 0.289 ns across the hierarchy and within the top
region, and 0.145 to 0.154 ns for each rx_clk. hclk's registers spread over
0.45 ns, because the tree builder does not balance the
branches behind the bank's 87 inferred gates against the rest of its tree.
hclk has no skew target.

Not checked here: the flat timing across the hierarchy with the partition's
extracted parasitics, and sign-off's own clock figures, which count the top's
registers alone.
