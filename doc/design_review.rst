Sorata-UPSR design review
=========================

The plan was reviewed before design work by reviewers who had no part in
writing it and were given only the block's requirements and the plan. They
worked concrete cases through it (area and pins against the floorplan,
budgets across the boundary and the corners, the clock and power plans, and
the design's own hazards) and reported only faults that they could show with
a failing case. Each fix below is now in the Sorata-UPSR specification, the
Sorata-UPSR interface or the Sorata-UPSR plan.

The bench runs (workload, paths, resets, offset, idle and lanes) and the
scripts are those of the plan. A row passes when every test named in it has
passed. The bench runs all pass from commit 48b9b14 on, and the other
evidence is named under each table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - R1
     - A switch lands in the frame of the new copy's own decrement or two frames after it. The output sends a decrement two frames after an NDF, or an NDF one byte off the J1 that follows, and downstream places the SPE one byte wrong for up to three frames.
     - high
     - A switch waits for an H1 with no pointer event on that output path in the three frames before. The new copy adjusts in the switch frame only inside the NDF, which carries its pointer after the adjustment, and sends no adjustment in the three frames after it.
     - bench run paths: input increments on port 1 and manual switches landing at F-1 to F+4 of them. Each path sends one NDF and its bytes match the model.
     - passes
   * - R2
     - Row 4 brings all 192 copies to H3 within 12 valid beats (21 cycles), and aligned pointers bring up to 192 J1 bytes in 12 beats. The state RAM gives 21 record accesses in that window against 192 needed.
     - medium
     - Read pointer, announced pointer and pending justification of each copy are registers. The RAM keeps the selector records and slow generator fields. The top's cell count is measured again at the first synthesis.
     - bench run offset: all 192 copies at pointer 522 with an offset that makes every copy adjust in one frame, all pointers and J1 positions against the model. Sign-off ``size`` for the count.
     - passes
   * - R3
     - An AHB manual switch on path 7 lands between the sequencer's read and write-back of the record. The write-back restores the old record, the command is lost, and the bus has answered OKAY.
     - medium
     - The sequencer is the only writer of the RAM. Commands go to a per-path command register that it takes and clears at its visit, in fixed slots of the output frame. The interface states the outcome of a command that meets a visit.
     - bench run paths: manual switches written at cycle offsets -3 to +3 around the visits of seven paths, each giving one NDF and the protection copy.
     - passes
   * - R4
     - ``hresetn`` passes a two-flop synchronizer. A write in the first cycle after ``hresetn`` rises meets a slave still in reset with ``hreadyout`` high, so it is taken as done and no register changes.
     - high
     - ``hresetn`` is used directly, since AHB deasserts it synchronously to hclk, and it is timed as an AHB input.
     - bench run resets: an ``hresetn`` pulse in mid-traffic, a write in the first cycle after it and a read-back.
     - passes
   * - R5
     - The state RAM powers up random. The first read-modify-write writes X back, and X reaches the selected copy, ``fab_data`` and ``irq``. After ``sys_rst_n`` alone the records keep a selection that no longer matches the reset registers.
     - high
     - After each reset of the top region a sweep writes every word before the sequencer starts, and AHB state accesses end with ERROR until it ends.
     - ``scripts/xcheck_reset`` from power-up with the RAM all X. Bench run resets: ``sys_rst_n`` alone while a path is in wait-to-restore.
     - passes
   * - R6
     - When the last port is unprovisioned the top region's gate closes on an arbitrary cycle. In 4 of 7 cases ``fab_valid`` freezes high and the TSI takes 17,010 beats a frame.
     - medium
     - The top region follows the partitions' sequence, reset then close and open then release, and ``fab_valid`` and ``fab_sof`` are low in reset. The interface states the idle output.
     - bench run resets: the last port unprovisioned at each of the seven phases of the valid pattern, both flags low, then 9,720 beats between the first two ``fab_sof`` after provisioning again.
     - passes
   * - R7
     - At lock the writer starts at slot w and the reader at w-8, so eight slots not written since lock are read first. After power-up they are X, and after a relock they are stale bytes, one of which is a J1 in 39% of relocks of a 48-path port.
     - medium
     - At lock the read pointer is set to the write pointer, and reading starts when the synchronized fill reaches 8.
     - ``scripts/xcheck_reset`` through the first lock. Bench run paths: a relock with a J1 among the last eight bytes before the outage, followed by one NDF to the true phase.
     - passes
   * - R8
     - Port 0 enters LOS while its copy of path 3 is selected with a hold-off of 2 s. For 16,000 frames the TSI gets a valid pointer over zero payload. A forced switch to a copy in LOP-P, or both copies failed, does the same.
     - high
     - The path is sent as AIS-P while the selected copy is not usable, and the NDF follows once a usable copy is selected. A partition's paths read as LOP while it is in reset.
     - bench run paths: a forced switch to an LOP-P copy, both copies failed, and recovery. Bench run resets: loss of signal on working within hold-off.
     - passes
   * - R9
     - The mean sys_clk arrival of each region was accepted within 5% (4.845 to 5.355 ns). Two regions at the ends of that window with 0.5 ns of spread each give 1.0 ns across the hierarchy against 0.7 ns, and shift the fabric registers 0.255 ns against the TSI.
     - high
     - Each region's mean lies within 0.1 ns of its target, and the spread across the hierarchy is accepted as a separate figure.
     - The clock table of ``build/sorata_upsr/final.rpt`` and ``scripts/clock_table``: each region's mean and spread, the spread across the hierarchy and the top's offset from 5.1 ns beside the fabric slack.
     - closed
   * - R10
     - With the insertion delay after the gates the regions have only 1.5 ns of trunk in common. A partition register at 4.75 ns launching into a top register at 5.45 ns misses hold by 0.55 ns after OCV on about 580 boundary bits per partition, which needs 2,000 to 3,800 delay cells.
     - medium
     - The delay stands in the common trunk ahead of the gates. The trees after the gates are about 1.1 ns, and a gate sees its clock at about 4 ns.
     - ``scripts/flat_timing`` at slow and fast on all partition-to-top paths, with the count of hold cells on boundary nets.
     - closed
   * - R11
     - The rotated 256x32 RAM's Metal4 supply pins run east to west, in parallel with Metal5 and TopMetal2, so a grid of TopMetal2 alone reaches neither the RAM nor the rows of the top strip.
     - high
     - The top grid adds vertical TopMetal1 straps over the top strip, the west strip and the RAM, stacked down to its Metal4 pins.
     - ``scripts/check_floorplan_top.tcl`` with the grid built and the RAM placed, the early sign-off run on the top, and sign-off ``grid``.
     - passes
   * - R12
     - The partition's ``sys_clk`` and ``sys_rst_n`` were on its west edge, while the trunk enters from the east and every sys_clk sink of the partition is on its east side. Port 0 would need 3,180 um of trunk through the channels and a gate in the 30 um strip.
     - medium
     - ``sys_clk`` and ``sys_rst_n`` are on the partition's east edge at mid-height, with their gate in the top strip beside them.
     - ``scripts/check_floorplan.tcl`` (pin sides on the partition), and the trunk arrival at the five gates.
     - passes

R5 and R7 rest on the four-state check, which passed on the RTL and on the
routed top with the routed partition netlist in its four instances
(run sorata_upsr_scan_xcheck). Its kept failure cases, a state RAM without
its sweep and a copy read from lock on, fail as they must
(run sorata_upsr_xcheck_reset).

The top's first synthesis gave 41,422 cells (run sorata_upsr_place_1), 2.9
times the plan's 14,000 and close to the 42,000 that the size check allows.
The committed RTL synthesizes to 40,669 (``build/sorata_upsr/synth.counts.txt``),
and sign-off ``size`` passes at both levels.

For R9 the flat clock table of both levels' routed layouts, with the two
levels' parasitics stitched at the partition pins, puts every region's mean
within 0.04 ns of its target: the partitions' sys_clk at 5.066 to 5.125 ns,
the top region at 5.104 ns, rx_clk at 4.611 to 4.631 ns and hclk at
2.676 ns. The sys_clk spread across the hierarchy is 0.191 ns, and the top's
offset of 0.004 ns from 5.1 ns stands beside a fabric slack of 2.531 ns setup
and 0.469 ns hold (run sorata_upsr_clock_flat, doc/clock_table.rst).

For R10 the as-built trunk keeps the delay ahead of the gates, which see
sys_clk at 3.58 to 3.76 ns. The flat timing of both levels passes setup and
hold in both modes at slow and fast. The worst hold from a partition into the
top is 0.301 ns at fast and from the top into a partition 0.474 ns, and the
boundary nets carry 3,475 hold cells, 3,464 of them inside the partitions and
11 at the top (run sorata_upsr_clock_flat).

For R11 the floorplan check passed all 41 items on the routed top, and
sign-off ``grid`` and ``macros`` passed on it (run sorata_upsr_route_2). For
R12 the partition's pin-side check passes, and the five sys_clk gates see
the trunk at 3.06 to 3.83 ns (``build/sorata_upsr/final.rpt``).

The review also recomputed the following and found them within budget: the rx
input margins (about 3.8 ns setup and 2.2 ns hold at slow, at least 2 ns of
each at fast), the fabric output (3.4 ns), AHB (8.4 ns and 11.4 ns), the
store read (1.2 ns for wire and skew, corrected in the plan), RAM address and
data hold (about 0.6 ns short at slow, one delay cell per pin), the fill
latency, the idle power (about 1 to 2% of full load, over 90% of flops behind
gates), the partition's utilization and east-edge pin count, and the fabric
rate of 9,720 beats per 17,010-cycle frame.

Second review
-------------

A second review of the plan and the specification found five more faults.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - S1
     - After an outage the selected copy relocks with pointer 700, and the output H1 comes 200 bytes after lock, before the copy has read its new J1. The NDF would announce the stale output pointer 100, and downstream would take a wrong SPE.
     - high
     - A copy is usable only once it is reading and has seen a J1 since reading started. Until then the path is sent as AIS-P, and the NDF follows at the H1 of the first frame in which the copy is usable.
     - bench run paths: a relock far from the old pointer, followed by one NDF
     - passes
   * - S2
     - The upstream NDF moves the J1 of the selected, still locked copy from 522 to 100. The copy's bytes now carry J1 at a new slot, but no new output pointer is sent, so downstream reads the SPE from the old phase.
     - high
     - A J1 read away from the output pointer sets the new pointer and sends NDF at the next H1, which can carry the copy's adjustment, with no adjustment sent in the three frames after it. An unselected copy takes the new pointer silently.
     - bench run paths: new pointers on the line by NDF and by three equal pointers, each sent as one NDF
     - passes
   * - S3
     - A second selector command written to a path before the sequencer has taken the first overwrites it. The first command is lost although the bus answered OKAY.
     - medium
     - A command write while one is pending ends with ERROR and changes nothing, and the pending bit is readable in ``PATH_CMD``. A write in the cycle of the take is accepted for the next visit.
     - bench run paths: a command while another is pending, and the pending command read back
     - passes
   * - S4
     - The closing condition of the top region's gate was left open. If it followed loss of signal, LOS on all provisioned ports would stop the fabric instead of sending AIS-P, and the TSI would see no frames.
     - high
     - The top region runs whenever any port is provisioned, whatever the loss-of-signal state.
     - bench run resets: loss of signal on the only provisioned port keeps the fabric running with AIS-P
     - passes
   * - S5
     - The effect of ``hresetn`` alone on live traffic was not defined, so a bus reset could clear provisioning and drop every path.
     - medium
     - The specification has a table of the reset of each domain alone. Configuration and provisioning take ``sys_rst_n`` through a synchronizer and keep their values through ``hresetn``.
     - bench run resets: ``hresetn`` alone in mid-traffic
     - passes

Review of the split read side
-----------------------------

A review of the split read side of commit 1c445ff found one fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - T1
     - The specification judges both copies at the visit, at cycle 64n+32, but after the split the sequencer acts on the view of four cycles before its take. With ``HOLDOFF`` 0 the working copy of path 10 stops being usable at cycle 670. The specification switches at the visit at cycle 672 and at path 10's H1 at cycle 5,672 of the same frame, while the design sees the failure a visit later and sends one more frame of AIS-P. A manual switch or a clear taken at that visit is judged on the same older state.
     - low
     - The specification states that a visit judges both copies by their state at cycle 64n+28, and gives the fixed offset between the frame counter that times the visits and ``fab_sof``. The bench's reference model samples the copies at that cycle.
     - bench run paths: with ``HOLDOFF`` 0, the working copy of one path made unusable at each cycle from 64n+24 to 64n+34 around its visit, with the frame of the NDF checked against the model
     - closed: the directed check in run paths judges failures at every cycle from 64n+24 to 64n+34 and a manual switch and a clear at the visit (row V3); it found the design sampling at 64n+27 and passes since the view's state is taken unregistered in the take cycle

The review also worked through the following cases and found them within
budget: a switch between ports 0 and 1 at the H1, since both copies are read
in every payload beat by schedulers that register the descriptor in the same
cycle and both output pointers stay in the ring's generator, the fill latency
of four sys_clk edges (29.4 ns of the 56.9 ns allowed) with no new stage
between the Gray pointer and the fill, the three-frame rule and the event
counts, since pointer events fall only at the H1s (cycles 5,670 to 5,687) and
come at least 22 cycles after or 42 cycles before a visit of the same path
and over 450 cycles before the first generator record at cycle 6,176, the
release of the region reset on one edge in every unit as long as its net to
the local synchronizers stays timed for recovery and removal, ``COPY_STATUS``
with both views of a copy registered from one index in one cycle, and the
paths across the strip, which run from register to register and meet setup on
the routed top.

Review of the landed design
---------------------------

A reading of the design as landed with both levels signed off found six
gaps between the delivered state and what the block's users expect (V1 to
V6). A reading of the hand-off found three more (V7 to V9), the first
release run showed one more (V10), and a profile of the bench one more
(V11). A reading of the release 1.1 layouts and of the synthesis log found
four more (V12 to V15).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - V1
     - PI_ENGINES was left at 4 without a measurement at 2 and 3, so the partition's size was never shown to come nearest its 15,000-cell estimate.
     - low
     - The partition was synthesized and benched at 2, 3 and 4 engines. Four engines give the fewest cells (17,511 against 18,310 and 18,374), because fewer engines need a deeper pair queue, so the default stays 4 and the RTL is unchanged.
     - run upsr_port_engines (``make port-engines``)
     - closed
   * - V2
     - Seven top mutants and four partition mutants survived, five of them described as out of reach of a short test.
     - medium
     - The bench run directed drives each fault's condition from the ports: a clock gate's test pin, a region that closes late, registers loaded while their reset is held, a window of zero, a lone path in one lane and a fast line. One survivor is shown to change no output.
     - bench runs directed and lanes, sign-off ``mutants`` of run release_1_0_r2
     - closed: the top's draw is caught whole (30 of 30 and 20 of 20), and the partition's only survivor, mutant 12, changes no output (run record bench_directed)
   * - V3
     - The visit-sampling check of row T1 reached 64n+24 to 64n+33 only, held its write times for one frame and took no command at the visit.
     - medium
     - The check covers 64n+24 to 64n+34, holds its write times in every frame of its run, and takes a manual switch and a clear at the visit.
     - bench run paths, which fails the working copy at every cycle from 64n+24 to 64n+34 and takes a manual switch and a clear at the visit
     - passes in run release_1_0_r2
   * - V4
     - The idle ratio took its full load from the workload's last frame, which holds forced switches and loss of signal, so the ratio was overstated.
     - low
     - The workload run reports a window of plain traffic at full load, every port provisioned, and the idle ratio and sign-off power read that window.
     - ``scripts/idle_ratio.sh`` and sign-off ``power`` in run release_1_0_r2 (2.79%)
     - closed
   * - V5
     - No stage could repair a late violation on the routed database, so a last miss would have meant a new route.
     - medium
     - Each level has an ECO stage between the detailed route and the final stage that repairs setup, hold and electrical misses with incremental routing and reports what it changed.
     - ``flow/upsr_port/eco.tcl``, ``flow/sorata_upsr/eco.tcl``, their ``eco.rpt`` in run release_1_0_r2
     - closed
   * - V6
     - ``make signoff`` had never run end to end, so the signed-off state rested on steps run one by one.
     - high
     - ``make signoff`` ran once from a fresh clone with an empty build folder and pinned thread counts.
     - runs make_signoff_1, release_1_0, release_1_0_r2 and release_1_1
     - closed: release_1_0_r2, from a fresh clone of release 1.0, and release_1_1, from a fresh clone of release 1.1, gave SIGNOFF PASS at both levels with the release bars and passing own checks; release_1_0 before them was open on the top's faults check
   * - V7
     - The partition's timing views gave its clock pins less load than the wire and root buffer behind them, so their clock latency read 0.09 ns (sys_clk) and 0.06 ns (rx_clk) early, and the top's trunks added that measured offset.
     - medium
     - The views are extracted with the technology LEF's resistance per cut and sign-off's capacitance at each corner, and are written without the constraints' derates. The offset and the allowance are removed.
     - ``make view-latency`` (within 0.03 ns of flat timing of both levels), run record views_clock_load and run release_1_0_r2
     - closed
   * - V8
     - Coupling between the top's wires and the partitions' is in neither level's extraction.
     - low
     - None within the tools. The top routes no signal over a partition beyond the pin stubs in a 1 um band along its edge (Metal3 251 um and Metal5 99 um over all four), and its TopMetal2 supply straps cover about 7% of each outline. The integration notes state what this leaves out.
     - ``make wire-over-partitions``, run record views_clock_load
     - open: not extracted, so not checked
   * - V9
     - The top's timing views were never checked against flat timing of both levels.
     - medium
     - ``make view-check`` compares clock latency and every port group of the slow, typical and fast views with flat timing within 2% of the clock period (20 ps at least). It found the views holding the constraints' derates in their setup and hold arcs, and the views are now written without them.
     - ``make view-check``, run record view_check_1, and run release_1_0_r2 (213 of 213 items at slow, typical and fast)
     - closed
   * - V10
     - The bench compared the fill latency with no bound, so four more sys_clk stages in the fill path (58.8 ns against 56.9 ns) passed every run of release_1_0.
     - medium
     - The checker holds every justification sample to the bound, with one sys_clk cycle allowed for a synchronizer that resolves late, and the offset run places one byte 43.0 ns old at an H1 sample.
     - bench run offset, fault ``fill_latency_past_bound``, run record bench_fill_latency
     - closed: the fault is caught in run release_1_0_r2, and three extra stages (51.4 ns) pass
   * - V11
     - The seven bench runs took 54 and 57 s against the 40 s aim, because computed delays in the bench put almost every register of the design in the simulator's active region with a shadow copy, and CI took 1,109 s.
     - low
     - Computed waits are built from fixed delays and every AHB transfer is made by one bus process, so the design is evaluated in the NBA region and the bench builds in half the time. Every run prints the same lines as before.
     - run record bench_sched, CI on commit 9171128 (726 s, bench figures 37.8 and 40.1 s under CI's load)
     - closed: run release_1_1 timed the runs at 33.4 s (partition) and 36.0 s (top); under CI's full load the figure reached 40.1 s and, in a slower CI run, 44 s, so the aim holds only without other jobs on the machine
   * - V12
     - Neither level held spare cells, so any later fix needed new placement and no metal-only ECO was possible.
     - medium
     - Both levels carry clusters of 19 spare cells on a 180 um grid (30 in the partition, 41 at the top), inputs tied low, outputs open, flops held in reset with their clock tied. The plan and the integration notes give the counts, places and the metal-only procedure.
     - floorplan checks of both levels (every cluster whole, no spare pin joined), run records upsr_port_spares and sorata_upsr_place_3; release run release_1_2_r3
     - closed
   * - V13
     - The flow's rule that a root gate's enable comes from its own register through at most two cells had never been seen to fail.
     - low
     - A netlist with three buffers in one enable (``tests/cases/gate_enable_three_buffers.sed``) stops the floorplan stage with "is enabled through more than two cells", and that is a fault of the top's sign-off configuration.
     - fault ``gate_enable_three_buffers`` of ``signoff/sorata_upsr.toml``, caught in run release_1_2_r3
     - closed
   * - V14
     - 24 sys_clk registers of the read side and the selector stood in the west strip, and 33 more with 368 buffers in the channels. The top's worst path ran 3.9 ns through four ``sg13g2_buf_1`` repeaters.
     - medium
     - The channels carry a hard blockage, the west strip one during global placement, and each rx gate sequencer is placed in the strip by script. A 0.64 ns slew target on the data paths sizes the repeaters to the wire. The floorplan check counts the top's cells in the strip and the channels by kind and fails on a register or logic cell that the plan does not name there. It fails on the release 1.1 layout with 52 cells in the strip and 34 in the channels.
     - floorplan check on the placed and routed top, run records sorata_upsr_place_3 and sorata_upsr_signoff_5; release run release_1_2_r3 (46 of 46)
     - closed: none in the strip beyond the plan and none in the channels
   * - V15
     - Synthesis warns that eight reads of the selector's view can pass the end of their arrays, where the netlist gives any value.
     - medium
     - Bench checks bound into the read schedulers and pointer generators (``make bench-index``) show eight of the nine reads past their ends in every run that clocks the top, while the selector's visit slot is 192 to 207 and no visit is due. No use of the values was found. The RTL is frozen in this release, so the reads stand in ``signoff/pending`` for the next RTL change.
     - ``make bench-index``, ``make bench-index-test``, run record bench_index_1
     - closed: from commit 9a88ef4 the view follows a visit only in slots below 192, and every index check passes

Review of the adjustment rule
-----------------------------

The pointer generator's adjustment rule was changed after simulation at the
ports showed a selected copy that never adjusted under far-end J1 moves every
fourth frame, and copies that adjusted once in eight frames under switches
every fourth frame. The new rule was reviewed from the requirements, the
specification and the plan alone, by working frame-by-frame sequences of
far-end moves, adjustments, switches, AIS-P and relocks at up to 300 ppm.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - A1
     - A switch at 300 ppm held the copy it took for the NDF frame and three more, so the fill sample reached 5 or 11 and the true fill 16, which leaves the store no byte for wander.
     - high
     - Every NDF frame, a switch's and the end of AIS-P's among them, can carry the selected copy's adjustment, as the NDF of a J1 move does (commit 0a436e2).
     - bench run adjust, ring B: forced switches every fourth frame at +300 and -300 ppm, every fill sample at H1 within 6 to 10
     - passes
   * - A2
     - A far end that moves J1 one byte earlier by an NDF every five to eight frames while the output pointer is at 782 holds the selected copy to one increment in eight frames, because an NDF frame cannot carry an increment from 782.
     - medium
     - None within the three-frame spacing of the output's own adjustments. The specification states the sequence and its rate under Frequency offset.
     - reasoning only, no bench run
     - open
   * - A3
     - Read strictly, "no adjustment in the three frames after an NDF" left a copy no adjustment at all under NDFs three frames apart.
     - medium
     - The specification states that the selected copy adjusts in every NDF frame, whatever the path sent before.
     - bench run adjust, ring A (156 adjustments inside NDFs of J1 moves)
     - passes
   * - A4
     - A switch waits for three frames without a pointer event, so a far end that moves J1 more often than every fourth frame holds it off.
     - low
     - None, since such a far end breaks the pointer rules. The specification states it under Selector.
     - reasoning only
     - closed
   * - A5
     - The documents did not say which SPEs a downstream receiver loses around each NDF, what a pointer event is, whether an NDF keeps the three-frame spacing, how ``PATH_COUNT`` counts an NDF that carries an adjustment, or what becomes of a J1 move at a switch.
     - low
     - The specification's Pointer generation and New data flag sections state each of them.
     - bench runs paths, offset, lanes and adjust, whose checker follows those sections
     - passes
