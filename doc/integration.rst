Sorata-UPSR integration notes
=============================

Sorata-UPSR is delivered as one hard block, ``sorata_upsr``, of about
1,790 x 3,800 um on IHP SG13G2. It contains four placed copies of the
hardened partition ``upsr_port`` (``u_port0`` to ``u_port3``) and 17 RAMs.
The line ports are on the west edge, the fabric port and ``sys_clk`` on the
east edge, AHB on the north edge and scan on the south edge. Every port and
register is listed in ``interface.rst``, the behaviour is in
``specification.rst``, and the floorplan and budgets are in ``plan.rst``.

Delivered views
---------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - ``sorata_upsr``
     - ``upsr_port``
   * - layout database
     - routed
     - routed
   * - GDS
     - merged with the four partitions
     - yes
   * - LEF abstract
     - yes
     - yes
   * - Liberty
     - slow, typical and fast, each written with one corner loaded
     - slow, typical and fast, likewise
   * - netlist
     - final, with scan
     - final, with scan
   * - SPEF
     - per corner
     - per corner
   * - SDC
     - modes ``func`` and ``shift``
     - modes ``func`` and ``shift``
   * - clock table
     - mean insertion and skew of each region, across the hierarchy and at the five sys_clk gates
     -
   * - idle ratio
     - idle standard-cell power against the workload's, and the fraction of flops behind root gates
     -

The partition's views are needed for flat timing of the block and for
rebuilding the top. The chip places only ``sorata_upsr``.

Instantiation
-------------

``sorata_upsr`` has no parameters, and every port must be connected.
``hburst`` and ``hprot`` are accepted and ignored. The scan ports
are part of the RTL, so the RTL and the LEF have the same pins. Inside the
block each partition is an instance of ``upsr_port`` with its parameter
``PI_ENGINES`` left at its default of 4, the value that was hardened. A
change of that value needs a new partition layout.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - insertion in the block
     - note
   * - ``sys_clk``
     - 136.08 MHz, 7 x 19.44 MHz
     - 5.1 ns
     - one pin at the middle of the east edge
   * - ``rx_clk0`` to ``rx_clk3``
     - 77.76 MHz
     - 4.6 ns
     - one per deserializer, on the west edge beside its partition
   * - ``hclk``
     - 50 MHz
     - 2.7 ns
     - AHB clock, north edge

All five clocks are asynchronous to each other, and every crossing between
them has its synchronizer inside the block. ``sys_clk`` and the rx clocks are
gated inside the block, and ``hclk`` is not. The line inputs are timed
against the ``rx_clkN`` pin, so each deserializer's clock and data must
reach the block's pins with matched delays.

``sys_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` may assert at any time and
reset their domain at once. They may also deassert at any time, because the
block releases them through a two-stage synchronizer in their clock domain.
``hresetn`` is used directly and must deassert synchronously to ``hclk``,
within the AHB input budget, as the AHB protocol requires. The reset table
of the specification gives what the reset of each domain alone clears and
keeps. ``hresetn`` alone does not stop traffic.

Enable sequence
~~~~~~~~~~~~~~~

After the resets are released, software brings the block up as follows:

1. Write ``SD_CFG``\ N, ``HOLDOFF``, ``WTR`` and the ``PATH_EN`` registers.
   ``SD_CFG``\ N is written only while port N is not running.
2. Set the ports' bits in ``CTRL.PORT_EN``. The block opens each region's
   gates, and releases the region's reset once its synchronizer has seen two
   edges of the gated clock.
3. Wait for ``STATUS`` to show the top region running (bit 8), the state
   RAM sweep done (bit 9) and each port running (bits 7:4). Accesses to
   sys_clk state end with ERROR until bits 8 and 9 are set, and accesses to
   a port's rx_clk state until that port runs.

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
of these two budgets.

While the top region is in reset or stopped, ``fab_valid`` and ``fab_sof``
are low and ``fab_data`` is zero. Once it runs, ``fab_valid`` is high on 4 of
every 7 cycles and a frame of 17,010 cycles carries 9,720 beats.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are TopMetal2
straps running east to west over the whole die, and the chip's grid connects
to them. Signals inside the block are routed up to TopMetal1, so the chip can
route over the block only between those straps on TopMetal2.

The block's 3% static IR-drop limit is split into 1.5% in the partition and
1.5% at the top, measured with the block fed along its TopMetal2 straps. The
chip's drop up to those straps comes on top of it.

Idle, with every port unprovisioned and all clocks running, the block's
standard-cell power is held to at most 15% of its full-load power. The idle
ratio delivered with the views gives the measured figure.

Scan
----

The block has 15 chains, ``scan_in[k]`` to ``scan_out[k]``, each in one clock
domain as the specification's scan table gives. No chain crosses domains, so
there are no lockup latches, and each chain shifts on the clock of its domain.

.. list-table::
   :header-rows: 1

   * - chains
     - shift clock
     - flops (estimate)
   * - 0, 2, 4, 6
     - ``rx_clk0`` to ``rx_clk3``
     - about 4,900 each
   * - 1, 3, 5, 7
     - ``sys_clk``
     - about 900 each
   * - 8, 9
     - ``sys_clk``
     - about 1,300 each
   * - 10
     - ``hclk``
     - about 600
   * - 11 to 14
     - ``rx_clk0`` to ``rx_clk3``
     - about 20 each

In shift all six clocks run at 20 MHz with ``scan_en`` and ``test_mode``
high. ``scan_en`` selects the scan inputs and opens every clock gate.
``test_mode`` bypasses the reset synchronizers, so the reset pins then drive
the flops directly and must be held high while shifting. The shift
constraints give the tester 40% of the 50 ns period on each side of a chain.
In functional operation both pins must be low.

Known limits
------------

- Sizes, chain lengths and the idle estimate in ``plan.rst`` are estimates
  until the first synthesis and layout replace them from the run records.
- Until sign-off passes at both levels, the views come from the best routed
  database, and each open item is listed in ``signoff/pending``.
- Timing across the partition boundary is checked by the project's flat
  timing script, because the sign-off of the top reads the partitions as
  Liberty views.
- Only the shift mode is constrained for test. There is no capture-mode
  constraint and no test pattern set, and the chains are checked by a shift
  flush.
- The RAMs' BIST ports are not brought out, so the block has no memory BIST.
- The stores and generator cover a frequency difference of up to 300 ppm
  between a line and sys_clk / 1.75.
- The LEF abstracts may carry no antenna values on their pins. The chip's
  antenna check then does not see nets into the block, and each such net
  should get a diode beside the pin.
