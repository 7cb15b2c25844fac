Register clock gates in the partition's synthesis
=================================================

Most registers of the partition load under an enable, and the first
synthesis built a hold multiplexer in front of each. Synthesis now turns
these enables into ``sg13g2_slgcp_1`` gates. The cell's Liberty marks it
``dont_use``, so the partition's synthesis frees it by name. Synthesis put
980 gates in front of 4,273 of the 7,217 register bits, about four bits a
gate, and left 104 bits in sets too small to pay for a gate.

Synthesis ties the test enable of each gate low. The scan replacement step
moves every SCE pin onto ``scan_en``, so that shift opens all gates, and the
floorplan check now fails on a gate whose SCE does not reach ``scan_en``
through buffers or pairs of inverters. Both checks passed on the placed and
on the routed design::

    PASS clock gates          980 gates, 980 with SCE on scan_en; apart: none

The equivalence check proved the synthesized netlist equal to the RTL, with
each gate read as the enable of its registers. That job is not part of the
flow yet.

.. list-table::
   :header-rows: 1

   * - figure
     - without gates
     - with gates
   * - cells after synthesis
     - 25,017
     - 17,510
   * - logic cells (buffers and ties apart)
     - 22,982
     - 16,596
   * - clock gates
     - 0
     - 980
   * - buffers after synthesis
     - 2,007
     - 886
   * - core at 52%
     - 1,625.3 x 1,016.8 um
     - 1,580.2 x 990.4 um
   * - cells after placement and repair
     - 29,033
     - 21,806
   * - cell and RAM area after placement
     - 883,079 um2
     - 841,475 um2

With ideal clocks the placed design read 0.824 ns of sys_clk setup slack
and 4.035 ns of rx_clk slack. Recovery from ``sys_rst_n`` failed by
1.181 ns, which the run record of the reset trees follows up.
