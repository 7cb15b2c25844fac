Reset trees after placement
===========================

With clock gates the placed partition failed recovery at the store's read
registers by 1.181 ns. The worst path ran from ``sys_rst_n`` through 37
buffers, nearly all ``sg13g2_buf_16`` with one or two loads, at 0.1 ns each::

    Startpoint: sys_rst_n (input port clocked by sys_clk)
    Endpoint: gen_lane[0].u_store.read_data[7]$_DFF_PN0_
              (recovery check against rising-edge clock sys_clk)
        3.90    3.90 ^ input external delay
        0.12    4.04 ^ rebuffer4621/X (sg13g2_buf_1)
        ...
        0.26    8.02 ^ fanout6056/X (sg13g2_buf_2)
                7.10   clock sys_clk (rise edge), less 0.25 uncertainty
       -1.18           slack (VIOLATED)

Timing-driven placement had buffered both reset nets as chains rather than
trees. Of the 314 buffers that stood ten or more stages deep in the placed
design, 283 were behind ``rx_rst_n`` or ``sys_rst_n``. The scan stitching stage now removes every
buffer in the fanout of the two reset ports, 1,249 of them, before it runs
its design repair, which builds both nets again as trees by fanout.

.. list-table::
   :header-rows: 1

   * - figure
     - chains
     - rebuilt
   * - recovery slack, slow corner, ideal clocks
     - -1.181 ns
     - 1.633 ns
   * - failing recovery ends
     - 20
     - 0
   * - cells after placement and repair
     - 21,806
     - 21,754
   * - buffers ten or more stages deep
     - 314
     - 1, in the tree of ``rx_rst_n``
   * - buffer stages on the worst ``sys_rst_n`` path
     - 37
     - 6

After the clock tree the recovery slack was 0.658 ns at the slow corner, and
0.797 ns once routed and extracted.
