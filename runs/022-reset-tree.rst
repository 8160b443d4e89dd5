Setup margin: a tree for the core reset
=======================================

The clean run of release 1.1 (r109, r110) left the base with a setup margin
of +0.014 ns at ss_100C_1v60, the flow reading the same path at -0.046 ns,
and the ECO with a 0.2 ns enable margin made it a miss (r111, runs/021).

Result: kept. The core reset is driven by a tree that the clock tree stage
builds and holds (``flow/reset_tree.tcl``). On the base the worst setup path
moved to a read network gate's enable at +0.297 ns, and every recovery check
now has at least 1.9 ns. The narrow revision's idle power then measured
15.1%, and the capture trees' sizing bound went from 0.16 to 0.19 ns to
bring it to 14.8%. Figures are in the table below and in the clean run at
the end.

Cause
-----

The worst path of r109, in sign-off's setup report, ran from
``u_core_reset_sync.stage2`` through the test mode bypass (a mux2i) and 27
buffers, each driving one or two pins, to the capture gate's enable, which
the core reset holds open (``capture_enable = ~rst_n | ...``). The reset
reached the enable logic 6.0 ns after the synchronizer's clock edge. A trace
of the bypass's output through buffers and inverters on each stage's
database of r109 found 361 sinks (349 RESET_B, 5 SET_B and 7 logic pins)
and:

.. list-table::
   :header-rows: 1

   * - Stage
     - Repeaters
     - Deepest sink, in repeaters
   * - 6_scan_stitch, 8_place_repair
     - 51
     - 17
   * - 9_cts
     - 115
     - 35
   * - 13_eco, 14_finish
     - 176
     - 50

No other net of the design came near: the next deepest repeater trees were
12 deep. Every repair had buffered the reset along its Steiner tree, which
snakes from sink to sink over the whole core, and added to the chain of the
repair before. Recovery at the capture unit's registers, at the chain's far
end, had 0.41 ns.

Change
------

Once the clock tree is built, the repeaters below the bypass are taken out
and the sinks are driven again: one buf_16 beside the bypass drives the rest,
the 354 pins that took the bypass's output through an odd number of
inverters hang below one inverter beside it, and the sinks are split in
halves across the longer side of their box until a group has 16 pins (4 for
the 7 logic pins). Each group gets a buffer at its centre, and the buffers
are grouped by fours until the driver holds four at most: 44 buffers in
three levels below the inverter and one beside the bypass, depth 5.

The tree is held (its cells and nets set do-not-touch) from the clock tree
stage on, and freed only for the ECO's design rule repair and for the
finishing step's antenna buffers. Replays on r109's tree-stage database
showed why:

- Left free, the design rule repair that follows the tree put 56 buffers
  into it, although only the bypass broke a limit (depth 4 to 23), and setup
  repair then took 34 of the tree's buffers out (depth 16).
- Held, the repair leaves it alone, but the router warns from its
  crosstalk estimate that neighbours switching could flip five or six of
  its nets ahead of set or reset pins (by up to 0.75 of the supply). Chains
  of repeaters of its own every 300, 200 or 150 um, with buf_8 to buf_16,
  did not clear the warning (three to six nets, 0.67 to 0.72).
- Freed in the ECO, where the wires are extracted, the repair buffered the
  tree's nets against that estimate (46 to 109 repeaters, depth 5 to 26 on
  the base) although none of its pins was over a slew or load limit, and
  no warning was left; the global route stage before it had warned of nine
  nets (0.80). This is the flow as kept.

The narrow revision reads the base's netlist, in which nothing is held: its
clock tree stage takes the base's tree out with the repeaters that its own
placed repair had added (161) and builds it again the same way.

The rebuild stops the stage unless it finds one synchronizer stage by name
and one bypass behind it: with the name set to ``u_core_reset_sync.stage3*``
on r109's tree-stage database it failed with ``reset_tree: 0 cells match
u_core_reset_sync.stage3*, 1 expected``.

Runs
----

Each run is a layout from r107's placed database (8_place_repair) at 8
threads, with sign-off's electrical, slack and clocks checks and the idle
check on sign-off's typical parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Idle / full load
     - Setup, hold (ns)
     - Sign-off misses
   * - r107, r108
     - Release 1.1's flow
     - 14.6% (5.199 of 35.633 mW), 14.7% (5.162 of 35.032 mW)
     - +0.014, +0.123; +0.069, +0.121
     - none
   * - r112, r113
     - Tree built at the clock tree stage, not held
     - 14.9% (5.312 of 35.594 mW); narrow not measured
     - +0.315, +0.118; -0.357, +0.115
     - narrow: recovery at ``u_echo_capture.count[21]``, 14 endpoints
   * - r114
     - Tree held; freed for the ECO's design rule repair
     - 14.5% (5.184 of 35.818 mW)
     - +0.297, +0.125
     - none (narrow revision stopped; see below)
   * - r115, r116
     - The same, with the narrow revision building its own tree
     - 14.5% (the same base as r114), 15.1% (5.359 of 35.481 mW)
     - +0.297, +0.125; +0.756, +0.117
     - narrow idle
   * - r117, r118
     - The same, and the capture trees sized to a slew bound of 0.19 ns
       instead of 0.16 (the flow as kept)
     - 14.5% (the same base), 14.8% (5.243 of 35.427 mW)
     - +0.297, +0.125; +0.510, +0.129
     - none

What each showed:

- r112, r113: on the base the tree was chained again by the repairs (depth
  37 at the tree stage, 22 at the end), which still gave +0.315 ns. The
  narrow revision's repairs chained it to depth 57 (242 repeaters), and the
  reset reached the capture unit's counter 11.4 ns after the synchronizer's
  output: sign-off failed recovery by 0.357 ns, the flow by 0.425 ns, and
  the ECO's repair made no move on it. The base's idle figure rose by 0.3
  point, in the capture unit's data trees and not in the reset tree, which
  does not switch: 0.719 to 0.794 mW in the unit's logic, with the same
  clock tree power (1.678 and 1.677 mW).
- r114: the narrow revision was stopped: its clock tree stage found the
  base's tree in the netlist, took it for a held one and left it free,
  since the narrow revision reads the base's netlist without its holds. The
  stage now rebuilds any tree that is not held. A second layout of the same
  base with the tree held through the ECO as well was stopped once the
  replays above showed that the held tree keeps the crosstalk warning.
- r115, r116: the base is byte for byte r114's, and so is r117's. Sign-off's
  worst setup path on the base is now a read network gate's enable
  (``u_read_network.g_macro[3].u_gate_port0``) at +0.297 ns; the capture
  gate's enable is no longer among the core clock's worst paths, the next
  of which has +0.792 ns; recovery has 1.90 ns (0.41 in r109) and the
  checks under set_max_delay 1.72 ns (0.85). The narrow revision passed
  timing with +0.756 ns but measured 15.1%: its clock tree took 1.856 mW in
  idle against 1.684 in r108, in the capture gate's tree (0.692 to 0.773
  mW), the clk trunk (0.448 to 0.483) and the hclk trunk (0.191 to 0.258).
  Its capture tree sizing had sized 16 of 48 buffers: eight of the capture
  gate's leaves, as clkbuf_8, read 0.162 to 0.172 ns against the bound of
  0.16 ns and stayed clkbuf_16.
- r117, r118: with the bound at 0.19 ns the narrow revision sized 24 of 48
  buffers, its capture tree fell to 0.700 mW and idle to 14.8%. Clock slew
  at tt is 99.6 ps on the base and 101.7 ps on the narrow revision (limit
  150), port skew 0.149 and 0.199 ns on clk (limit 0.5). The base did not
  change: at both bounds its candidates read either under 0.16 ns or over
  0.19 ns.

The narrow revision's idle figure moves with its own tree, which it builds
again on a placement that any change to the base's netlist disturbs: r116
and r118 differ only in the sizing bound, and r108 and r116 only in the
reset tree. The margin is 0.2 point on the narrow revision and 0.5 on the
base.

Global route overflow was 21,847 tracks on the base (r114, r115, r117) and
22,117 and 21,785 on the narrow revision (r116, r118), within the budget of
45,000.

Clean runs
----------

The first clean run, of ``03ebe6f`` (r119), gave SIGNOFF FAIL on the base:
its gate-level simulation stopped where the netlist reader refused a cell,
``reset_tree_direct_0_0``, whose name a net already had, and its extraction
found 45 of the tree's nets with no or partial parasitics. The tree's nets
had taken the names of the cells that drive them, and the Verilog netlist
keeps one name space for both. Equivalence, RTL comparison, structure,
crossings, power and IR failed in the same run, all of which read that
netlist or those parasitics; routing, DRC, LVS, antennas and the timing
checks passed. The partial runs above had not read the netlist. The run was
stopped before the narrow revision.

The nets now carry a ``_net`` suffix. The partial runs of that flow (r120,
r121) gave the figures of r117 and r118, and a scratch scan (not part of
the flow) of both final netlists found no name that is both a net and a cell
(the same scan flags the 46 of r117). The base checksums are r120's.

A clean checkout of ``93cac4a`` (this flow and r120's base checksums) then
ran ``make signoff SIGNOFF_FLAGS=--record`` (r122, r123):

- Base: SIGNOFF OPEN, the die area goal alone. Setup +0.297 ns at ss, hold
  +0.125 ns at ff, power 72.28 mW, IR 0.024%, port skew 0.180 ns, clock
  slew 99.6 ps. Its DEF and GDS matched r120's checksums.
- Narrow: SIGNOFF OPEN, the die area and height goals alone; the frozen
  check passes, and its netlist proves equal to the frozen one. Setup
  +0.510 ns, hold +0.129 ns, power 72.01 mW, IR 0.024%. Its DEF equals
  r121's.
- Own checks: idle power 14.5% (5.184 of 35.818 mW) and 14.8% (5.243 of
  35.427 mW); utilization 30.8% and 35.4%, a listed miss as before; every
  other own check passes.
- Extraction gap on the 200 worst endpoints: the flow reads them 0.210 ns
  (base) and 0.202 ns (narrow) worse than sign-off's parasitics on average,
  from 0.354 ns worse to 0.084 and 0.073 ns better; the better end is the
  capture gate's enable on both.
- The RTL comparison leaves 551 of 25,757 compare points to random cycles
  (552 in r109).

