Lost lock events, starved stores and torn command reads
=======================================================

Simulation of the top level at its ports found three faults of the top RTL
of release 1.2 (commit 7042427), each under inputs that the requirements,
the specification and the interface allow.

- Two paths of one port that changed lock one or two sys_clk cycles apart
  left ``IRQ_STATUS`` bit 4 clear. ``upsr_read_sched`` toggled its event in
  every cycle in which a lock bit changed, so two changes inside one hclk
  period flipped the toggle twice and hclk saw no change.
- A selected copy never adjusted while the far end moved J1 by an NDF every
  fourth frame, and each copy adjusted once in eight frames under switches
  every fourth frame. Both stores overflowed, after about 26 frames at
  290 ppm and after 43 to 53 frames at 300 ppm. The generator held a copy
  for three frames after its own adjustment and after every pointer
  announced for it, and every NDF of the output path announced one.
- A ``PATH_CMD`` read whose state RAM read came just before the visit
  returned the pending bit, the pending code and the selected copy as they
  stood after the visit, beside the record from before it, for example
  00004000 between 00004034 and 00004500.

Mends
-----

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - db1bd97
     - the lock-change toggle moves at most once in eight sys_clk cycles and holds a change pending meanwhile; a copy that is not sent adjusts at any H1, the selected copy after three event-free frames on its path or inside the NDF of its own J1 move; a ``PATH_CMD`` read takes the command register and the selection in the cycle of its RAM read
   * - 9a88ef4
     - the selector's view follows a visit only in slots below 192 (the eight out-of-range reads of run record bench_index_1)
   * - 0a436e2
     - every NDF frame, a switch's and the end of AIS-P's among them, can carry the selected copy's adjustment (design review row A1)

The bench's checker follows the new rule in commits 3f41a57 and fde23c4,
and the new run ``adjust`` drives all three cases at once. Ring A runs port 0
at +290 ppm with far-end J1 moves by NDF every fourth frame. Ring B runs
port 2 at +300 ppm and port 3 at -300 ppm with forced switches of all 48
paths every fourth frame. Pairs of port 0 paths outside the moves lose and
regain their lock one or two line beats apart (16 events), and ``PATH_CMD``
is read at every cycle from 44 before to 3 after the visits that take the
first forced switches, with one port and with all four running.

Results
-------

The run on the release 1.2 RTL was built from ``git archive 7042427 rtl``
with the bench of commit fde23c4.

.. list-table::
   :header-rows: 1

   * - case
     - top RTL of release 1.2
     - top RTL of commit 0a436e2
   * - lock changes
     - 7 of 16 events leave bit 4 clear, e.g. "port 0 paths 36 and 40 lost their lock, their pointers 1 line beats apart, and IRQ_STATUS reads 00000100 without bit 4"
     - 16 of 16 set bit 4, and each clear leaves it clear
   * - far-end moves every fourth frame (ring A)
     - no justification where the fill asks for one from frame 8; fill sample 11 at frame 11, outside the run's 6 to 10 bound
     - 156 adjustments inside NDFs, every sample 8 to 10
   * - switches every fourth frame (ring B)
     - every path outside the 6 to 10 bound from frame 15
     - 67 adjustments inside switch NDFs, every sample 6 to 10
   * - ``PATH_CMD`` reads across the visit
     - 00004000 at 22 to 19 cycles before the visit (one port), 00000001 (four ports)
     - the word before the visit up to 19 cycles before it and the word after it from 18, nothing else

The runs offset and paths also fail on the release 1.2 RTL with the new
checker, since it made no adjustment in an NDF frame whose fill asked for one
("output path 30 frame 9: no justification leaves no fill latency that fits
every justification so far").

The fill that the sent copy samples at H1, over all its samples, on commit
0a436e2:

.. list-table::
   :header-rows: 1

   * - run
     - lowest
     - highest
     - cause of the extremes
   * - adjust
     - 6
     - 10
     - switches at 300 ppm, far-end moves at 290 ppm
   * - lanes
     - 5
     - 10
     - far-end increments in consecutive frames after the start
   * - offset
     - 6
     - 11
     - two far-end decrements after lock
   * - paths
     - 5
     - 10
     - a manual switch next to a far-end increment
   * - workload, resets, directed
     - 7
     - 9
     - start after lock

The specification's Store depth section states the range from these
figures and from design review row A1.

The seven earlier runs and ``adjust`` took 28.6 s together on a machine
without other jobs, against 17.5 s before the run was added. No run reaches
an increment from pointer 782 or a decrement from 0 inside a switch or
end-of-AIS-P NDF, and design review row A2 (far-end moves one byte down at
the window's edge) has no run.
