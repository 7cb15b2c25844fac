Bench run time: scheduling regions and build
=============================================

The seven bench runs took 54 s (partition) and 57 s (top) together in run
release_1_0_r2, against the 40 s that the sign-off command asks for, and CI
took 1,109 s. This record covers the three bench commits 8a6c920, e24eadc
and 9171128. The RTL is untouched, and every run prints the same lines as
before.

Cause
-----

The generated model of the top's bench placed almost all of the design's
registers in the simulator's active region: 754 blocks there against 180 in
the NBA region. There every register is first copied into a shadow, then
computed and then committed, and the active region's loop is evaluated
once more for each pass. A trivial bench around the same RTL gave 28 and
412, so the bench caused it.

The bench was reduced until the placement changed, and small examples
confirmed what did it. A delay expression whose value depends on the
design's outputs, even through the bench's own variables, pulls the
design's fan-in of those outputs into the active region. So does a zero
delay in a process that reads them. Three sources of this kind were in the
bench: the clock generators, whose half periods the runs change (set_ppm,
the directed run's clock hold, hclk_stretch), waits computed from the
checker's frame times (``#(visit - $realtime)`` and ten more), and the
watchdog. Waits on events, ``repeat (n) @(posedge clk)`` and fixed delays
under data-dependent branches leave the placement alone.

Changes
-------

- 8a6c920: every computed wait is a sequence of fixed delays, one for each
  set bit of its length in ps, with the largest last, so that the process
  still wakes ahead of a clock edge due at the same time. The line clocks
  take their half periods from a case of single fixed delays at the run
  offsets (any other length falls back to the sequence), and sys_clk keeps
  one fixed delay at its nominal period. A wait of zero returns at once and
  a negative one fails the run (seen with ``+watchdog_ns=-5``). The
  placement became 2 active-region blocks and 492 NBA blocks.
- e24eadc: the sequence expanded at each call site added some 500
  suspension points to the runs' process, and the bench took 5 min 4 s to
  build against 3 min 52 s. As a static task of the class ``bench_time``
  it is compiled once.
- 9171128: the runs' process still held 238 expanded copies of the AHB
  transfer, and its 71,000-line coroutine took 174 s of the build on its
  own. Every transfer is now made by one bus process, which the caller
  starts after it has waited for the first falling edge of hclk itself, so
  that its order against a clock edge due at the same time is kept. A
  request while a transfer is under way fails the run (seen on a scratch
  copy of the idle run with two reads forked). The coroutine is 54,600
  lines and compiles in 90 s.

Two orderings had to be kept for the runs to stay the same. With the
smallest delay last, the resets run started a read one hclk cycle late
after a wait that ended on a falling edge of hclk (R6 at 1,135,702 ns
against 1,135,622 ns). With the bus process waiting for the first edge,
the paths, resets and directed runs moved by one to four hclk cycles.

Results
-------

Each bench was built as the sign-off command builds it, and the seven runs
were run one after the other on the otherwise idle machine, the old and
the new bench in turn (commit e24eadc for the new one, whose runs equal
9171128's). The lines of every run, clock edge counts included, equal those
of the bench of 82f7003, apart from the source line of ``$finish``. The
checker's own run (model) also prints the same lines.

.. list-table::
   :header-rows: 1

   * - figure
     - 82f7003
     - 9171128
   * - active-region and NBA blocks
     - 754 and 180
     - 2 and 492
   * - seven runs one after the other, s
     - 49.4 and 49.5
     - 35.2 and 29.6
   * - bench build, min:s
     - 3:52
     - 1:53
   * - runs' coroutine, lines and compile time
     - 71,100 and 174 s
     - 54,600 and 90 s
   * - sign-off bench figure in CI, partition and top, s
     - 57 and 60 (ed333b7)
     - 37.8 and 40.1
   * - CI, ``.ci/run`` in a fresh clone with an empty HOME, s
     - 1,109 (ed333b7)
     - 726

The machine's other jobs move the figure a lot. On one otherwise idle
machine ``signoff run ... --only bench`` gave 37.0 s (top) and 44.8 s
(partition) for the bench of 8a6c920, whose runs equal 9171128's, and the
workload run of one binary took 3.1 s and 5.3 s in two runs a minute apart. CI runs both levels' function
checks beside the flow on all 15 cores, where the top's figure came to
40.1 s.

In run release_1_1, ``make signoff`` from a fresh clone of 9171128, the
sign-off command timed the runs at 33.4 s (partition) and 36.0 s (top),
beside the run's other checks on 13 threads, against 54.3 and 57.5 s in
run release_1_0_r2. Its bench, coverage, mutants and gate-level simulation
checks took 40 to 70% less time (run record release_1_1).

CI's function checks on 9171128 kept every figure: coverage 99.3% and
97.1% (partition), 97.0% and 96.6% (top); mutants 96.7% and 100% with
survivor 12 (partition), 100% and 100% (top).

What was not reached or not checked
-----------------------------------

Under CI's load on all 15 cores the top's figure reached 40.1 s on
9171128, and a second CI run on commit 49b9967 (documents only since
9171128) gave 44 s at both levels in 921 s, with every step about 30%
slower than in the first. The aim is met without other jobs on the machine
and not under CI's own load. What remains is the design's own evaluation at each clock
edge (about two thirds of the time), the simulator's trigger evaluation
(8%) and the model (6%). A later bench edit that computes a delay again
would bring the active-region placement back without any failure; the
comment on ``bench_time`` says why the waits are built as they are.
