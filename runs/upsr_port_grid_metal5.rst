Partition grid with Metal5 straps over the cells
================================================

The plan gives the partition's grid as Metal5 horizontal and TopMetal1
vertical straps, with Metal1 rails under them. The first grid stage put
1.5 um Metal5 straps at a 60 um pitch over the whole core, joined to the
TopMetal1 straps, and the rails joined to TopMetal1 by stacked vias.

pdngen stopped on the partition's first synthesized netlist::

    [WARNING PDN-0178] Remaining channel (10.0800, 33.8000) - (714.7200, 49.3600) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (10.0800, 64.0400) - (714.7200, 79.6000) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Each channel is a band about 15 um high around a Metal5 strap, in which the
rails of that strap's net have no via stack up to TopMetal1. The bands
follow the straps at every width tried. Other variants failed the same way:

.. list-table::
   :header-rows: 1

   * - Metal5 straps
     - channels left
   * - 1.5 um, 60 um pitch, centred between the straps of the other net
     - 22
   * - 0.8 um, 60.48 um pitch, between two rails
     - 16
   * - 1.5 um over a rail of the same net, with a Metal1 to Metal5 connection added
     - 26

The grid therefore keeps Metal5 for the RAM straps, where it crosses the
RAMs' upright Metal4 supply pins, and joins the rails straight to the
TopMetal1 straps. The stage then builds, and both nets pass
``check_power_grid``.

Sizing
------

The partition's share of the static drop is 1.5% of the supply. With the
placed netlist at an input activity of 0.1 and no clock tree, the estimated
power is 46 mW, and the static drop with the TopMetal1 straps as sources is:

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - share of 1.08 V
   * - VDD
     - 2.67 mV
     - 0.25%
   * - VSS
     - 1.73 mV
     - 0.16%

TopMetal1 straps of 3 um at a 60 um pitch leave a factor of six to the
share, which covers the clock tree's power and the feed from the top's
TopMetal2 at its own pitch rather than along the whole strap. RAM straps are
2 um at a 15 um pitch, nine pairs over each RAM. The figures are estimates
before the clock tree and without the top's grid.

Not done: a drop figure with the top's TopMetal2 feed points as sources,
which needs the top's grid.
