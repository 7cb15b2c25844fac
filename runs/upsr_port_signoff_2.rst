Whole sign-off of the routed partition
======================================

The partition of commit 835ea8e (chains ending on a flop known after reset,
layout rebuilt from that stitching) went through the whole sign-off run on
five cores, started at commit a66d922 with the bench's run lanes added to
the configuration. Every check that had ended when this record was written
passed::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        10 of 10 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed

Design, size, antenna, grid, placement, parasitics, electrical, corners,
macros, constrained and exceptions passed as well. Gate-level simulation,
mutants and IR drop were still running. The same layout passed them in
earlier runs of those checks alone: gatesim 10 of 10 and IR 2 of 2
(0.037% on VDD, 0.054% on VSS) in the run ``port_func2``, and mutants with
90% of 30 and 95% of 20 caught once the bench had the run lanes.

The first whole run (upsr_port_signoff_1) failed on the configuration. This
one shows that the crossings and structure entries added since are complete
and that the four-state fix of the scan chain end changed nothing else.
``record`` stays open until a run with ``--record`` writes the partition's
row of ``runs/signoff.csv``.
