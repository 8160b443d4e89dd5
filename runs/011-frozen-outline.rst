Frozen outline and trial outline
================================

At RTL freeze the outline was set from the measured cell area, the base
revision was routed at that outline on request although its global route
overflows, and the whole sign-off ran on it. The trial revision then moved
from 20% utilization to the smallest outline found whose route closes with
timing met. Every layout here is from the RTL at ``bd014db``, on 8 threads.

Frozen outline
--------------

The routed trial layout of r19 measured 525,899 um2 of cells. Taps take 1.6%
of the free area, so 40% gives 525,899 / (0.40 - 0.016) = 1.370 mm2 of free
area. With the macros that is a core of 3.930 mm2, 2,427.88 x 1,618.40 um at
1.5:1 after snapping to sites and rows, against 2,414 x 1,609 um from the
first estimate.

The base revision at that outline (r22) measures 543,480 um2 of cells and
41.3% utilization, because the congested layout needs more repair buffers
than the trial's. The floorplan check allows 3 points either side of 40%.

Base revision at the frozen outline
-----------------------------------

- Global route: 618,069 of 937,986 tracks used (65.89%), 57,644 tracks of
  overflow. The router named one cut, the area from (1614.6, 565.8) to
  (2125.2, 1640.2) um, which 1,602 nets must cross on 1,046 tracks.
- Detailed route: 94,916 violations in round 0, then 44,848, 39,928 and
  17,421 in rounds 6 to 8; the router stopped with 17,421 left and reported
  that the layout does not close.
- Timing of ``12_final`` with the platform's extraction: setup WNS
  -0.083 ns, worst hold slack -0.023 ns.

The router's own lines are quoted in ``tools/logs/runs.txt``.

The cut that the global router names holds the two north macros of the east
column, the register file above them and the AHB pins: 1,602 nets must leave
it through 1,046 tracks. ``make ROUTE_CONGESTED=1`` keeps such a route, stops
the detailed router after at most 12 rounds and writes the layout to the base
revision's own folder, with the route mode as an input of global routing, so
that a clean build never takes it. The final stage of such a route is no
longer extracted, since the kit's extraction rules below stop on its shorts,
and only sign-off times it.

The whole sign-off run on it (r23, ``signoff/mnav.toml``) ends in SIGNOFF
FAIL. Fifteen groups passed whose rows in the pending list only said that no
routed layout existed, and those rows were removed. The rest failed:

.. code-block:: text

   setup/func/ss_100C_1v60: -0.10679 ns, u_core_reset_sync.stage2$_DFF_PN0_/Q to
     u_lag_array.u_tag_gate.u_cell/GATE; 1 of 17451 endpoints miss
   slew/func/ss_100C_1v60: 141 pins over; worst u_sram_s0_b2.u_macro/addr1[3] 5.149 ns
   capacitance/func/ss_100C_1v60: 19 pins over; worst load_slew8967/X 601 fF (at most 353.4)
   clocks slew/func/tt_025C_1v80: 156.17 ps (at most 150); 10 of 8429 pins over
   antenna nets: 937 nets break an antenna rule
   routing: 18049 router violations, 11957 shorts, 1 of 52247 signal nets open
   lvs shorts: 116 shorts: vccd1 ... with vssd1 ...
   drc: 4637 violations (m3.2 1954, m2.2 1018, m4.2 796, m1.2 679)
   hold slack +0.078 ns at ff_n40C_1v95, IR drop 0.024%, power 72.4 mW

Each of these stands in ``signoff/pending`` under ``mnav:``. Setup, hold and
IR drop on this layout are close to a clean one's, so the outline's only
misses are those of routing and what follows from it: the slew and
capacitance misses sit on wires that the router led round the crowded
channels.

Trial outline
-------------

The earlier trial revision was laid out at 20% (r19). The outline was grown
from the base one at 1.5:1, the extra height and width going to the channels
and gaps as before, and each step was taken through the flow.

.. list-table::
   :header-rows: 1

   * - Core (um)
     - Global route
     - After the detailed route and the ECO
   * - 2,459.16 x 1,640.16
     - fails: 1,121 nets across the south-west cut, 814 tracks
     -
   * - 2,478.48 x 1,651.04
     - fails: 869 nets across the south-west cut, 587 tracks
     -
   * - 2,499.18 x 1,667.36
     - fails at the south-west cut
     -
   * - 2,499.64 x 1,667.36 (35.9%)
     - passes, 28,365 over adjusted capacity
     - 0 router violations, but 41 slew and 31 capacitance misses; the ECO
       fixed hold and left setup at -0.719 ns
   * - 2,523.56 x 1,680.96 (34.3%)
     - passes, 19,597 over adjusted capacity
     - flow: setup met, hold +0.131 ns. Sign-off (partial run): setup
       -0.312 ns at 6 endpoints from ``u_read_network.fine_b[3]``, 18 pins
       over the slew limit, worst 2.91 ns; routing, LVS and IR drop pass
   * - 2,547.02 x 1,697.28
     - passes
     - setup +0.196 ns, 26 slew and capacitance misses in the flow's
       extraction
   * - 2,584.28 x 1,721.76
     - passes
     - setup +0.689 ns, hold +0.142 ns, no slew or capacitance miss in the
       flow's extraction

The global route's pass or fail near 36% turns on the south-west cut (the
four macros of sets 0 and 1 in banks 0 and 1), and a core 0.46 um narrower
than the passing one failed. Between 34% and 36% the route closes, but the
nets that the router leads round the crowded north strip and channels miss
their slew limits, and the repairs after routing are routed round again.

Four changes to the flow came out of these runs:

- Routed layouts are extracted with the kit's own rules for each corner
  (maximum at ss_100C_1v60, minimum at ff_n40C_1v95) and the cut
  resistances of its nominal technology LEF. The platform's single rule
  file read the 34.3% layout with setup met, where sign-off read -0.312 ns;
  the kit's rules read -0.172 ns.
- The ECO stage runs on every clean route, in two rounds, each on a new
  extraction, because the first round's new wires can miss what it fixed.
- The ECO frees the scan enable tree for its design-rule repair, and keeps
  10% slew and capacitance margins, because the new wires are routed only
  after the repair. Without this, 9 enable pins at 2,584 x 1,722 um kept
  slews of up to 2.23 ns.
- A last stage gives each pin that the open tool's antenna check fails a
  buffer of its own, and parts cell pairs that break npc spacing.

Sign-off then failed that layout on two items in turn. In a run stopped
before DRC, three nets at SRAM data pins broke the side-area antenna ratio
(up to 3,870 against 400), which the router's own check passed; a diode
beside each pin cured two of them and a buffer of its own cured all three.
The next whole run failed only on DRC: one o21ai_0 abutting an and2_0 broke
npc.2 at (2547.10, 208.34), which a free site between the two cured. Both fixes form
the last stage of the flow, ``14_finish``.

Two other fixes were tried and not kept: a hold margin of 0.15 ns at global
routing (hold was still -0.047 ns after the detailed route at 35.9%) and
slew and capacitance margins of 25% and 20% in every repair before routing
(hold at global routing fell to -0.398 ns at 34.3%).

The trial revision takes 2,584.28 x 1,721.76 um, 13% more core area than the
frozen outline (r24).

Trial sign-off
--------------

The whole sign-off run of the trial revision at 2,584.28 x 1,721.76 um (r25)
passes:

.. code-block:: text

   global route   Total 1284950 665353 51.78%  9 / 8 / 17075, no cut short of tracks
   detailed route 7141, 1781, 1139, 588, 433, 139 ... 0 violations
   finish: 3 pins over a ratio
   finish: 1 cells parted from a neighbour for npc spacing
   setup_slack_ns 0.753751   hold_slack_ns 0.125772   shift setup 2.209921
   clock_skew_ns 0.651   port_skew_ns 0.231   clock_slew_ps 110.1
   ir_drop_pct 0.0232   power_mw 73.14   cell_area_um2 553830   placed_cells 52523
   SIGNOFF PASS mnav_trial: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on its final netlist, with the run's typical
parasitics: the four-state check and the scan shift (8 chains flush) pass,
utilization fails at 30.9% against 40%, and idle power fails at 15.8%
(5.765 of 36.565 mW), where the trial at 20% measured 14.6%. The clock tree
takes 2.380 mW of the idle power. The trunk's buffers draw 1.043 mW and the
capture subtree 1.608 mW with its registers, against 0.862 and 1.295 mW at
the clock tree stage in runs/008, so the routed trees, not the gating, moved
the figure. This miss is open.

Narrow revision
---------------

The narrow revision at its frozen outline (2,317.94 x 1,618.40 um core)
leaves 75,356 tracks over capacity in global routing, where 1,733 nets must
cross a cut of 1,105 tracks around the two north macros of the middle column.
Its congested route stopped with 25,190 violations after 7 rounds, and the
whole sign-off run on it (r26) failed on routing (23,732 router violations,
16,073 shorts), DRC (7,227), LVS (158 shorts, 1 open), antennas (1,003 nets),
setup (-0.100 ns at 4 endpoints), hold (-0.012 ns on one scan path) and slew
(104 pins over at ss_100C_1v60). Clocks, power, IR drop and the logic checks
passed.

From a clean clone
------------------

``make signoff`` from a clean clone of the commit that records these runs
rebuilt the trial layout bit for bit (the same ``final.def``) and gave:

.. code-block:: text

   SIGNOFF PASS mnav_trial: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN mnav (not signed off): 20 passed; open: routing, antenna, drc, lvs, parasitics, slack, clocks, electrical, record
   SIGNOFF OPEN mnav_narrow (not signed off): 21 passed; open: routing, antenna, drc, lvs, parasitics, slack, electrical, record
   idle / full load = 5.765 / 36.565 mW = 15.8%   (trial)
   idle / full load = 5.863 / 35.651 mW = 16.4%   (base)
   idle / full load = 5.954 / 36.414 mW = 16.4%   (narrow)

Every figure of the base and narrow runs equalled r23 and r26. The target
failed on the own checks' misses: utilization of the trial and idle power of
all three layouts. An open verdict exits with 0, so the target now also
fails on any verdict other than SIGNOFF PASS. The lock check was not applicable there,
since the clone has no locked limits beside it.

Not checked
-----------

The congested routes' own figures of the flow (timing at the final stage) are
not reported, since the extractor stops on their shorts. Idle power of the
base revision (16.4%, 5.863 of 35.651 mW) was measured on its congested
route with sign-off's parasitics, a layout with shorts, so the figure is an
estimate for the outline rather than a result of a clean layout.
