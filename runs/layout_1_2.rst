Layout figures of release 1.1 and of layout 1.2
===============================================

``make layout-figures`` read the routed top of release 1.1, rebuilt from
commit 9171128 with its own constraints, and the routed top of commit
078da77, each with its slow and fast parasitics and the partition's views of
the same build. Each mode and corner ran in a session of its own. The
figures below are taken from its two reports, and from ``report_checks`` on
the same databases for the path that the release 1.1 review named.

Worst paths
-----------

.. list-table:: Worst path of each mode, corner and check
   :header-rows: 1

   * - mode, corner, check
     - release 1.1: group, slack, largest data slew
     - layout 1.2: group, slack, largest data slew
   * - func, slow, setup
     - path delay (``scan_in[1]`` into ``u_port0``), +0.487 ns, 0.096 ns
     - path delay (``scan_in[1]`` into ``u_port0``), +0.514 ns, 0.074 ns
   * - func, slow, hold
     - rx_clk1, +0.263 ns, 0.086 ns
     - rx_clk3, +0.267 ns, 0.082 ns
   * - func, fast, setup
     - rx_clk0, +1.216 ns, 0.033 ns
     - rx_clk1, +1.286 ns, 0.033 ns
   * - func, fast, hold
     - sys_clk, +0.103 ns, 0.028 ns
     - hclk, +0.094 ns, 0.077 ns
   * - shift, slow, setup
     - path delay, +4.399 ns, 0.975 ns
     - path delay, +5.065 ns, 0.214 ns
   * - shift, slow, hold
     - rx_clk1, +0.263 ns, 0.087 ns
     - rx_clk3, +0.267 ns, 0.082 ns
   * - shift, fast, setup
     - path delay, +6.283 ns, 0.350 ns
     - path delay, +6.425 ns, 0.109 ns
   * - shift, fast, hold
     - sys_clk, +0.103 ns, 0.028 ns
     - sys_clk, +0.103 ns, 0.028 ns

The release 1.1 path from ``u_port3/ps_sd[37]`` to
``u_read_sched3.copy_sd[37]``, slow corner, functional mode::

    release 1.1
     2    0.012    0.104    2.944    7.242 ^ u_port3/ps_sd[37] (upsr_port)
     1    0.157    0.987    0.830    8.072 ^ load_slew10002/X (sg13g2_buf_1)
     1    0.188    1.187    1.192    9.264 ^ load_slew10003/X (sg13g2_buf_1)
     1    0.139    0.878    1.011   10.275 ^ load_slew10004/X (sg13g2_buf_1)
     1    0.117    0.741    0.860   11.135 ^ load_slew10005/X (sg13g2_buf_1)
                                     0.495   slack (MET)
    layout 1.2
     2    0.012    0.099    3.043    7.413 v u_port3/ps_sd[37] (upsr_port)
                   0.099    0.000    7.414 v u_read_sched3.copy_sd[37]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                     4.472   slack (MET)

The register now stands beside the partition's pin, and the worst
register-to-register path of sys_clk runs from ``u_selector.record[0]`` into
the state RAM with +0.936 ns and a largest slew of 0.200 ns. Sign-off's
figures of both levels are in the release record.

Cells and wires
---------------

.. list-table:: Routed top
   :header-rows: 1

   * - figure
     - release 1.1
     - layout 1.2
   * - cells in the west strip beyond the plan
     - 52 (32 registers)
     - 0
   * - registers and logic cells in the channels
     - 28 and 6
     - 0 and 0
   * - repeaters in the west strip and the channels
     - 763 and 359
     - 604 and 0
   * - buffers (spares among them)
     - 9,175
     - 10,095 (41)
   * - buffers by drive, ``buf_1`` / ``_2`` / ``_4`` / ``_8`` / ``_16``
     - 6,515 / 816 / 1,200 / 542 / 102
     - 5,890 / 1,923 / 1,548 / 611 / 123
   * - inverters (spares)
     - 8,360
     - 9,531 (82)
   * - delay cells
     - 436
     - 438
   * - signal wire, routed
     - 4,016,851 um
     - 3,722,947 um
   * - Metal5 wire, all nets
     - 417,418 um
     - 278,911 um
   * - longest signal net
     - 3,037 um (``test_mode``)
     - 3,510 um (``test_mode``)
   * - longest net of the logic
     - 2,093 um
     - 1,730 um (``u_clk_ctrl.rx_region[1].step``)

The longest nets of layout 1.2 and their repeaters are listed in the plan
under "Long wires". Nothing was checked here that the sign-off command or
the floorplan check judges. The spares count in the buffer and inverter
figures.

Release 1.2
-----------

``make layout-figures`` on the routed top of release 1.2 (the layouts of
run release_1_2_r3, top ``final.def`` ``949478a1…``, rebuilt from commit
2dadfab), with its slow and fast parasitics and the partition's views of the same build:

.. list-table:: Worst path of each mode, corner and check, release 1.2
   :header-rows: 1

   * - mode, corner, check
     - group, slack, largest data slew
     - path
   * - func, slow, setup
     - path delay, +0.165 ns, 0.119 ns
     - ``scan_in[1]`` into ``u_port0``, one ``sg13g2_buf_8`` and eight ``sg13g2_inv_8``
   * - func, slow, hold
     - rx_clk1, +0.279 ns, 0.124 ns
     - ``u_clk_ctrl.rx_region[1].step`` to its reset synchronizer's first stage
   * - func, fast, setup
     - rx_clk3, +1.232 ns, 0.035 ns
     - ``rx_data3[3]`` into ``u_port3``
   * - func, fast, hold
     - hclk, +0.101 ns, 0.038 ns
     - ``u_ahb_regs.lock_tgl_last[1]`` to ``u_ahb_regs.addr_q[8]``
   * - shift, slow, setup
     - path delay, +5.052 ns, 0.242 ns
     - ``u_clk_ctrl.rx_region[3].state[2]`` to its status synchronizer
   * - shift, slow, hold
     - rx_clk1, +0.280 ns, 0.124 ns
     - as in the functional mode
   * - shift, fast, setup
     - path delay, +6.404 ns, 0.153 ns
     - as at the slow corner
   * - shift, fast, hold
     - hclk, +0.101 ns, 0.038 ns
     - as in the functional mode

The ``scan_in[1]`` path had +0.514 ns on the layout of 078da77. Its input
delay is the latency of the sys_clk register nearest the clock's mean
(5.451 ns late), its nine repeaters take 1.02 ns and the partition's view
asks 0.711 ns of setup. The longest nets are the ``test_mode`` chain (15
nets, 11,911 um, 14 repeaters) and a tie-high chain (10 nets, 9,675 um, 9
repeaters); the routed wire, supply nets excluded, is 3,912,685 um.
