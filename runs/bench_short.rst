Bench checks for the late window close and four top mutants
============================================================

Run make_signoff_1 left four survivors in the top's draw (0, 6, 13 and 102)
that the bench of commit 4ffd5b6 had caught, and the lanes run placed its
idle beat where the window fault fixed in commit dfdd9e9 does not show.
The bench of this record checks both. Each check was shown to fail on a
scratch copy of the RTL with the fault written in by hand, and every run
passes on the real RTL. The scratch copies are not committed.

Window close after a late frame start
-------------------------------------

The idle beat of the lanes run now lengthens a frame that began with the
end of a degrade window on ports 0 and 3, so the writer's row count wraps
to row 0 one beat ahead of the late ``rx_fs``. Pair group 0 of both ports
is read in row 1 of the two frames after it. With the fix reverted
(``window_last`` held again until the next frame start), the run fails::

    lanes FAIL  12 errors, first: lanes: pair group 0 in line frame 8 after
                the idle beat: COPY_STATUS0 SD 0, model 1

Mutants
-------

The draw of run make_signoff_1 was not kept, so each mutant was written in
by hand from its description in run record make_signoff_1. Where the
description fits more than one edit, every fitting edit was tried.

.. list-table::
   :header-rows: 1

   * - mutant
     - hand edit
     - check
     - error under the edit
   * - 0, bit 1 of ring A's ``path_quiet`` stuck at 1
     - output path 0, and output path 30
     - workload: every path is forced to protection in the frame after the NDF that ended its AIS-P, so its switch waits three frames without a pointer event
     - ``output path 0 frame 4: switch in frame 3, 2 frames after the previous pointer event``
   * - 6, a candidate pointer bit of port 1 stuck at 1
     - path 7, bits 0, 5, 6 and 9
     - workload locks every copy at the pointer of the lanes run with bits 6 to 0 inverted
     - bits 5, 6 and 9 in workload: ``output path 7 frame 5: AIS-P while the selected copy is usable``; bit 0 in lanes: ``B3_COUNT55 reads 0, model 15``
   * - 13, port 0's ``window_last`` stuck at 1
     - as written
     - lanes: each copy outside the invalid groups is read with its settled SD flag both set and clear
     - ``lanes: signal degrade: COPY_STATUS4 SD 0, model 1``
   * - 102, a select bit of the SD window count, lane 2 of port 0, stuck at 0
     - the window reset select, each of the four index bits of the count read, the SD update select
     - lanes, as for 13
     - reset select ``COPY_STATUS2 SD 1, model 0``; index bits ``COPY_STATUS6``, ``14``, ``22`` and ``38`` read SD 0 where the model has 1; update select ``COPY_STATUS2 SD 0, model 1``
   * - 102, as above
     - the select that passes on the count written one cycle before to a repeated path
     - directed: port 0 with a window of one frame gets two frame starts on consecutive beats, and pair group 0 must read SD clear after the empty window
     - ``directed: SD of pair group 0 after a one-beat frame: COPY_STATUS2 bit 3 is 1, expected 0``

Without the new workload pointers, bit 6 of mutant 6 passed the paths,
resets, offset and directed runs, and every pointer of the workload and
lanes runs had bit 6 set. Without the one-beat frame, the repeat select of
mutant 102 passed the six runs that carry traffic. The repeat select is reached only where a path's window
closes on two beats in a row, which the fixed capture no longer does at a
late frame start. The mutants check of the sign-off command was not run on
this bench, so the draw's own edits are not yet confirmed caught.

Run times
---------

The two benches were timed one run after the other on the shared machine
(load average about 20 on 15 cores), the bench of commit f9ee75a against
this one, so each pair saw the same load. The simulated end of each run is
from its log.

.. list-table::
   :header-rows: 1

   * - run
     - before, s
     - after, s
     - simulated before, us
     - simulated after, us
   * - workload
     - 7.8
     - 7.2
     - 870
     - 854
   * - paths
     - 12.3
     - 11.5
     - 1,330
     - 1,330
   * - resets
     - 10.1
     - 10.4
     - 1,299
     - 1,299
   * - offset
     - 8.0
     - 8.4
     - 1,011
     - 1,011
   * - idle
     - 0.2
     - 0.2
     - 42
     - 42
   * - lanes
     - 13.3
     - 14.1
     - 1,182
     - 1,384
   * - directed
     - 5.3
     - 8.9
     - 2,526
     - 2,957
   * - all
     - 57.0
     - 60.7
     -
     -

The sign-off bench check passed at both levels on this bench, with 4
threads::

    upsr_port    PASS  bench  11 of 11 items passed, 263 s
                 note: the runs took 68 s in all; over 40 s makes gatesim and mutants slow
    sorata_upsr  PASS  bench  15 of 15 items passed, 228 s
                 note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow

The runs stay over the 40 s that the command asks for. Checking mutant 0
by a forced switch back took the workload run to 1,353 us. The forced
switch that waits on the bring-up NDF checks the same rule, and the run
ends 16 us earlier than before. The lanes run gained 202 us for its SD reads and
the two frames after the idle beat, and the directed run gained 431 us for
the fabric check after the clock hold and the one-beat frame. No run was
shortened otherwise.

A profile of the lanes run (perf, 60 s) puts most of the time in the RTL's
evaluation, not in the model. The pointer generators' combinational loops
take about 10% and the signed division and modulo that their loop indices
leave in the generated code another 19%, and the scheduler's trigger
evaluation about 15%. The bench cannot change how the RTL is compiled. What
is left is the bring-up of 280 to 360 us in every run and the frames that
each check waits for.

The directed run also checks the fabric for one output frame after the
clock hold of its window check. Ring A has no port and ring B holds on its
stopped working copy, so every output path must send AIS-P. The timers are
written again before the hold, because ``sys_rst_n`` earlier in the run
cleared them.
