First whole sign-off of the partition
=====================================

The routed partition of commit 0a68b50 went through the whole sign-off run
(``signoff run signoff/upsr_port.toml``, four cores, 26 minutes, most of it
DRC). Every layout, timing and deck check passed on the first attempt:
placement, grid, antenna, macros, routing, parasitics, corners, slack,
clocks, electrical, sdc, constrained, exceptions, equiv, rtl, drc and lvs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst mode and corner)
     - 0.611 ns
   * - hold slack
     - 0.065 ns
   * - synthesized cells
     - 17,506
   * - core area
     - 1,564,900 um2
   * - wire length
     - 1,698,100 um

The failures were of the configuration and the bench.

- The bench, coverage, mutants, gatesim, power and ir checks stopped because
  the bench did not build. The partition is tested where it stands in the
  top-level bench, which also instantiates the state RAM, and the
  configuration lacked the ``[[macro]]`` entry of
  ``RM_IHPSG13_2P_256x32_c2_bm_bist``. The entry was added.
- structure listed the 24 constant bits 15:10 of ``st_rd_data`` and the
  unread ``test_mode``. Both are by design and are now allowed with their
  reasons.
- crossings found 488 crossings without an entry. They are listed by
  scheme: per-bit synchronizers for ``cfg_*``, synchronizers for the Gray
  write pointers, status and handshake toggles, and two qualified crossings
  of the counter read handshake.
- record has no row yet, since the run is not a sign-off.

The four-state reset check on the routed netlist then showed ``scan_out[1]``
unknown in the functional mode after reset. The sys_clk chain ended on a
store's read-data register, which loads the RAM's output every cycle and
holds X until its lane is first read. The stitching step now ends each
chain on the nearest flop that has a live reset and no RAM behind its data
input. After a rebuild the chain ends on ``gen_lane[0].u_store.read_enable_q``,
the scan flush still passes on both chains (6,347 and 870 flops) and the
reset check passes on the partition netlist.
