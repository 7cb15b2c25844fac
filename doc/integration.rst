Sorata-UPSR integration notes
=============================

Sorata-UPSR is delivered as one hard block, ``sorata_upsr``, of
2,067.84 x 4,165.56 um on IHP SG13G2. It contains four placed copies of the
hardened partition ``upsr_port`` (``u_port0`` to ``u_port3``) and 17 RAMs.
The line ports are on the west edge, the fabric port and ``sys_clk`` on the
east edge, AHB on the north edge and scan on the south edge. Every port and
register is listed in the Sorata-UPSR interface, the behaviour is in the
Sorata-UPSR specification, and the floorplan, budgets and measured figures
are in the Sorata-UPSR plan.

Delivered views
---------------

The Makefile builds these views from a clean checkout, in
``build/upsr_port`` and ``build/sorata_upsr``.

.. list-table::
   :header-rows: 1

   * - view
     - ``sorata_upsr``
     - ``upsr_port``
   * - layout database
     - routed (``final.odb``, ``final.def``)
     - routed (``final.odb``, ``final.def``)
   * - GDS
     - ``final.gds``, merged with the four partitions, the cells and the RAM
     - ``upsr_port.gds``
   * - LEF abstract
     - ``sorata_upsr.lef`` (``make top-views``)
     - ``upsr_port.lef``
   * - Liberty
     - ``sorata_upsr_slow.lib`` and ``sorata_upsr_fast.lib``, each written with one corner loaded and without the constraints' driving cells
     - ``upsr_port_slow.lib``, ``upsr_port_typ.lib`` and ``upsr_port_fast.lib``, each written with one corner loaded
   * - netlist
     - ``final.v``, with scan
     - ``final.v``, with scan
   * - SPEF
     - nominal, slow and fast
     - nominal
   * - SDC
     - ``sorata_upsr.func.sdc`` and ``sorata_upsr.shift.sdc``
     - ``constraints/upsr_port.func.sdc`` and ``constraints/upsr_port.shift.sdc``
   * - clock table
     - mean insertion and skew of each region, across the hierarchy and at the nine root gates, in ``final.rpt``
     -

The partition's views are needed for flat timing of the block and for
rebuilding the top. They are extracted with the technology LEF's resistance
per cut and with sign-off's capacitance at each corner, so the load of their
clock pins (61 fF on sys_clk and 87 fF on rx_clk at the slow corner) and the
latency behind them are those of sign-off's extraction. The earliest and
latest register of each clock lie within 0.03 ns of a flat analysis of both
levels, and slightly later (``make view-latency``, run views_clock_load).
Flat timing reads both levels' parasitics stitched at the partition pins by
``scripts/spef_stitch.py``, since a net read from two SPEF files keeps only
the wire on its driver's side. The chip places only ``sorata_upsr``. The slow and fast
SPEF of the top are extracted with the capacitance taken 1.12 and 0.88 times
the nominal, as sign-off reads the corners.

Instantiation
-------------

``sorata_upsr`` has no parameters, and every port must be connected.
``hburst`` and ``hprot`` are accepted and ignored. The scan ports
are part of the RTL, so the RTL and the layout have the same pins. Inside the
block each partition is an instance of ``upsr_port`` with its parameter
``PI_ENGINES`` left at its default of 4, the value that was hardened. A
change of that value needs a new partition layout.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - insertion in the block, target
     - measured mean, slow corner
     - note
   * - ``sys_clk``
     - 136.08 MHz, 7 x 19.44 MHz
     - 5.1 ns
     - 5.069 to 5.122 ns
     - one pin at the middle of the east edge
   * - ``rx_clk0`` to ``rx_clk3``
     - 77.76 MHz
     - 4.6 ns
     - 4.571 to 4.649 ns
     - one per deserializer, on the west edge beside its partition
   * - ``hclk``
     - 50 MHz
     - 2.7 ns
     - 2.724 ns
     - AHB clock, north edge

The measured means are those of the routed top (``build/sorata_upsr/final.rpt``,
run sorata_upsr_route_2), by region. All five clocks are asynchronous to
each other, and every crossing between them has its synchronizer inside the
block. ``sys_clk`` and the rx clocks are gated inside the block, and ``hclk``
is not. The line inputs are timed against the ``rx_clkN`` pin, so each
deserializer's clock and data must reach the block's pins with matched
delays.

``sys_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` may assert at any time and
reset their domain at once. They may also deassert at any time, because the
block releases them through a two-stage synchronizer in their clock domain.
``hresetn`` is used directly and must deassert synchronously to ``hclk``,
within the AHB input budget, as the AHB protocol requires. The reset table
of the specification gives what the reset of each domain alone clears and
keeps. ``hresetn`` alone does not stop traffic. A register request that has
already passed into sys_clk when ``hresetn`` asserts completes there, and
its response is dropped.

Enable sequence
~~~~~~~~~~~~~~~

After the resets are released, software brings the block up as follows:

1. Write ``SD_CFG``\ N, ``HOLDOFF``, ``WTR`` and the ``PATH_EN`` registers.
   ``SD_CFG``\ N is written only while port N is not running. Configuration
   answers with ERROR while ``sys_rst_n`` is low and for one hclk cycle
   after its release has passed the configuration's synchronizer.
2. Set the ports' bits in ``CTRL.PORT_EN``. The block opens each region's
   gates, and releases the region's reset once its synchronizer has seen two
   edges of the gated clock. Each unit of the top region releases its own
   registers two sys_clk cycles after that.
3. Wait for ``STATUS`` to show the top region running (bit 8), the state
   RAM sweep done (bit 9) and each port running (bits 7:4). A port runs once
   both its sys_clk and its rx_clk regions are released. Accesses to sys_clk
   state end with ERROR until bits 8 and 9 are set, and accesses to a port's
   rx_clk state until that port runs.

Clearing a port's bit asserts the port's resets first and closes its gates
two cycles later. The port's copies then go to signal fail, and the
selectors act as for a failure. The top region stops when no port is
provisioned, and the fabric port is then idle.

A port runs only while ``rx_losN`` is low. The deserializer should hold
``rx_losN`` high whenever ``rx_clkN`` is stopped or unstable, because a port
whose gated clock does not toggle is not released from reset and its copies
stay in signal fail.

Fabric timing
-------------

The block's fabric registers are clocked 5.1 ns after the ``sys_clk`` pin,
at the same time as the TSI. Their outputs settle at most
7.348 - 3.7 - 0.25 = 3.4 ns after that edge, which leaves the TSI 3.7 ns for
its wiring and setup before the next edge. The outputs change no earlier than
that edge (a minimum output delay of 0 ns), so the TSI's hold time must be
covered by its input wiring. If the chip's clock reaches the TSI at
another time than 5.1 ns after the block's pin, the difference comes off one
of these two budgets. In the routed top the top region's registers reach a
mean of 5.114 ns, and sign-off's timing of the fabric port passes
(run sorata_upsr_route_2).

While the top region is in reset or stopped, ``fab_valid`` and ``fab_sof``
are low and ``fab_data`` is zero. Once it runs, ``fab_valid`` is high on 4 of
every 7 cycles and a frame of 17,010 cycles carries 9,720 beats.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are TopMetal2
straps of 5 um at a 75.06 um pitch, running east to west over the whole
die, and the chip's grid connects to them. Signals inside the block are
routed up to TopMetal1, so the chip can route over the block only between
those straps on TopMetal2.

The block's 3% static IR-drop limit is split into 1.5% in the partition and
1.5% at the top, measured with the block fed along its TopMetal2 straps. The
chip's drop up to those straps comes on top of it. The routed partition's
drop is 0.24% on VDD and 0.41% on VSS (``build/upsr_port/final.rpt``). The
top's own cells gave 0.21% and 0.37% at placement
(run sorata_upsr_place_1). Both are estimates at a default activity, and
the routed top's drop has not been measured.

Idle, with every port unprovisioned and all clocks running, the block's
standard-cell power is held to at most 15% of its full-load power. By count,
98.0% of the block's 38,203 flops stand behind root gates. The idle ratio
has not yet been measured on the routed top.

Scan
----

The block has 15 chains, ``scan_in[k]`` to ``scan_out[k]``, each in one clock
domain as the specification's scan table gives. No chain crosses domains, so
there are no lockup latches, and each chain shifts on the clock of its domain.

.. list-table:: Chains of the routed top (run sorata_upsr_scan_xcheck)
   :header-rows: 1

   * - chains
     - shift clock
     - flops
   * - 0, 2, 4, 6
     - ``rx_clk0`` to ``rx_clk3``
     - 6,347 each
   * - 1, 3, 5, 7
     - ``sys_clk``
     - 870 each
   * - 8, 9
     - ``sys_clk``
     - 4,375 and 4,378
   * - 10
     - ``hclk``
     - 534
   * - 11 to 14
     - ``rx_clk0`` to ``rx_clk3``
     - 12 each

In shift all six clocks run at 20 MHz with ``scan_en`` and ``test_mode``
high. ``scan_en`` selects the scan inputs and opens every clock gate.
``test_mode`` bypasses the reset synchronizers, so the reset pins then drive
the flops directly and must be held high while shifting. The shift
constraints give the tester 40% of the 50 ns period on each side of a chain.
In functional operation both pins must be low, and ``scan_out`` is then
known from reset on (run sorata_upsr_scan_xcheck).

Known limits
------------

- The top's Liberty views leave out path exceptions with ``-through`` or
  ``-to``, which the timing model cannot hold, so they are tighter than the
  top's own constraints. There is no typical-corner view of the top.
- Timing across the partition boundary is checked by the project's flat
  timing script, because the sign-off of the top reads the partitions as
  Liberty views. It passes on the signed-off layouts (run record
  checks_sta_final), with signal coupling between the two levels' wires
  left out.
- Only the shift mode is constrained for test. There is no capture-mode
  constraint and no test pattern set, and the chains are checked by a shift
  flush.
- The RAMs' BIST ports are not brought out, so the block has no memory BIST.
- The stores and generator cover a frequency difference of up to 300 ppm
  between a line and sys_clk / 1.75.
- The LEF abstracts may carry no antenna values on their pins. The chip's
  antenna check then does not see nets into the block, and each such net
  should get a diode beside the pin.
