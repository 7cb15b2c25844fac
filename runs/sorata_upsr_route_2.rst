First routed top level
======================

With the scan chains in order, the top went through the clock stage, the
global and detailed routes, the clock trim and the final checks, on the
committed RTL (ece5534) and the partition's views of that time. Six faults
showed on the way and were mended before the run recorded here.

Faults and fixes
----------------

The final check of the first routed top found 2,379 markers where the router
had counted none. 2,338 were shorts of zero width between the top's Metal1
rails and the obstruction of a partition or of the state RAM: the rows ran
right up to the macros' east and west edges, and so did their rails. 37 were
Metal1 spacing from the pins of cells that abutted a partition's west edge,
and 4 were shorts of AHB pins on the north edge with the Metal2 pads of the
via stacks that join the TopMetal1 straps to the rails. The rows now stop a
site short of a macro's east and west edges, and the pins are placed after
the grid, clear of every TopMetal1 strap on the north and south edges.

Global routing with 65% of Metal2 kept free, as in the partition, ended with
186 tracks of overflow, most in the columns beside the partitions' east
edges, where their pins, the diodes beside them and the gates with their
registers stand. The placement density was lowered from 0.70 to 0.65 and
Metal2 keeps 30% free, Metal3 50% and the upper layers 10%:

.. list-table:: Overflow of the global routes
   :header-rows: 1

   * - placement density
     - Metal2, Metal3, upper layers kept free
     - overflow
   * - 0.70
     - 65%, 50%, 15%
     - 186 tracks
   * - 0.70
     - 50%, 50%, 15%
     - 7
   * - 0.65
     - 50%, 50%, 15%
     - 3
   * - 0.65
     - 30%, 50%, 10%
     - 0
   * - 0.65, ports buffered, synchronizers beside the gates
     - 30%, 50%, 10%
     - 1, beside port 1's gate

Repair on the nominal extraction left the slow corner with 0.08 ns of setup
slack, while the same wires with the capacitance times 1.12, as sign-off
reads them, missed by 0.26 ns. The path ran from port 2's write pointer
``st_wr_gray[179]`` through the three exclusive-or gates that decode it,
each over a long wire. The route stage now repairs setup and hold on that
extraction, together with the clock trim, and routes each round's changes.

The scan hops were cut in the functional mode, so no repair saw their hold,
and the shift mode came out with 0.010 ns of hold slack at the fast corner.
The functional constraints now cut only the setup of the ``SCD`` pins, so
that the functional repairs keep the hops apart too.

A first sign-off of the timing and layout groups then failed two items.
``port_buffers`` found 33 ports, among them 12 of ``fab_data``, the AHB
controls and three scan pins of port 3, that met logic or the partition with
no buffer; the placement stage now buffers every port and the repairs keep
those buffers. ``slack`` found the recovery of ``status_sync[2].u_los.stage1``
from the always-on reset missed by 0.050 ns at the slow corner, where the
flow had read 0.04 ns of slack. The loss-of-signal synchronizers stood beside
their pins in the west strip, and the always-on reset reached them through a
chain of over 40 buffers across the die. They now stand above each port's
sys_clk gate, and the route stage keeps 0.1 ns of setup in hand.

Result
------

The global route ended with 1 track of overflow, on one gcell edge beside
port 1's sys_clk gate, where the gate, its registers and the trunk's cells
stand in one column. The detailed route closed in six passes with no
violation, and each round of the clock trim and repair routed again without
one. The final check found no router violation, no antenna violation and no
fault of the wiring. After extraction, with the capacitance times 1.12 at the
slow corner and 0.88 at the fast one:

.. list-table:: Functional mode, worst slack in ns
   :header-rows: 1

   * - clock
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - sys_clk
     - 0.205
     - 0.304
     - 3.035
     - 0.102
   * - rx_clk0 to rx_clk3
     - 2.606 to 2.684
     - 0.326 to 0.461
     - 1.267 to 1.299
     - 0.137 to 0.166
   * - hclk
     - 4.358
     - 0.340
     - 6.223
     - 0.091

No endpoint has negative slack, so the total is 0.000 ns everywhere. In the
shift mode the least setup slack is 2.941 ns (rx_clk3) and the least hold
slack 0.091 ns (hclk, fast corner). No slew, capacitance or fanout limit is
broken. The clock table is in the record of the clock trunks.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,067.84 x 4,165.56 um
   * - cells without fill
     - 979,976 um2, 49.2% of the rows
   * - flops, clock gates
     - 9,335, 96
   * - buffers, delay cells, inverters
     - 8,710, 411, 8,141
   * - diodes
     - 2,979, beside the partitions' pins and the inputs they drive
   * - signal wire after detailed routing
     - 3.87 m, 38% of it on Metal4

.. list-table:: Run time and memory on 8 threads (synthesis on 4)
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 6.2 s
     - 383 MB
   * - floorplan, scan replacement, gates, grid, pins
     - 0.9 s
     - 153 MB
   * - global placement, chains, port buffers, repair
     - 13.2 s
     - 729 MB
   * - clock trunks and trees, repair
     - 75.5 s
     - 2,119 MB
   * - global route, diodes, repair
     - 15.0 s
     - 1,376 MB
   * - detailed route, clock trim and repair, fill
     - 27.3 s
     - 1,181 MB
   * - final checks, extraction, reports
     - 12.5 s
     - 1,619 MB
   * - shift mode on the routed top
     - 4.6 s
     - 1,249 MB
   * - picture
     - 6.3 s
     - 377 MB
   * - GDS
     - 11.0 s
     - 675 MB

The outputs are in ``build/sorata_upsr``: ``final.odb``, ``final.def``,
``final.v``, ``final.gds`` with the partitions' GDS and the kit's cells and
RAM merged in, ``sorata_upsr.spef`` with its slow and fast copies,
``sorata_upsr.func.sdc`` and ``sorata_upsr.shift.sdc``, and the picture
``doc/images/sorata_upsr.png``.

Sign-off
--------

Sign-off's timing and layout groups passed on this routed top, run from
``build/sorata_upsr/final.def`` and ``final.gds`` with ``--only placement,
macros, grid, routing, antenna, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions``::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
            note: timed by the project's Liberty views as given, not flat: upsr_port
    PASS  exceptions   3 of 3 items passed
            note: not proved here, and so in need of the project's proof or assertion:
            the multicycle paths, or false paths inside one clock, at constraints/sorata_upsr.func.sdc:90
    figures: ... setup_slack_ns=0.20996 hold_slack_ns=0.08639 ...

The exception at line 90 is the setup cut of the shift data pins, whose proof
is the floorplan check's two items on ``SCE``; that check passed all 41 items
on the routed DEF. Sign-off's slack agrees with the flow's within 0.01 ns on
this run.

Not done here: DRC and LVS of the GDS, the IR drop, power, the flat timing
across the hierarchy, and the function and logic checks of sign-off.
