Bench runs at other lane counts
===============================

A fault in the early shift of ``peak_search``, held one step longer
(``int'(step) <= LAG_LANES - 2`` for ``LAG_LANES - 3``), passed every test.
That form is built only when the last pass has a single lane, which in the
interface's range of 6 to 12 is 8 lanes, and the sign-off bench runs the
design at the default of 6 alone. The RTL is unchanged.

Probe and check
---------------

The runs used the RTL at ``c2dbcf0``, the bench with the design instantiated
at each lane count and nothing else changed, the twelve entries of
``design.json``, seed 1, in the four-state simulator on 4 threads. The
faulty copy was run with the RTL's assertions taken out, as sign-off runs
its mutants, so that the fault must show at the ports.

.. list-table::
   :header-rows: 1

   * - Design
     - Lanes
     - Runs passed
     - Failure
   * - RTL
     - 7 to 12
     - 72 of 72
     -
   * - Faulty copy, no assertions
     - 8
     - 1 of 12 (``registers``)
     - ``workload``: packet of ping 1 of case workload: sway 71583, expected
       71563; the other ten on a packet's sway, yaw or W
   * - Faulty copy, with assertions
     - 8
     - 1 of 12
     - The lag array's assertion that sums move only between passes
   * - Faulty copy
     - 6
     - 12 of 12
     - The faulty line is not built

Estimate latency in the ``workload`` run, against the bench's limit for
each count:

.. list-table::
   :header-rows: 1

   * - Lanes
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Cycles
     - 9,543
     - 9,783
     - 8,103
     - 8,295
     - 6,471
     - 6,615
   * - Limit
     - 12,000
     - 11,500
     - 11,125
     - 10,750
     - 10,375
     - 10,000

Outcome: ``make check-lane-counts`` runs the 72 runs in ``make test`` (about
35 s), and ``make check-lane-counts-bad`` holds it to the faulty copy. No
layout ran, so ``runs.csv`` has no row for this record.
