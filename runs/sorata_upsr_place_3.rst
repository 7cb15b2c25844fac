Top placement with the west strip and the channels closed
=========================================================

The release 1.1 layout let global placement spread the top's registers into
the 30.24 um west strip and the 40 um channels between the partitions, which
held only a soft blockage. The floorplan check now counts the top's cells in
each of those zones by kind and fails on a register or logic cell that the
plan does not name there. On the release 1.1 top, rebuilt from commit
9171128, it fails at placement and after routing::

    zone  west strip: register 80, gate 4, logic 128, tie 0, spare 0, repeater 763, diode 140, physical 8883
    FAIL  west strip holds no register or logic cell beyond the plan's (52 others, such as logic _55080_ at (22.8, 1589.5); ...)
    zone  channel below u_port0: register 9, gate 0, logic 1, tie 0, spare 0, repeater 97, diode 3, physical 3308
    FAIL  channel below u_port0 holds no register or logic cell beyond the plan's (10 others, such as ...
          register u_read_sched0.copy_ais\[15\]$_DFF_PP0_ at (948.2, 3143.1); ...)
    zone  channel below u_port1: register 9, gate 0, logic 4, tie 0, spare 0, repeater 166, diode 0, physical 3315
    zone  channel below u_port2: register 10, gate 0, logic 1, tie 0, spare 0, repeater 96, diode 2, physical 3327
    FAIL  0 spare clusters of 0 cells, 0 pins joined to the logic
    41 passed, 5 failed

The strip's others are 32 registers of the read schedulers, the selector and
the status synchronizers and 20 logic cells. The channels hold 28 registers
and 6 logic cells beside 359 repeaters.

Cause and fix
-------------

The soft blockage only lowers the target density of global placement, and
the read side's registers follow the partition pins that they serve, which
face the channels and the strip. The channels now carry a hard blockage for
the whole flow, and the west strip carries one during global placement,
which is removed before the port buffers and the repairs. Each port's rx
gate sequencer is packed into the strip's rows beside its gate by
``flow/sorata_upsr/west_strip.tcl``. The sequencer's cells are traced by
``flow/sorata_upsr/sequencer.tcl``, which also starts at the partition's
``rx_rst_n`` pin, so the reset bypass of each region (three cells) is placed
there by script too. The trace reads buffers as wire and diodes as no load,
so the check finds the same cells on the routed top.

With the read side in the top strip, timing-driven placement strung the
buffers of each reset synchronizer's net into chains. The worst recovery
path ran from ``u_read_sched0.u_reset.second_stage`` through 40 buffers to
``copy_ais[25]`` (+0.176 ns at the slow corner in the flow). The place stage
now removes every buffer between a reset pin and its driving gate, 1,561
buffers, before repair, which builds each reset net again by fanout. The
same path then had +0.565 ns.

The top's constraints set a slew target of 0.64 ns on the clocks' data paths
(derived in the plan under "Long wires"), which the repairs meet with
buffers sized to the wire.

Result
------

The decisive build was the layout of commit 078da77
(synthesis 4 threads, layout 8). The floorplan check on the placed and the
routed top::

    zone  west strip: register 48, gate 4, logic 125, tie 0, spare 0, repeater 604, diode 140, physical 8973
    zone  channel below u_port0: register 0, gate 0, logic 0, tie 0, spare 0, repeater 0, diode 0, physical 0
    zone  channel below u_port1: register 0, gate 0, logic 0, tie 0, spare 0, repeater 0, diode 0, physical 0
    zone  channel below u_port2: register 0, gate 0, logic 0, tie 0, spare 0, repeater 0, diode 0, physical 0
    ok    41 spare clusters of 779 cells, 0 pins joined to the logic
    46 passed, 0 failed

.. list-table:: Release 1.1 (commit 9171128) against this layout, flow figures
   :header-rows: 1

   * - figure
     - release 1.1
     - this layout
   * - sys_clk setup WNS after placement, ideal clocks
     - -0.109 ns
     - +1.200 ns
   * - sys_clk hold WNS after placement, before repair
     - -0.447 ns
     - -0.450 ns
   * - registers in the west strip, placed / routed
     - 80 / 80
     - 48 / 48 (the sequencers)
   * - registers and logic cells in the channels, routed
     - 28 and 6
     - 0 and 0
   * - repeaters in the channels, routed
     - 359
     - 0
   * - repeaters in the west strip, routed
     - 763
     - 604
   * - routed sys_clk setup WNS, slow
     - +0.487 ns
     - +0.516 ns
   * - routed sys_clk hold WNS, fast
     - +0.103 ns
     - +0.110 ns

The placed hold misses are repaired after the tree, as before. The channels
hold no fill either, since the filler placement keeps to the blockage.
Wires that cross a channel therefore run without repeaters (see run record
layout_1_2 for the longest ones).
