Scan flush and four-state reset check of the routed top
=======================================================

``make top-scan-flush`` and ``make xcheck-netlist`` ran on the routed top of
commit 17690ca (``build/sorata_upsr/final.v``) with the routed partition
netlist in each of the four partitions. Both passed.

The flush traced 15 chains and shifted a 448-bit pattern through each with
``scan_en`` and ``test_mode`` high and every clock at 50 ns. Every pattern
came out after exactly the traced length, and all 4,016 clock gates passed
their clock on every shift cycle (29 s).

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops
   * - 0, 2, 4, 6
     - rx_clk0 to rx_clk3, partitions
     - 6,347 each
   * - 1, 3, 5, 7
     - sys_clk, partitions
     - 870 each
   * - 8, 9
     - sys_clk, top
     - 4,375 and 4,378
   * - 10
     - hclk
     - 534
   * - 11 to 14
     - rx_clk0 to rx_clk3, top
     - 12 each

The four-state check started every flop and RAM word at X, applied the
resets and provisioning, and ran 420 us. ``fab_valid``, ``fab_sof``,
``hreadyout``, ``hresp``, ``irq`` and ``scan_out`` were known from reset on,
``fab_data`` was known on all 33,038 valid beats, the state RAM sweep left
all 96 selector records known, and 65,860 store reads after first lock
returned known data (17 s). The same check passes on the partition netlist
alone.
