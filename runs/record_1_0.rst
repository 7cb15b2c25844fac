Record of the rebuilt layouts
=============================

Run record_1_0 renewed ``runs/signoff.csv`` ahead of the release. The
layouts changed since run make_signoff_1: the partition's capture RTL (SD
window close after a late frame start), the partition's views (extracted as
sign-off extracts, written without the constraints' derates), and the top's
placement of register-level clock gates, so the recorded figures had moved
past the 2% that a release allows.

The clone was made at commit ea88680 with an empty build folder, and
``make signoff`` built both levels to GDS there. Its sign-off steps stopped
at once, because the command refuses ``--record`` in a release. The clone
was brought to commit 645b4db, which changed only the sign-off script, and
``make signoff-record`` found every layout stage current and ran the checks
that give the record's figures (design, bench, size, placement, routing,
power, IR and the timing group) with ``--record``, both levels on 7 threads
side by side. Every check passed (SIGNOFF PARTIAL, 15 checks at each
level).

.. list-table:: Recorded figures
   :header-rows: 1

   * - figure
     - make_signoff_1
     - record_1_0
   * - partition setup and hold
     - +0.265 and +0.046 ns
     - +0.393 and +0.063 ns
   * - top setup and hold
     - +0.163 and +0.065 ns
     - +0.469 and +0.102 ns
   * - partition synthesized cells
     - 17,511
     - 17,481
   * - top synthesized cells
     - 40,664
     - 40,663
   * - partition cell area
     - 657,207 um2
     - 663,962 um2
   * - top cell area
     - 983,269 um2
     - 986,794 um2
   * - partition power
     - 32.82 mW
     - 32.78 mW
   * - top power
     - 207.7 mW, each partition counted from its own run
     - 77.8 mW, no partition counted

The top's power counts each partition's power only from a whole run of the
partition that passed. The partition had only this run of selected checks
in place, so the sign-off command noted that the partition's power was left
out, and the top's figure holds the top's cells and RAM alone. ``make
signoff`` therefore renews the top's power figure after the partition's
release run (step record_power), before the top's release run compares.

The bench runs took 72 s (partition) and 76 s (top) together as the command
timed them, with both levels' runs side by side on a loaded machine.

Not run here: coverage, mutants, gate-level simulation, equivalence, the
logic checks, DRC, LVS and the faults, which the release run covers.
