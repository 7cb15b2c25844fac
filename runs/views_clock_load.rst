Partition views with sign-off's extraction
==========================================

The top balances its trunks on the partition's Liberty views, which give
the clock latency from each clock pin to the partition's earliest and latest
register as tables over the slew at that pin. Those views read the clock
latency early against flat timing of both levels, and the top's flow added
a fixed allowance of 0.09 ns (sys_clk) and 0.06 ns (rx_clk) to them (run
sorata_upsr_clock_flat).

Cause
-----

The views were extracted from the database, whose layer settings hold 2 ohms
per cut on Via1 to Via4 where the technology LEF gives 20, and with the
nominal capacitance at every corner. Sign-off extracts with the LEF's cut
resistance and with the capacitance times 1.12 at the slow corner and 0.88 at
the fast one. At the slow corner the two causes add up as follows, for the
earliest register at the pins' slew in the top (0.48 ns on sys_clk, 0.60 ns
on rx_clk):

.. list-table:: slow view of the same partition layout
   :header-rows: 1

   * - extraction
     - sys_clk pin fF
     - sys_clk latency ns
     - rx_clk pin fF
     - rx_clk latency ns
   * - database, nominal (before)
     - 55.4
     - 0.879
     - 79.6
     - 1.167
   * - database, capacitance times 1.12
     - 60.9
     - 0.897
     - 87.1
     - 1.194
   * - LEF cuts, capacitance times 1.12 (after)
     - 60.9
     - 0.928
     - 87.1
     - 1.235

Fix
---

``flow/upsr_port/views.tcl`` now sets the LEF's cut resistances in the
session, extracts, and reads the SPEF scaled by the corner's factor
(``flow/common/parasitics.tcl``) before it writes the view. The allowance in
``flow/sorata_upsr/figures.tcl`` is removed. The partition's layout is
unchanged, and the top was synthesized and laid out again on the new views.

On the first rebuild, global placement left two registers of the AHB bank
(``port_cfg[2].threshold[12]`` and ``port_cfg[3].threshold[12]``) over
partition u_port1, and the legalizer moved them into the channel between
ports 1 and 2, 800 and 900 um from the rest of their banks. The trees of
their two gates reached out to them through the channel, which made both
banks late, and sign-off failed::

    port_skew/func/slow_1p08V_125C/hclk fail 0.60177 ns (at most 0.6),
    u_ahb_regs.port_cfg[2].threshold[13]$_DFFE_PP0P_/CLK at 3.326, mean 2.725;
    2 of 443 port registers over

The top's placement now moves a register that lies more than 200 um from the
median of its clock gate's bank to that median, and each inferred gate to the
middle of its registers, before the legalizer runs. Three registers moved on
the second rebuild.

Results
-------

The layouts are main's commit f9ee75a (before), the first rebuild (placement
without the register move) and the second rebuild. Each top was read by
``signoff run signoff/sorata_upsr.toml --only timing``, and the partition's
parasitics by a ``--only parasitics`` run of main's partition, whose layout
is the same in all three. The view latency is from ``make view-latency``.

.. list-table:: view latency less flat latency, slow corner, earliest / latest register, ns
   :header-rows: 1

   * - clock
     - before
     - first rebuild
     - second rebuild
   * - sys_clk, u_port0 to u_port3
     - -0.069 / -0.073
     - +0.013 / +0.012 to +0.013
     - +0.013 / +0.012 to +0.013
   * - rx_clk, u_port0 to u_port3
     - -0.085 to -0.089 / -0.083 to -0.087
     - +0.023 / +0.026
     - +0.023 / +0.025 to +0.026

Every row of the second rebuild passes the bound of 0.03 ns, and every row
before fails it. The views now read 0.01 to 0.03 ns late, so the
partitions' registers arrive that much earlier than the top's own table
says.

.. list-table:: top sign-off, timing group
   :header-rows: 1

   * - figure
     - before
     - first rebuild
     - second rebuild
   * - setup, func slow, ns
     - 0.296
     - 0.119
     - 0.202
   * - hold, func slow, ns
     - 0.306
     - 0.317
     - 0.312
   * - hold, func fast, ns
     - 0.081
     - 0.093
     - 0.097
   * - setup, shift slow, ns
     - 2.750
     - 2.623
     - 2.599
   * - hold, shift fast, ns
     - 0.081
     - 0.093
     - 0.097
   * - hclk port skew, slow, ns (limit 0.6)
     - 0.263
     - 0.602
     - 0.239
   * - sys_clk port skew, slow, ns (limit 0.5)
     - 0.025
     - 0.018
     - 0.054
   * - groups passed
     - 8 of 8
     - 7 of 8
     - 8 of 8

The worst setup path of the second rebuild is ``scan_in[1]`` to
``u_port0/scan_in[1]`` in the functional mode, as before. The partition's
own timing group, run again on its unchanged layout with the new views in
place, passes all 8 checks with 0.393 ns of setup and 0.063 ns of hold slack.

The flat clock table (``make clock-table``) of the second rebuild passes every
row:

.. list-table:: flat, stitched, slow corner
   :header-rows: 1

   * - region
     - mean ns
     - spread ns
     - target
   * - sys_clk u_port0 to u_port3
     - 5.130, 5.116, 5.061, 5.185
     - 0.071
     - 5.1 +- 0.1, spread 0.5
   * - sys_clk top
     - 5.130
     - 0.329
     - 5.1 +- 0.1, spread 0.5
   * - sys_clk across the hierarchy
     - 5.128
     - 0.329
     - spread 0.7
   * - rx_clk0 to rx_clk3
     - 4.586, 4.562, 4.555, 4.560
     - 0.145
     - 4.6 +- 0.1, spread 0.5
   * - hclk
     - 2.737
     - 0.361
     - 2.7 +- 0.1

The top's offset from 5.1 ns leaves the fabric port 2.574 ns of setup and
0.465 ns of hold slack. The clock table was not run on the other two
layouts.

``make flat-timing`` on the second rebuild, with both levels' parasitics
stitched, passes every group in both modes at both corners:

.. list-table:: flat timing, worst slack in ns
   :header-rows: 1

   * - check
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - setup sys_clk / rx_clk0
     - 0.312 / 2.434
     - 3.068 / 1.163
     - 42.964 / 41.322
     - 46.926 / 46.375
   * - hold sys_clk / rx_clk0
     - 0.234 / 0.219
     - 0.075 / 0.050
     - 0.234 / 0.219
     - 0.075 / 0.050
   * - partition to top, setup / hold
     - 0.443 / 1.057
     - 4.683 / 0.337
     - 43.095 / 1.057
     - 47.335 / 0.337
   * - top to partition, setup / hold
     - 1.818 / 1.276
     - 5.214 / 0.486
     - 7.935 / 1.276
     - 11.162 / 0.486

Wire over the partitions
------------------------

``make wire-over-partitions`` measures the top's routed wire inside each
partition's outline. The partition's abstract obstructs Metal1 to TopMetal1
over its whole outline, so the top's signal and clock wires reach only the
pins. The figures are the same for all four partitions, and the same before
and after:

.. list-table:: top's wire inside one partition's outline
   :header-rows: 1

   * - layer
     - wire or strap
     - nets
     - beyond the 1 um band at the edge
   * - Metal3
     - 251.1 um
     - 433
     - none
   * - Metal5
     - 98.6 um
     - 170
     - none
   * - other signal layers
     - none
     - 0
     - none
   * - TopMetal2
     - 104,021 um2 VDD and 112,022 um2 VSS (6.4% and 6.9% of the outline, VSS 6.4% on u_port3)
     - VDD, VSS
     - straps

Not extracted
-------------

Each level is extracted on its own and the two are stitched at the
partition pins, so coupling between the two levels' wires is not extracted.
That covers the top's pin stubs (about 0.6 um per boundary net) beside the
partition's wires at its edge, the top's channel wires beside the
partition's wires along its edge, and the top's TopMetal2 straps over the
partition's Metal5 and TopMetal1. The straps would add capacitance to ground
on the partition's upper wires, which makes them slower. The stubs and the
channel wires would add coupling capacitance to signals of the other level,
which can shift delays either way where both switch together and can couple
noise into them. None of this has been extracted or analysed, and
crosstalk is not part of the flow's or sign-off's timing.

Not run
-------

No whole sign-off run was made on these layouts, and the idle ratio and the
IR drop were not measured on them. The second layout was built with scripts that differed
from the committed ones only in comments. The committed scripts then rebuilt
it from the floorplan on, and its final DEF was the same byte for byte.

``make view-latency-test`` passes on the second rebuild: with the fast view in
place of the slow one, every row fails (u_port0 sys_clk -0.529 / -0.568 ns).
The comparison failed every row on the views before the fix as well.
``make wire-over-partitions`` fails without a database or on one without the
four partitions.
