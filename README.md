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

![Routed top level](doc/images/sorata_upsr.png)

## Status

Both levels are **signed off** on commit 4ffd5b6: the whole sign-off run of
each level ends in SIGNOFF PASS (runs upsr_port_signoff_4 and sorata_upsr_signoff_4, each
started from a checkout of that commit), and the project's own checks pass
on the same layouts. `runs/signoff.csv` holds the recorded figures of both
runs. `make signoff`, which repeats the layouts, both runs and the own
checks in one go from a clean checkout, was not run end to end on this
commit; its steps were run one by one on layouts that make built from the
committed files. Later commits change only documents, run records and the
target that writes the top's hand-off views.

| target (slow corner, 1.08 V, 125 C, 5% OCV) | measured | source |
|---|---|---|
| sys_clk 136.08 MHz (7.348 ns), setup and hold at slow and fast | partition: setup +0.265 ns, hold +0.046 ns; top: setup +0.163 ns, hold +0.065 ns, in both modes | sign-off `slack` of each level |
| rx_clk 77.76 MHz, hclk 50 MHz, shift mode at 20 MHz | met in both modes at both corners | sign-off `slack`, top flow report of run sorata_upsr_route_4 |
| timing across the hierarchy | setup and hold met in both modes at slow and fast, with both levels' parasitics stitched at the partition pins; worst hold 0.026 ns inside the top, 0.270 ns from a partition into the top | `scripts/flat_timing`, run record sorata_upsr_signoff_3 |
| insertion delay 5.1 / 4.6 / 2.7 ns, each region's mean within 0.1 ns | partitions' sys_clk 5.056 to 5.106 ns, top region 5.110 ns, rx_clk 4.616 to 4.641 ns, hclk 2.648 ns | `scripts/clock_table` on both levels' sign-off layouts, doc/clock_table.rst |
| sys_clk skew 0.7 ns across the hierarchy, 0.5 ns within a region; rx_clk 0.5 ns | 0.250 ns across, top region 0.185 ns, partitions 0.089 ns; rx_clk 0.136 to 0.188 ns | same |
| throughput 9,720 valid beats per 17,010-cycle frame | 9,720 | bench run workload, sign-off `bench` and `goals` |
| idle standard-cell power at most 15% of full load, 90% of flops behind root gates | 4.09% (4.968 mW idle against 121.4 mW), 98.0% of flops (37,399 of 38,172) behind the nine root gates | `scripts/idle_ratio` on the bench runs idle and workload, run record checks_sta_final |
| static IR drop 3% per rail, 1.5% per level | partition 0.042% (VDD) and 0.043% (VSS), top 0.099% and 0.131%, sum at a partition 0.235% and 0.071% | sign-off `ir` of each level, `scripts/ir_share.py` |
| power | 174.7 mW on the workload at the typical corner, each partition counted with the 26.02 mW of its own run | sign-off `power` of the top |
| about 74,000 cells: 15,000 per partition, 14,000 at the top | partition 17,511 synthesized, top 40,664, about 110,700 in all | synthesis counts, sign-off `size` passes at both levels |
| 17 SRAMs | 16 RM_IHPSG13_2P_256x16 and 1 RM_IHPSG13_2P_256x32 | sign-off `macros` |
| DRC and LVS with the kit's decks | clean at both levels, the top with the extra rules | sign-off `drc`, `lvs` |
| mutants 85% of 30 and 70% of 20 | partition 90% and 95%; top 86.7% and 85% | sign-off `mutants` |
| coverage 90% of lines and branches | partition 99.3% and 97.0%; top 96.8% and 95.6% | sign-off `coverage` |

Own checks on the final netlists of both levels: the scan flush of all 15
chains, the four-state reset check on the RTL and both netlists, the clock
table, flat timing in both modes at slow and fast, the IR share and the idle
ratio pass.

## Open items and known weaknesses

Nothing stands in `signoff/pending`. The following remain:

- The six bench runs take 52 to 58 s together, over the 40 s that keeps
  gate-level and mutant runs short, and CI takes about 30 minutes against
  the 20 aimed at. The sign-off command notes the bench time and passes.
- Seven mutants of the top's draw survive. Two could be caught by longer
  runs: a spacing field of one ring B copy (its missing justifications need
  about four more frames on protection at -300 ppm) and the Gray write
  pointer of one path in port 2 (its fill is off by a constant and shows only
  in the timing of justifications). The other five cannot be reached by a
  short test (registers loaded while their reset is still held, a window of
  zero that never closes, a clock gate's test pin, a region close two cycles
  late).
- The directed check of the visit's sampling point (review T1) reaches
  failures from 64n+24 to 64n+33 but not 64n+34, and its write times hold
  for one frame of run paths only. It does not cover a manual switch or a
  clear taken at the visit, nor failures on the line side.
- The idle ratio takes the workload's last output frame, which now ends
  with the forced switches to protection and loss of signal on every port,
  so its full-load figure (121.4 mW) is below that of a frame of plain
  traffic and the ratio is overstated rather than understated.
- The partition's timing views give its clock pins less capacitance than the
  wire and root buffer behind them, so their clock latency reads 0.09 ns
  (sys_clk) and 0.06 ns (rx_clk) early. The top's trunks allow for it.
- Signal coupling between wires of the two levels is in neither level's
  extraction.
- The cells figures of the locked limits (30,000 for the partition, 28,000 for
  the top) are twice the specification's estimates; both levels are over the
  estimates and under those bars.

## Layout

| level | die (um) | core utilization | cells (routed, no fill) | run |
|---|---|---|---|---|
| `upsr_port` | 1,600.3 x 1,013.0 | 56.7% | 25,601 plus 4 RAMs | upsr_port_route_2 |
| `sorata_upsr` | 2,067.8 x 4,165.6 | 49.4% of the rows | 52,688 plus 4 partitions and the state RAM | sorata_upsr_route_4 |

![Routed partition](doc/images/upsr_port.png)

The RTL was frozen at commit ece5534. Since then it changed twice, each time
on a failing bench check: in commit d6efa84 for the payload slot count after
a short line frame (run offset), and in commit 8e5e196 for the sampling
point of the selector's visit (run paths, review T1). A later change needs a
reason from a report, a review or a failing test.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog: `port/` the partition, `top/` the top level, `common/` the synchronizer, reset-synchronizer and clock-gate wrappers |
| `tb/` | the self-checking testbench and its reference model |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/` | synthesis settings, floorplan, pins, RAM placement, power grid, scan, placement, clock trees, routing, views and ECO-ready stages of both levels, as Tcl stage scripts and make includes |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools: make include, synthesis script, equivalence job, simulator wrapper and their versions |
| `signoff/` | the sign-off configuration of each level, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `scripts/` | the project's own checks: floorplan and scan, scan flush, four-state reset, clock table, flat timing with the SPEF stitcher that joins both levels' parasitics, IR share, idle ratio, bench runner |
| `tests/` | CI entry, test cases of the own checks |
| `doc/` | specification, interface, plan, design review, integration notes, pictures |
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
    make signoff       # both levels rebuilt and signed off, with the own checks
    scripts/run_bench.sh            # every bench run in the simulator

`build/` holds every output and is not committed.
