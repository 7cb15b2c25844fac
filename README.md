# Sorata-UPSR

Sorata-UPSR is the UPSR path selector of a four-port STS-48 add-drop
multiplexer on IHP SG13G2. Each of four line ports interprets the pointers of
its 48 STS-1 paths and buffers every path in an elastic store. The top level
selects, for each of the 96 ring paths, one of the two copies that the ring
delivers, realigns it to the system frame with a new pointer and sends two
STS-48 streams to the time-slot interchange over a 64-bit fabric port at
136.08 MHz. An AHB-Lite slave holds provisioning, commands and status.

The block has two levels. The partition `upsr_port` is hardened once and
placed four times along the west edge. The top level `sorata_upsr` holds the
selector, the read scheduler, the pointer generator, the registers and the
nine root clock gates. The design holds 17 RAMs: four 256x16 two-port RAMs in
each partition and one 256x32 state RAM at the top.

<img src="doc/images/sorata_upsr.png" alt="Routed top level" width="240">

## Release 1.2

Release 1.2 is commit 3b4ff09, and it is signed off. It keeps the RTL of
release 1.1 and lays both levels out again. The top's channels are closed
to its cells, the west strip holds only the rx gate sequencers placed by
script beside the line buffers and the rx trunks, a 0.64 ns slew target
sizes the repeaters of the data wires, the reset nets are rebuilt as trees,
the top's scan chains end on reset synchronizers, the clock trim holds each
branch within 0.05 ns, and both levels carry spare cell clusters for a
metal-only fix (30 in the partition, 41 at the top). The top's floorplan
check counts its cells in the west strip and the channels by kind, on the
placed and the routed top, and fails on the release 1.1 layout.

Run release_1_2_r3 is `make signoff` from a fresh clone of 3b4ff09 with an
empty build folder. It rebuilt both levels from RTL to GDS and gave SIGNOFF
PASS at both levels (partition 31 checks, top 32, every planted fault
caught, 2 and 8) in 4,173 s; 47 own-check steps passed and one is open: the
bench's index checks find the eight reads of the selector's view past their
arrays that `signoff/pending` lists, for the next RTL change. The run is
recorded in `runs/release_1_2_r3.rst` with the wall time of every stage and
a table of release 1.1 against 1.2. Two earlier runs of 1.2 failed: run
release_1_2 on the four-state check (`scan_out[8]` unknown after reset) and
run release_1_2_r2 on the top's faults check (the clock table's clean run
read rx_clk1 0.102 ns early); `runs/release_1_2.rst` and
`runs/release_1_2_r2.rst` give their causes and fixes.

| figure of run release_1_2_r3 | partition | top |
|---|---|---|
| setup / hold slack, sign-off, 5% OCV | +0.274 / +0.060 ns | +0.196 / +0.097 ns |
| power, typical corner, full load | 32.88 mW | 208.05 mW |
| cells beyond the plan in the west strip / channels | - | 0 / 0 (release 1.1: 52 / 34) |
| spare cells | 570 in 30 clusters | 779 in 41 clusters |
| clock table, slow corner | sys_clk 5.050 to 5.123 ns | sys_clk 5.120 ns, rx_clk 4.529 to 4.631 ns, hclk 2.706 ns |
| flat timing of both levels, both modes, slow and fast | 80 items passed: worst setup +0.722 ns (sys_clk), worst hold +0.056 ns (rx_clk in a partition) | |
| idle ratio, flops behind root gates | - | 2.43%, 97.2% |
| mutants (30 and 20 drawn) | 96.7% and 100% | 100% and 100% |
| coverage, lines and branches | 99.3% and 97.1% | 97.0% and 96.6% |
| DRC with all 862 of the kit's rules, outside a release (run drc_extra_rules) | clean | clean |

The top's worst setup path is the wire from the `scan_in[1]` pin into
`u_port0`, which the functional mode bounds to one sys_clk period from the
clock's mean arrival. `runs/signoff.csv` holds the figures of record run
make_signoff_4 on the same layouts, with the top's power as the release
run's `record_power` step renewed it.

## Release 1.1

Release 1.1 is commit 9171128, and it was signed off before release 1.2. It holds the design,
constraints, flow and layouts of release 1.0 (commit 43357aa) with a faster
bench. Run release_1_1 is `make signoff` from a fresh clone of that commit
with an empty build folder: it rebuilt both levels from RTL to GDS, ECO
stages included, ran the sign-off command with the release bars
(`--release`) on the partition and then on the top, and then the project's
own checks. Both levels ended in SIGNOFF PASS, the partition with 31 checks
and the top with 32, every planted fault was caught, and all 45 steps passed
in 7,052 s. The run is recorded in `runs/release_1_1.rst` with the wall time
of every stage.

The routed DEFs and GDS files of run release_1_1 have the same SHA-256 as
those of run release_1_0_r2, which signed off release 1.0 from a fresh clone
of 43357aa, and every sign-off figure and own-check result of the two runs
is the same except the bench's run time. The tables below give the figures
of run release_1_1, which equal those of run release_1_0_r2. The bench now
evaluates the design in the simulator's NBA region and builds in half the
time, and every bench run prints the same lines as before (run record
bench_sched): the seven runs took 33.4 s (partition) and 36.0 s (top)
together in run release_1_1, against 54 s and 57 s in run release_1_0_r2.

An earlier run of `make signoff` for release 1.0, run release_1_0 on commit
7dd9ff3, signed the partition off and failed the top's `faults` check,
because the bench measured no fill latency against its bound and three
own-check faults could not be planted in the fault copies. Commit 43357aa
holds the mends. `runs/signoff.csv` holds the figures that the releases
compared with, both levels' from run record_1_0 (`make signoff-record`, same
layouts) and the top's power as the release runs' record_power step renewed
it, since the command counts a partition's power only from a passed whole
run and refuses to record in a release. Commits after 9171128 change
documents and run records only.

| target | measured in run release_1_1 | source |
|---|---|---|
| sys_clk 136.08 MHz (7.348 ns), setup and hold at slow and fast, 5% OCV | partition: setup +0.393 ns, hold +0.063 ns; top: setup +0.469 ns, hold +0.102 ns, in both modes | sign-off `slack` of each level |
| rx_clk 77.76 MHz, hclk 50 MHz, shift mode at 20 MHz | met in both modes at both corners | sign-off `slack` |
| timing across the hierarchy | setup and hold met in both modes at slow and fast, 80 of 80 groups; worst setup +0.453 ns (partition into the top, sys_clk, slow), worst hold +0.050 ns (rx_clk inside a partition, fast) | `make flat-timing` on both levels' parasitics stitched at the partition pins |
| insertion delay 5.1 / 4.6 / 2.7 ns, each region's mean within 0.1 ns | partitions' sys_clk 5.048 to 5.100 ns, top region 5.045 ns, rx_clk 4.543 to 4.575 ns, hclk 2.710 ns | `make clock-table`, doc/clock_table.rst |
| sys_clk skew 0.7 ns across the hierarchy, 0.5 ns within a region; rx_clk 0.5 ns | 0.183 ns across the hierarchy, top region 0.183 ns, partitions 0.071 ns; rx_clk 0.145 ns | same |
| throughput 9,720 valid beats per 17,010-cycle frame | 9,720 | bench run workload, sign-off `bench` and `goals` |
| idle standard-cell power at most 15% of full load, 90% of flops behind root gates | 2.79% (5.008 mW idle against 179.6 mW over a frame of plain traffic at full load), 98.0% of flops (37,399 of 38,172) behind the nine root gates | `make idle-ratio` on the bench runs idle and workload on both final netlists |
| static IR drop 3% per rail, 1.5% per level | partition 0.034% (VDD) and 0.058% (VSS), top 0.137% and 0.113%, sum at a partition 0.248% (VDD) and 0.093% (VSS) | sign-off `ir` of each level, `make ir-share` |
| power | 208.9 mW at the typical corner over the workload's window of plain traffic at full load, each partition counted with the 32.78 mW of its own run | sign-off `power` of the top |
| about 74,000 cells: 15,000 per partition, 14,000 at the top | partition 17,481 synthesized at four engines (the fewest of 2 to 4, run upsr_port_engines), top 40,663, about 110,600 in all | sign-off `size` at both levels |
| 17 SRAMs | 16 RM_IHPSG13_2P_256x16 and 1 RM_IHPSG13_2P_256x32 | sign-off `macros` |
| DRC and LVS with the kit's decks | clean at both levels with 590 rules, since a release of over 10,000 cells runs without the kit's extra rules; all 862 rules clean on the same layouts in run drc_extra_rules; density not checked | sign-off `drc`, `lvs` |
| mutants 85% of 30 and 70% of 20 | partition 96.7% and 100%; top 100% and 100% | sign-off `mutants` |
| coverage 90% of lines and branches | partition 99.3% and 97.1%; top 97.0% and 96.6% | sign-off `coverage` |
| faults of the design's hazards and own checks | partition 2 of 2 caught (Gray bus sent as binary, broken scan chain); top 7 of 7 (root gate enable astray, four more sys_clk stages in the fill path, IR share, four-state reset, clock table, flat timing, idle ratio) | sign-off `faults` with `--release` |
| hand-off views | built for both levels with their manifests; the top's slow, typical and fast views within 2% of the clock period (20 ps at least) of flat timing, 213 of 213 items; the partition's views' clock latency 0.013 to 0.026 ns later than flat timing (limit 0.03 ns) | `make handoff`, `make view-latency`, `make view-check` |

Own checks of run release_1_1 on the final netlists of both levels:

| check | result |
|---|---|
| scan flush of all 15 chains | passed |
| four-state reset check, RTL and both netlists | passed |
| clock table | passed, every region |
| flat timing, both modes, slow and fast | passed, 80 of 80 groups |
| partition views' clock latency against flat timing | passed, 8 of 8 |
| hand-off set and the top's views against flat timing | built; 213 of 213 items within tolerance |
| IR share | passed |
| idle ratio | passed, 2.79% |

## Open items and known weaknesses

`signoff/pending` lists the eight reads of the selector's view that
`make bench-index` finds past their arrays. The following also remain:

- Repeaters stand in no channel, so wires that cross a channel run
  unrepeated, up to 1.73 mm. The `test_mode` net and one tie-high net run
  through chains of 14 and 9 repeaters over 11.9 mm and 9.7 mm (release
  1.2, `runs/layout_1_2.rst`).
- The top's west strip is closed only during global placement, so the
  repairs may add repeaters there on its own nets. The enable-depth rule of
  the root gates is checked only at the floorplan stage, on the synthesized
  netlist. The bench index checks run on the RTL only.
- The clock trim's buffer step (up to 0.12 ns) is coarse against its
  0.05 ns window, and it has no finer cell: sys_clk's u_port1 region reads
  5.050 ns on sign-off's extraction and 5.015 ns on the flow's, 0.015 ns
  inside the 5.0 ns bound.
- The top's setup slack fell from +0.443 to +0.196 ns with the layout of
  commit a58b299 (scan chains ending on reset synchronizers); the worst path
  is the `scan_in[1]` wire into `u_port0`, and why it moved was not traced.

- The seven bench runs took 33.4 s (partition) and 36.0 s (top) together
  in run release_1_1, under the 40 s aimed at. CI (`.ci/run` in a fresh
  clone, empty HOME) passed 9 of 9 steps in 726 s on commit 9171128 and in
  921 s on commit 49b9967 (1,109 s for commit ed333b7). Under CI's load on
  all 15 cores the bench figure was 37.8 s and 40.1 s (partition, top) in
  the first and 44 s at both levels in the second, whose every step ran
  about 30% slower than the first on the same code, so the aim is met on a
  machine without other jobs and not under CI's own load. The rest of the
  time is the design's own evaluation at each clock edge (run record
  bench_sched). A later bench edit that computes a delay again would slow
  the bench by about a third without any failure. Those CI clones had no
  lock folder beside them, so their lock check read nothing. On commit
  999bf74 of release 1.2, `.ci/run` in a fresh clone beside the locked
  files, with an empty HOME, passed 9 of 9 steps in 537 s, and the lock
  check of its sign-off runs compared 2 of 2 items; a DRC run beside it
  used four of the 15 cores.
- The bench's fill-latency check computes byte ages from two pipeline
  offsets that the specification gives from the RTL (27 rx_clk cycles from
  capture to the write pointer, three sys_clk cycles from fill to launch).
  The bench cannot see either at the ports, so a change of either depth
  would shift every age without a failure (run record bench_fill_latency).
- Mutant 20 of the top (`upsr_selector.v:296`, `view_visit` stuck at 1)
  counts as caught because the directed run hangs under it, not because a
  check fails.
- Metal density was checked in no run. A release of over 10,000 cells runs
  DRC without the kit's extra rules; run drc_extra_rules ran all 862 rules
  clean on the layouts of releases 1.0 and 1.2 outside a release.
- The top's Liberty views differ most from flat timing on the AHB read data
  and the fabric outputs: `hrdata` leaves up to 0.180 ns later than the
  views say at every corner (tolerance 0.400 ns), and the fabric outputs'
  earliest change comes up to 0.102 ns earlier than the slow view says
  (tolerance 0.147 ns), which the chip's hold check at the receiver must
  allow for (`make view-check`, run release_1_1).
- In `test_mode`, a `sys_rst_n` pulse makes a partition whose counter
  channel had an odd number of reads serve one extra read of path 0, which
  clears that count. In the functional mode the sequencers reset the rx_clk
  sides after `sys_rst_n`, so the counts are cleared anyway.
- Signal coupling between wires of the two levels is in neither level's
  extraction (see the integration notes for what the top routes over the
  partitions).
- The cells figures of the locked limits (30,000 for the partition, 28,000
  for the top) are twice the specification's estimates; both levels are
  over the estimates and under those bars.

## Layout

| level | die (um) | core utilization | cells (routed, no fill) | run |
|---|---|---|---|---|
| `upsr_port` | 1,600.3 x 1,013.0 | 57.6% | 26,189 plus 4 RAMs, 570 spares among them | release_1_2_r3 (flow report) |
| `sorata_upsr` | 2,067.8 x 4,165.6 | 51.5% of the rows | 55,591 plus 4 partitions and the state RAM, 779 spares among them | release_1_2_r3 (flow report) |

![Routed partition](doc/images/upsr_port.png)

The RTL was frozen at commit ece5534. Since then it changed three times,
each time on a failing bench check: in commit d6efa84 for the payload slot
count after a short line frame (run offset), in commit 8e5e196 for the
sampling point of the selector's visit (run paths, review T1), and in commit
dfdd9e9 for the SD window, which a late frame start right after a window's
end closed a second time (run lanes). Commit 9bd689d added a simulator
metacomment to five loops, which changes no logic. The engine count was
measured at 2, 3 and 4 (run upsr_port_engines). Four engines give the
fewest cells, because fewer engines need a deeper pair queue, so PI_ENGINES
stays 4 and the RTL did not change for it. A later change needs a reason
from a report, a review or a failing test.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog: `port/` the partition, `top/` the top level, `common/` the synchronizer, reset-synchronizer and clock-gate wrappers |
| `tb/` | the self-checking testbench and its reference model |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/` | synthesis settings, floorplan, pins, RAM placement, power grid, scan, placement, clock trees, routing, views and post-route ECO stages of both levels, as Tcl stage scripts and make includes |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools: make include, synthesis script, equivalence job, simulator wrapper and their versions |
| `signoff/` | the sign-off configuration of each level, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `scripts/` | the project's own checks: floorplan and scan, scan flush, four-state reset, clock table, flat timing with the SPEF stitcher that joins both levels' parasitics, view latency, view check, wire over partitions, IR share, idle ratio, GDS comparison, bench runner, sign-off script |
| `tests/` | CI entry, test cases of the own checks, faults that the sign-off configurations plant |
| `doc/` | specification, interface, plan, design review, integration notes, hand-off set, pictures |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The flow needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), the OpenROAD flow
platform of that kit (`$FLOW_HOME/platforms/ihp-sg13g2`), OpenROAD, KLayout,
Verilator, and the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`. Sign-off is the installed `signoff` command: only its
verdict SIGNOFF PASS signs a level off.

## Use

    make ci            # the test command: function checks, partition flow to placement, equivalence, early sign-off, floorplan checks
    make port-gds      # partition from RTL to GDS
    make top-gds       # top level from RTL to GDS, with the partition's views
    make top-views     # the top's LEF abstract and Liberty views of the slow and fast corners
    make handoff       # hand-off set of both levels with its manifest in build/handoff (doc/handoff.rst)
    make view-check    # the top's Liberty views against flat timing of both levels
    make signoff-record  # both levels rebuilt and runs/signoff.csv renewed, to commit before a release
    make signoff       # both levels rebuilt and signed off with the release bars, then the own checks
    make view-latency  # the partition's view latency against flat timing of both levels
    make wire-over-partitions  # the top's wire over each partition by layer
    make layout-figures  # the routed top's worst paths, repeaters, wire by layer and longest nets (FIGURES_BUILD, FIGURES_REPORT)
    make port-engines  # partition synthesized and benched at 2, 3 and 4 pointer engines
    make bench-index   # bench runs with checks that each read of the selector's view stays inside its array
    scripts/run_bench.sh [RUN ...]  # bench runs in the simulator, by default six of the seven and the checker's own run (model)

`build/` holds every output and is not committed.
