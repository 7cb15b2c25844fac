First placement of the partition
================================

The partition's RTL with four pointer engines synthesized to 25,017 cells,
7,217 of them registers, of which 22,982 are logic cells once buffers and
tie cells are set aside. With every flop in its scan form the cells take
628,300 um2 and the four RAMs 230,100 um2. At 52% and 1.6:1 the core is
1,625.3 x 1,016.8 um and the die 1,645.4 x 1,039.5 um.

Timing-driven global placement ended at an overflow of 0.0995. The chains
were then stitched by location, 6,347 flops in rx_clk and 870 in sys_clk,
and repair added 452 buffers. The slow corner at placement, with ideal
clocks and estimated wires::

    group        check      wns        tns   ends
    sys_clk      setup    1.275      0.000      0
    sys_clk      hold    -0.346     -7.165     66
    rx_clk       setup    4.445      0.000      0
    rx_clk       hold    -0.270     -1.868     10
    path_delay   setup    3.968      0.000      0
    asynchronous setup    1.593      0.000      0

The worst sys_clk setup path is the store read from the RAM's ``B_DOUT`` to
the read-data register. The worst rx_clk paths are the line inputs into the
capture registers, at the 4.4 ns that the plan expects with 4.6 ns
insertion. Every hold miss is at a RAM address or data pin, which the plan
already gives a delay cell each after the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization at the floorplan
     - 51.8%
   * - utilization after placement and repair
     - 53.4%
   * - cells after repair
     - 29,033
   * - east pins in the band between the RAM rows
     - 594 of 1,760 places
   * - run time, synthesis to the placed DEF
     - about 10 s on 4 threads
   * - memory peak
     - 325 MB, in global placement

Not done: hold repair, the clock tree and routing, which follow in later
stages.
