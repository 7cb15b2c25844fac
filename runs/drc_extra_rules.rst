DRC with the kit's extra rules on the release layouts
=====================================================

A release of over 10,000 cells runs the sign-off DRC without the kit's
extra rules, so runs release_1_0 and release_1_0_r2 checked both levels
with 590 rules. Run drc_extra_rules ran the same check outside a release
(``signoff run signoff/<level>.toml --only drc``) on the build of run
release_1_0, the top on 4 threads and the partition on 2, beside other
jobs. Without the release bars the command adds the extra rules and checks
862 in all.

.. list-table::
   :header-rows: 1

   * - level
     - rules
     - violations
     - wall time
   * - ``upsr_port``
     - 862
     - 0
     - 5,270 s
   * - ``sorata_upsr``
     - 862
     - 0
     - 2,390 s

Both runs report::

    PASS  drc          3 of 3 items passed
            note: density was not checked

The top checks each partition as a black box, which the partition's own run
covers, and neither level looks inside the kit's RAMs.

Run release_1_0_r2 rebuilt both levels from a fresh clone of commit
43357aa. Its final DEFs have the same SHA-256 as those of release_1_0
(``8760ea81…`` for the partition, ``7b8f8d1b…`` for the top), and
``scripts/gds_same.py`` finds both GDS files the same record by record
apart from the write times in their headers, so this run holds for the
layouts of release_1_0_r2 as well. The script was seen to fail on the
partition's GDS against the top's and on a cut file.

Density was checked in neither run, as the command's note says, and metal
density stays unchecked at both levels.

Release 1.2
-----------

The same check ran on the layouts of release 1.2 (the development build of
commit 2dadfab, whose final DEFs equal those of run release_1_2_r3), beside
other jobs:

.. list-table::
   :header-rows: 1

   * - level
     - rules
     - result
     - wall time
   * - ``upsr_port``
     - 862
     - ``PASS  drc  3 of 3 items passed``
     - 2,290 s on 2 threads
   * - ``sorata_upsr``
     - 862
     - ``PASS  drc  3 of 3 items passed``
     - 6,343 s on 4 threads

Density was again not checked.
