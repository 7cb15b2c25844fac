Engine count of the partition
=============================

PI_ENGINES had been left at 4, the count of the plan, without a measurement
at the other accepted counts. ``make port-engines`` synthesizes the partition
from copies of the RTL with the default set to 2, 3 and 4, and runs the six
bench runs of the time (workload, paths, resets, offset, idle, lanes) on the
whole block built from each copy. Line path 47, the last path of the last
pair, takes an input increment and a decrement on every port (run lanes on
the working copies, run paths on the protection copies of ports 1 and 3),
and the output must send every byte of it without a break, so a decision
that missed its H3 byte at the writer would fail at the output. A scratch
copy with the store writer 2 beats behind capture in place of 24 failed
both runs at two engines. The table is from the sweep on commit 39af0e4::

    engines   cells   flops   logic  area_um2  beats  bench
    2         18374    7521    8782    728030   9720  6 passed, 0 failed
    3         18310    7375    8879    720453   9720  6 passed, 0 failed
    4         17511    7217    8400    706422   9720  6 passed, 0 failed

Cells are counted without the four RAMs, and the area includes them. An
earlier sweep on commit 0669b64, before the last-pair checks, gave the same
counts and the same verdicts.

Fewer engines do not make the partition smaller. The dispatcher hands out
PI_ENGINES pairs a step, so two engines need 24 steps for the 48 pairs where
four need 12, and the pair queue must hold what arrives in the twelve H2
beats beyond what the engines take meanwhile: 4 entries of 16 bits at four
engines, 16 at three and 28 at two. The extra queue flops and the wider
per-engine views of the path table outweigh the engines saved. Four engines
come nearest the 15,000-cell estimate, so the default stays 4 and the RTL is
unchanged. Throughput is 9,720 beats per frame at every count.
