Four-state reset check
======================

The check simulates the top in four states from power-up, with every input
and every register unknown and the kit's RAM models all X. All clocks run at
their functional rates, each rx_clk a little off nominal. After 100 ns every
reset is asserted, and 200 ns later the check starts. The resets are released
in a scattered order, with ``hresetn`` on the bus clock. AHB then provisions
all 48 paths of every port and writes ``CTRL.PORT_EN``, and the run waits for
every region to run and for the state RAM sweep, reads the 96 selector
records, and keeps the line ports sending frames with every path at pointer 0
until each port's stores have returned 400 reads after lock.

Throughout, ``fab_valid``, ``fab_sof``, ``irq`` and ``scan_out`` are sampled
on each falling sys_clk edge and ``hreadyout``, ``hresp`` and ``irq`` on each
falling hclk edge, and ``fab_data`` is sampled while ``fab_valid`` is high.
Every read of the top's store read group must return known data three falling
edges after its enable, and a probe on each RAM checks its enables, its
address and written bits, and the data of every read.

RTL
---

The RTL passed in 4 s for 426 us of simulated time::

    PASS rtl: scan_out known from reset on
    PASS rtl: fab_data known while fab_valid (33000 beats)
    PASS rtl: regions running and state RAM swept 2.0 us after provisioning
    PASS rtl: 96 of 96 selector records read over AHB after the sweep
    PASS rtl: store reads after first lock known, by 420.7 us: port 0 2144 port 1 11384 port 2 20744 port 3 30152
    PASS rtl: RAM controls, written bits and 65219 reads known

The first locks come about 300 us in, after three frames of the same
pointer. At the RTL ``scan_out`` is tied low, so its line only counts for the
netlists.

Failure cases
-------------

Each case patches one file in a copy of the RTL, and ``xcheck-test`` requires
the named failure.

.. list-table::
   :header-rows: 1

   * - case
     - patch
     - failure
   * - ``frame_phase_no_reset``
     - the output frame's 4-of-7 phase register loses its reset
     - ``fab_valid`` and ``fab_sof`` unknown for 17,010 cycles, until the first frame end
   * - ``state_ram_no_sweep`` (review finding R5)
     - the initialization sweep no longer writes the state RAM
     - 1,408 RAM probe faults, the first an unknown state RAM read, and 99 AHB faults, the first a ``PATH_CMD`` read of unknown data, while the fabric stays known
   * - ``store_read_before_fill`` (review finding R7)
     - a copy is read from lock on instead of from mid-fill
     - 14 fabric beats with unknown data, and up to 768 unknown store reads on each port

Netlists
--------

With the routed partition's netlist as its four instances and the top's RTL
around them, the check fails on ``scan_out`` and passes everything else, in
17 s::

    FAIL partition netlist: scan_out unknown after reset: 56810 samples from 1212.4 to 418645.0 ns, last 0000000000000x0

Bits 1, 3, 5 and 7, the partitions' sys_clk chains, turn unknown when each
partition's sys_clk region starts. Each of those chains ends on
``gen_lane[0].u_store.read_data[8]``, which loads the store RAM's output on
every cycle and so holds X until that lane is first read. At the end of the
run port 0's lane 0 had still not been read. In functional mode ``scan_out``
then carries the RAM's unknown output, which the check does not allow. The
stitching could end each sys_clk chain on a flop whose value follows reset,
or the store's read-data register could load only after a read. Neither fix
has been made, so ``xcheck-netlist`` fails.

The top's final netlist does not exist yet, and ``xcheck-netlist`` reports it
missing. A netlist written from the top's placed DEF, with the partition's
netlist in its four instances, gave the same result in 18 s: only
``scan_out`` bit 1 was still unknown at the end, and the top's own chains
(bits 8 to 14) were known. That netlist has no clock trees, so it only shows
that the bench runs on the top.
