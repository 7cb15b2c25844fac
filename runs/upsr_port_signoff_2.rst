Whole sign-off of the routed partition
======================================

The partition of commit 835ea8e (chains ending on a flop known after reset,
layout rebuilt from that stitching) went through the whole sign-off run on
five cores, started at commit a66d922 with the bench's run lanes added to
the configuration. Every check passed but ``record``::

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
macros, constrained and exceptions passed as well, and so did the last three
to end::

    PASS  ir           2 of 2 items passed
    PASS  gatesim      12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... setup_slack_ns=0.57993 hold_slack_ns=0.024192 power_mw=26.221 synth_cells=17506
    SIGNOFF FAIL upsr_port (not signed off): 28 passed; failed: record

Mutants caught 90% of 30 and 95% of 20. The survivors are a reset of the
counter read handshake's path register, a seven-bit count whose inverted
bit still reaches 87 on the same byte, a window count that needs 128 frames
of errors to reach bit 10, and a served flag that acts only in overhead
bytes.

The first whole run (upsr_port_signoff_1) failed on the configuration. This
one shows that the crossings and structure entries added since are complete
and that the four-state fix of the scan chain end changed nothing else.
``record`` stays open until a run with ``--record`` writes the partition's
row of ``runs/signoff.csv``.
