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

Both levels are routed with no router DRC or antenna marker and meet setup
and hold at the slow and fast corners. The block is **not signed off**: the
open items are listed below and in `signoff/pending`. The figures below are
from the layouts of commit 17690ca (RTL of ece5534) and the runs that each row names.

| target (slow corner, 1.08 V, 125 C, 5% OCV) | measured | source |
|---|---|---|
| sys_clk 136.08 MHz (7.348 ns), setup and hold at slow and fast | partition: setup +0.580 ns, hold +0.024 ns; top: setup +0.210 ns, hold +0.086 ns, no negative slack in either mode | sign-off `slack` of each level (run records upsr_port_signoff_2, sorata_upsr_route_2) |
| rx_clk 77.76 MHz, hclk 50 MHz, shift mode at 20 MHz | met in both modes at both corners, worst rx_clk setup +2.61 ns, hclk +4.36 ns | top flow report, sign-off `slack` |
| uncertainty 0.25 / 0.4 / 0.6 ns setup, 50 ps hold | as specified | sign-off `sdc` |
| rx data 0.3 to 5.8 ns after the falling edge, fabric output 3.7 ns, AHB 11 ns in and 8 ns out | met | sign-off `sdc`, `slack`, `clocks` |
| insertion delay 5.1 / 4.6 / 2.7 ns, each region's mean within 0.1 ns | flat: top region 5.072 ns and hclk 2.718 ns pass; partitions' sys_clk 4.754 to 4.793 ns and rx_clk 4.126 to 4.157 ns miss (the top flow's own table, which takes the partitions' latency from their timing views, gave 5.069 to 5.122 and 4.571 to 4.649 ns) | `scripts/clock_table` on both levels' sign-off layouts, doc/clock_table.rst; top flow report of run sorata_upsr_route_2 |
| sys_clk skew 0.7 ns across the hierarchy, 0.5 ns within a region; rx_clk 0.5 ns | 0.456 ns across, top region 0.447 ns, partitions 0.070 ns; rx_clk 0.502 to 0.575 ns, a miss | same |
| throughput 9,720 valid beats per 17,010-cycle frame | 9,720 | bench run workload, sign-off `bench` |
| idle standard-cell power at most 15% of full load | 2.81% (4.968 mW idle against 176.6 mW, routed netlists of both levels, typical corner) | `scripts/idle_ratio` on the bench runs idle and workload, run record checks_sta_first |
| 90% of flops behind root gates | 98.0% (37,430 of 38,203 flops) | `scripts/idle_ratio`, run record checks_sta_first |
| static IR drop 3% per rail, 1.5% per level | partition and top each within 1.5% | sign-off `ir` of each level; the top's figure leaves out the partitions' current |
| about 74,000 cells: 15,000 per partition, 14,000 at the top | partition 17,506 synthesized (16,596 logic cells), top 40,522 (38,486 logic cells), about 110,500 in all | synthesis counts, sign-off `size` passes at both levels |
| 17 SRAMs | 16 RM_IHPSG13_2P_256x16 and 1 RM_IHPSG13_2P_256x32 | sign-off `macros` |
| DRC and LVS with the kit's decks | partition: both clean; top: LVS waits for the partition's run, DRC with the extra rules not finished | sign-off `drc`, `lvs` |
| mutants 85% of 30 and 70% of 20 | partition 90% and 95%; top 46.7% and 50% | sign-off `mutants` |
| coverage 90% of lines and branches | met at both levels | sign-off `coverage` |


## Closed and open

Closed:

- Specification, interface, plan and design review (doc/). Each review
  finding names the bench run, own check or flow check that covers it, and
  the table gives its status (R10 and T1 are still open).
- RTL of both levels at full size, and a self-checking bench of six runs that
  passes in both simulators and at sign-off, with 90% line and branch coverage
  at both levels.
- Both levels synthesized, placed, clock-tree built, routed and streamed to
  GDS with no router DRC, antenna or wiring fault, and timing met in both
  modes at the slow and fast corners.
- The partition: its whole sign-off run passed 28 checks and failed only
  `record` (the run table of sign-off figures has no row yet), with DRC and
  LVS with the kit's decks, gate-level simulation, mutants (90% and 95%),
  equivalence, crossings, power and IR drop among them; setup slack
  +0.580 ns, hold +0.024 ns (run record upsr_port_signoff_2).
- The top: every layout, timing, logic and function check that has finished
  passes, with bench, coverage, gatesim, power and IR among them.
- Scan flush of all 15 chains and the four-state reset check on the routed
  netlists of both levels.

Open (each stands in `signoff/pending` or below):

- Top mutants: 46.7% of 30 and 50% of 20 caught, against 85% and 70%. The
  generator and the read scheduler need directed tests.
- Top DRC with the kit's extra rules had not finished, and the top's LVS must
  run again now that the partition's GDS has its own clean DRC and LVS.
- Flat clock table (doc/clock_table.rst): the partitions' registers are
  0.31 to 0.35 ns (sys_clk) and 0.44 to 0.47 ns (rx_clk) early against their
  insertion targets, and the rx_clk spread reaches 0.575 ns, because the
  top's trunks were balanced to the partition's timing views, whose clock
  latency exceeds the flat arrival. The trunk balancing must take the
  partition's flat latency.
- Flat timing across the hierarchy (run record checks_sta_first): the
  register paths across the boundary pass at slow and fast, but a scan hop
  inside a partition misses the top's rx_clk to sys_clk bound by 0.566 ns and
  hold on the top's scan-data pins misses by up to 0.031 ns at fast. The
  constraints of the two levels must agree on the scan-data pins.
- The top's IR drop leaves out the partitions' current; the summed figure is
  an estimate.
- Review row T1: the directed test of a failure at each cycle around a visit
  is not written.
- The sign-off run table `runs/signoff.csv` has no rows yet.
- Known fault, found by a debug run of the bench and not yet fixed or made a
  committed test: `port_rx_capture` restarts its payload slot count only at
  row 3, so after a line frame cut short by an early `rx_fs`, rows 0 to 2 of
  the next frame are numbered one slot low and a J1 there is marked one byte
  off. A frame of normal length restores the count.


## Layout

| level | die (um) | core utilization | cells (routed, no fill) | run |
|---|---|---|---|---|
| `upsr_port` | 1,600.3 x 1,013.0 | 56.9% | 25,541 plus 4 RAMs | upsr_port_route_1 |
| `sorata_upsr` | 2,067.8 x 4,165.6 | 49.2% of the rows | 50,000 plus 4 partitions and the state RAM | sorata_upsr_route_2 |

The RTL is frozen at commit ece5534. A later change of the RTL needs a reason
from a report, a review or a failing test.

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
| `scripts/` | the project's own checks: floorplan and scan, scan flush, four-state reset, clock table, flat timing, IR share, idle ratio, bench runner |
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
    make signoff       # both levels rebuilt and signed off, with the own checks
    scripts/run_bench.sh            # every bench run in the simulator

`build/` holds every output and is not committed.
