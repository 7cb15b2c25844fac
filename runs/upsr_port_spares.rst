Partition layout with spare cells
=================================

The partition now carries 30 spare clusters of 19 cells (570 cells,
7,620 um2), placed by ``flow/common/spares.tcl`` in the scan stitching stage
after the chains are stitched, on a 180 um grid clear of the RAMs and their
halo. Their inputs are tied low by the clusters' own ``sg13g2_tielo`` cells,
eight inputs to a cell, and their outputs are open. The netlist from
synthesis is the one of release 1.1, and the rest of the flow is unchanged.

The floorplan check of the routed partition counts them::

    PASS spares               30 clusters of 570 cells, 0 pins joined to the logic
    all checks passed

Run ``signoff run signoff/upsr_port.toml --only structure,equiv,crossings,
placement,electrical,slack,clocks,constrained,parasitics,routing,lvs`` on
commit 1ee7cc7 passed all eleven checks, and a second run with ``--only
drc,antenna,grid,ir,macros`` on the same layout ran beside the top's.

.. list-table:: Release 1.1 (commit 9171128) against the partition with spares
   :header-rows: 1

   * - figure
     - release 1.1
     - with spares
   * - cell area, routed
     - 663,962 um2
     - 671,633 um2
   * - utilization of the core, RAMs included
     - 57.1%
     - 57.6%
   * - buffers, hold cells, ties
     - 5,941, 1,009, 618
     - 5,744, 1,029, 768
   * - sign-off setup slack
     - 0.393 ns
     - 0.274 ns
   * - sign-off hold slack
     - 0.063 ns
     - 0.060 ns
   * - flow recovery WNS, slow (asynchronous group)
     - 0.411 ns
     - 0.307 ns

The worst setup path is still the recovery of ``sys_rst_n`` into the
status synchronizers (``u_sync.gen_status[47].u_sd.stage2``), through the
input buffer, a ``sg13g2_dlygate4sd3_1`` that the repair put in as a slew
buffer (0.65 ns) and 13 more buffers. The spares moved the placement of that
tree, and it lost 0.12 ns. It still meets with 0.274 ns, so it was left.
