Sorata-UPSR plan
================

Sorata-UPSR is built on IHP SG13G2 in two levels. The partition
``upsr_port`` takes one line port. It is hardened once and placed four times,
as ``u_port0`` to ``u_port3``, in a column along the west edge. The top level
``sorata_upsr`` holds the selector, the read side, the registers and the clock
gates, in a strip east of the column and a narrow strip west of it. The
behaviour is stated in the Sorata-UPSR specification and the ports and
registers in the Sorata-UPSR interface. Release 1.0 is commit 43357aa. Run
release_1_0_r2 rebuilt both levels from a clean checkout of it to GDS and
signed both off with the release bars (see Targets). Release 1.1 is commit
9171128, the same design and layouts with a faster bench. Run release_1_1
rebuilt and signed it off in the same way and gave the same figures, the
bench's run time aside, so the tables keep naming run release_1_0_r2. The
figures of both levels are filled from run release_1_0_r2 where they name
it. Every other measured figure names the run that made it. Run
make_signoff_1 signed off the earlier layouts of both levels on commit
fd2a29a.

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
the rates above. In mode ``shift`` all clocks run at 20 MHz (50 ns) with
``scan_en`` and ``test_mode`` high, which opens all clock gates and bypasses
the reset synchronizers.

A line frame of 9,720 beats at 77.76 MHz and an output frame of 17,010 cycles
at 136.08 MHz both take 125 us. Four of every seven sys_clk cycles carry a
beat, which leaves 17,010 - 9,720 = 7,290 idle cycles in a frame of 9,720
beats.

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
the last decision at two engines. A smaller count does not save area. Fewer
engines need more dispatch steps per frame, so the pair queue must hold more
of the twelve H2 beats (4 entries at four engines, 16 at three, 28 at two)
and each engine's view of the path table widens. Four engines give the
smallest partition, as the table below shows (run upsr_port_engines,
``make port-engines``).

.. list-table:: Partition size by engine count, synthesized
   :header-rows: 1

   * - PI_ENGINES
     - cells, RAMs apart
     - registers
     - area (um2, RAMs included)
     - bench
   * - 2
     - 18,374
     - 7,521
     - 728,030
     - six runs pass, 9,720 beats per frame
   * - 3
     - 18,310
     - 7,375
     - 720,453
     - six runs pass, 9,720 beats per frame
   * - 4
     - 17,511
     - 7,217
     - 706,422
     - six runs pass, 9,720 beats per frame

.. list-table:: Top level ``sorata_upsr``
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``upsr_ahb_regs``
     - hclk
     - AHB-Lite slave, provisioning, thresholds, status, interrupt
   * - ``upsr_reg_bridge``
     - ungated sys_clk
     - register requests from hclk into sys_clk, counter reads from the partitions, copy of hold-off and wait-to-restore
   * - ``upsr_clk_ctrl``
     - ungated sys_clk and rx_clkN
     - the nine root gates, their enable registers, enable and disable sequences, region resets
   * - ``upsr_frame_gen``
     - sys_clk
     - output frame counter, 4-of-7 valid pattern, beat descriptor
   * - ``upsr_read_sched`` x4 (``u_read_sched0`` to ``u_read_sched3``)
     - sys_clk
     - one per port, with four lane reads per valid beat, read pointers, fill and status of the port's 48 copies
   * - ``upsr_ptr_gen`` x2 (``u_ptr_gen_a``, ``u_ptr_gen_b``)
     - sys_clk
     - one per ring, with justification from fill, J1 tracking, H1/H2/H3, NDF and AIS-P, the ring's 32 fabric bits
   * - ``upsr_selector``
     - sys_clk
     - selection, hold-off, wait-to-restore and commands of the 96 output paths, state RAM sequencer and sweep
   * - ``upsr_state_ram``
     - sys_clk
     - wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - ``upsr_fab_tx``
     - sys_clk
     - fabric output registers

Read side
~~~~~~~~~

The read side is split where its state lives. Each port has a read scheduler,
which placement puts beside its partition, and each ring has a pointer
generator. The frame generator sends its beat descriptor a cycle ahead, and
each scheduler and generator registers a copy of it. No descriptor net then
crosses the strip within a cycle. With a single scheduler the first placement
missed sys_clk setup by 3.906 ns, mostly on descriptor nets that reached the
address registers of all four ports over 3 mm of the strip (run
sorata_upsr_place_1). With the split the placed top missed by 0.028 ns on one
path (run sorata_upsr_place_2), and the routed top meets setup (run
sorata_upsr_route_2).

The generators stay three cycles behind the reads, which lines the store data
up with their decision stage. The fabric output comes one cycle later against
the frame counter than with a single scheduler. The selector does not reach
every copy. It sends one path index, and each scheduler and generator
registers the state of that path beside its registers two cycles later. A
sequencer visit holds the view from four cycles before its take, and a
register read waits until the view has held its path for two cycles.

Each unit of the top region passes the region reset through a local reset
synchronizer (``upsr_reset_sync``) beside its registers, because one reset net
across the strip missed recovery by up to 2.313 ns (run sorata_upsr_place_2).
All units use the same two stages, and the whole region leaves reset in one
cycle, two sys_clk cycles after the region reset from ``upsr_clk_ctrl``.
Timing-driven placement still strings the buffers of each of those nets into
chains, so the top's place stage removes every buffer between a reset pin
and its driving gate before repair, which builds each net again by fanout
(run sorata_upsr_place_3, 40 buffers on the worst recovery path before).

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Synthesis turns register enables into ``sg13g2_slgcp_1`` gates at both levels,
in place of a hold multiplexer in front of each bit. The partition has 980 of
them, in front of 4,273 of its 7,217 register bits (run
upsr_port_clock_gating). The top has 87, all in the AHB bank, besides its nine
root gates (run sorata_upsr_cts_1). Synthesis ties each gate's test enable
low, and the scan replacement step of each level moves it onto ``scan_en``,
which opens the gates in shift. The floorplan checks fail on a gate whose test
enable does not reach ``scan_en``.

Sizes
-----

The plan was sized before synthesis from the per-path state, with a scan
flop (``sg13g2_sdfrbpq_1``) at 63.5 um2 and any other cell at about 12 um2.
It counted about 5,800 flops and 15,000 cells in a partition and 3,300 flops
and 14,000 cells at the top. That gave a partition of about 1,478 x 922 um
at 52% and a die of about 1,790 x 3,800 um. Each 256x16 RAM is
419.95 x 136.97 um in the kit's LEF and the 256x32 RAM 702.83 x 136.97 um.
The limits allow 30,000 cells for the partition and 28,000 for the top, and
the sign-off size check holds each synthesized netlist to 1.5 times that.

.. list-table:: Measured sizes
   :header-rows: 1

   * - figure
     - ``upsr_port``
     - ``sorata_upsr``
     - run
   * - cells after synthesis, RAMs and partitions apart
     - 17,481
     - 40,663
     - release_1_0_r2, the partition's sign-off ``size`` and the top's synthesis report
   * - cells after synthesis, RAMs and partitions included
     - 17,485
     - 40,668
     - release_1_0_r2
   * - estimate
     - 15,000
     - 14,000
     - estimate
   * - allowed by the size check
     - 45,000
     - 42,000
     - limit
   * - registers
     - 7,217
     - 9,304
     - release_1_0_r2
   * - register clock gates
     - 980
     - 87, and the nine root gates
     - release_1_0_r2
   * - cells routed, without fill
     - 25,826 and 4 RAMs
     - 52,826, the 4 partitions and the RAM
     - release_1_0_r2
   * - die
     - 1,600.32 x 1,013.04 um
     - 2,067.84 x 4,165.56 um
     - outline fixed at the RTL freeze
   * - core
     - 1,580.2 x 990.4 um (1,564,927 um2)
     - the die
     - release_1_0_r2
   * - utilization at the floorplan
     - 52%
     - 52% of the top strip, by its sizing
     - target
   * - utilization after placement
     - 54.2% (848,136 um2 of cells and RAMs)
     - 47.4% of the rows
     - release_1_0_r2
   * - utilization routed
     - 57.1% (cells and RAMs over the core)
     - 49.6% of the rows
     - release_1_0_r2

The partition's 17,485 cells are 17% over its estimate, at the engine count
that gives the fewest cells. The top's 40,668 cells are 2.9 times its
estimate, and its 9,304 registers 2.8 times the planned 3,300. The plan kept
the per-copy state in the state RAM, but one RAM cannot serve the 192 copies
that reach H3 together in row 4 (review row R2). The read pointer, the
announced pointer and the pending justification of each copy are therefore
registers. The read side is also split into a read scheduler for each port and
a pointer generator for each ring, each with its descriptor and pipeline
registers. The split gave 41,400 cells at its commit (run
sorata_upsr_place_2), and the changes that followed brought the count to
40,668. No function was added or removed to meet the estimate. Both levels
stay under their size check. The block holds 4 x 17,485 + 40,668 - 4 = 110,604
synthesized cells, the 17 RAMs among them, against the 74,000 of the first
estimate.

Floorplan
---------

Top level
~~~~~~~~~

The four partitions stand in one column along the west edge, port 0 at the
north, all in orientation R0. The channels between them are 37.8 um, ten
rows of 3.78 um, which is the most that fits in 40 um and keeps each
partition on the row and track grid. The column is
4 x 1,013.04 + 3 x 37.8 = 4,165.56 um tall, which is the die height. A west
strip of 30.24 um between the die's west edge and the column holds the line
input buffers, the rx trunks and the four rx gates.

The top strip east of the column is 2,067.84 - 30.24 - 1,600.32 = 437.28 um
wide. It was sized for the top's cells at 52%, with flops at their scan size,
plus the state RAM and its keep-out. That is wider than the 280.6 um that the
RAM, a logic band of two channels on its pin side and the east lane need, and
area therefore set the width. The outline of both levels was frozen with the
RTL and is now a goal on die area, so the floorplans take these dimensions as
settings. Each floorplan still works out the area that its cells need at 52%
and stops when that exceeds the frozen outline, which leaves the top strip
about 0.3 um of width to spare. The state RAM stands near mid-height, turned a
quarter (R270) so that its pins face west to the partitions, with a keep-out
of four rows. A lane of 37.8 um along the east edge holds the sys_clk stem and
the fabric output registers. The rows stop a site short of each macro's east
and west edges, to keep rails and pins off a macro's obstruction (run
sorata_upsr_route_2).

The top's cells keep to the top strip, apart from what the west strip is for.
A hard blockage closes each channel to the top's cells for the whole flow,
and a second one closes the west strip during global placement. Wires that
cross between the west strip and the top strip run through the channels or
over the partitions without repeaters on the way. The west strip holds the
following, each placed by script or by the rule given.

.. list-table:: Cells of the west strip
   :header-rows: 1

   * - cells
     - placed by
   * - each port's rx_clk gate, its enable register and the two stages of the
       partition's rx reset synchronizer
     - the floorplan, beside the partition's ``rx_clk`` pin
   * - the rest of each port's rx gate sequencer (``u_clk_ctrl.rx_region[N]``):
       its registers, and the logic traced from them and from the partition's
       ``rx_rst_n`` pin whose loads are all its cells or partition pins and
       whose inputs come from its cells, ports or tie cells, with buffers read
       as wire (``flow/sorata_upsr/sequencer.tcl``)
     - the place stage, packed into the rows nearest the gate and fixed
   * - the line input buffers
     - ``buffer_ports`` at the pins, once global placement is done and the
       strip's blockage is removed
   * - the rx_clk stems, splits and branch cells
     - the clock stage
   * - repeaters, hold cells and antenna diodes
     - the repairs, on the strip's own nets only, since every other cell
       stands in the top strip by then

The floorplan check (``scripts/check_floorplan_top.tcl``) counts the cells of
each kind in the west strip and in each channel, on the placed top before the
clock stage and on the routed top, and fails on a register or logic cell that
the table does not name. An inverter that synthesis put in the logic counts
as logic, and the repairs' buffers and inverters as repeaters. In release 1.1
the routed strip held 52 cells beyond the table, 32 of them registers of the
read side, the selector and the status synchronizers, and the channels held
28 registers, 6 logic cells and 359 repeaters, which global placement had
spread past a soft blockage. The layout of release 1.2 has none (run
sorata_upsr_place_3).

.. list-table:: Top cells in the west strip and the channels, routed (run sorata_upsr_place_3)
   :header-rows: 1

   * - zone
     - registers
     - gates
     - logic
     - repeaters
     - diodes
     - fill
   * - west strip
     - 48
     - 4
     - 125
     - 604
     - 140
     - 8,973
   * - each channel
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Partition
~~~~~~~~~

The partition's die is 1,600.32 x 1,013.04 um and its core 1,580.2 x 990.4 um,
sized at 52% and about 1.6:1 (run upsr_port_clock_gating). Both were fixed at
the RTL freeze. The netlist filled 51.8% of the core at the floorplan of run
upsr_port_place_1. Its four RAMs stand in two rows at the east end of the
core, lanes 0 and 1 along the north edge in R0 and lanes 2 and 3 along the
south edge flipped (MX), which turns the pins of all four toward the middle
band. A keep-out of 40 um surrounds each RAM. The write logic fills the middle
band, the read registers stand along the RAMs' pin edges and the synchronizers
along the east edge. The capture and interpreter logic fills the west part of
the core.

Each partition routes Metal1 to Metal5. Its line pins are on the west edge,
and all its other signal pins, clocks and resets included, on the east
edge. The 596 east pins are ``sys_clk`` and ``sys_rst_n`` (2, at
mid-height), the store read group (100), the Gray pointers (192), the path
status (192), the configuration (80), the counter read group (24) and scan
(6).

Pins
~~~~

The partition's side pins use Metal3 and Metal5, two tracks (0.84 um)
apart. The 594 east pins other than ``sys_clk`` and ``sys_rst_n`` share the
band between the RAM rows, and at the first placement they took 594 of its
1,760 places (run upsr_port_place_1).

.. list-table:: Pins of the top level
   :header-rows: 1

   * - edge
     - pins
     - place
   * - west
     - 144, 36 for each partition
     - beside that partition's west pins
   * - east
     - 68
     - ring A's data north of the RAM, ring B's south of it, ``sys_clk``, ``sys_rst_n`` and the flags at mid-height
   * - north
     - 96 (AHB)
     - over the top strip, clear of the TopMetal1 supply stacks
   * - south
     - 32 (scan)
     - over the top strip, clear of the TopMetal1 supply stacks

Long wires
~~~~~~~~~~

The top's constraints set a slew target of 0.64 ns on the data paths of
every clock. Liberty allows 2.5 ns, at which a load cell is 0.5 ns slower
than with a sharp edge (``sg13g2_nand2_1`` at 39 fF, slow corner). At
0.64 ns, the table point nearest a tenth of the sys_clk period, the same cell
is 0.17 ns slower, 2.3% of the period. The target binds only the layout,
whose repairs then buffer long wires with cells sized to the wire, and the
global-route repair aims 10% under it, because sign-off's extraction read
one routed wire 0.031 ns over the target that the flow had put under it (run
sorata_upsr_signoff_5).
Synthesis reads the constraints without it, since its netlist has no wires.
``test_mode`` and ``scan_en`` are constant in the functional mode and keep
Liberty's limit. In release 1.1 the top's worst path ran 3.9 ns through four
``sg13g2_buf_1`` repeaters with slews of 0.75 to 1.19 ns.

The longest signal wires of the routed top are listed below (run
layout_1_2). No repeater stands in a channel, so a wire that crosses one
runs from a repeater in the top strip to its load in the west strip, or the
other way. The nets of ``test_mode`` and of one tie-high cell, both static
in operation, run through chains of 14 and 10 repeaters over 12.3 mm and
10.2 mm. The longest of the others, up to 1.73 mm, are the handshakes
between each rx gate sequencer and its sys_clk side and the ``rx_los``
inputs, each driven by an ``sg13g2_inv_16`` or ``sg13g2_buf_16``. In release 1.1 the longest net, of ``test_mode``, was 3,037 um and
the longest of the top's logic 2,093 um.

.. list-table:: Longest signal nets of the routed top (run layout_1_2)
   :header-rows: 1

   * - net, from
     - length, um
     - driver
     - repeaters on its chain
   * - ``test_mode`` (two nets of its chain)
     - 3,510 and 3,259
     - ``sg13g2_buf_16``
     - 14 over 12,309 um
   * - tie-high cell to 25 loads
     - 1,951
     - ``sg13g2_inv_8``
     - 10 over 10,154 um
   * - ``u_clk_ctrl.rx_region[1].step``
     - 1,730
     - ``sg13g2_inv_16``
     - 7 over 4,452 um
   * - ``scan_en``
     - 1,710
     - ``sg13g2_inv_8``
     - 1,822 over its whole tree
   * - ``u_clk_ctrl.sys_region[2].state[2]``
     - 1,667
     - ``sg13g2_inv_16``
     - 7 over 2,798 um
   * - ``rx_los0`` to ``rx_los2``
     - 1,634 to 1,646
     - ``sg13g2_inv_16``
     - 4 each, 2.7 to 2.9 mm

Clock structure
---------------

sys_clk
~~~~~~~

``sys_clk`` enters at the middle of the east edge and runs as a trunk to
five branch roots, one gate (a wrapped ``sg13g2_slgcp_1``) for each
partition and one for the top region. The stem stands in the east lane,
carries the delay that all five branches need and ends in a split buffer.
From the split, bars of ``sg13g2_buf_8`` repeaters, at most 300 um apart,
run north and south in the lane to the channels between ports 0 and 1 and
between ports 2 and 3, cross the strip to the column of the partitions'
gates and split again to each gate, about 1,960 um in all. The top region's
gate and the always-on registers take short branches from the split. Each
partition gate stands in the top strip beside the partition's ``sys_clk``
pin, with its enable register beside it and the two stages of the
partition's reset synchronizer in the rows above it (run sorata_upsr_cts_1).

The clock stage measures each branch at a probe and puts delay cells
(``sg13g2_dlygate4sd3_1``, 0.571 ns) and single buffers (``sg13g2_buf_1``,
0.107 ns) ahead of its head until the probe meets its aim. The route stage
measures each branch again on the extracted wires, with the slow corner's
capacitance, and adds or removes cells ahead of the head, because the routed
wires left the branches up to 0.26 ns short of the placement estimates. Three
rounds of this trim were needed. The trunks hold 204 cells on the routed top
(run sorata_upsr_cts_1).

A branch stays once its mean lies within 0.05 ns of the target and within
0.6 of its buffer step, the step learned from its last change. The 0.05 ns
is half of a region's tolerance: the other half covers the partition views,
which read the clock 0.011 to 0.028 ns later than flat timing
(``make view-latency``), and the difference between the route stage's
extraction and sign-off's. A change of one cell that swings a branch's
error past zero and makes it larger is undone, and the branch stays. Before
this rule a learned step of 0.117 ns let rx_clk1's partition branch stay
0.061 ns early, and the clock table on the flow's extraction read the
region at 4.498 ns (run release_1_2_r2). A buffer step of up to 0.12 ns
still leaves a branch up to half a step from its aim, since the trim has no
finer cell: in release 1.2 sys_clk's u_port1 branch stands 0.054 ns early
through the view, and the clock table reads that region at 5.050 ns on
sign-off's extraction (run release_1_2_r3) and 5.015 ns on the flow's
(``make flow-runs clock-table`` on the development build of the same
layout).

.. list-table:: Arrival at the root gates, slow corner (run release_1_0_r2)
   :header-rows: 1

   * - gate
     - arrival ns
     - region's mean less the arrival, ns
   * - four partitions, sys_clk
     - 3.638 to 3.688
     - 1.41
   * - top region, sys_clk
     - 2.714
     - 2.33
   * - four partitions, rx_clk
     - 2.717 to 2.748
     - 1.82 to 1.83

The last column is the gate and the tree after it. Of that, the partition's
tree takes 0.866 ns on sys_clk and 1.208 ns on rx_clk (run release_1_0_r2),
and the top region's tree reached its 8,548 sinks through 1,291 buffers at
1.72 to 1.99 ns (run sorata_upsr_cts_1). The plan expected about 1.1 ns after
each gate. The partition's sys_clk tree is shorter than that, and its rx_clk
tree and the top region's tree are longer. The trunks make up the difference
ahead of the gates. The split lies a short branch ahead of the top region's
gate, and each region has an estimated 2.1 ns of separate clock path after it,
as planned. 5% OCV early and late on that path costs a hold check across the
boundary about 2 x 0.05 x 2.1 = 0.21 ns. With the delay after the gates the
separate part would be over 4.5 ns and cost 0.46 ns.

rx_clk and hclk
~~~~~~~~~~~~~~~

Each ``rx_clkN`` enters on the west edge beside partition N and has a stem
and a split in the west strip, with a branch to its gate at the partition's
``rx_clk`` pin and one to its always-on registers. ``hclk`` enters on the
north edge, is not gated, and has one tree from its pin to the AHB bank.
Its registers spread over 0.358 ns (run release_1_0_r2), because the tree
builder does not balance the branches behind the bank's 87 gates against
the rest of the tree.
``hclk`` has no skew target.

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

Insertion is measured as the mean arrival at the slow corner over all register
and RAM clock pins of a region. Skew is the spread of those arrivals, within
each region and across all regions of a clock. With each mean within 0.1 ns of
5.1 ns and a spread of 0.5 ns centred on its mean, the sys_clk spread across
the hierarchy stays within 2 x 0.1 + 0.5 = 0.7 ns. A region's spread need not
be centred, and the spread across the hierarchy is therefore accepted as a
separate figure. The rx_clk target puts the capture edge near the middle of
the input eye, and the sys_clk target lines the fabric registers up with the
TSI, which is clocked 5.1 ns after the pin.

Run release_1_0_r2 measured each region within its target, with both levels'
layouts and parasitics read together, as the clock table (Clock insertion and
skew) gives. The top flow's table takes a partition's registers from the
latency of its timing view, which reads 0.09 ns (sys_clk) and 0.06 ns (rx_clk)
early, and the top's trunks are balanced with that offset added (run
sorata_upsr_clock_flat).

Gate enables and always-on registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each register of a clock is built to that clock's insertion target, gated or
not. The always-on registers (gate enables, reset synchronizers,
loss-of-signal synchronizers, the register bridge and handshakes) therefore
hang on ungated branches of the same latency, taken from the trunk beside the
gates.

A partition's sys_clk gate sees its clock at 3.638 ns at the earliest (run
release_1_0_r2), while its enable register launches at 5.1 ns. The enable has
3.638 + 7.348 - 5.1 - 0.25 = 5.64 ns to the gate's next rising edge, less the
gate's setup and a little OCV. The top region's gate, at 2.714 ns, leaves 4.71
ns, and an rx gate at 2.717 ns leaves 2.717 + 12.86 - 4.6 - 0.4 = 10.58 ns.
Each enable register stands beside its gate and drives the ``GATE`` pin
directly, which keeps the path's margin if the trunk changes. ``scan_en``
drives the test enable of each gate.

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

Each partition pin except clocks, resets, scan and the line inputs is driven
and captured by a register on each side of the boundary. The partition's
constraints see the outside part as the top's 3.2 ns plus the 0.7 ns skew, 3.9
ns against the mean arrival. Hold across the boundary loses the skew between
the two registers and about 0.21 ns of OCV. The skew is split evenly for hold,
0.35 ns to each side, and delay cells are added where the registers'
clock-to-output does not cover it. Most of the 656 hold cells of the
partition's first hold repair delay its output ports for this reason (run
upsr_port_cts_1).

The store read allows 0.2 ns beyond the 1.2 ns because the RAM's clock to
output rises to 5.2 ns and more with a slow clock edge and a 30 fF load. The
RAM's address and data pins need about 0.8 ns of hold at the slow corner,
about 0.6 ns more than a register beside them gives, and each gets delay cells
from hold repair.

The Gray pointer's bound keeps all bits of a pointer within one sampling
cycle, so a sample is either the old or the new value. The pointer changes on
the rx_clk edge that writes the byte, two synchronizer stages follow in the
partition, and the top's fill register decodes and subtracts in the next
cycle. With one cycle of sampling uncertainty that is four sys_clk edges.

Timing as routed
~~~~~~~~~~~~~~~~

Both levels are extracted with the platform's nominal rules, the
capacitance taken 1.12 times at the slow corner and 0.88 times at the fast
one, as sign-off reads them.

.. list-table:: Worst slack over both modes and corners (run release_1_0_r2), ns
   :header-rows: 1

   * - check
     - setup
     - hold
   * - ``upsr_port``, sign-off
     - 0.393
     - 0.063
   * - ``sorata_upsr``, sign-off, partitions as their Liberty views
     - 0.469
     - 0.102
   * - flat, both levels
     - 0.453
     - 0.050
   * - flat, paths across the partition boundary
     - 0.453
     - 0.384

The top's sign-off reads the partitions as their Liberty views, and the paths
across the boundary are timed by ``scripts/flat_timing`` with both levels'
parasitics stitched at the partition pins. The top's worst setup path runs
from the partition pin ``ps_sd[37]`` of ``u_port3`` into ``u_read_sched3``, in
the functional mode at the slow corner. In flat timing the worst hold slack
lies inside a partition, at a RAM address pin on rx_clk at the fast corner.
The final stage of each level in run release_1_0_r2 gave these slacks by clock
in the functional mode.

.. list-table:: Worst slack of the functional mode by clock (run release_1_0_r2), ns
   :header-rows: 1

   * - level and clock
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - ``upsr_port``, any clock
     - 0.411
     - 0.225
     - 0.534
     - 0.081
   * - ``sorata_upsr``, sys_clk
     - 0.487
     - 0.303
     - 3.048
     - 0.103
   * - ``sorata_upsr``, rx_clk0 to rx_clk3
     - 2.576 to 2.779
     - 0.263 to 0.495
     - 1.216 to 1.309
     - 0.137 to 0.173
   * - ``sorata_upsr``, hclk
     - 4.746
     - 0.340
     - 6.423
     - 0.105

On those layouts the partition's worst setup at slow was recovery from
``sys_rst_n``, and at fast the line input into the capture registers. In the
shift mode the partition met setup by 5.8 ns, and the top by 4.399 ns with
0.103 ns of hold at the fast corner.

Post-route ECO
--------------

Each level has an ECO stage between the detailed route and the final stage
(``flow/upsr_port/eco.tcl``, ``flow/sorata_upsr/eco.tcl``). It extracts the
routed database at slow and fast and reads setup, hold, slew, capacitance and
fanout. A miss is repaired with the margins of the earlier stages, the
unchanged cells locked while the new and resized ones are legalized, and only
the nets that changed are routed again. The stage then repeats the final
checks of DRC, antennas and wiring, and its report ``eco.rpt`` lists each cell
added, resized or removed with the figures before and after. With nothing to
fix, the routed database passes on unchanged.

Spare cells
-----------

Both levels carry clusters of spare cells for a later metal-only fix. A
cluster stands at each point of a grid of about 180 um over the level's
logic, so that any cell has a cluster within about 130 um, and a repaired wire
adds no more than a short net. The mix follows the kinds that the
synthesized netlists use most, with two flops in each cluster. The script is
``flow/common/spares.tcl``. The partition places its clusters after the
scan chains are stitched, clear of the RAMs and their 40 um halo. The top
places them after its second global placement, over the top strip and clear
of the state RAM's keep-out, and none in the west strip or the channels.

.. list-table:: One spare cluster
   :header-rows: 1

   * - cell
     - count
   * - ``sg13g2_dfrbpq_1``
     - 2
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``
     - 2 each
   * - ``sg13g2_a22oi_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_4``
     - 1 each
   * - ``sg13g2_tiehi``, output open
     - 1
   * - ``sg13g2_tielo``, each tying at most eight inputs
     - 4

.. list-table:: Spares by level
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area, um2
     - share of the level's cell area
   * - ``upsr_port``
     - 30
     - 570
     - 7,620
     - 1.1%
   * - ``sorata_upsr``
     - 41
     - 779
     - 10,414
     - 1.0%

Every input of a spare is tied low and every output is open. The spare gates
and ties are dont_touch. The spare flops are not, because the tree builder
stops on a dont_touch flop. A spare flop's CLK, D and RESET_B pins are tied
low, so the flop holds its reset, its output is known in four-state
simulation, and it is not a sink of any tree. A flop on its region's tree
would have cost clock power in idle and a sink in every leaf that the tree
balances. The price of the tied clock is that a fix that uses a flop also
changes a clock tree: the CLK pin moves to the output net of the nearest leaf
buffer of the wanted region, which adds one pin to that leaf. The spares are
named ``spare_<cluster>_<cell>``. They are in no scan chain, and the floorplan
checks leave them out of the chain counts. The place stages print the count of
spares, and the floorplan checks of both levels fail on the placed and the
routed database unless every cluster is whole and no spare pin has joined the
logic.

A metal-only fix keeps every cell in place. It reconnects the chosen spares
on the routed database (``global_route -start_incremental``, the new
connections, ``odb::dbWire_destroy`` on each net that changed,
``global_route -end_incremental``, ``detailed_route``), disconnects each used
input from its tie cell first, and leaves the base layers unchanged. Sign-off
needs no entry for the spares.

Power
-----

Idle means every port unprovisioned with all clocks running. All nine root
gates are then closed. The trunks up to the gates, the hclk tree, the AHB
bank behind its register-level gates, the always-on registers and leakage
remain. Idle standard-cell power must be at most 15% of the full-load power
of the sustained workload, and at least 90% of all flops must stand behind
root gates.

The block has 4 x 7,217 + 9,304 = 38,172 flops. Outside the root gates are the
534 flops of hclk (run sorata_upsr_scan_xcheck), the 199 always-on sys_clk
registers and ten always-on registers on each rx_clk (run sorata_upsr_cts_1),
773 in all, which leaves 1 - 773 / 38,172 = 98.0% behind root gates. At full
load the clock reaches all flops and their trees at speed. In idle it reaches
the trunks, the ungated branches and the hclk tree, which gave an estimated
idle ratio of about 1 to 2% of full load. ``scripts/idle_ratio`` measures it
from the idle and workload bench runs on the final netlists.

.. list-table:: Power, typical corner (run release_1_0_r2)
   :header-rows: 1

   * - figure
     - value
   * - block power over the workload's window of plain traffic at full load
     - 208.9 mW, each partition counted with the 32.78 mW of its own run
   * - standard-cell power at full load and in idle
     - 179.6 mW and 5.008 mW, an idle ratio of 2.79%
   * - flops behind the nine root gates
     - 37,399 of 38,172 (98.0%)

The 3% static IR-drop limit is split into 1.5% in the partition and 1.5% at
the top, since the two drops add.

.. list-table:: Routing and power grid
   :header-rows: 1

   * - level
     - routing
     - power grid
   * - ``upsr_port``
     - Metal1 to Metal5
     - Metal1 rails, Metal5 straps of 1.6 um every 16 rows (60.48 um) midway between two rails, TopMetal1 straps of 3 um at a 60 um pitch as the supply pins, and Metal5 straps of 2 um at a 15 um pitch over the RAMs' Metal4 supply pins
   * - ``sorata_upsr``
     - Metal1 to TopMetal1
     - Metal1 rails, TopMetal2 straps of 5 um running east to west over the whole die at 75.06 um, vertical TopMetal1 pairs of 2.2 um at a 75.6 um pitch from the west strip across the top strip, the partitions' TopMetal1 pins joined to TopMetal2, and TopMetal1 straps of 2.2 um at a 25.2 um pitch over the state RAM

In the partition a Metal5 strap laid over a rail of the other net blocks the
via stacks from that rail to TopMetal1, and the grid stage then stopped on
unrepaired channels. Midway between two rails the straps leave the stacks free
(runs upsr_port_grid_metal5 and upsr_port_grid_metal5_2). At the top the
TopMetal2 pitch divides a partition and its channel into 14 equal steps,
(1,013.04 + 37.8) / 14 = 75.06 um. Each partition then sees the same straps,
and one strap runs along the middle of each channel. The state RAM's Metal4
supply pins run east to west once it is turned, in parallel with Metal5 and
TopMetal2. Its TopMetal1 straps cross them and are stacked down to them.

.. list-table:: Static IR drop (run release_1_0_r2)
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
   * - ``upsr_port``, fed over its TopMetal1 pins
     - 0.034%
     - 0.058%
     - 1.5%
   * - ``sorata_upsr``, fed along its TopMetal2 straps
     - 0.137%
     - 0.113%
     - 1.5%
   * - sum at a partition, the partition's drop and the top's at that partition
     - 0.248%
     - 0.093%
     - 3%

Each level's drop is measured by that level's sign-off at the workload's power
and compared with its share. ``scripts/ir_share`` adds each partition's drop
to the top's drop at that partition's supply pins.

Scan
----

Each chain holds the flops of one clock domain, as the scan table of the
specification gives, and no chain needs a lockup latch. In shift all clocks
run at 20 MHz, ``scan_en`` opens the gates and ``test_mode`` bypasses the
reset synchronizers. No chain ends on a synchronizer's first stage, and each
partition chain ends on a flop with a live reset and no RAM behind its data
input, which makes ``scan_out`` known after reset (run upsr_port_signoff_1).
The top's chains are ordered in bands 50 um high and along each band (run
sorata_upsr_route_1).

.. list-table:: Chain lengths (run sorata_upsr_scan_xcheck)
   :header-rows: 1

   * - chain
     - domain
     - flops
   * - 0, 2, 4, 6
     - partition N, rx_clk
     - 6,347 each
   * - 1, 3, 5, 7
     - partition N, sys_clk
     - 870 each
   * - 8, 9
     - top, sys_clk
     - 4,375 and 4,378
   * - 10
     - top, hclk
     - 534
   * - 11 to 14
     - top, rx_clk0 to rx_clk3
     - 12 each

The longest chain takes 6,347 x 50 ns = 317 us to load.

Bench runs
----------

The testbench is one self-checking top that tests the partitions where they
stand, against a reference model of the line side, the selector and the
fabric port. Its runs are these.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - workload
     - sustained traffic on all four ports and 192 paths at +-300 ppm, every output byte checked, the lowest count of valid beats between two output frame starts (``FIGURE fabric_beats_per_frame``), and the activity for power
   * - paths
     - pointer events on the line (NDF, increments, decrements, AIS-P, LOP-P), B3 counts and signal degrade, selector requests, hold-off, wait-to-restore, commands that meet the sequencer or a pending command, switches around pointer events, J1 moves, outages and relocks
   * - resets
     - each reset alone in mid-traffic with an access in the first cycle after it, loss of signal within hold-off and on the only provisioned port, the enable and disable sequences at each phase of the valid pattern, interrupts
   * - offset
     - every copy at pointer 522 adjusting in one frame under a frequency offset, with the counters after the generator's visits
   * - idle
     - every port unprovisioned with all clocks running, the activity for the idle ratio, and the register map with the transfers that end with ERROR
   * - lanes
     - port 0 alone, with each B3 count read twice under B3 errors that depend on path and frame, signal degrade of each path over two-frame windows, LOP-P and lock in each copy status, and pointer words of all classes on all paths
   * - directed
     - the conditions of earlier surviving mutants, driven from the top's ports, with only outputs checked

The run ``directed`` is described in run record bench_directed. All seven runs
passed in the sign-off of each level in run release_1_0_r2.
``scripts/xcheck_reset`` adds a four-state run from power-up on the RTL and
the netlists, and ``scripts/scan_flush`` shifts each chain of the final
netlists.

Targets
-------

The status column gives the result of run release_1_0_r2 at both levels and of
the project's checks in that run, unless it names another run.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - checked by
     - status
   * - clock periods
     - sys_clk 7.348 ns, rx_clk 12.86 ns, hclk 20 ns, all 50 ns in shift
     - sign-off ``sdc`` and ``slack``
     - met at both levels in both modes
   * - uncertainty
     - setup 0.25 ns sys_clk, 0.4 ns rx_clk, 0.6 ns hclk, hold 0.05 ns
     - sign-off ``sdc``
     - passed at both levels
   * - corners and OCV
     - slow (1.08 V, 125 C) and fast, extracted parasitics, 5% derates
     - sign-off ``corners``, ``parasitics`` and ``sdc``
     - passed at both levels
   * - rx input
     - 0.3 to 5.8 ns after the falling edge, at the pin
     - sign-off ``sdc`` and ``slack``
     - met
   * - fabric output
     - 3.7 ns against the mean arrival
     - sign-off ``sdc``, ``slack`` and ``clocks``, ``scripts/clock_table``
     - met, setup slack 2.587 ns and hold slack 0.497 ns with the top region's mean 0.055 ns earlier than 5.1 ns
   * - AHB
     - input 11 ns, output 8 ns
     - sign-off ``sdc`` and ``slack``
     - met
   * - insertion delay
     - sys_clk 5.1 ns, rx_clk 4.6 ns, hclk 2.7 ns, each region's mean within 0.1 ns
     - ``scripts/clock_table``
     - all regions pass (Clock insertion and skew)
   * - skew
     - sys_clk 0.7 ns across the hierarchy and 0.5 ns within a region, rx_clk 0.5 ns
     - ``scripts/clock_table``
     - all regions pass (Clock insertion and skew)
   * - timing across the boundary
     - setup and hold at slow and fast on all partition-to-top paths
     - ``scripts/flat_timing``
     - met in both modes at slow and fast
   * - slew, capacitance, fanout
     - Liberty's limits, fanout 8
     - sign-off ``electrical``
     - passed at both levels
   * - idle power
     - at most 15% of full load
     - ``scripts/idle_ratio`` on the idle bench run
     - passed (see Power)
   * - gated flops
     - at least 90% behind root gates
     - ``scripts/idle_ratio``
     - passed (see Power)
   * - static IR drop
     - 3% per rail, 1.5% per level
     - sign-off ``ir`` at each level, ``scripts/ir_share`` for the sum
     - passed (see Power)
   * - throughput
     - 9,720 beats per 17,010-cycle frame
     - bench run workload, sign-off ``goals`` (``bench_fabric_beats_per_frame``)
     - 9,720
   * - cells
     - 45,000 per partition and 42,000 at the top, synthesized
     - sign-off ``size``
     - passed (see Sizes)
   * - RAMs
     - 17, legal and on the grid
     - sign-off ``macros`` and ``grid``, ``scripts/check_floorplan``
     - passed at both levels
   * - floorplan
     - 52% and 1.6:1 in the partition, keep-outs, pin sides, RAM orientation, routing layers
     - ``scripts/check_floorplan``, sign-off ``placement`` and ``routing``
     - sign-off passed at both levels, and ``scripts/check_floorplan`` passed 41 items on the routed top of run sorata_upsr_route_2
   * - DRC and LVS
     - the kit's decks, no waiver
     - sign-off ``drc`` and ``lvs``
     - clean at both levels, with 590 rules in the release run and all 862 on the same layouts in run drc_extra_rules, no density check
   * - scan
     - chains by domain, shift at 20 MHz
     - ``scripts/scan_flush``, ``scripts/check_floorplan``
     - 15 chains flushed on the final netlists
   * - reset
     - no control output unknown after reset
     - ``scripts/xcheck_reset``
     - passed on the RTL and both final netlists

``scripts/clock_table`` prints each region's mean arrival and spread, the
spread across the hierarchy, the trunk arrival at the nine root gates and the
top's mean offset from 5.1 ns beside the fabric slack. The latency and skew
figures of sign-off count only the top's registers and do not cover the
partitions. ``scripts/flat_timing`` times both netlists together with each
level's parasitics and counts the hold cells on boundary nets.
``scripts/ir_share`` adds each partition's drop to the top's drop at that
partition's supply pins. ``scripts/idle_ratio`` compares the power of the idle
run with the workload's and counts the flops behind root gates.

In run release_1_0_r2 the whole sign-off of each level ended in SIGNOFF PASS
with the release bars, 31 checks at the partition and 32 at the top, and
every planted fault was caught. The project's checks in that run passed. An
earlier run on commit 7dd9ff3, run release_1_0, failed the top's ``faults``
check, because the bench measured no fill latency against its bound and
three own-check faults could not be planted in sign-off's copy of the
project. Both runs built the same layouts.
