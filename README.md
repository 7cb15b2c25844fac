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

## Release 1.3

Release 1.3 is commit 58655ed, and it is signed off. It mends three faults
of the top's RTL that simulation at the ports found, each under inputs that
the specification allows: two lock changes of one port inside one hclk
period cancelled their interrupt, far-end J1 moves or switches every fourth
frame starved a copy of adjustments until its store overflowed, and a
`PATH_CMD` read that met the path's visit mixed the state before the visit
with the state after it. The lock-change event now moves at most once in
eight sys_clk cycles, the selected copy adjusts in every NDF frame as well as
after three frames without a pointer event while a copy that is not sent
adjusts at any H1, and a `PATH_CMD` read takes every field at the moment of
its state RAM read. The selector's view no longer reads past its arrays, so
`signoff/pending` is empty. The bench's run `adjust` fails on each fault with
the RTL of release 1.2 and passes now (run record bench_adjust_1), and the
specification and interface state the new rules and the bounds that
verification needs. The partition's RTL and layout are those of release 1.2
(its routed DEF has the same SHA-256, `71911aee…`), and the top was laid
out again by the flow as it stands, in a new run rather than an ECO.

Run release_1_3 is `make signoff` from a fresh clone of 58655ed with an
empty build folder. It rebuilt both levels from RTL to GDS and gave SIGNOFF
PASS at both levels (partition 31 checks, top 32, every planted fault
caught, 2 and 8), and all 48 own-check steps passed, in 5,025 s. The run is
recorded in `runs/release_1_3.rst`. Its routed top DEF equals that of record
run make_signoff_5, whose figures `runs/signoff.csv` holds with the top's
power as the release run's `record_power` step renewed it. Commits after
58655ed change documents and run records only.

| target | measured in run release_1_3 | source |
|---|---|---|
| sys_clk 136.08 MHz (7.348 ns), setup and hold at slow and fast, 5% OCV | partition: setup +0.274 ns, hold +0.060 ns; top: setup +0.371 ns, hold +0.099 ns, in both modes | sign-off `slack` of each level |
| rx_clk 77.76 MHz, hclk 50 MHz, shift mode at 20 MHz | met in both modes at both corners | sign-off `slack` |
| timing across the hierarchy | 80 of 80 groups met in both modes at slow and fast; worst setup +0.805 ns (sys_clk, func, slow), worst hold +0.056 ns (rx_clk inside a partition, fast) | `make flat-timing` on both levels' parasitics stitched at the partition pins |
| insertion delay 5.1 / 4.6 / 2.7 ns, each region's mean within 0.1 ns | partitions' sys_clk 5.066 to 5.118 ns, top region 5.033 ns, rx_clk 4.576 to 4.620 ns, hclk 2.685 ns | `make clock-table`, doc/clock_table.rst |
| sys_clk skew 0.7 ns across the hierarchy, 0.5 ns within a region; rx_clk 0.5 ns | 0.210 ns across the hierarchy, top region 0.210 ns, partitions 0.057 ns; rx_clk 0.166 ns | same |
| throughput 9,720 valid beats per 17,010-cycle frame | 9,720 | bench run workload, sign-off `bench` and `goals` |
| idle standard-cell power at most 15% of full load, 90% of flops behind root gates | 2.54%, and 36,980 of 38,075 flops (97.1%) behind the nine root gates | `make idle-ratio` on the bench runs idle and workload on both final netlists |
| static IR drop 3% per rail, 1.5% per level | partition 0.038% (VDD) and 0.044% (VSS), top 0.097% and 0.143% | sign-off `ir` of each level, `make ir-share` |
| power | 204.99 mW at the typical corner over the workload's window of plain traffic at full load, each partition counted with the 32.88 mW of its own run | sign-off `power` of the top |
| about 74,000 cells: 15,000 per partition, 14,000 at the top | partition 17,481 synthesized at four engines (the fewest of 2 to 4, run upsr_port_engines), top 40,029, about 110,000 in all | sign-off `size` at both levels |
| 17 SRAMs | 16 RM_IHPSG13_2P_256x16 and 1 RM_IHPSG13_2P_256x32 | sign-off `macros` |
| DRC and LVS with the kit's decks | clean at both levels with 590 rules, since a release of over 10,000 cells runs without the kit's extra rules; all 862 rules were clean on the layouts of release 1.2 (run drc_extra_rules) and were not run on the new top; density not checked | sign-off `drc`, `lvs` |
| mutants 85% of 30 and 70% of 20 | partition 96.7% and 100%; top 96.7% and 100% (survivor 29 of the top's draw lies in the partition's path table) | sign-off `mutants` |
| coverage 90% of lines and branches | partition 99.3% and 97.1%; top 97.0% and 96.6% | sign-off `coverage` |
| faults of the design's hazards and own checks | partition 2 of 2, top 8 of 8 | sign-off `faults` with `--release` |
| hand-off views | built for both levels; the top's slow, typical and fast views within tolerance of flat timing, 70 items each; the partition's views' clock latency within 0.03 ns of flat timing, 8 of 8 | `make handoff`, `make view-check`, `make view-latency` |

Own checks of run release_1_3: scan flush of all 15 chains, four-state reset
check of the RTL and both netlists, clock table, flat timing, view latency,
view check, IR share, idle ratio and the bench index check (63 passed, 18
not applicable where a run holds the top in reset) all passed.

## Earlier releases

Release 1.2 (commit 3b4ff09, run release_1_2_r3) kept the RTL of release
1.1 and laid both levels out again, with the top's channels closed to its
cells, the rx gate sequencers placed in the west strip by script, rebuilt
reset trees and spare cell clusters; `runs/release_1_2_r3.rst` and
`runs/layout_1_2.rst` hold its figures. Release 1.1 (commit 9171128, run
release_1_1) and release 1.0 (commit 43357aa, run release_1_0_r2) are
recorded in `runs/release_1_1.rst` and `runs/release_1_0_r2.rst`.

## Open items and known weaknesses

`signoff/pending` is empty. The following remain:

- The pointer generator cannot carry an increment from pointer 782 (or a
  decrement from 0) inside an NDF, so a far end that moves J1 one byte down
  by an NDF every five to eight frames while the output pointer stands at
  the window's edge can hold a copy to one increment in eight frames, too
  few above about 160 ppm (design review row A2, reasoning only, no bench
  run). No run reaches either exclusion.
- Mutant 29 of the top's draw in run release_1_3 survives: bit 23 of the
  candidate count's set term in the partition's path table
  (`rtl/port/port_path_table.v:241`, in `u_port1`) stuck at 1. The bench
  needs a test that tells it apart; none was written in this release.
- The store's true fill stays within 2 to 16 bytes of 16 (specification,
  Store depth): one byte to spare at the low end and none at the high end,
  where a far-end adjustment, the transport-overhead gap and a late
  synchronizer stage would have to meet in one frame.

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
- The top's worst setup path is the `scan_in[1]` wire from the south edge
  into `u_port0` under the one-period bound that the functional mode puts on
  it. Its slack moves from layout to layout with the repeaters on that 4 mm
  wire: +0.443 ns (release 1.1), +0.196 ns (release 1.2), +0.070 ns on a
  development layout of commit 9a88ef4 and +0.371 ns in release 1.3. The
  flow does not target it.
- The bench runs took 28.6 s together on a machine without other jobs
  after run `adjust` was added (17.5 s before); the sign-off bench check
  took 147 s at the top in run release_1_3, with other jobs beside it.
  On commit 2dc0399, `.ci/run` in a fresh clone beside the locked files,
  with an empty HOME, passed 9 of 9 steps in 678 s.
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
| `upsr_port` | 1,600.3 x 1,013.0 | 57.6% | 26,189 plus 4 RAMs, 570 spares among them | release_1_3, same layout as release_1_2_r3 (flow report) |
| `sorata_upsr` | 2,067.8 x 4,165.6 | 50.0% of the rows | 54,719 plus 4 partitions and the state RAM, 779 spares among them | release_1_3 (flow report) |

![Routed partition](doc/images/upsr_port.png)

The RTL was frozen at commit ece5534. Since then it changed three times,
each time on a failing bench check: in commit d6efa84 for the payload slot
count after a short line frame (run offset), in commit 8e5e196 for the
sampling point of the selector's visit (run paths, review T1), and in commit
dfdd9e9 for the SD window, which a late frame start right after a window's
end closed a second time (run lanes). For release 1.3 the top's RTL changed
in commits db1bd97, 9a88ef4 and 0a436e2 for three faults that simulation at
the ports found (lost lock-change events, stores starved of adjustments by
NDFs every fourth frame, torn `PATH_CMD` reads) and for the selector's view
past its arrays (run records bench_adjust_1 and bench_index_1). The
partition's RTL is unchanged. Commit 9bd689d added a simulator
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
