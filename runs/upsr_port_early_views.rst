Early sign-off run on the placed partition
==========================================

The first early sign-off run read the placed DEF and stopped before any
timing check::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The layout had been built from the kit's own technology LEF, which names its
TopMetal1 via rule ``viaTop1Array``. Sign-off reads the flow platform's copy
of the kit, whose technology LEF names the same rule ``viagen56`` and differs
in the TopMetal1 pitch (2.28 against 3.28 um) and the via enclosures. Its
cell Liberty is also a revision older.

Synthesis and every layout stage now read the platform's technology and cell
LEFs and its cell Liberty, and the RAM's views from the kit.

The second run then showed that sign-off refuses
``-network_latency_included``, which the line inputs had used to keep the
planned rx_clk insertion off the external launch before the tree. The
constraints now give those inputs 4.6 ns less delay before the tree instead,
and the written delays of 5.8 and 0.3 ns after it. The scan ports in shift
took the functional boundary share.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - after the fix
   * - sdc
     - not run (DEF refused)
     - 21 of 21
   * - constrained
     - not run
     - 19 of 19
   * - exceptions
     - not run
     - 3 of 3

The run used a draft configuration, since the partition's sign-off
configuration was not written yet. Its port entry only tightened the
boundary budgets to those of the constraints. Taps need no check on this
kit.
