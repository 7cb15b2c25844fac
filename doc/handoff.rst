Sorata-UPSR hand-off set
========================

The hand-off set holds every view that chip integration needs of the two
levels, ``upsr_port`` and ``sorata_upsr``, taken from the final routed
database of each. ``make handoff`` builds whatever is out of date and
collects the files in ``build/handoff/upsr_port/`` and
``build/handoff/sorata_upsr/``. Nothing of it is committed.

Contents
--------

Each level's folder holds the same files under the level's name.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
   * - ``<level>.gds``
     - layout, merged from the final DEF with the cells, the RAMs and, at the top, the partition's GDS
     - ``make port-gds``, ``make top-gds``
   * - ``<level>.lef``
     - abstract
     - ``make port-views``, ``make top-views``
   * - ``<level>_slow_1p08V_125C.lib``, ``<level>_typ_1p20V_25C.lib``, ``<level>_fast_1p32V_m40C.lib``
     - timing view of each corner, each written in a session with that corner alone
     - ``make port-views``, ``make top-views``, ``make handoff-top`` for the top's typical view
   * - ``<level>.v``
     - routed netlist with scan, without fill cells
     - ``make port-final``, ``make top-final``
   * - ``<level>_slow_1p08V_125C.spef``, ``<level>_typ_1p20V_25C.spef``, ``<level>_fast_1p32V_m40C.spef``
     - parasitics of each corner
     - ``make port-final``, ``make top-final``, ``make handoff-port`` for the partition's slow and fast
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of the functional and the shift mode
     - ``make top-final``, ``make handoff-port``
   * - ``<level>.odb``, ``<level>.def``
     - routed database, and the same as DEF
     - ``make port-final``, ``make top-final``
   * - ``manifest.rst``
     - every file above with the make target that wrote it, the build file it was copied from, its SHA-256 and the commit (``git describe``)
     - ``make handoff``

A file is copied only when its content differs from the copy, so the
manifest changes only with the content and the commit.

Corners and parasitics
----------------------

The corners are those of sign-off. The RAMs have no view at -40 C, so the
fast corner reads their view at 1.32 V and -55 C.

The flow extracts each level once with the platform's nominal rules. The
typical SPEF is that extraction, and the slow and fast SPEF carry its
capacitance times 1.12 and 0.88, as sign-off derives its own corners from
the same rules. The top's copies are written by its final stage. The
partition's are scaled by ``flow/handoff/scale_spef.tcl``.

Constraints
-----------

The constraints in ``constraints/`` take their port budgets from the mean
clock arrival at the registers once the tree is built. The hand-off copies
are written from the routed database with the parasitics read, so every such
delay stands there against the register clock pin that the arrival was taken
at (``-reference_pin``). The timer then finds that pin's arrival at every
corner. The top's copies are written by its final stages, the partition's by
``flow/handoff/port_sdc.tcl`` at the slow corner. Comments and the reasons of
the exceptions are in the committed constraints only.

Timing views against flat timing
--------------------------------

``make view-check`` compares each of the top's three timing views with flat
timing of both levels. The flat timing reads the routed netlists of both
levels and one SPEF of each corner, stitched at the partition pins by
``scripts/spef_stitch.py``, from the sign-off runs named by ``PORT_RUN`` and
``TOP_RUN`` (by default ``build/signoff/upsr_port`` and
``build/signoff/sorata_upsr``). Its constraints are the functional SDC, in
the same form as the session that wrote the view: without driving cells, and
without derates and uncertainty, which the view's user applies.

The following items are compared, each at zero input slew and a 20 fF load
on outputs:

- the earliest and latest clock arrival of each edge at each clock pin,
  against the timer's clock latency report with the partitions' internal
  latency
- for every input group, the largest setup and hold constraint against each
  clock that the view relates it to, against the flat arrival at the
  capturing pin less its clock arrival, with the pin's own check
- for every output group, the latest and earliest clock-to-output

The tolerance is 2% of the period of the clock that the item is timed by,
or 20 ps where that is larger: 0.147 ns for ``sys_clk``, 0.257 ns for the
``rx_clk`` ports and 0.400 ns for ``hclk``. This is small against the port
budgets, which allow 0.7 ns of ``sys_clk`` skew across the hierarchy. The scan chain ends, the losses
of signal and the resets are bounded by ``set_max_delay`` alone in the
functional mode, so their arcs have no clocked counterpart and are not
compared. An arc of the view that is not measured, a group that flat timing
times but the view leaves out, a missing input and a line of the view that
cannot be read each fail the check.

``make view-check-test`` shows the check failing on a slow view whose
``sys_clk`` tree and ``fab_sof`` clock-to-output were made 10 ns late
(``tests/cases/view_check_late_arcs.sed``), while the other clocks still pass,
on a missing view and on a sign-off run without its netlist.
``VIEW_SOURCE=own`` times the top by the partition's view instead of its
netlist, which is what the view was written from.

Results
-------

The check passed at all three corners with all 70 items of each within
tolerance (run view_check_1), on the layouts built from commit f9ee75a,
which are those of the signed-off commit fd2a29a. The table gives
the range of view less flat timing in ns. A negative setup or clock-to-output
figure means that the view is optimistic there.

.. list-table:: view less flat timing, ns (run view_check_1)
   :header-rows: 1

   * - item
     - slow
     - typical
     - fast
     - tolerance
   * - latency, ``sys_clk``
     - -0.008 to +0.009
     - -0.043 to -0.003
     - -0.053 to -0.009
     - 0.147
   * - latency, ``rx_clk0`` to ``rx_clk3``
     - -0.123 to +0.002
     - -0.052 to +0.029
     - -0.024 to +0.036
     - 0.257
   * - latency, ``hclk``
     - -0.023 to +0.009
     - -0.044 to -0.012
     - -0.052 to -0.024
     - 0.400
   * - setup, line inputs
     - +0.055 to +0.086
     - +0.008 to +0.027
     - -0.006 to +0.003
     - 0.257
   * - hold, line inputs
     - -0.067 to -0.049
     - -0.019 to -0.007
     - -0.005 to +0.002
     - 0.257
   * - setup, AHB inputs
     - -0.158 to -0.045
     - -0.170 to -0.020
     - -0.163 to -0.006
     - 0.400
   * - hold, AHB inputs
     - -0.071 to +0.033
     - -0.062 to +0.001
     - -0.054 to -0.014
     - 0.400
   * - latest clock-to-output, fabric
     - -0.010 to +0.024
     - -0.038 to -0.018
     - -0.052 to -0.036
     - 0.147
   * - earliest clock-to-output, fabric
     - +0.072 to +0.100
     - +0.024 to +0.044
     - -0.000 to +0.011
     - 0.147
   * - latest clock-to-output, AHB
     - -0.379 to -0.071
     - -0.282 to -0.075
     - -0.240 to -0.070
     - 0.400
   * - earliest clock-to-output, AHB
     - -0.072 to -0.025
     - -0.061 to -0.028
     - -0.057 to -0.033
     - 0.400

The views were first written with the constraints' derates in place, which
the model keeps in its setup and hold constraints alone. The line inputs'
setup at slow then stood 0.288 to 0.323 ns above flat timing and failed.
The views are now written without derates (run record view_check_1).

Known limits
------------

- The view is optimistic on the AHB side. ``hrdata`` leaves the block up to
  0.379 ns later at slow than the view says, which is within the 0.400 ns
  tolerance of ``hclk`` but close to it, and the AHB inputs need up to
  0.170 ns more setup than the view states. The cause was not found.
- The partition's views are written with its constraints' derates in place
  as well, so their setup and hold arcs likely carry them.
- Only the functional mode is compared. The shift mode has no view.
- The flat timing used the exports of ``signoff run --only timing`` of each
  level, not those of a whole sign-off run.
- Signal coupling between the two levels' wires is in neither extraction.
