Partition grid with Metal5 straps between the rails
===================================================

The grid stage had stopped on unrepaired channels whenever Metal5 straps
crossed the cells, so the partition ran with Metal1 rails joined straight to
TopMetal1. The channels of a new trial lay between the Metal5 straps, one for
each gap, for one net at a time::

    [WARNING PDN-0178] Remaining channel (10.0800, 18.6800) - (669.6000, 34.2400) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (10.0800, 48.9200) - (669.6000, 64.4800) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 and the rails both run horizontally. A strap whose offset is a whole
number of rows lies over a rail, and where that rail belongs to the other
net the strap blocks every via stack from the rail to TopMetal1 along its
whole length. Connecting Metal1 to Metal5 does not help, since the two layers
never cross.

.. list-table::
   :header-rows: 1

   * - Metal5 straps
     - channels left
   * - 1.6 um, 60.48 um pitch, offset 15.12 um (on a rail)
     - 33
   * - the same, Metal1 joined to Metal5 only
     - 3, over most of the core
   * - the same over a rail of its own net, Metal1 joined to Metal5 and TopMetal1
     - 17
   * - 1.0 um, 30.24 um pitch, offset 7.56 um (on a rail)
     - 2, over the whole core
   * - 1.0 um, 30.24 um pitch, offset 9.45 um (midway between rails)
     - 0
   * - 1.6 um, 60.48 um pitch, offset 17.01 um (midway between rails)
     - 0

The grid now has 1.6 um Metal5 straps at a pitch of 16 rows (60.48 um), each
midway between two rails, joined to the TopMetal1 straps. The rails still
reach TopMetal1 by stacked vias, which now pass between the Metal5 straps.
The RAMs keep their own Metal5 straps across their Metal4 supply pins. Both
nets pass ``check_power_grid``.

Static drop
-----------

On the routed partition at the slow corner, with an input activity of 0.1,
the estimated power was 43.4 mW. Fed over all its TopMetal1 pins, the drop
was:

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - share of 1.08 V
   * - VDD
     - 2.55 mV
     - 0.24%
   * - VSS
     - 3.88 mV
     - 0.36%

The partition's share is 1.5% of the supply. These are estimates: the
activity is a default rather than the workload's, and the feed points are
the whole TopMetal1 straps, not the top's TopMetal2 crossings.
