Sorata-UPSR plan
================

Sorata-UPSR is built on IHP SG13G2 in two levels. The partition
``upsr_port`` takes one line port. It is hardened once and placed four times,
as ``u_port0`` to ``u_port3``, in a column along the west edge. The top level
``sorata_upsr`` holds the selector, the read side, the registers and the clock
gates, in a strip east of the column and a narrow strip west of it. The
behaviour is stated in ``specification.rst`` and the ports and registers in
``interface.rst``. This document gives the clocking, floorplan, budgets and
sizes that the constraints and layout scripts follow.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - source
     - reaches
   * - ``sys_clk``
     - 136.08 MHz
     - 7.348 ns
     - chip synthesizer, 7 x 19.44 MHz
     - top region and the read side of each partition
   * - ``rx_clk0`` to ``rx_clk3``
     - 77.76 MHz
     - 12.86 ns
     - deserializer N, line rate / 32
     - partition N (its ``rx_clk``) and the gate and synchronizer registers of port N at the top
   * - ``hclk``
     - 50 MHz
     - 20 ns
     - AHB fabric
     - AHB slave and register bank

The five clocks are asynchronous to each other. In mode ``func`` they run at
the rates above. In mode ``shift`` every clock runs at 20 MHz (50 ns) with
``scan_en`` and ``test_mode`` high, which opens all clock gates and bypasses
the reset synchronizers.

A line frame of 9,720 beats at 77.76 MHz and an output frame of 17,010
cycles at 136.08 MHz both take 125 us. Four of every seven sys_clk cycles
carry a beat, so the fabric carries the 9,720 beats of a frame with
17,010 - 9,720 = 7,290 idle cycles.

Levels and units
----------------

.. list-table:: Partition ``upsr_port``
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``port_rx_capture``
     - rx_clk
     - line input registers at the west edge, row and beat count from ``rx_fs``
   * - ``port_ptr_engine`` x PI_ENGINES
     - rx_clk
     - H1/H2 interpretation, the 48 pairs taken in arrival order
   * - ``port_path_table``
     - rx_clk
     - pointer state, SPE position and J1 slot of the 48 paths
   * - ``port_b3_check`` x4
     - rx_clk
     - BIP-8, error and window counts, signal degrade
   * - ``port_store_write`` x4
     - rx_clk
     - SPE byte extraction, J1 marker, parity, binary and Gray write pointers
   * - ``port_store`` x4
     - rx_clk write, sys_clk read
     - wrapper of ``RM_IHPSG13_2P_256x16_c2_bm_bist`` with its read-address and read-data registers
   * - ``port_sync``
     - sys_clk, rx_clk
     - Gray pointer and status synchronizers into sys_clk, path enables into rx_clk, counter read handshake

PI_ENGINES is 4 in the delivered partition. Two to four engines give the same
throughput, because the writer runs 24 beats behind capture and that covers
the last decision at two engines. A smaller count saves area only.

.. list-table:: Top level ``sorata_upsr``
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``upsr_ahb_regs``
     - hclk
     - AHB-Lite slave, provisioning, commands, thresholds, status, counters, interrupt
   * - ``upsr_clk_ctrl``
     - ungated sys_clk and rx_clkN
     - the nine root gates, their enable registers, enable and disable sequences
   * - ``upsr_frame_gen``
     - sys_clk
     - output frame counter, 4-of-7 valid pattern, row and column
   * - ``upsr_read_sched``
     - sys_clk
     - 16 store reads per valid beat, read pointers and fill of the 192 copies
   * - ``upsr_ptr_gen``
     - sys_clk
     - justification from fill, J1 tracking, H1/H2/H3, new pointer with NDF
   * - ``upsr_selector``
     - sys_clk
     - selection, hold-off, wait-to-restore and commands of the 96 output paths
   * - ``upsr_state_ram``
     - sys_clk
     - wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - ``upsr_fab_tx``
     - sys_clk
     - output multiplexer and fabric registers

Sizes
-----

The estimate counts a scan flop (``sg13g2_sdfrbpq_1``) at 63.5 um2 and any
other cell at about 12 um2. The flops of a partition follow from its per-path
state.

.. list-table:: Partition flops
   :header-rows: 1

   * - group
     - flops
   * - pointer interpretation, 48 paths x 31 (active and candidate pointer, counts, state, event)
     - 1,488
   * - B3, 48 x 42 (BIP-8, error count, window count, two flags)
     - 2,016
   * - write pointers, 48 x 8 (binary and Gray)
     - 384
   * - synchronizers, 48 x 18 (Gray pointer and status in two stages, path enable)
     - 864
   * - capture and the 24-beat delay to the writer, 25 x 33
     - 825
   * - store write and read registers, frame counters, counter read group
     - about 250
   * - total
     - about 5,800

Of the 15,000 cells of a partition, 5,800 flops take 368,300 um2 and the
other 9,200 cells about 110,400 um2, so about 480,000 um2 in all. Each
256x16 two-port RAM is 419.95 x 136.97 um in the kit's LEF (57,520 um2), and
the four take 230,100 um2. At 52% utilization the partition needs
(480,000 + 230,100) / 0.52 = 1,366,000 um2, which at 1.6:1 is about
1,478 x 922 um (244 rows of 3.78 um).

The top's 14,000 cells include about 3,300 flops: 2,300 per-copy registers
and about 1,000 for selection, frames, fill and the AHB bank. They take
3,300 x 63.5 + 10,700 x 12 = 338,000 um2. The 256x32 state RAM is
702.83 x 136.97 um (96,270 um2), and with a keep-out of four rows (15.12 um)
on each side it takes 122,600 um2.

The column is 4 x 922.3 + 3 x 37.8 = 3,802.7 um tall, which sets the die
height. By area the top strip would need
(338,000 / 0.52 + 122,600) / 3,803 = 203 um. It cannot be narrower than the
RAM with its keep-out, a logic band of two channels on the RAM's pin side and
the east lane, 2 x 37.8 + 2 x 15.12 + 136.97 + 37.8 = 280.6 um, and this
sets its width. The top's cells can grow by about 45% before area sets the
width instead, which covers the risk that the per-copy registers take the
top past its estimate. With the 30 um west strip the die is
30.2 + 1,478.4 + 280.6 = 1,789 um wide, about 1,790 x 3,800 um, and the top
strip starts at about 41%.

The block holds 4 x 15,000 + 14,000 = 74,000 cells and 4 x 4 + 1 = 17 RAMs.
The limits plan 30,000 cells for the partition and 28,000 for the top, twice
the logic estimates, and the sign-off size check holds each synthesized
netlist to 1.5 times its planned count.

These figures are estimates. The first synthesis replaces them, and this
section will be updated from its run record.

Floorplan
---------

Top level
~~~~~~~~~

The four partitions stand in one column along the west edge, port 0 at the
north, all in orientation R0. The channels between them are 37.8 um, ten
rows of 3.78 um, which is the most that fits in 40 um and keeps each
partition on the row and track grid. A 30 um strip between the die's west
edge and the column holds the line input buffers, the four rx gates and
their enable registers.

The top strip lies east of the column. Ring A's logic sits in its north half
and ring B's in its south half. The state RAM stands at mid-height, turned a
quarter (R270) so that its pins face west to the partitions, with a keep-out
of four rows. A lane of 37.8 um along the east edge, beside the RAM, holds
the sys_clk entry and trunk stem and the fabric output registers.

Partition
~~~~~~~~~

The partition is about 1,478 x 922 um at 52%. Its four RAMs stand in two
rows, lanes 0 and 1 along the north edge and lanes 2 and 3 along the south
edge, placed as far east as they go with a keep-out of four rows. The north
row is in R0, whose pins lie on the lower edge, and the south row is flipped
(MX), so that the pins of all four RAMs face the middle band. The write
logic fills the middle band. The read-address and read-data registers stand in the band
along the RAMs' pin edges, and the synchronizers along the east edge. The
capture and interpreter logic fills the 600 um west of the RAMs.

Each partition routes Metal1 to Metal5. Its line pins are on the west edge,
and all its other signal pins, clocks and resets included, on the east
edge. The 596 east pins are ``sys_clk`` and ``sys_rst_n`` (2, at
mid-height), the store read group (100), the Gray pointers (192), the path
status (192), the configuration (80), the counter read group (24) and scan
(6).

Pins
~~~~

Pins on the east and west edges sit on Metal3 (track pitch 0.42 um), and
pins on the north and south edges on Metal2 (0.48 um). With a pin on
alternate tracks they need 0.84 um and 0.96 um each.

.. list-table:: Pins per edge
   :header-rows: 1

   * - level
     - edge
     - pins
     - length available
     - length needed
   * - ``upsr_port``
     - west
     - 35 (``rx_clk``, ``rx_rst_n``, ``rx_data``, ``rx_fs``)
     - 618 um between the RAM rows
     - 29 um
   * - ``upsr_port``
     - east
     - 596
     - 618 um between the RAM rows (922.3 - 2 x (136.97 + 15.12))
     - 501 um
   * - ``sorata_upsr``
     - west
     - 144, 36 beside each partition
     - 922 um per partition
     - 30 um per partition
   * - ``sorata_upsr``
     - east
     - 68, ring A's data north of the RAM, ring B's south of it, ``sys_clk``, ``sys_rst_n`` and the flags at mid-height
     - 3,803 um
     - 57 um
   * - ``sorata_upsr``
     - north
     - 96 (AHB)
     - 281 um over the top strip
     - 92 um
   * - ``sorata_upsr``
     - south
     - 32 (scan)
     - 281 um over the top strip
     - 31 um

The partition's east edge is the only crowded one, at 81% of the band.

Clock structure
---------------

sys_clk
~~~~~~~

``sys_clk`` enters at the middle of the east edge and runs as a planned trunk
to five branch roots, one gate (a wrapped ``sg13g2_slgcp_1``) for each
partition and one for the top region. The stem runs in the east lane and
carries the delay cells that bring each region to its insertion target, so
the five branches have them in common. From the split, a bar runs north and south in
the lane to the heights between partitions 0 and 1 and between partitions 2
and 3, crosses the strip westward and splits again to the mid-heights of the
two partitions beside it. Each partition gate stands in the top strip one
channel east of that partition's ``sys_clk`` pin, with its enable registers
below it. The branch from the split to each partition gate runs 960 um
along the bar, 224 um across the strip and 480 um to the partition's
mid-height, 1,664 um in all and the same for all four. The top region's
gate stands at mid-height in the logic band beside the RAM, and its short
branch is padded to the same delay. Its tree covers the whole strip, so it
gets a spine north and south from the gate.

The trees after the gates are about 1.1 ns, so a gate sees its clock at
about 4.0 ns. For two regions only the branches (about 1 ns) and the trees
after the gates are separate, about 2.1 ns, and 5% OCV early and late on that costs a
hold check across the boundary about 2 x 0.05 x 2.1 = 0.21 ns. With the
delay after the gates, the separate part would be over 4.5 ns and cost
0.46 ns, which would need thousands of hold cells on the boundary nets.

rx_clk and hclk
~~~~~~~~~~~~~~~

Each ``rx_clkN`` enters on the west edge beside partition N. Its input
buffer and delay cells stand in the west strip, and its gate at the
partition's ``rx_clk`` pin. The partition's rx tree after the gate is about
1.1 ns, so the gate sees its clock at about 3.5 ns and the registers at
4.6 ns. ``hclk`` enters on the north edge and is not gated. Its tree reaches
the AHB bank in the north of the top strip at 2.7 ns. The bank's registers
sit behind register-level gates.

Acceptance
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - insertion target
     - mean of each region
     - skew across the hierarchy
     - skew within a region
   * - sys_clk
     - 5.1 ns
     - within 0.1 ns of the target
     - 0.7 ns
     - 0.5 ns
   * - rx_clkN
     - 4.6 ns
     - within 0.1 ns of the target
     - 0.5 ns
     - 0.5 ns
   * - hclk
     - 2.7 ns
     - within 0.1 ns of the target
     - not specified
     - not specified

Insertion is measured as the mean arrival at the slow corner over all
register and RAM clock pins of a region. Skew is the spread of those arrivals,
within each region and across all regions of a clock. With each mean within
0.1 ns of 5.1 ns and a spread of 0.5 ns centred on its mean, the sys_clk
spread across the hierarchy stays within 2 x 0.1 + 0.5 = 0.7 ns. A region's
spread need not be centred, so the spread across the hierarchy is accepted
as a separate figure. The rx_clk target puts the capture edge near the
middle of the input eye, and the sys_clk target lines the fabric registers up
with the TSI, which is clocked 5.1 ns after the pin.

Gate enables and always-on registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of a clock is built to that clock's insertion target, gated or
not. The always-on registers (gate enables, reset synchronizers, loss-of-signal
synchronizers and handshakes) therefore hang on ungated branches of the same
latency, taken from the trunk beside the gates.

A sys_clk gate sees its clock at about 4.0 ns, while its enable register
launches at 5.1 ns. The enable has 4.0 + 7.348 - 5.1 - 0.25 = 6.0 ns to the
gate's next rising edge, less the gate's setup and a little OCV, so about
6 ns. Each enable register still stands within 50 um of its gate and reaches
the ``GATE`` pin through two cells at most, so the path keeps its margin if
the trunk changes. An rx gate has 3.5 + 12.86 - 4.6 - 0.4 = 11.4 ns.
``scan_en`` drives the ``SCE`` pin of every gate.

Timing budgets
--------------

Budgets are at the slow corner (1.08 V, 125 C) with 5% OCV early and late.
Hold is also checked at the fast corner.

.. list-table::
   :header-rows: 1

   * - path
     - arithmetic
     - budget
   * - rx data in, launched on the falling edge, valid 0.3 to 5.8 ns after it at the pin, captured on the next rising edge with 4.6 ns insertion
     - setup 6.43 - 5.8 + 0.95 x 4.6 - 0.4 = 4.6 ns, hold 6.43 + 0.3 - 1.05 x 4.6 - 0.05 = 1.85 ns, before the input path d
     - about 3.8 ns setup and 2.2 ns hold, with d about 0.5 ns and the register's setup and hold
   * - fabric out, 3.7 ns output delay against the mean sys_clk arrival
     - 7.348 - 3.7 - 0.25
     - 3.4 ns from the output register's clock to the pin
   * - AHB in, 11 ns input delay
     - 20 - 11 - 0.6
     - 8.4 ns in the block
   * - AHB out, 8 ns output delay
     - 20 - 8 - 0.6
     - 11.4 ns in the block
   * - partition to top and top to partition, sys_clk, register to register
     - 7.348 - 0.25 - 0.7
     - 6.4 ns, half each way (3.2 ns in the partition, 3.2 ns at the top)
   * - store read, RAM clock to output 5.1 ns
     - 7.348 - 0.25 - 1.05 x 5.1 - 0.35 (register setup) = 1.39 ns
     - 1.2 ns for wire and skew, read-data register within 100 um of the RAM pins
   * - Gray write pointer into its first synchronizer stage
     - one sys_clk period, hold cut
     - ``set_max_delay`` 7.348 ns
   * - fill latency, written byte to its fill count
     - 12.86 + 6 x 7.348 = 56.9 ns allowed
     - 4 x 7.348 = 29.4 ns used

The rx data ports are timed against the clock pin, and the fabric and AHB
ports against the mean clock arrival. At the fast corner the shorter tree
moves rx margin from setup to hold. Setup keeps 2 ns as long as the fast
insertion stays above about 2.4 ns.

Every partition pin except clocks, resets, scan and the line inputs is
driven and captured by a register on each side of the boundary. The
partition's constraints see the outside part as the top's 3.2 ns plus the
0.7 ns skew, 3.9 ns against the mean arrival. Hold across the boundary loses
the skew between the two registers and about 0.21 ns of OCV. The skew is
split evenly for hold, so each side brings 0.35 ns, and delay cells are added
where the registers' clock-to-output does not cover it.

The store read allows 0.2 ns beyond the 1.2 ns because the RAM's clock to
output rises to 5.2 ns and more with a slow clock edge and a 30 fF load. The
RAM's address and data pins need about 0.8 ns of hold at the slow corner,
about 0.6 ns more than a register beside them gives, so each gets one delay
cell.

The Gray pointer's bound keeps all bits of a pointer within one sampling
cycle, so a sample is either the old or the new value. The pointer changes on
the rx_clk edge that writes the byte, two synchronizer stages follow in the
partition, and the top's fill register decodes and subtracts in the next
cycle. With one cycle of sampling uncertainty that is four sys_clk edges.

Power
-----

Idle means every port unprovisioned with all clocks running. All nine root
gates are then closed, and only these remain active: the trunks up to the
gates, the hclk tree and the AHB bank behind its register-level gates, about
100 always-on registers, and leakage. Idle standard-cell power must be at
most 15% of the full-load power of the sustained workload, and at least 90%
of all flops must stand behind root gates.

The block has about 4 x 5,800 + 3,300 = 26,600 flops. Outside the root gates
are the hclk bank (about 600) and the always-on registers (about 100), so
about 1 - 700 / 26,600 = 97% are behind root gates. At full load the clock
reaches all 26,600 flops and their trees at speed. In idle it reaches a few
hundred trunk buffers and delay cells, and the estimate is about 1 to 2% of
full load. The idle bench run measures the ratio.

The 3% static IR-drop limit is split into 1.5% in the partition and 1.5% at
the top, since the two drops add. Each level's drop is measured at that
level's sign-off against its part.

.. list-table:: Routing and power grid
   :header-rows: 1

   * - level
     - routing
     - power grid
   * - ``upsr_port``
     - Metal1 to Metal5
     - Metal5 horizontal and TopMetal1 vertical, Metal5 straps across the RAMs' Metal4 supply pins, supply pins on TopMetal1
   * - ``sorata_upsr``
     - Metal1 to TopMetal1
     - TopMetal2 horizontal over the whole die, joined to the partitions' TopMetal1 pins, and vertical TopMetal1 straps over the top strip, the west strip and the rotated state RAM

The state RAM's Metal4 supply pins run east to west once it is turned, in
parallel with Metal5 and TopMetal2. The vertical TopMetal1 straps are
therefore stacked down to them, and to the Metal1 rails of the top's rows.

Scan
----

Each chain holds the flops of one clock domain, as the scan table of the
specification gives, so no chain needs a lockup latch. In shift all clocks
run at 20 MHz, ``scan_en`` opens the gates and ``test_mode`` bypasses the
reset synchronizers. No chain ends on a synchronizer's first stage.

.. list-table:: Chain lengths (estimate)
   :header-rows: 1

   * - chain
     - domain
     - flops
   * - 2N
     - partition N, rx_clk
     - about 4,900
   * - 2N+1
     - partition N, sys_clk
     - about 900
   * - 8, 9
     - top, sys_clk
     - about 1,300 each
   * - 10
     - top, hclk
     - about 600
   * - 11 to 14
     - top, rx_clk0 to rx_clk3
     - about 20 each

The longest chain takes 4,900 x 50 ns = 245 us to load.

Bench runs
----------

The testbench is one self-checking top that tests the partitions where they
stand. Its runs are these.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - workload
     - sustained traffic on all four ports and 192 paths at +-300 ppm, every output byte checked, the lowest count of valid beats between two output frame starts (``FIGURE fabric_beats_per_frame``), and the activity for power
   * - paths
     - pointer events on the line (NDF, increments, decrements, AIS-P, LOP-P), B3 counts and signal degrade, selector requests, hold-off, wait-to-restore, commands that meet the sequencer, switches around pointer events, outages and relocks
   * - resets
     - each reset alone in mid-traffic with an access in the first cycle after it, loss of signal, the enable and disable sequences at each phase of the valid pattern, interrupts
   * - offset
     - every copy at pointer 522 adjusting in one frame under a frequency offset
   * - idle
     - every port unprovisioned with all clocks running, the activity for the idle ratio, and the register map

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - checked by
   * - clock periods
     - sys_clk 7.348 ns, rx_clk 12.86 ns, hclk 20 ns, all 50 ns in shift
     - sign-off ``sdc`` and ``slack``
   * - uncertainty
     - setup 0.25 ns sys_clk, 0.4 ns rx_clk, 0.6 ns hclk, hold 0.05 ns
     - sign-off ``sdc``
   * - corners and OCV
     - slow (1.08 V, 125 C) and fast, extracted parasitics, 5% derates
     - sign-off ``corners``, ``parasitics`` and ``sdc``
   * - rx input
     - 0.3 to 5.8 ns after the falling edge, at the pin
     - sign-off ``sdc`` and ``slack``
   * - fabric output
     - 3.7 ns against the mean arrival
     - sign-off ``sdc``, ``slack`` and ``clocks``
   * - AHB
     - input 11 ns, output 8 ns
     - sign-off ``sdc`` and ``slack``
   * - insertion delay
     - sys_clk 5.1 ns, rx_clk 4.6 ns, hclk 2.7 ns, each region's mean within 0.1 ns
     - ``scripts/clock_table``
   * - skew
     - sys_clk 0.7 ns across the hierarchy and 0.5 ns within a region, rx_clk 0.5 ns
     - ``scripts/clock_table``
   * - timing across the boundary
     - setup and hold at slow and fast on all partition-to-top paths
     - ``scripts/flat_timing``
   * - slew, capacitance, fanout
     - Liberty's limits, fanout 8
     - sign-off ``electrical``
   * - idle power
     - at most 15% of full load
     - ``scripts/idle_ratio`` on the idle bench run
   * - gated flops
     - at least 90% behind root gates
     - ``scripts/idle_ratio``
   * - static IR drop
     - 3% per rail, 1.5% per level
     - sign-off ``ir`` at each level, ``scripts/ir_share`` for the sum
   * - throughput
     - 9,720 beats per 17,010-cycle frame
     - bench run workload, sign-off ``goals`` (``bench_fabric_beats_per_frame``)
   * - cells
     - 15,000 per partition, 14,000 at the top, 74,000 in all
     - sign-off ``size``
   * - RAMs
     - 17, legal and on the grid
     - sign-off ``macros`` and ``grid``, ``scripts/check_floorplan``
   * - floorplan
     - 52% and 1.6:1 in the partition, keep-outs, pin sides, RAM orientation, routing layers
     - ``scripts/check_floorplan``, sign-off ``placement`` and ``routing``
   * - scan
     - chains by domain, shift at 20 MHz
     - ``scripts/scan_flush``, ``scripts/check_floorplan``
   * - reset
     - no control output unknown after reset
     - ``scripts/xcheck_reset``

``scripts/clock_table`` prints each region's mean arrival and spread, the
spread across the hierarchy, the trunk arrival at the five sys_clk gates and
the top's mean offset from 5.1 ns beside the fabric slack. The latency and
skew figures of sign-off count only the top's registers, so they do not
cover the partitions. ``scripts/flat_timing`` times both netlists together
with each level's parasitics and counts the hold cells on boundary nets.
``scripts/ir_share`` adds each partition's drop to the top's drop at that
partition's supply pins. ``scripts/idle_ratio`` compares the power of the
idle run with the workload's and counts the flops behind root gates.
