Top's timing views against flat timing
======================================

The first ``make view-check`` compared the top's slow view with flat timing
of both levels. The layouts were built from commit f9ee75a, whose RTL,
constraints and layout scripts are those of the signed-off commit fd2a29a. The flat timing read the exports and parasitics of
``signoff run --only timing`` on each level, which passed its eight timing
checks at both levels (partition setup 0.393 ns and hold 0.063 ns, top
0.296 ns and 0.081 ns).

The view failed on 8 of its 70 items. Every line input's setup constraint
stood 0.288 to 0.323 ns above flat timing, where the tolerance of the
``rx_clk`` ports is 0.257 ns::

    FAIL slow setup rx_data2 (rx_clk2)      view  -2.351  flat  -2.674  difference +0.323  tolerance 0.257 ns
    PASS slow hold rx_data2 (rx_clk2)       view   3.222  flat   3.062  difference +0.160  tolerance 0.257 ns
    FAIL slow setup rx_fs0 (rx_clk0)        view  -2.367  flat  -2.655  difference +0.288  tolerance 0.257 ns

Cause
-----

Setup and hold of every input stood above the timing of the view's own
inputs (the top's netlist with the partition's view) by 0.14 to 0.21 ns at
slow, both in the same direction, while the clock tree paths and the
clock-to-output arcs agreed within 0.12 ns. A shift of both checks the same
way is what 5% derates give on the data and the clock path. The view was
written with the functional constraints' derates in place. A view written in
the same session after ``unset_timing_derate`` met the view's own inputs
within 0.03 ns on the line inputs (``rx_data0`` setup -2.583 ns against
-2.553 ns, hold 2.988 ns against 3.015 ns), and its clock arcs did not move.

Fix
---

``flow/sorata_upsr/handoff.tcl`` takes the derates out before it writes the
model, at every corner. The view's user applies its own.

.. list-table:: slow corner, view less flat timing in ns
   :header-rows: 1

   * - item
     - with derates
     - without
   * - setup of the line inputs
     - +0.288 to +0.323
     - +0.055 to +0.086
   * - hold of the line inputs
     - +0.158 to +0.180
     - -0.067 to -0.049
   * - setup of the AHB inputs
     - +0.037 to +0.179
     - -0.158 to -0.045
   * - hold of the AHB inputs
     - +0.093 to +0.225
     - -0.071 to +0.033
   * - items failed
     - 8 of 70
     - 0 of 70

After the fix the views of all three corners pass. The figures are in the
hand-off set's description.

Not checked
-----------

The partition's views are written the same way (``flow/upsr_port/views.tcl``),
so their setup and hold arcs likely carry the partition's derates too, and
the top's timing, which derates them again, counts them twice. That script
was not changed here. The check compares the functional mode alone.
