First routed partition
======================

Global routing ran with 65% of Metal2's capacity kept free, 50% of Metal3's
and 15% of Metal4's and Metal5's, after a diode had been placed beside each
of the 164 input pins. The first routes overflowed 292 tracks, and the route
ended without overflow::

    Layer         Resource        Demand        Usage (%)
    Metal2          117498         40980           34.88%
    Metal3          215040         67766           31.51%
    Metal4          287775         51843           18.02%
    Metal5          367885         73043           19.85%
    Total           988198        233632           23.64%

On the global routes setup was met everywhere, and rx_clk missed hold by
0.023 ns at the fast corner on two ends. Repair on the global routes added
249 buffers for slew and load and 307 hold cells, and the antenna repair
found nothing to mend. Plain fill went in before the detailed route, which
ended clean in three passes (105, 2 and 0 violations) and cured the antenna
faults that it met on the way.

The final stage found no router DRC violation, no antenna violation and no
wiring fault. After extraction with the platform's nominal rules:

.. list-table::
   :header-rows: 1

   * - group
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - sys_clk
     - 0.977
     - 0.278
     - 2.275
     - 0.091
   * - rx_clk
     - 1.058
     - 0.236
     - 0.599
     - 0.077
   * - crossings (path delay)
     - 4.149
     - none
     - 6.021
     - none
   * - recovery and removal
     - 0.797
     - 0.856
     - 2.199
     - 0.134

The worst fast-corner setup is the line input into the capture registers,
whose clock arrives earlier at that corner while the input keeps its delay.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers' mean
     - first
     - last
     - RAMs' mean
     - spread
   * - sys_clk
     - slow
     - 0.799
     - 0.757
     - 0.830
     - 0.803
     - 0.073
   * - rx_clk
     - slow
     - 1.378
     - 1.311
     - 1.431
     - 1.359
     - 0.121
   * - sys_clk
     - fast
     - 0.348
     - 0.332
     - 0.358
     - 0.342
     - 0.026
   * - rx_clk
     - fast
     - 0.588
     - 0.559
     - 0.614
     - 0.581
     - 0.056

Sign-off checks
---------------

A draft sign-off configuration on the final DEF ran the groups placement,
macros, grid, routing, antenna, corners, parasitics, slack, clocks and
electrical. The first run failed one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 113 ports meet logic with no buffer or pad between:
            cfg_path_en[0], cfg_path_en[10], cfg_path_en[11], cfg_path_en[12], cfg_path_en[13] and 108 more

These were the 80 ``cfg_*`` inputs, which go straight to their synchronizers,
and the 33 line inputs, which go straight to the capture registers. The scan
stitching stage now puts a buffer on every input and output port before its
repair. With that, the ten groups passed. Sign-off extracts at maximum and
minimum RC (the nominal capacitance times 1.12 and 0.88):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup slack, functional mode
     - 0.774 ns (recovery from ``sys_rst_n``)
     - 0.794 ns
     - 0.611 ns (``rx_data`` into the capture registers)
   * - hold slack, functional mode
     - 0.242 ns
     - 0.132 ns
     - 0.065 ns (``write_enable`` into a RAM's ``A_MEN``)
   * - rx_clk mean arrival
     - 1.455 ns
     - 0.910 ns
     - 0.599 ns
   * - sys_clk mean arrival
     - 0.862 ns
     - 0.553 ns
     - 0.376 ns

Shift mode met setup by 5.9 ns and hold by the same slacks as the functional
mode. Port registers lay within 0.066 ns of their clock's mean, and the
clock slew at the registers was 66.6 ps at the typical corner.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization (cells and RAMs over the core)
     - 56.9%
   * - cells without fill
     - 25,541 and four RAMs, of them 7,217 flops, 980 clock gates, 5,914 buffers, 1,007 hold cells and 164 diodes
   * - signal wire
     - 1,707 mm, 35% of it on Metal3
   * - static drop at the slow corner
     - VDD 0.24%, VSS 0.36%

Run time and memory on 8 threads, with other jobs on the machine:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis (4 threads)
     - 3.7 s
     - 227 MB
   * - floorplan to grid
     - 1.3 s
     - 67 MB
   * - global placement
     - 7.0 s
     - 327 MB
   * - scan stitching, reset trees, port buffers, repair
     - 2.0 s
     - 225 MB
   * - placement report
     - 0.8 s
     - 170 MB
   * - clock trees and repair
     - 33.6 s
     - 716 MB
   * - global route and repair
     - 10.1 s
     - 849 MB
   * - fill and detailed route
     - 6.6 s
     - 721 MB
   * - final checks, extraction, drop
     - 7.5 s
     - 702 MB
   * - abstract
     - 0.2 s
     - 166 MB
   * - timing view, each corner
     - 4.1 to 5.3 s
     - 449 MB

The abstract is ``build/upsr_port/upsr_port.lef`` and the timing views are
``upsr_port_slow.lib``, ``upsr_port_typ.lib`` and ``upsr_port_fast.lib`` in
the same folder, each written in a session of its own corner with the
constraints' driving cells left out. The clock-to-output of ``st_rd_data[0]``
reads 2.22 ns in the slow view, 1.40 ns in the typical one and 0.94 ns in the
fast one. The views leave out the crossings' exceptions that end on inner
pins, so they are tighter there than the layout.

Not done here: DRC and LVS on the GDS, the drop with the top's feed points,
power from the workload, and sign-off's function, logic and constraint groups.
