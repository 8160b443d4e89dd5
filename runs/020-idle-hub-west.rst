Idle power: the clk hub beside the capture unit
===============================================

Release 1.1 left the narrow revision at 15.2% of full load (r71) and the base
at 14.9% (r70), against the 15% limit. The clk hub of runs/017 had fixed the
trunk's power, but the ratio still sat at the limit.

Result: not kept. The hub beside the capture unit brings idle power to 13.6%
on the base and 13.7% to 14.0% on the narrow revision, and the clean run of
its flow (``67a92bf``) passed every sign-off check of the base but the
outline goals, with setup +0.421 ns (r98). But
its narrow revision ended that run with two pins over the slew limit and one
over the load limit (r99), and no flow tried here passes both revisions'
electrical checks: r95 missed on the base, r99 on the narrow revision. The
layout flow went back to that of ``d53f203`` in ``1c3fff1``, and the code of
this record stays in ``67a92bf``.

Cause
-----

The idle window runs the ``clk`` trunk, the capture gate and its three row
gates, the macros' write port gates and the ``hclk`` trunk. A model of the
clock tree's power with each gate's output toggling as in the simulated
windows (activity from the idle and workload runs of r70, carried down each
gated branch) gave 1.882 and 11.473 mW on the routed r70 base, against 1.842
and 11.427 mW from the idle power check, so it was used to judge clock tree
variants at the clock tree stage in seconds. On r70's tree it showed:

- The capture unit's 162 registers behind the capture gate lie in the west,
  between x 20 and 810 um, and the three row gates' registers at x 28 to
  290 um. With every gate at the hub in the open region (x 1,472 um), the
  trunk ran from the west pin to the hub, and four gated branches ran back
  west, each through a chain of clkbuf_16 over about 1,400 um.
- The leaves of the capture branch were 19 clkbuf_16 for 8 to 10 registers
  each, sized for 4/5 of the sink slew limit.

Changes tried
-------------

Five changes, in ``flow/place_repair.tcl``, ``flow/cts.tcl``,
``flow/common.tcl`` and ``flow/eco.tcl``:

- The hub moves to the west end of the channel nearest the capture unit's
  registers (55.98, 530.83 um), beside the ``clk`` pin. The wires that run in
  idle are then short, and the long branches to the compute units run only
  while those units work. The hub, 23 gates and 38 registers, is placed
  before placement repair, so that repair builds the buffer trees of the
  registers' outputs, the resets' among them, from the hub. The capture gate
  stands at its 162 registers instead (r86), because its enable comes
  straight from ``echo_tvalid``.
- The hub registers take their logic with them: the only load of a
  register's output (9 cells, the reset synchronizers' test mode selects
  among them) and every cell whose loads all stand at the hub, back through
  their inputs (38 cells). Without that, a gate between the fabric reset's
  synchronizer and the fabric bridge's resets stayed amid the core, and the
  reset crossed the core and back (r88: recovery -1.002 ns).
- The tree builder keeps its wires to 400 um between cells. The gated
  branches from the hub to the compute units otherwise crossed the macro
  field on single wires of up to 1.2 mm, which routing around the macros made
  about 1 ns slower than the builder had estimated: in r89 the motion fit
  unit's registers came 0.80 ns after the mean of the port registers, one of
  them the last of a scan chain.
- After the tree is built, each leaf buffer in the trunks and behind the
  capture and write port gates takes the smallest clock buffer that keeps its
  sinks at 0.16 ns of slew or less at the slow corner (the tree is built for
  0.17 ns) and moves their arrival by 0.05 ns at most.
- The gates' enables cross the core to a gate whose clock arrives about
  3 ns before their registers' clock. r76 missed setup by 0.040 ns on such a
  path after routing detours, so the flow times the gate enables with 0.2 ns
  more setup uncertainty than the SDC (``gate_enable_margin``). And r74 to
  r77 each ended with pins over the slew or load limit, on ECO and antenna
  buffers whose new wires were routed round crowded channels (one net of 2
  pins carried 0.51 pF), so the ECO ran up to six rounds, past its two
  planned rounds only while a pin was over a limit, and from r97 while a pin
  was within the repair's margin of one (r95's miss was a net that the flow
  read at 1.499 ns against 1.5 ns and sign-off at 2.057 ns).

The narrow revision's setup repair keeps the base's buffers, as in release
1.1. Allowed to take them out (r82, r84, r90, r92), it rebuilt the core
reset's buffer tree and missed recovery or setup on it in three of four
layouts, by up to 1.31 ns.

Runs
----

Idle is the own check's idle power against full load, with sign-off's
typical parasitics; setup and hold are sign-off's, from partial runs of its
electrical, slack and clocks checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Idle / full load
     - Setup, hold (ns)
     - Sign-off misses
   * - r70, r71
     - Release 1.1, hub in the open region
     - 14.9%, 15.2%
     - +0.051, +0.121; +0.290, +0.094
     - none
   * - r74, r75
     - Leaves sized down
     - 14.7% (5.222 of 35.488 mW), 15.4% (5.441 of 35.383 mW)
     - +0.324, +0.126; +0.178, +0.128
     - slew at one SRAM address pin; two slew and one load
   * - r76, r77
     - Hub in the west, moved with the clock tree
     - 13.9% (5.053 of 36.425 mW), 13.6% (4.908 of 36.168 mW)
     - -0.040, +0.130; -0.050, +0.108
     - setup at the result and capture gates' enables; slew and load
   * - r78, r79
     - r76 with the enable margin and the ECO rounds
     - 13.6% (5.004 of 36.757 mW), 13.5% (4.896 of 36.282 mW)
     - +0.195, +0.115; -1.274, +0.129
     - narrow: recovery at 24 endpoints, setup at 6
   * - r80
     - r78 with the reset synchronizers left out of the hub
     - 14.3% (5.242 of 36.684 mW)
     - -0.295, +0.131
     - recovery at 4 endpoints, setup at 1
   * - r81
     - Hub placed before placement repair
     - 13.8% (5.019 of 36.294 mW)
     - +0.097, +0.106
     - none
   * - r82
     - r81's narrow revision, its setup repair free to take out buffers
     - 14.2%
     - -1.286, -
     - recovery -0.895 ns; two slew pins
   * - r83, r84
     - r81 with the reset synchronizers left out of the hub; r84 free to take
       out buffers
     - 14.1%, 14.1%
     - +0.426, -; -0.229, -
     - narrow: setup at the capture gate's enable from ``echo_tvalid``, clk
       port skew 0.622 ns, one slew pin
   * - r85
     - Hub placed before global placement
     - -
     - -
     - global route 55,540 tracks over, above the budget of 45,000; stopped
   * - r86, r87
     - r83 with the capture gate at its registers, ECO up to six rounds
     - 14.2% (5.218 of 36.660 mW), 15.7% (5.859 of 37.428 mW)
     - +0.506, +0.116; +0.639, +0.133
     - narrow: idle power, its trunk 1.247 mW against the base's 0.595, with
       a branch to the reset synchronizers amid the core
   * - r88
     - r86 with the reset synchronizers and the only loads of the hub
       registers at the hub
     - 14.2% (5.230 of 36.808 mW)
     - -1.249, +0.128
     - recovery -1.002 ns, fabric reset through a gate amid the core; setup
       at the fine read gate's enable; three slew and one load pin
   * - r89, r90
     - r88 with every cell that feeds only the hub at the hub; r90 free to
       take out buffers
     - 13.5% (4.948 of 36.738 mW), 13.6% (4.906 of 35.987 mW)
     - +0.203, +0.139; +0.374, +0.130
     - base: clk port skew 0.802 ns (motion fit unit, end of a scan chain),
       four slew and one load pin; narrow: none
   * - r91, r92
     - r89 with clock tree wires held to 400 um; r92 free to take out
       buffers
     - 13.5% (5.029 of 37.328 mW), 13.7% (5.040 of 36.797 mW)
     - +0.514, +0.129; -1.310, +0.092
     - narrow: setup at the capture gate and recovery (-0.407 ns) from the
       core reset, whose buffers the narrow revision's repair had rebuilt
   * - r93
     - r91's narrow revision, keeping the base's buffers
     - 13.8% (5.067 of 36.807 mW)
     - -0.778, +0.124
     - recovery -1.315 ns and setup from the core reset, whose test mode
       select stood amid the core behind a buffer
   * - r94
     - r91 with the gates behind buffers and the inverters behind those at
       the hub, their stale buffer trees taken out
     - -
     - -1.202 at global routing
     - stopped at global routing: the motion fit gate's enable took the core
       reset through a gate amid the core
   * - r95, r96
     - r94 with the gates' own enable logic at the hub
     - 13.6% (5.018 of 36.994 mW), 13.7% (5.032 of 36.833 mW)
     - +0.421, +0.091; +0.311, +0.113
     - base: one slew pin at 2.057 ns, a net of 290 um routed by the south
       edge, which the flow read at 1.499 ns; narrow: none
   * - r97
     - r95 with the ECO going on while a pin is within its margin of a limit
     - 13.6% (5.017 of 36.993 mW)
     - +0.421, +0.091
     - none
   * - r98, r99
     - r97 from a clean checkout of ``67a92bf``, whole sign-off runs
     - 13.6% (5.017 of 36.993 mW), 14.0% (5.162 of 36.971 mW)
     - +0.421, +0.091; +0.289, +0.121
     - base: goals only; narrow: two slew pins (load_slew4054/A 2.934 ns) and
       one load pin (583.3 of 495.3 fF), run stopped before its DRC

In r79 the core reset synchronizer stood at the hub, but the buffer tree of
its output had been built by placement repair around its old place in the
middle of the core. The reset then ran from the hub to that tree and back,
through up to 60 repeaters, and the narrow revision, whose repair keeps the
base's buffers, missed recovery by 1.27 ns. Leaving the synchronizers out of
the hub (r80) moved the miss to their loads at the hub and raised idle power
by a branch of the trunk across the core. Placing the hub before placement
repair (r81) builds the reset tree from the hub and passes.

r82 to r97 are the same lesson, found one path at a time: every path that
runs between two hub cells through a cell that stays amid the core crosses
the core twice, and the narrow revision, routed in more crowded channels,
misses on it first. The fabric reset went out through a gate amid the core
(r88), the core reset through its test mode select behind a buffer (r92,
r93), and the motion fit gate's enable through an OR of the core reset
(r94). With every such cell at the hub and the buffer trees behind them
built again from there (r95 onwards), the worst reset paths at the hub have
1.5 ns or more at global routing. The narrow revision's setup repair was
also tried free to take out the base's buffers (r82, r84, r90, r92); it
rebuilt the core reset's tree and missed in three of four layouts, so it
keeps them, as in release 1.1.

The clk port skew of r89 came from the gated branch to the motion fit unit,
whose registers include the last of a scan chain: built at 5.40 ns with
placement parasitics, it came to 7.05 ns at global routing against 6.00 ns
for the lag array, because its top wires of 1.2 mm crossed the macro field
and were routed round the macros. Held to 400 um between cells (r91), the
same branch came 0.45 ns after the lag array's, and the tree's latency rose
by about 0.8 ns, with no change in the idle ratio.

r98 gave SIGNOFF OPEN on the goals alone, with routing, DRC, LVS, antennas,
IR (0.024%), clocks (port skew 0.295 ns, clock slew 95.7 ps) and power
(73.16 mW) clean, and equal to r97 in every figure. In r99 the narrow
revision's ECO ran all six rounds: the pins over a limit went 17, 5, 3, 1, 1,
3, each round's new wires routed round its crowded channels (global route
32,443 tracks over, against 22,103 in r71). Its frozen check, slack,
clocks, LVS and routing passed; the run was stopped during DRC, once the
electrical miss had settled the outcome. The extraction gap on r98's 200
worst endpoints was 0.150 ns pessimistic on average, from 0.354 ns
pessimistic to 0.196 ns optimistic, the most optimistic a gate enable, which
the flow's enable margin of 0.2 ns covers.

Full load rose by 0.7 to 1.4 mW, because the compute units' branches
start at the west edge. Their registers run for well under 1% of each ping
interval, so the battery sees the 0.3 to 0.4 mW that idle power fell by.
Global route overflow rose from 21,612 to 31,013 tracks on the base and
from 22,103 to 32,443 on the narrow revision (r70, r71, r98, r99), within
the budget of 45,000, and the router ended clean; the narrow revision's
detailed route and ECO took about 35 minutes against 10.

What would be needed: a place for the hub's crowded nets (the channel at
y = 530 um carried the hub's outputs east, and a 290 um net of r95 was
routed by the south edge), or an ECO that routes its repair buffers' nets
with their detours in view. The narrow revision was brought to 14.7% by
another route, the capture unit's clock trees sized down (runs/021).

Not kept
--------

- A second hub in the open region for the compute units' gates, with only
  the capture and write port gates at the west hub: the trunk crossed the
  core again, and the model gave 14.6% against 13.9%.
- The capture gates at their registers with the hub in the open region, as
  in r72: the model gave a trunk 0.29 mW larger and no gain.
- The tree builder's own settings for idle power (sink cluster size and
  diameter, buffer spacing, clkbuf_16 for the tree): in the model each moved
  idle and full load together and left the ratio within 0.2 point. The
  buffer spacing of the tried flow was set for the port skew, not for
  power.
- clkdlybuf4s50_1 offered to the builder: it used one.

Model figures are estimates at the clock tree stage; every figure in the
table is from a routed layout. The model is a scratch script and is not
part of the flow.
