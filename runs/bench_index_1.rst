View reads past their arrays
============================

Synthesis warns that the reads of the selector's view in
``upsr_read_sched`` (``copy_lock``, ``copy_ais``, ``copy_lop``,
``copy_sd`` and ``copy_reading`` at ``view_index``) and in
``upsr_ptr_gen`` (``j1_seen`` at ``view_working`` and
``view_protection``, ``path_ais`` and ``path_event`` at ``view_index``) can
pass the end of their arrays, where the netlist gives any value. The RTL is
frozen for this release, so the check stands beside it. ``tb/view_index_check.sv``
binds a checker to each of the nine reads, which holds the index plus the
read's width to the array's size at every clock edge after the module's
reset is released, and at the end of the run. ``make bench-index`` runs the
bench with the checkers bound in (``scripts/bench_index.sh``) and prints a
line for each run and read.

Result
------

Run ``make bench-index`` on commit fa23d52, every run ending with BENCH
PASS::

    workload   copy_lock[view_index]          FAIL  4 of 4 instances, 464152 edges, 2240 out of range, first at 91523.714 ns value 48 (u_read_sched0.u_check_copy_lock)
    workload   j1_seen[view_working]          PASS  2 of 2 instances, 232076 edges
    workload   j1_seen[view_protection]       FAIL  2 of 2 instances, 232076 edges, 1120 out of range, first at 91523.714 ns value 96 (u_ptr_gen_a.u_check_j1_seen_protection)
    workload   path_event[2*view_index +: 2]  FAIL  2 of 2 instances, 232076 edges, 1120 out of range, first at 91523.714 ns value 96 (u_ptr_gen_a.u_check_path_event)
    ...
    6 passed, 48 failed, 18 not applicable

Eight of the nine reads pass their ends in every run that clocks the top
region (workload, paths, resets, offset, lanes and directed). Only
``j1_seen[view_working]`` stays inside, since its index is at most 63
against 96 entries. The runs idle and model hold the top region in reset
and check no edge.

.. list-table:: First read past the end, by run
   :header-rows: 1

   * - run
     - first at, ns
   * - workload, offset
     - 91,523.714
   * - paths, directed
     - 91,604.542
   * - resets
     - 91,362.058
   * - lanes
     - 91,685.370

The cause is in the selector: ``view_path`` takes ``visit_view`` whenever
``frame_cycle[5:0]`` is 29 to 33, in every visit slot, while ``visit_due``
admits only slots below 192. For slots 192 to 207, ``visit_slot[5:0] - 16``
wraps to 48 to 63, and ``view_index`` holds each of those values for five
cycles, 80 cycles in each frame. Requests from the register port stay in
range. A reading of the RTL shows the values unused: ``visit_take`` is low in
those slots, ``view_held`` is cleared during ``view_visit`` so the register
port's replies wait, and the sample registers that take the values are
written again before any visit write. A temporary probe in the bench (not
kept) saw no use in any run. That is no proof, so the reads stand as a
finding for the next RTL change, one row each in ``signoff/pending``.

``make bench-index-test`` applies ``tests/cases/view_index_past_end.sed``
to a copy of the RTL, which loads the ports' view index with its two top bits
set, and passes only when the check then fails at more than half the checked
edges::

    workload   copy_lock[view_index]          FAIL  4 of 4 instances, 464152 edges, 464148 out of range, first at 1011.050 ns value 48 (u_read_sched0.u_check_copy_lock)

``make signoff`` runs the check as step bench_index. A failing line names its
row of ``signoff/pending``, and the step counts as open when every failing
line has its row there, and as failed otherwise.

The checkers bind to the RTL modules, so they do not run on the netlists.
