Top placement with the read side split by port and ring
=======================================================

In the first top placement (``sorata_upsr_place_1``) 20 of the 23 sys_clk
misses started at ``u_frame_gen.beat_lane_path``. Each bit reached the
read-address registers of all four ports, which stand beside their
partitions over 3 mm of the strip. The same RTL placed again with the flow
and partition views of 6a1a3c6 missed by 1.130 ns, again only at the address
registers::

    Startpoint: u_frame_gen.beat_lane_path[1]$_DFF_PP0_
    Endpoint: u_read_sched.st_rd_addr[5]$_DFF_PP0_
       0.32    0.32 ^ u_frame_gen.beat_lane_path[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       ...     19 buffers
       0.12    7.74 ^ u_read_sched.st_rd_addr[5]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
               6.60   data required time
      -1.13           slack (VIOLATED)

The read side is now split where its state lives. Each port has its own read
scheduler (``u_read_sched0`` to ``u_read_sched3``) and each ring its own
pointer generator (``u_ptr_gen_a`` and ``u_ptr_gen_b``). Each of them
registers its own copy of the beat descriptor, so a descriptor bit travels
from the frame generator to one port or ring in a cycle and no further. The
generators stay three cycles behind the reads, and the fabric output comes
one cycle later against the frame counter. The selector no longer
multiplexes every copy of the strip. It names one path, each port and ring
registers that path's state beside its own registers, and the selector reads
those few registers. A COPY_STATUS read registers the requested copy of the
tap before it answers, and the kind of a register request is registered at
decode.

Placements of the split read side alone still missed by up to 2.313 ns, now
on recovery. The top region's reset synchronizer stands near its gate at
mid-height, and with the copies beside their partitions its net reached
registers at both ends of the strip through chains of 47 to 58 buffers. Each
module of the top region now synchronizes the region reset again beside its
own registers, with two stages in every module, so all of them still leave
reset in the same cycle, two cycles later than before.

The decisive run was ``make top-place top-check`` at 1c445ff on four threads,
with the same partition LEF and slow timing view as the run before the
change. The slow corner at placement, with ideal clocks and estimated wires::

    clock      endpoints  setup WNS  setup TNS   hold WNS   hold TNS   (ns)
    sys_clk        17783     -0.028     -0.028     -0.418     -3.737
    rx_clk0           57     -0.265     -7.999      0.498      0.000
    rx_clk1           57     -0.265     -7.999      0.500      0.000
    rx_clk2           57     -0.265     -7.999      0.497      0.000
    rx_clk3           57     -0.265     -7.999      0.402      0.000
    hclk            1084      4.655      0.000      0.482      0.000

The one sys_clk miss is port 3's ``ps_lop[21]`` into its capture register
``u_read_sched3.copy_lop[21]``, which placement put in the channel between
ports 0 and 1, 2.5 mm from its pin. Global placement spreads top cells into
the channels and the west strip, where the channels' soft blockage does not
keep them out. In this run 168 flops stand west of the top strip, 45 of them
in the channels, against 129 and 68 in the run before the change. Among them
are address, status and store-data registers of the partitions' read groups. The next worst
sys_clk path has 0.45 ns of slack and the worst recovery path 0.60 ns. The
rx_clk misses are the line inputs, as in the first placement, and the hold
misses are the state RAM's data pins, which the plan gives a delay cell each
after the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - 6a1a3c6
     - 1c445ff
   * - sys_clk setup WNS, slow corner
     - -1.130 ns
     - -0.028 ns
   * - sys_clk setup TNS
     - -5.193 ns
     - -0.028 ns
   * - failing sys_clk endpoints
     - 8
     - 1
   * - worst recovery slack
     - 0.55 ns
     - 0.60 ns
   * - sys_clk hold WNS, before the tree
     - -0.296 ns
     - -0.418 ns
   * - cells after synthesis (registers)
     - 41,421 (8,935)
     - 41,400 (9,335)
   * - logic cells for the size check
     - 39,044
     - 39,194
   * - die
     - 2,060.6 x 4,165.6 um
     - 2,070.2 x 4,165.6 um
   * - top strip after repair
     - 62.8%
     - 62.4%
   * - overflow
     - 0.0997
     - 0.0987

The floorplan check passed all 40 items in both runs. The testbench passed
its five runs and the model check, in two states and in four, before and
after the change on the same testbench, and the four-state reset check passed
with each of its three failure cases caught. A simulation of both RTL
versions side by side, with the partitions' outputs delayed to match the new
timing, gave the same fabric output cycle for cycle except for the last
beats before each reset of the top region.

Not done: the clock tree, routing and sign-off of the top. The placement
still depends on where global placement puts the registers that spill into
the channels, so a later run can miss again until the flow keeps the top's
cells out of them.
