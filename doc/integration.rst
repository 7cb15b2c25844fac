Sorata-UPSR integration notes
=============================

Sorata-UPSR is one hard block, ``sorata_upsr``, on IHP SG13G2. It takes
four STS-48 line ports on its west edge, selects each of the 96 ring paths
from one of its two copies, and sends two realigned STS-48 streams to the
time-slot interchange (TSI) over a 64-bit fabric port on its east edge. An
AHB-Lite slave on the north edge holds provisioning, commands and status,
and the scan ports are on the south edge. Inside, four placed copies of the
hardened partition ``upsr_port`` (``u_port0`` to ``u_port3``) stand in a
column along the west edge, and the top level fills a strip east of them.
The behaviour is stated in the Sorata-UPSR specification, every port and
register in the Sorata-UPSR interface, and the floorplan and budgets are
derived in the Sorata-UPSR plan.

Release 1.0 is commit 43357aa. Run release_1_0_r2 rebuilt both levels from a
clean checkout of it to GDS and signed both off with the release bars, and
every own check passed in that run. Release 1.1 is commit 9171128, the same
design and layouts with a faster bench. Run release_1_1 rebuilt and signed
it off in the same way and gave the same figures, the bench's run time
aside, so the tables keep naming run release_1_0_r2. The figures of both
levels are filled from run release_1_0_r2 where a table names it. Every
other measured figure names the run that made it, a run record in ``runs/``.
Each figure stands in one table only, so that a later run can renew it
there.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,067.84 x 4,165.56 um, the outline fixed at the RTL freeze
   * - partitions
     - four of 1,600.32 x 1,013.04 um in orientation R0, port 0 at the north, 37.8 um channels, behind a west strip of 30.24 um
   * - RAMs
     - 16 ``RM_IHPSG13_2P_256x16_c2_bm_bist`` in the partitions and one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` at the top
   * - signal pins
     - west 144 (36 beside each partition), east 68, north 96, south 32
   * - pin layers
     - Metal3 on the east and west edges, Metal2 on the north and south edges
   * - routing inside the block
     - Metal1 to TopMetal1 for signals, TopMetal2 for the supply
   * - obstruction in the LEF abstract
     - every layer from Metal1 to TopMetal2 over the whole outline

The abstract obstructs TopMetal2 as well, so the chip routes no signal over
the block.

.. list-table:: Layout figures (run release_1_0_r2)
   :header-rows: 1

   * - figure
     - ``sorata_upsr``
     - ``upsr_port``
   * - cell area, RAMs included, partitions apart
     - 986,794 um2
     - 663,962 um2
   * - synthesized cells, RAMs and partitions apart
     - 40,663
     - 17,481
   * - utilization routed
     - 49.6% of the rows
     - 57.1% of the core

The top's figures come from its synthesis and final layout reports and the
partition's from its sign-off.

Ports and timing
----------------

The ports are listed in the Sorata-UPSR interface. All timing is given at
the slow corner (1.08 V, 125 C) with 5% derates early and late, and hold is
also met at the fast corner. The constraints drive every input with
``sg13g2_buf_4`` and load every output with 20 fF, so the chip's drivers
and loads should be of that order.

Fabric and AHB delays count from the clock edge at the block's registers,
which is the mean clock arrival measured on the layout and lies within
0.1 ns of the clock pin plus the insertion target. The line inputs count
from the falling edge at the ``rx_clkN`` pin in the functional mode, so each
deserializer's clock and data must reach the block's pins with matched
delays. In the shift mode every port counts from the mean arrival of its
clock.

.. list-table:: Port budgets by mode
   :header-rows: 1

   * - ports
     - reference
     - ``func``
     - ``shift``
   * - ``rx_dataN[31:0]``, ``rx_fsN``
     - ``rx_clkN`` pin, falling edge (func), mean arrival (shift)
     - valid 0.3 to 5.8 ns after the falling edge
     - input delay 0, at most 20 ns into the block
   * - ``fab_data[63:0]``, ``fab_valid``, ``fab_sof``
     - mean ``sys_clk`` arrival
     - output delay 3.7 ns max, 0 ns min
     - output delay 0, at most 20 ns out of the block
   * - AHB inputs, ``hresetn`` among them
     - mean ``hclk`` arrival
     - input delay 11 ns max, 0 ns min
     - input delay 0, at most 20 ns into the block
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``irq``
     - mean ``hclk`` arrival
     - output delay 8 ns max, 0 ns min
     - output delay 0, at most 20 ns out of the block
   * - ``scan_in[k]``, ``scan_out[k]``
     - mean arrival of chain k's clock
     - no budget, the outputs and the partitions' chain inputs bounded to one period of that clock
     - delay 0, at most 20 ns on each side
   * - ``rx_losN``
     - asynchronous
     - at most 7.348 ns to its synchronizer, hold cut
     - at most 20 ns, held by the tester
   * - ``sys_rst_n``, ``rx_rst_nN``
     - asynchronous assertion
     - at most 7.348 ns to the reset synchronizer, hold cut
     - at most 20 ns, held high by the tester
   * - ``scan_en``, ``test_mode``
     - static
     - held at 0
     - held at 1

The fabric registers are clocked 5.1 ns after the ``sys_clk`` pin, at the
same time as the TSI. The block's outputs settle within
7.348 - 3.7 - 0.25 = 3.4 ns of that edge, which leaves the TSI 3.7 ns for
its wiring and setup. The outputs change no earlier than that edge, so the
TSI's hold must be covered by its input wiring. If the chip clocks the TSI
at another time than 5.1 ns after the block's pin, the difference comes off
one of these two budgets. With the 11 ns and 8 ns AHB delays the block has
20 - 11 - 0.6 = 8.4 ns for its inputs and 20 - 8 - 0.6 = 11.4 ns for its
outputs.

.. list-table:: Port timing results (run release_1_0_r2)
   :header-rows: 1

   * - check
     - result
   * - fabric port against the top region's mean arrival
     - setup slack 2.587 ns, hold slack 0.497 ns
   * - every port budget, both modes, slow and fast
     - met in the top's sign-off timing, worst output setup slack 0.755 ns and output hold slack 0.169 ns

While the top region is in reset or stopped, ``fab_valid`` and ``fab_sof``
are low and ``fab_data`` is zero. Once it runs, ``fab_valid`` is high on 4
of every 7 cycles, and a frame of 17,010 cycles carries 9,720 beats.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
     - gating inside the block
     - insertion target
     - skew target
   * - ``sys_clk``
     - middle of the east edge
     - 136.08 MHz (7.348 ns), 7 x 19.44 MHz
     - 20 MHz
     - five root gates, one per partition and one for the top region
     - 5.1 ns
     - 0.7 ns across the hierarchy, 0.5 ns within a region
   * - ``rx_clk0`` to ``rx_clk3``
     - west edge, beside partition N
     - 77.76 MHz (12.86 ns)
     - 20 MHz
     - one root gate at partition N
     - 4.6 ns
     - 0.5 ns
   * - ``hclk``
     - north edge
     - 50 MHz (20 ns)
     - 20 MHz
     - none at the root, register-level gates in the AHB bank
     - 2.7 ns
     - none

All six clocks are asynchronous to each other, and every crossing between
them has its synchronizer inside the block. A region's insertion is the mean
arrival at the clock pins of its registers and RAMs at the slow corner, and
it meets its target within 0.1 ns. The root gates are closed for every
unprovisioned port and every port in loss of signal, and opened by
``scan_en``.

.. list-table:: Insertion and skew by region, slow corner (run release_1_0_r2)
   :header-rows: 1

   * - region
     - mean ns
     - spread ns
   * - sys_clk ``u_port0`` to ``u_port3``
     - 5.100, 5.082, 5.091, 5.048
     - 0.071 each
   * - sys_clk top region
     - 5.045
     - 0.183
   * - sys_clk across the hierarchy
     - 5.055
     - 0.183
   * - rx_clk0 to rx_clk3
     - 4.543, 4.575, 4.571, 4.553
     - 0.145 each
   * - hclk
     - 2.710
     - 0.358

The clock table (Clock insertion and skew) holds the same measurement with
the sink counts and the trunk's arrival at each of the nine root gates. Insertion was measured at the slow corner only.

The partition's Liberty views are extracted with the technology LEF's
resistance per cut and with sign-off's capacitance at each corner, so the
load of their clock pins (61 fF on sys_clk and 87 fF on rx_clk at the slow
corner, run record views_clock_load) and the latency behind them are those of
sign-off's extraction. The earliest and latest register of each clock lie
within 0.03 ns of a flat analysis of both levels, 0.013 to 0.026 ns later
(``make view-latency``, run release_1_0_r2). The top's trunks are balanced to
the views as they are, with no allowance added.

Resets
------

Each domain has its own active-low reset. The sys_clk and rx_clk resets
assert asynchronously at any time and may deassert at any time, because the
block releases them through a two-stage synchronizer in their clock domain.
In ``test_mode`` the pins drive the flops directly. ``hresetn`` is used
directly and must deassert synchronously to ``hclk``, within the AHB input
budget, as the AHB protocol requires. No port accepts a transfer while the
logic behind it is in reset, and an AHB access to such logic ends with
ERROR.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - resets
     - at the ports
   * - ``sys_rst_n``
     - top region, the partitions' sys_clk sides, the gate sequencers and the configuration registers, and through the sequencers the rx_clk sides
     - fabric idle, every root gate closes, configuration accesses end with ERROR until one hclk cycle after the release has passed the configuration's synchronizer
   * - ``rx_rst_nN``
     - partition N's rx_clk side (interpreters, write pointers, B3 counts)
     - port N's copies go to signal fail and the selectors act as for a failure, the other ports and the fabric run on
   * - ``hresetn``
     - AHB slave state, interrupt status and enables
     - traffic continues and the first transfer after the release is served, while a request already passed into sys_clk completes there and its response is dropped

The specification's reset table gives what each reset clears and keeps.

Bring-up
--------

After the resets are released, software brings the block up as follows:

1. Write ``SD_CFG``\ N, ``HOLDOFF``, ``WTR`` and the ``PATH_EN`` registers.
   ``SD_CFG``\ N is written only while port N is not running.
2. Set the ports' bits in ``CTRL.PORT_EN``. The block opens each region's
   gates and releases the region's reset once its synchronizer has seen two
   edges of the gated clock. Each unit of the top region releases its own
   registers two sys_clk cycles after that.
3. Wait for ``STATUS`` to show the top region running (bit 8), the state
   RAM sweep done (bit 9) and each port running (bits 7:4). Accesses to
   sys_clk state end with ERROR until bits 8 and 9 are set, and accesses to
   a port's rx_clk state until that port runs.

Clearing a port's bit asserts the port's resets first and closes its gates
two cycles later. The port's copies then go to signal fail. The top region
stops when no port is provisioned, and the fabric port is then idle.

A port runs only while ``rx_losN`` is low. The deserializer must hold
``rx_losN`` high whenever ``rx_clkN`` is stopped or unstable, because a port
whose gated clock does not toggle is not released from reset and its copies
stay in signal fail.

Scan
----

The block has 15 chains, ``scan_in[k]`` to ``scan_out[k]``. Each chain
holds the flops of one clock domain and shifts on that clock, so there are
no lockup latches and the clocks need no phase relation while shifting.

To shift, the tester holds ``scan_en`` and ``test_mode`` high and every
reset pin high, and runs all six clocks at 20 MHz. ``scan_en`` selects the
scan inputs and opens every clock gate, and ``test_mode`` bypasses the reset
synchronizers. The shift constraints give the tester 40% of the 50 ns
period on each side of a chain. In functional operation both pins must be
low, and ``scan_out`` is then known from reset on.

.. list-table:: Scan chains (scan flush of run release_1_0_r2)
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
     - 4,360 and 4,362
   * - 10
     - ``hclk``
     - 534
   * - 11 to 14
     - ``rx_clk0`` to ``rx_clk3``
     - 12 each

The longest chain takes 6,347 x 50 ns = 317 us to load. In run
release_1_0_r2 the four-state check found every control output known after
reset, on the RTL and on both netlists, and the scan flush shifted a pattern
through every chain of both final netlists and printed SCAN FLUSH PASS for
``upsr_port`` and for ``sorata_upsr``.

Spare cells
-----------

Both levels hold clusters of spare cells for a metal-only fix, 19 cells to a
cluster on a grid of about 180 um over the logic. They are named
``spare_<cluster>_<cell>``.

.. list-table:: Spare cells
   :header-rows: 1

   * - cell
     - in each cluster
     - ``upsr_port`` (30 clusters, each copy)
     - ``sorata_upsr`` (41 clusters, top strip)
   * - ``sg13g2_dfrbpq_1``
     - 2
     - 60
     - 82
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``
     - 2 each
     - 60 each
     - 82 each
   * - ``sg13g2_a22oi_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_4``
     - 1 each
     - 30 each
     - 41 each
   * - ``sg13g2_tiehi``
     - 1
     - 30
     - 41
   * - ``sg13g2_tielo``
     - 4
     - 120
     - 164

The partition's clusters stand clear of its RAMs and their halo, and the
top's over the top strip, clear of the state RAM's keep-out, with none in the
west strip or the channels. Every input is tied low by its cluster's own
``sg13g2_tielo`` cells and every output is open, so the spares draw only
leakage. A spare flop has CLK, D and RESET_B tied low, is held in reset and
belongs to no clock tree and no scan chain.

A metal-only fix keeps every cell in place. It disconnects the inputs it
needs from their tie cell, joins them and the spare's output to the logic,
and for a flop moves CLK to the output net of the nearest leaf buffer of the
wanted clock region and RESET_B to that region's reset. Only the nets that
changed are routed again. A fix that uses a flop therefore also adds a sink
to one leaf of a clock tree, whose skew must be checked again. A fix inside a
partition changes all four copies, since they share one layout.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the
top's TopMetal2 straps, which the chip's grid joins from above.

.. list-table:: Supply pins and grid (flow/sorata_upsr/grid.tcl, flow/upsr_port/grid.tcl)
   :header-rows: 1

   * - level
     - layer
     - straps
   * - ``sorata_upsr``, the block's pins
     - TopMetal2
     - 5 um wide, east to west over the whole die, ``VDD`` and ``VSS`` alternating 37.53 um apart, each at a 75.06 um pitch
   * - ``sorata_upsr``
     - TopMetal1
     - pairs of 2.2 um at a 75.6 um pitch from the west strip across the top strip, and 2.2 um at a 25.2 um pitch over the state RAM
   * - ``upsr_port``, joined to the top's TopMetal2
     - TopMetal1
     - 3 um at a 60 um pitch
   * - ``upsr_port``
     - Metal5
     - 1.6 um every 16 rows midway between two rails, and 2 um at a 15 um pitch over the RAMs

The TopMetal2 pitch is (1,013.04 + 37.8) / 14 = 75.06 um, so every partition
sees the same straps and one strap runs along the middle of each channel.

.. list-table:: Power and static IR drop (run release_1_0_r2)
   :header-rows: 1

   * - figure
     - value
   * - block power, typical corner, workload window of plain traffic at full load
     - 208.9 mW, each partition counted with the 32.78 mW of its own run
   * - standard-cell power at full load and in idle
     - 179.6 mW and 5.008 mW, a ratio of 2.79% against the limit of 15%
   * - flops behind the nine root gates
     - 37,399 of 38,172 (98.0%) against at least 90%
   * - static IR drop of the partition, VDD and VSS
     - 0.034% and 0.058% against 1.5%
   * - static IR drop of the top, VDD and VSS
     - 0.137% and 0.113% against 1.5%
   * - sum of both levels at a partition, VDD and VSS
     - 0.248% and 0.093% against 3%

Idle means every port unprovisioned with all clocks running, so that all
nine root gates are closed. The power figures are taken from the bench's
workload and idle runs on the final netlists. The 3% static IR-drop limit
is shared as 1.5% in the partition and 1.5% at the top, measured with the
block fed along its TopMetal2 straps. The chip's drop up to those straps
comes on top of it.

Hand-off views
--------------

``make handoff`` collects the views of each level from its final routed
database into ``build/handoff/<level>/``, with a manifest that names each
file, its SHA-256, the make target that made it and the commit. The set and
the way each file is written are described in the Sorata-UPSR hand-off set.
Nothing of it is committed. The corners are slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C). Each Liberty view is written in a
session with one corner loaded, without the constraints' driving cells and
derates.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - checked by
   * - database
     - routed ``final.odb`` and ``final.def`` of each level
     - sign-off placement, routing, antennas, grid and IR at each level
   * - GDS
     - the top merged with the four partitions, the cells and the RAMs, and the partition with its four RAMs
     - sign-off DRC and LVS with the kit's decks, the top with the extra rules
   * - LEF abstract
     - ``sorata_upsr.lef`` and ``upsr_port.lef``, pins with their antenna areas
     - the partition's is the one the top was placed and routed on, with the partition's own GDS in the top's DRC and LVS; the top's is checked by no run
   * - Liberty
     - slow, typical and fast views of each level
     - the partition's clock latency against flat timing (``make view-latency``), and the top's views against flat timing (``make view-check``)
   * - netlist
     - ``final.v`` of each level, with scan
     - sign-off equivalence with the RTL, the bench on the netlists, LVS, scan flush and four-state reset check
   * - SPEF
     - one per corner for each level, the slow and fast capacitance taken 1.12 and 0.88 times the nominal extraction
     - read by sign-off timing, and joined at the partition pins by ``scripts/spef_stitch.py`` for flat timing
   * - SDC
     - ``func`` and ``shift`` of each level, written from the routed database with the port budgets' reference pins resolved
     - the committed constraints they are written from pass sign-off ``sdc``, ``constrained`` and ``exceptions``; the written copies are read by the view check (top, ``func``)

The chip places only ``sorata_upsr``. The partition's views are handed over
for flat timing of the block and for rebuilding the top. Flat timing reads
both levels' parasitics stitched at the partition pins, since a net read
from two SPEF files keeps only the wire on its driver's side.

Not run or not checked
----------------------

- Signal coupling between wires of the two levels is in neither level's
  extraction, so flat timing leaves it out. The top routes no signal over a
  partition beyond the pin stubs in a 1 um band along its edge (Metal3
  251 um and Metal5 99 um over all four partitions), and its TopMetal2
  supply straps cover about 7% of each outline (``make
  wire-over-partitions``, run record views_clock_load). Coupling there could
  add delay or noise on the partition's boundary nets and on its wires under
  the straps, and could change the hold margins at the pins, which are 0.050
  ns on rx_clk and 0.075 ns on sys_clk at the fast corner.
- The view check compares the functional mode only. The shift mode has no
  timing view.
- The hand-off copies of the partition's constraints are written at the slow
  corner only.
- Only the shift mode is constrained for test. There is no capture-mode
  constraint and no test pattern set, and the chains are checked by a
  shift flush.
- IR drop was checked static only.
- The power figures leave out glitch power, because the bench's activity
  comes from a simulation without cell delays.
- Sign-off leaves the kit's extra DRC rules out of a release of over
  10,000 cells, so the release runs checked 590 rules at each level. Run
  drc_extra_rules checked the same layouts with all 862 rules and found no
  violation at either level. No run checked metal density. The partition's
  RAMs are black boxes in its DRC and LVS, and the top's DRC and LVS take
  the partition and the state RAM as black boxes.
- Insertion delay is tabulated at the slow corner only.

Known limitations
-----------------

- In ``test_mode``, a ``sys_rst_n`` pulse makes a partition whose counter
  channel had an odd number of reads serve one extra read of path 0, which
  clears that count. In the functional mode the rx_clk sides are reset
  after ``sys_rst_n``, so the counts are cleared anyway.
- The top's Liberty views leave out path exceptions with ``-through`` or
  ``-to``, which the timing model cannot hold, so they are tighter than the
  top's own constraints.
- The top's views read the AHB side early at the slow corner. ``hrdata``
  leaves up to 0.179 ns later than the slow view says, and AHB input setup
  is up to 0.094 ns short of flat timing, both within the view check's
  0.400 ns tolerance for hclk (run release_1_0_r2). The cause was not
  found.
- The RAMs' BIST ports are not brought out, so the block has no memory
  BIST.
- ``hburst`` and ``hprot`` are accepted and ignored. Every port must be
  connected, and ``sorata_upsr`` has no parameters. The partitions keep
  ``PI_ENGINES`` at its default of 4, the value that was hardened.
- The stores and the pointer generator cover a frequency difference of up
  to 300 ppm between a line and sys_clk / 1.75, and up to about 160 ppm
  where a far end moves J1 by an NDF every five to eight frames while the
  output pointer stands at 782 or 0.
