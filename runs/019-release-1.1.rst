Release 1.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of
``d53f203``, with ``build/`` linked to an empty folder, in 45 minutes: the
base (r70) and the narrow revision (r71), each with its sign-off run, the
project's own checks and the extraction gap, then the rebuilt base against
its checksums, the turnaround and the four-state checks. The figures went to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r70)
     - Narrow (r71)
   * - Sign-off verdict
     - OPEN: goals (die area)
     - OPEN: goals (die area and height)
   * - Setup at ss_100C_1v60, hold at ff_n40C_1v95
     - +0.051 ns, +0.121 ns
     - +0.290 ns, +0.094 ns
   * - Flow at 14_finish, setup and hold
     - -0.018 ns, +0.127 ns
     - 0.000 ns, +0.107 ns
   * - clk port skew, clock slew at tt
     - 0.190 ns, 120.5 ps
     - 0.262 ns, 108.3 ps
   * - Global route overflow, router violations
     - 21,612, 0
     - 22,103, 0
   * - Power (workload), static IR drop
     - 72.15 mW, 0.024%
     - 71.64 mW, 0.024%
   * - Idle power (own check)
     - 14.9% (5.320 of 35.606 mW)
     - 15.2% (5.323 of 34.917 mW): miss
   * - Utilization (own check)
     - 30.7%: miss
     - 35.0%: miss
   * - Frozen logic
     -
     - passes, no change
   * - Extraction gap, 200 worst endpoints
     - flow 0.243 ns worse on average, from 0.475 worse to 0.041 better
     - flow 0.211 ns worse on average, from 0.402 worse to 0.104 better

Every other own check passed on both revisions: floorplan (but
utilization), npc spacing, scan chains and their flush through all eight
chains at 1,004 to 1,005 and 1,120 to 1,121 flops, the four-state runs,
``equiv-narrow`` and ``check-narrow``. The rebuilt base matched
``eco/base_checksums.txt``, and the turnaround passed.

The base's worst setup path is the capture gate's enable from
``echo_tvalid`` (runs/017). The flow reads it at -0.018 ns and sign-off at
+0.051 ns. With sign-off's parasitics in the flow's own timer it reads
-0.056 ns, so 0.107 ns of the gap on that path is in the timing setup, not
in the extraction.

``signoff run --release`` was not run: the goals are open on both revisions,
and the narrow revision's idle power is a listed miss.

A second clean clone, of ``1c3fff1``, whose layout flow is that of
``d53f203``, ran the same target in 60 minutes after the attempt of runs/020
(r100 and r101). Every figure above came out the same, ``runs/signoff.csv``
was written unchanged, the rebuilt base matched its checksums, and the
hand-off views of both revisions were built from it and read back, 40 checks
each.

Release 1.1's figures now come from a third clean clone, of ``916695d``, whose
flow sizes down the capture unit's clock trees and lets the ECO go on while a
pin is over a limit (r109 and r110, runs/021). It brought idle power to 14.6%
and 14.7%, with setup +0.014 and +0.069 ns.

They now come from a fourth, of ``93cac4a``, whose flow also gives the core
reset a held tree and sizes the capture trees to a slew bound of 0.19 ns
(r122 and r123, runs/022): setup +0.297 and +0.510 ns, idle power 14.5% and
14.8%. The clean run of ``03ebe6f`` before it (r119) failed on the tree's
net names.

They now come from a fifth, of ``7263a21``, in 75 minutes (r127 and r128,
runs/023). Its flow adds the netlist name check and the ECO's last read,
and its layouts equal those of r122 and r123 byte for byte: every figure
above for r122 and r123 stands, ``runs/signoff.csv`` was written unchanged,
the rebuilt base matched its checksums, and the name check passed on both
final netlists.

Excerpt of the two sign-off reports of that run (the pending reasons cut):

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 4.4808e+06 (at most 4.0153e+06) [open: ...]
   SIGNOFF OPEN mnav (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

   OPEN  goals        4 of 7 items passed, 0 s
           fail die_area_um2: 4.2393e+06 (at most 4.0153e+06) [open: ...]
           fail die_area_um2: 4.2393e+06 (at most 3.835e+06) [open: ...]
           fail die_height_um/max: 1732.6 (at most 1640.2) [open: ...]
   SIGNOFF OPEN mnav_narrow (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record
