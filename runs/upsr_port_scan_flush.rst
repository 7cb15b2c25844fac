Scan shift flush of the routed partition
========================================

The flush ran on the routed partition's netlist (``final.v`` of the final
stage, about 25,000 cells and 7,217 scan flops). The chain trace reads the
netlist and follows each ``scan_out`` back through Q and SCD, and through the
delay cells and buffers that hold repair put on the scan paths, to its
``scan_in``. The simulation then shifts each clock's chains with that clock
alone at 50 ns, with ``scan_en`` and ``test_mode`` high and the resets
released. Every flop starts at X, so the first known bit at ``scan_out`` gives
the chain's length, which must equal the traced length, and the learned
lengths of a clock's chains must add up to its scan flops. Each chain carries
a walking 1, a walking 0 and 384 pseudo-random bits of its own seed. Every
clock gate's output is compared with its clock in both halves of every shift
cycle.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - traced flops
     - length from the flush
     - pattern
   * - 0
     - rx_clk
     - 6,347
     - 6,347
     - 448 of 448 bits
   * - 1
     - sys_clk
     - 870
     - 870
     - 448 of 448 bits

All 980 clock gates take ``scan_en`` on SCE without inversion, and each
followed its clock on every shift cycle. The whole check took
5 s, 2 s of it in the simulator for 8,241 shift cycles::

    PASS chain 0 on rx_clk: 448 pattern bits out after exactly 6347 cycles
    PASS chain 1 on sys_clk: 448 pattern bits out after exactly 870 cycles
    PASS rx_clk: chains 0 shift 6347 of its 6347 scan flops
    PASS sys_clk: chains 1 shift 870 of its 870 scan flops
    PASS 980 clock gates followed their clock on every shift cycle
    SCAN FLUSH PASS upsr_port in 5 s

Failure cases
-------------

The kept case ties SCD of ``gen_engine[0].u_engine.ais`` low in a copy of the
netlist. The trace stops at the constant after 2,350 flops, and the flush
itself fails on the chain, which ``scan-flush-test`` requires::

    FAIL chain 0 on rx_clk: 228 of 448 pattern bits wrong after 2350 cycles, first bit 0
    FAIL rx_clk: chains 0 shift 2350 of its 6347 scan flops

A second copy, not kept as a case, tied SCE of one clock gate
(``clockgate$_100``) low. The trace named the gate, chain 0 never gave a known
bit, and the gate check reported 1 of 980 gates not following its clock.

Top level
---------

The top's final netlist does not exist yet, so ``top-scan-flush`` fails with
``netlist build/sorata_upsr/final.v missing``. To ready the bench, the flush
ran on a netlist written from the top's placed DEF with the routed partition
as its four instances (about 115,000 cells). It passed on all 15 chains in
27 s, 13 s of it in the simulator for 33,000 shift cycles. This is not a
result for sign-off, since that netlist has no clock trees or hold cells.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0, 2, 4, 6
     - rx_clk0 to rx_clk3
     - 6,347
   * - 1, 3, 5, 7
     - sys_clk
     - 870
   * - 8, 9
     - sys_clk
     - 4,171 and 4,182
   * - 10
     - hclk
     - 534
   * - 11 to 14
     - rx_clk0 to rx_clk3
     - 12

All 3,929 clock gates (980 in each partition and the top's nine region gates)
followed their clocks.
