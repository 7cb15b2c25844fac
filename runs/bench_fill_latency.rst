Fill latency against its bound
==============================

A stored byte must reach its path's fill count within one rx_clk plus six
sys_clk cycles, 56.9 ns from the rx_clk edge that writes it. The bench used
to infer only an interval for that latency from the justifications and to
check that the interval stayed consistent. The fault
``fill_latency_past_bound`` (four more sys_clk stages on the synchronized
write pointers, so the fill is current eight edges or 58.8 ns after the
write) passed every run of release_1_0 and was kept in
``signoff/pending``.

The checker now turns every justification sample into byte ages, from the
write edge to the edge whose fill the H1 takes, with the port timing given in
the specification (Read side, Fill latency). A byte missing from a sample
counts one sys_clk cycle later at the earliest, and one more cycle is
allowed for a synchronizer that resolves late in silicon. A byte missing
more than 42.2 ns after its write is therefore a failure. Ordinary traffic
does not reach the 1.9 ns between 42.2 ns and the 44.1 ns at which the
fault's copies start to count a byte. Under the fault the lanes run came
closest, with a byte missing at 41.2 ns.

The offset run therefore ends with one placed byte. It picks an output path
that sent no justification at its last H1 and is free to adjust at the next,
and stretches one high phase of its copy's rx_clk. At the next H1 sample,
byte r+6 is then 43.0 ns old, bytes r to r+5 are older and byte r+7 is not
yet written. A fill that counts the byte is 7 and sends no justification.
One that misses it is 6 and increments. The run fails as well if the byte
lands more than 0.2 ns away from 43.0 ns, or if the path loses its copy
first.

With the fault planted (``signoff run`` on a copy of the configuration that
holds only this fault, ``--only faults``) the offset run fails::

    caught by bench:run/test=offset: BENCH FAIL 2 errors, first: output path 0 frame 10:
    fill latency past 56.9 ns, byte 7239 of copy 0 is missing from the fill 43.0 ns
    after its write, so it counts 57.7 ns after it at the earliest

Results
-------

The ages are the oldest byte found missing and the youngest found counted
over the lanes, paths and offset runs. The threshold lies between them and
is a whole number of sys_clk cycles, which gives the worst latency in
simulation and, with the late synchronizer cycle, in silicon.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - placed byte (43.0 ns)
     - oldest missing / youngest counted
     - worst latency, simulation / silicon
   * - as committed
     - pass, 7 of 7 runs
     - counted
     - 9.0 / 20.0 ns
     - 22.0 / 29.4 ns
   * - three more stages
     - pass, 7 of 7 runs
     - counted
     - 36.5 / 37.5 ns
     - 44.1 / 51.4 ns
   * - four more stages
     - fail, offset run
     - missing, increment
     - 43.0 / 45.2 ns
     - 51.4 / 58.8 ns

The committed RTL was run with ``signoff run signoff/sorata_upsr.toml
--only bench``, the four-stage fault by the faults check, and the
three-stage variant by hand on a scratch copy of the RTL with the same
testbench, all seven runs. Neither variant is committed.

Run times
---------

The machine was shared and loaded, so the wall times move by a few seconds
between runs of the same bench. The simulated time changes in the offset run
alone, by 2.3 output frames.

.. list-table::
   :header-rows: 1

   * - run
     - before, wall
     - after, wall
     - before, simulated
     - after, simulated
   * - workload
     - 9.2 s
     - 8.7 s
     - 854 us
     - 854 us
   * - paths
     - 13.4 s
     - 16.0 s
     - 1,330 us
     - 1,330 us
   * - resets
     - 10.3 s
     - 10.3 s
     - 1,299 us
     - 1,299 us
   * - offset
     - 8.9 s
     - 10.5 s
     - 1,011 us
     - 1,293 us
   * - idle
     - 0.2 s
     - 0.2 s
     - 42 us
     - 42 us
   * - lanes
     - 18.7 s
     - 17.4 s
     - 1,384 us
     - 1,384 us
   * - directed
     - 11.0 s
     - 10.6 s
     - 2,957 us
     - 2,957 us
   * - all
     - 72 s
     - 73 s
     -
     -

Not checked
-----------

The two port offsets (27 rx_clk cycles from capture to pointer, three
sys_clk cycles from fill to launch) are stated in the specification from
the RTL's pipeline. The bench cannot see them at the ports, so a change of
either depth would shift every age it computes, the placed byte's included,
without a failure. The three-stage variant's ages (36.5 ns missing, 37.5 ns
counted around its threshold of 36.7 ns) show the two offsets right to
within a nanosecond. The gate-level runs were not repeated. The ``model``
run, which is not one of the seven, failed before and after this change with
"output path 6 frame 9: switch in frame 8, 3 frames after the previous
pointer event", and the bound check within it passed. Its behavioral read
side switched one frame early, which commit 0231a37 mended.
