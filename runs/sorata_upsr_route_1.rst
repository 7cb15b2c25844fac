First global route of the top level
===================================

The first global route of the top, after the clock trees and their repair,
did not come near closing. It ran on the netlist of that time, whose read
side was being split by port and ring (9,271 flops). The strip asked for
2.26 million tracks of its 1.56 million, and the vertical layers for far
more than they hold::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          174549        948889          543.62%             0 / 140 / 809709
    Metal3          308724        216230           70.04%            11 /  0 / 29171
    Metal4          509971        734310          143.99%             0 / 44 / 330039
    Metal5          527922        133975           25.38%             6 /  0 / 21859
    TopMetal1        35170        225017          639.80%             0 / 10 / 197542

The router found 9,068 nets that had to leave the middle of the strip, from
1,807 to 2,858 um, across an edge that offered 2,017 tracks. About 4,800 nets
crossed every horizontal cut of the strip between 1,250 and 3,050 um,
against about 2,000 vertical tracks in the strip's 428 um. The half-perimeter
wire of the placed design was 15.3 m, and the 38,727 nets of
two pins alone came to 10.3 m, 266 um each. Most of that was in two kinds of
net: 8,302 from one buffer to the next, at 644 um on average, and 5,882 from
a buffer into a flop's ``SCD`` pin, at 654 um. Both are the scan chains and
the buffers that repair had put on them. Traced from flop to flop, the 9,328
links of the top's chains averaged 1,222 um, and 7,489 were longer than
200 um.

The stitching step was meant to order each chain in bands 50 um high, from
north to south, alternately west to east and back. It sorted by band first
and by position along the band last, so the position decided the order, and
each chain ran up and down the whole strip at every step in x. The order of
the two sorts is now turned round.

Before the cause was found, wider strips were tried on the same netlist, with
a strip of 900, 1,300, 1,700 and 2,100 um in place of 428 um. Each still
overflowed the global routes, the widest by 52,567 tracks at 12% of its
rows, because the broken chains grew with the strip. None of these changes
was kept.

.. list-table:: Placed top, slow corner, ideal clocks, global route before the tree
   :header-rows: 1

   * - figure
     - chains by position
     - chains by band
   * - average chain link
     - 1,222 um
     - 25 um
   * - chain links over 200 um
     - 7,489
     - 37
   * - instances after placement and repair
     - 62,654
     - 47,106
   * - cell area after placement
     - 1,089,901 um2
     - 934,017 um2
   * - global route demand
     - 2,291,662 tracks
     - 540,263 tracks
   * - global route overflow
     - 1,407,596 tracks
     - 64 tracks

Both columns are on the committed split of the read side (9,335 flops) with
the partition's views of that time, global routing with 65% of Metal2, 50% of
Metal3 and 15% of the upper layers kept free. The fault showed the same way
there. The flow then went on through the clock trees to a routed top, which
the next records follow.
