Bench run time: timing controls and shared line clock phases
============================================================

The seven bench runs took 64 s together in the sign-off bench check of
commit 647550f, against the 40 s that the sign-off command asks for. This
record follows where that time went and what the bench of commit 7b7a0ec
changed. The RTL is untouched, and every check of the bench stays as it was.

Where the time went
-------------------

Each run spends its simulated time in clock edges, and each distinct edge
time is one evaluation of the whole model. The time steps per simulated
microsecond follow from the clock counts that every run prints: 683 in the
workload and lanes runs, 839 in the paths and resets runs, 528 in the
offset run, whose four line clocks share one phase, and 366 in the directed
run, which holds every clock but ``rx_clk3`` through its degrade window.
The simulated length of each run is set by the line and output frames that
its checks wait for (125 us each), and 280 to 360 us of it is the pointer
lock at bring-up, which the three pointers of the interpreter need.

A profile of the lanes run (perf, the whole run) put 40% of the time in the
simulator's scheduler rather than in the RTL::

    6.15%  eval_triggers_vec__act__0
    5.78%  VlTriggerScheduler::resume
    4.18%  VlTriggerScheduler::moveToResumeQueue
    2.43%  timing_resume
    2.42%  eval_triggers_vec__act__1

The bench had 50 trigger schedulers for timing controls, each visited at
every pass of every time step whether a process waited on it or not. A task
with ``@(line_row[p])`` got a trigger of its own at each call, because the
task is expanded where it is called and its port number is a local variable
there, so ``wait_line``, ``wait_line_frame``, ``wait_posted`` and
``wait_beat`` alone made 36 of them. The directed run also kept four
processes that woke on every rising edge of every line clock to arm frame
cuts.

Changes
-------

- Every wait for a line row goes through ``next_row``, which waits on one
  event fired at each row of any port and returns once the row count of its
  own port has moved. The launch block still fires ``line_row[p]``. The
  trigger schedulers went from 50 to 8, and the act triggers from 116 to 77.
- The frame cuts of the directed run are made by one clocked block per line
  clock instead of four forked loops.
- Line clocks that nothing reads at their own phase share the phase of
  another port at the same offset: ports 2 and 3 in the resets run, which
  never provisions them, and port 1 in the directed run, which is stopped
  for most of it. This removes 202,000 and 98,000 time steps.

Every run printed the same lines before and after the first two changes,
the clock counts included, so the runs are the same simulation. The shared
phases changed one line of output, the count of ``rx_clk1`` edges in the
directed run (49,204 to 49,205). After the changes the scheduler's share of
the lanes run fell to about 28%, with 5.8% in trigger evaluation and 1.8%
in the trigger schedulers. The rest is the RTL's own evaluation (the four
partitions about 37%, the top's logic about 28%) and the model (5%).

Results
-------

Both benches were built as the sign-off command builds them and run one
after the other, run by run, twice, on the shared machine (load average 7.6
to 8.6 on 15 cores, from other jobs). The table gives the lower of the two
CPU times of each run. The simulated end of each run is the same before and
after.

.. list-table::
   :header-rows: 1

   * - run
     - simulated, us
     - time steps before
     - time steps after
     - before, s
     - after, s
   * - workload
     - 854
     - 583,000
     - 583,000
     - 6.1
     - 5.4
   * - paths
     - 1,330
     - 1,116,000
     - 1,116,000
     - 9.5
     - 8.3
   * - resets
     - 1,299
     - 1,090,000
     - 888,000
     - 7.6
     - 5.6
   * - offset
     - 1,011
     - 533,000
     - 533,000
     - 7.1
     - 6.2
   * - idle
     - 42
     - 42,000
     - 42,000
     - 0.15
     - 0.13
   * - lanes
     - 1,384
     - 946,000
     - 946,000
     - 14.0
     - 9.5
   * - directed
     - 2,957
     - 1,081,000
     - 983,000
     - 7.7
     - 5.6
   * - all
     -
     -
     -
     - 52.1
     - 40.7

Run four at a time, as the sign-off command runs them, the seven runs took
59.3 and 53.3 s before and 45.7 and 38.9 s after, each pair one after the
other at a load average of about 7.6.

The sign-off bench check gave, with 4 threads::

    sorata_upsr  647550f  load 0.7 to 3   note: the runs took 64 s in all
    sorata_upsr  7b7a0ec  load about 8    note: the runs took 51 s in all
    sorata_upsr  647550f  load about 8    note: the runs took 51 s in all
    upsr_port    7b7a0ec  load about 8    note: the runs took 50 s in all
    sorata_upsr  7b7a0ec  load 2.9 to 3.6 note: the runs took 43 s in all
    sorata_upsr  647550f  load 3.6 to 5.0 note: the runs took 57 s in all
    sorata_upsr  7b7a0ec  load 2.6 to 3.6 note: the runs took 60 s in all
    sorata_upsr  647550f  load 2.6 to 4.7 note: the runs took 64 s in all

Each pair ran one after the other. The runs of the pair that gave 43 and
57 s took, in seconds:

.. list-table::
   :header-rows: 1

   * - run
     - 647550f
     - 7b7a0ec
   * - workload
     - 7.7
     - 5.9
   * - paths
     - 11.7
     - 8.9
   * - resets
     - 9.5
     - 6.5
   * - offset
     - 7.1
     - 6.3
   * - idle
     - 0.18
     - 0.13
   * - lanes
     - 12.7
     - 9.9
   * - directed
     - 8.3
     - 5.7

Of the three sign-off pairs one came out even, one 25% lower and one 6%
lower after, while every pair measured outside the command came out 20 to
30% lower. The machine's other jobs moved the figures by up to 40% between
repeats of the same bench (43 and 60 s for this one), so a single sign-off
figure says little.

Coverage and mutants
--------------------

Coverage and mutants of the top were run on this bench with 4 threads::

    PASS  coverage     3 of 3 items passed, 268 s
          lines 96.977 % (1283 of 1323), branches 96.552 % (532 of 551)
    PASS  mutants      2 of 2 items passed, 1224 s
          all 100 % (30 of 30 caught), control 100 % (20 of 20 caught)

Both equal the top's figures of run release_1_0 (97.0% and 96.6%, mutants
100% and 100%). The partition's coverage, with its own configuration, is
99.303% of lines (285 of 287) and 97.122% of branches (135 of 139), as in
run release_1_0 (99.3% and 97.1%). Mutant 20 (``upsr_selector.v:296``, ``view_visit`` stuck at
1) counts as caught because the directed run hung under it.

What was not reached or not checked
-----------------------------------

The runs are not yet under 40 s in every measurement on the loaded machine.
What remains is the RTL's evaluation at each clock edge and the number of
edges, which the clock frequencies and ppm offsets of the checks fix. Most
of the RTL's share sits in the per-path synchronizers and counters of the
partitions, whose shadow copies for non-blocking assignments are made at
every edge of their clock. Simulator metacomments there could help, but
each would need identical synthesis netlists to show that it changes no
logic, and none was tried.

The partition's mutants and the gate-level simulation were not run on this
bench.
