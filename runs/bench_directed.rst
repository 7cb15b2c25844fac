Directed run for the surviving mutants
======================================

The whole sign-off runs of commit 4ffd5b6 left seven survivors in the top's
draw and four in the partition's. The bench gained a run ``directed`` that
drives each fault's condition from the top's ports and checks only outputs
(fabric, AHB reads, interrupt status). Each check was shown to fail on a
scratch copy of the RTL with the one fault written in by hand, in the drawn
instance, and to pass on the real RTL. The scratch copies are not committed.

.. list-table::
   :header-rows: 1

   * - mutant
     - check
     - difference under the fault
   * - top 4, ``u_b3_check.errors`` never reset
     - port 0 carries 8 B3 errors per frame on every path, and ``rx_rst_n0`` pulses a few beats after the row-8 B3 bytes
     - ``B3_COUNT0`` reads 8 after the reset instead of 0
   * - top 14, ``window_on`` stuck at 1
     - port 3 sets SD with window 1, is stopped, gets a window of 0 and restarts
     - the SD bit of ``COPY_STATUS151`` stays 1
   * - top 18, test enable of rx region 1's gate stuck at 1
     - port 1 stays stopped for about six frames, then starts, and its lock is read at once
     - ``COPY_STATUS48`` reads lock, since the stopped region was clocked
   * - top 22, one spacing bit of ring B's copy 69 stuck at 0
     - port 3 runs +5000 ppm fast without J1, so each copy must adjust at one of its first two H1 bytes
     - the output pointer in ``COPY_STATUS165`` stays 0 instead of 782
   * - top 100, ``beat_valid`` of ring A never reset
     - ``sys_rst_n`` pulses after three valid beats in a row, then the fabric is watched
     - a valid beat without ``fab_sof`` ahead of the first frame start
   * - top 104, a Gray write pointer select of port 2 inverted
     - path 36 alone provisioned in lane 0 of port 2
     - the reading bit of ``COPY_STATUS132`` stays 0
   * - top 109, ``SYS_RELEASE`` match of region 3 stuck at 1
     - port 3 stopped, interrupt status cleared, ``rx_rst_n3`` pulsed
     - region 3's gate does not close, and interrupt bit 7 sets
   * - partition 5, ``request_path`` never reset
     - port 2's counter channel is left after an odd number of reads, then ``sys_rst_n`` pulses in test mode
     - the stale request clears path 6's count, which reads 0 instead of 4
   * - partition 95, ``taken`` stuck at 1 in ``served``
     - port 2 gets a frame start on every beat, which holds its store writer at path group 0, and paths 1 to 3 are read
     - each read is served twice and returns 0 instead of 4
   * - partition 23, bit 10 of the SD window count stuck at 0
     - port 3 alone, 4-row frames cut after the B3 row, 8 errors per check on every path, window of 134 frames and threshold 1,024
     - lane 3's count wraps and its 12 copies never set SD

The window check needs about 2 ms of line time. To keep it short,
``sys_clk`` and ``hclk`` are held still during that stretch and the line
clocks of the stopped ports slowed. The window count and SD are rx_clk state
and are read only after both clocks run again, so the check stands, but the
fabric's behaviour after the hold is not checked. With every clock at its
nominal rate the stretch took 7.9 to 12.9 s.

In test mode, where the reset pins drive the resets directly, a
``sys_rst_n`` pulse makes a partition whose counter channel had an odd
number of reads serve one extra read of path 0, which clears that count. In
the functional mode the sequencers reset the rx_clk sides after
``sys_rst_n``, so the counts are cleared in any case. The checks avoid path
0.

Partition mutant 12 stays, because no output can differ under it. The
inverted bit 2 of ``count_next`` only changes the SPE byte count of a path,
which matters only where the count reaches 87 after a J1 with the path's
last frame whole. A J1 sets the count to 1 in both designs. From 1 the
faulty count runs 1, 6, 3, 0, 5, 2, 7, 12 and so on, reaches 87 on exactly
the byte where the correct count does (86 steps after the J1), and then
cycles through 92, 89, 94, 91 and 88 without reaching 87 again before the
next J1. From reset the counts differ, but the last-whole flag stays 0 until
the second J1, so no byte is checked. An exhaustive search (a scratch script,
not committed) of the per-path state (both counts, the J1 and last-whole flags) over every combination of
hit, J1 and lock found 364 reachable states, in none of which the checked
byte differs. No other logic reads the count.

In run make_signoff_1 the partition's draw left only mutant 12.
