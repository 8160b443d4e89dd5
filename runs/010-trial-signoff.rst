Trial revision through sign-off
===============================

The trial revision lays out the netlist of ``bd014db`` at 20% utilization
(``make REVISION=trial``; runs/009 says why), so that every stage after
global routing and the whole sign-off run on a real layout. The flow ran from
synthesis to GDS in about a minute on 8 threads and repeats exactly.

Flow
----

.. code-block:: text

   floorplan: trial core 2794.96 x 1863.20 um, die 2815.20 x 1884.96 um
   timing: 12_final setup WNS 0.000 ns, TNS 0.000 ns at ss_100C_1v60, worst hold slack 0.071 ns

Global routing used 584,361 of 1,602,059 tracks (36.48%) with 106 tracks of
overflow and no edge short of tracks. The detailed router's violations fell
over rounds 0 to 5 as 2,135, 711, 335, 130, 58 and 0. The router's own lines are quoted in ``tools/logs/runs.txt``.

First sign-off run
------------------

The first whole run (commit ``e36219f``) failed on two items only; every other
failure was a row of the pending list, written for the unrouted base
outline, under which nothing failed any more.

- ``electrical``: 227 pins over the slew limit at ss_100C_1v60, 78 at tt and
  27 at ff, the worst 4.899 ns at ``u_fabric_bridge.u_block_gate.u_cell/SCE``
  against 1.5 ns. The clock tree step places the unit gates at the clock
  pins, but the scan enable tree that served them is held untouched from
  stitching on, so its leaf nets ran across the core and repair could not
  buffer them. The tree is now freed for one repair after the clock tree is
  built and held again (``4a0bd61``); the flow's repair then reports no slew
  or capacitance miss.
- ``record``: the run table ``runs/signoff.csv`` had no row for the trial yet.

Everything else passed on that layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, func, ss_100C_1v60
     - +0.756 ns
   * - Hold, func, ff_n40C_1v95
     - +0.101 ns
   * - Shift mode
     - setup +2.639 ns, hold +0.101 ns
   * - Clock skew, port skew, clock slew
     - 0.349 ns, 0.166 ns, 109 ps
   * - Router violations, DRC, LVS, antennas
     - 0, 0, clean, none
   * - Static IR drop
     - 0.024% (0.435 mV), with every met5 pin shape as a source
   * - Power
     - 71.5 mW, of which 43.8 mW is the SRAMs' stated figure
   * - Coverage, mutants
     - 99.3% of lines, 97.4% of branches; 90% of mutants killed

The IR figure takes the supply as ideal at all 68 and 69 met5 pin shapes,
as a block's sign-off does, so the drop in the top's grid comes on top. The
SRAM timing views are typical only, so paths through them are estimates, and
DRC treats the SRAMs as black boxes and does not check density.

Second sign-off run
-------------------

With the scan enable tree repaired (flow at ``4a0bd61``, run r19) and the
pending list narrowed to the base and narrow revisions, the whole run passed::

   SIGNOFF PASS mnav_trial: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (r18)
     - Second run (r19)
   * - Setup, func, ss_100C_1v60
     - +0.756 ns
     - +0.352 ns
   * - Hold, func, ff_n40C_1v95
     - +0.101 ns
     - +0.113 ns
   * - Shift mode setup at ss
     - +2.639 ns
     - +2.699 ns
   * - Pins over the slew limit at ss
     - 227
     - 0
   * - Clock skew, port skew, clock slew
     - 0.349 ns, 0.166 ns, 109 ps
     - 0.373 ns, 0.145 ns, 113 ps
   * - Placed cells, cell area
     - 49,715, 526,227 um2
     - 49,719, 525,899 um2

The setup margin fell with the repaired scan enable tree, whose new buffers
sit beside the unit gates at the clock pins. The equivalence check notes that
554 of its 25,898 compare points, the AHB read data among them, rest on
20,000 random cycles rather than a proof, and it compares with scan_en held
at 0.

Own checks on the trial layout
------------------------------

.. code-block:: text

   check utilization          FAIL  21.5% of 2.647 mm2 free, target 40%
   four-state: PASS
   scan-shift: 8 of 8 chains flush, lengths 1004, 1004, 1004, 1004, 1005, 1136, 1136, 1136
   idle_power: idle / full load = 5.077 / 34.663 mW = 14.6% (limit 15%)

The idle power figure is from the second layout, with the typical corner's
parasitics of its sign-off run; the first gave 5.058 of 34.665 mW. The scan shift check first failed on this
layout because it did not follow the clock delay buffers that hold repair
had put into a chain; it follows them now (``3b77ad0``).

From a clean clone
------------------

``make signoff`` from a clean clone of ``c52aa83`` rebuilt the trial revision
from the RTL and ended with ``SIGNOFF PASS mnav_trial: 29 passed``, the same
own-check results as above and the turnaround and RTL four-state checks
passing. It then stopped the base and narrow revisions at global routing
(46,704 and 109,423 tracks over) and exited with a failure, as it must while
their outlines do not route.
