First whole sign-off of the top level
=====================================

The routed top of commit 17690ca, with the routed partition of commit
835ea8e as its hardened block, went through the whole sign-off run on six
cores, started at commit a66d922. Most checks passed on the first run::

    PASS  equiv        6 of 6 items passed
    PASS  slack        48 of 48 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        14 of 14 items passed
    ERROR lvs          11 of 12 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          25 of 25 items passed
    PASS  power        8 of 8 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      12 of 12 items passed
    PASS  ir           2 of 2 items passed
    FAIL  structure    5 of 6 items passed
    FAIL  crossings    1 of 2 items passed

Lock, design, size, grid, antenna, parasitics, electrical, corners,
placement, exceptions and constrained passed too. The power and IR figures
are estimates, since the partition's own power was not yet known to this
run (its whole run was still going).

structure listed eight AHB inputs that the slave does not read (``hburst``,
``hprot`` and ``htrans[0]``), and crossings found 480 crossings with no entry.
Both are now in the configuration with their reasons, and a run of the two
checks alone on the same layout passed: structure 7 of 7 and crossings 11 of
11, with the partition's configuration inputs and the scan inputs taken as
listed but not verified.

lvs ended in an error on ``inside/upsr_port``: nothing showed that the
partition's GDS was clean, because the partition's own run, which passed drc
and lvs on that same GDS, had not finished when the top's lvs ran. The top's
lvs is to run again after it. The DRC with the kit's extra rules was still
running on the 8.6 mm2 die when this record was written, and mutants were
run apart (46.7% of 30 and 50% of 20 caught on commit ece5534, before the
run lanes was added).
