Idle power: the capture unit's clock trees sized down
=====================================================

Release 1.1 left the narrow revision at 15.2% of full load (r101) and the base
at 14.9% (r100), against the 15% limit, and the hub beside the capture unit
(runs/020) did not pass both revisions' electrical checks.

Result: kept. The clock buffers behind the capture gate and its three row
gates are sized down once the tree is built (``flow/idle_recovery.tcl``), and
the ECO goes on past its two planned rounds while a pin is over a slew or load
limit. Partial sign-off runs (electrical, slack, clocks) of both revisions
passed, with idle power at 14.6% on the base and 14.7% on the narrow revision
(r107, r108), and the clean run of this flow gave the same layouts (r109,
r110, below).

Cause
-----

The idle power check's breakdown (``POWER_BREAKDOWN=1``) of r101 gave, of
5.323 mW in the idle window:

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - Clock tree cells behind the capture gate (162 registers)
     - 0.792
   * - Clock tree cells behind the three row gates (96 registers)
     - 0.235
   * - clk trunk, hclk trunk
     - 0.500, 0.181
   * - Buffer trees in front of the macros' port 0 data pins (din0)
     - 1.486, of which 1.253 switching
   * - The same in front of the port 0 address pins (addr0)
     - 0.220
   * - The capture unit's registers and logic
     - 1.017, 0.727

In the full load window the din0 trees take nothing: the capture unit
writes only in idle. The tree builder gives the capture gate's leaves
clkbuf_16 for 8 to 10 registers, for 4/5 of the sink slew limit, and they run
in every idle cycle. The din0 trees are inverter chains from the placer's
rebuffering on paths with 3.9 ns of setup slack or more at sign-off, but
their wires, which run from the capture unit's row registers to three macros
across the macro field (0.4 to 0.5 pF a bit, 1.5 to 2 mm), hold most of their
power, which sizing does not touch.

A model on r101's netlist and sign-off parasitics, with the idle activity
annotated and each cell sized down in place while its loads kept their slew,
gave 0.10 mW from the capture trees (slew at most 0.10 ns at tt) and 0.055 mW
from the din0 and addr0 trees (at most 0.8 ns at tt), 14.8% together. The
model is a scratch script and is not part of the flow; every figure in the
tables below is from a routed layout.

Runs
----

Each row is a layout of both revisions (the narrow revision built from that
base; r102 of the base alone), with sign-off's electrical, slack and clocks
checks and the idle check on sign-off's typical parasitics. r102 to r104 and r107, r108 ran at 8
threads; r105, r106 at 6.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Idle / full load
     - Setup, hold (ns)
     - Sign-off misses
   * - r100, r101
     - Release 1.1
     - 14.9% (5.320 of 35.606 mW), 15.2% (5.323 of 34.917 mW)
     - +0.051, +0.121; +0.290, +0.094
     - none (narrow idle, own check)
   * - r102
     - Capture trees and port 0 input trees sized in the ECO's first round,
       on the routed wires; two ECO rounds
     - -
     - -
     - base: one slew pin, antbuf16018/A at 2.224 ns; the finishing step had
       first stopped on a held scan enable buffer
   * - r103, r104
     - The same sizing at the clock tree stage, on the placement's
       parasitics; ECO rounds go on while a pin is over a limit
     - 14.8% (5.243 of 35.483 mW), 15.2% (5.288 of 34.878 mW)
     - +0.092, +0.125; +0.296, +0.132
     - narrow idle
   * - r105, r106
     - r102 with the ECO's further rounds
     - 14.4% (5.133 of 35.612 mW), 15.05% (5.234 of 34.781 mW)
     - +0.546, +0.122; +0.556, +0.104
     - narrow idle
   * - r107, r108
     - Capture trees alone, at the clock tree stage; ECO's further rounds
     - 14.6% (5.199 of 35.633 mW), 14.7% (5.162 of 35.032 mW)
     - +0.014, +0.123; +0.069, +0.121
     - none

What each showed:

- r102: the ECO's first round sized 25 of 46 capture tree buffers and 148 of
  501 input tree cells, and routed 495 nets again. The finishing step then
  stopped: a pin on the scan enable tree broke an antenna ratio, and
  insert_buffer refused the held buffer in front of it. With the tree freed
  for the insertion, sign-off's electrical check failed on one pin: a repair
  buffer's net of 137 um from the ECO's second round, in the north strip above
  the third column, was routed with 3 mm of wire (0.527 pF) and read 2.224 ns
  of slew at its load. The ECO had never read its last round's wires. It now
  goes on past the two planned rounds, up to four, while its own extraction
  finds a pin over a limit; r107 and r108 each needed the third round for one
  pin, which the two planned rounds would have left over its limit.
- r103, r104: sized on the placement's parasitics, the input trees' cells
  missed the slew of their routed wires, and the repairs after the tree added
  75 inverters to the din0 trees (401 rebuffer cells against 326 in r100).
  The din0 trees' idle power rose from 1.527 to 1.608 mW on the base, and the
  narrow revision gained only 0.035 mW.
- r105, r106: sized on the routed wires, the base gained 0.187 mW, but the
  narrow revision only 0.089 mW, and missed by 0.05 point. An 8-thread repeat
  of this flow was stopped once r107 and r108 had passed.
- r107, r108: the capture gate's tree cells fell from 0.809 to 0.662 mW on
  the base and from 0.792 to 0.692 mW on the narrow revision, the row gates'
  by 0.01 to 0.02 mW, and the narrow revision's trunk by 0.05 mW as its
  tree was built again. Full load rose by 0.03 and 0.12 mW. Setup is thinnest at the
  capture gate's enable, as in release 1.1, now from the core reset
  synchronizer: +0.014 ns on the base, against +0.051 ns in r100. The clock items passed on
  both.

Global route overflow was 21,442 tracks on the base and 21,538 on the narrow
revision in r107 and r108 (21,612 and 22,103 in r70 and r71), within the
budget of 45,000.

Clean run
---------

A clean checkout of ``916695d`` (this flow, and the base checksums of r107)
ran ``make signoff SIGNOFF_FLAGS=--record`` (r109, r110). Both layouts came
out byte for byte as r107 and r108.

.. list-table::
   :header-rows: 1

   * - Item
     - Base (r109)
     - Narrow (r110)
   * - Sign-off verdict
     - SIGNOFF OPEN, goals only (die area)
     - SIGNOFF OPEN, goals only (die area, height); frozen passes
   * - Setup at ss_100C_1v60, hold at ff_n40C_1v95
     - +0.014 ns, +0.123 ns
     - +0.069 ns, +0.121 ns
   * - Idle power (own check)
     - 14.6% (5.199 of 35.633 mW)
     - 14.7% (5.162 of 35.032 mW)
   * - Total power, IR drop
     - 72.14 mW, 0.024%
     - 71.69 mW, 0.024%
   * - clk port skew, clock slew
     - 0.176 ns, 99.4 ps
     - 0.271 ns, 100.9 ps
   * - Flow extraction against sign-off's, 200 worst endpoints
     - mean -0.238 ns, from -0.462 to -0.046 ns
     - mean -0.243 ns, from -0.455 to +0.163 ns
   * - Utilization (own check)
     - 30.7%
     - 35.1%

Excerpt of the run's output, the verdict lines of each revision::

   SIGNOFF OPEN mnav (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN mnav_narrow (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record
   idle_power: PASS idle power 14.6% of full load
   idle_power: PASS idle power 14.7% of full load
   base_checksums: final.def and mnav.gds match eco/base_checksums.txt

The hand-off views of both revisions were built from r109 and r110 and read
back, 40 checks each, every ``-bad`` case of the hand-off failed as expected,
and the east pin table came out unchanged. The whole target took 64 minutes.

Every own check but utilization passed on both, the rebuilt base matched its
checksums, and the narrow revision's netlist proved equal to the frozen one.
The narrow revision's most optimistic endpoint under the flow's extraction is
the enable of the fourth macro's port 0 gate (flow +0.915 ns, sign-off
+0.751 ns), 0.163 ns optimistic; r100's base had none optimistic by
more than 0.041 ns.

The idle check's gate-level runs start from random register values (seed 1).
Run again with seed 2 on r109 and r110, it gave 5.199 of 35.632 mW and 5.162
of 35.032 mW, the same ratios to within 0.001 mW.

The sizing step stops the clock tree stage unless it finds the four gates
by name: set to expect five, the stage failed with ``idle_recovery: 4 idle
clock gates found, 5 expected``.

Not kept
--------

- The port 0 input trees' sizing, at either stage (r103 to r106): at the
  tree stage it cost more than it saved, and on the routed wires it left the
  narrow revision over the limit while it routed 500 nets again in the ECO.

- A setup margin for the gates' enables in the ECO (r111): the ECO timed the
  unit gates' enables with 0.2 ns more setup uncertainty than the SDC, to
  lift the capture gate's enable, the worst path of both revisions. Its
  repair rebuilt 3,379 nets in the first round and ended with the flow's
  worst slack at -0.051 ns without the margin, against -0.046 ns, and
  sign-off read the same path at -0.001 ns, a miss (idle 14.6%, 5.197 of
  35.632 mW). The path runs from the core reset synchronizer to a gate at
  the hub whose clock comes about 3 ns early, and repair on the routed
  layout does not shorten it. The narrow revision was not laid out.

Not tried: the clk trunk's leaves and the write port gates' trees. Both run
at full load as well, and the write port gates' trees clock the macros, so a
shift there moves every read path.

The margin is thin: 0.4 and 0.3 point, against a spread of about 0.2 point
between layouts that differ only in the tree (runs/017). The figure still
follows placement; the hub beside the capture unit (runs/020) would move it
further, once its crowded channel is solved.

runs/022 gives the core reset a tree of its own, which lifted the base's
setup margin, and raises this sizing's slew bound from 0.16 to 0.19 ns.
