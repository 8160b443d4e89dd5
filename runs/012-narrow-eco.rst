Narrow revision as an ECO of the base
=====================================

The narrow revision is now laid out from the base revision's routed database
(``eco/narrow_floorplan.tcl``) and the frozen netlist, with the flow's own
stages after the floorplan. Until the base routes, the routed trial layout of
r25 (die 2,604.52 x 1,743.52 um) stood in as the base in the build tree, so
every figure below is of that stand-in and not of the frozen outline. Both
runs were on 4 threads from the RTL at ``bd014db``.

Floorplan
---------

The script read 9 macros, 12 blockages and 183 signal pins from the base and
took a strip of 143.06 um off the east edge:

.. code-block:: text

   eco: strip 143.06 um off the east edge, 1.889 mm2 free in the base
   floorplan: narrow core 2441.22 x 1721.76 um, die 2461.46 x 1743.52 um
   floorplan: pins copied from the base, west 41 east 35 north 89 south 18

Route
-----

The clean route (r28) stopped at global routing on one cut in the
north-east, above the east column's top macro, where the register file and
the AHB pins sit:

- 953 nets must cross the edge of the area from (1690.5, 1173.0) to
  (2042.4, 1743.5) um, on 663 tracks.
- 652,988 of 1,120,833 tracks used (58.26%), 28,303 tracks of overflow; the
  router reported that global routing finished with congestion.

The base's east region was 384 um wide and the narrow one is 241 um, so the
compute units and the register file crowd that corner. The route was then
finished on request (r29, ``ROUTE_CONGESTED=1``) for the checks:

.. code-block:: text

   timing: 10_global_route setup WNS 0.000 ns, TNS 0.000 ns at ss_100C_1v60,
     worst hold slack 0.102 ns, hold TNS 0.000 ns at ff_n40C_1v95

The detailed router stopped after 4 rounds with 862 violations (626 shorts,
220 metal spacing, 8 minimum hole, 5 dead end, 3 cut), and the ECO stage's
extraction found 711 faults in the layout and kept no parasitics. The router's own lines are quoted in ``tools/logs/runs.txt``.

The ECO stage extracts the layout and stops on the shorts, so this run ends
at ``12_final`` and has no extracted timing. A second build of the narrow
revision from an empty folder gave a ``final.def`` identical byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (trial r25)
     - Narrow (r29)
   * - Core (um)
     - 2,584.28 x 1,721.76
     - 2,441.22 x 1,721.76
   * - Free area (mm2)
     - 1.889
     - 1.642 (40/46 of the base's)
   * - Utilization (own check)
     - 30.9%
     - 34.9% (35.6% expected from the base)
   * - Global route overflow (tracks)
     - 0
     - 28,303 (31,922 kept on request)
   * - Router violations
     - 0
     - 862
   * - Setup WNS at global routing
     - 0.000 ns
     - 0.000 ns

Frozen outline
--------------

The base was then laid out at the frozen outline with ``make REVISION=base
ROUTE_CONGESTED=1 layout`` (r30). It ended as r23 did: 57,644 tracks over at
global routing and 17,421 router violations. The narrow revision was built
from its ``12_final`` database (r31):

.. code-block:: text

   eco: strip 110.40 um off the east edge, 1.368 mm2 free in the base
   floorplan: narrow core 2317.48 x 1618.40 um, die 2337.72 x 1640.16 um
   timing: 10_global_route setup WNS -0.290 ns, TNS -0.354 ns at ss_100C_1v60,
     worst hold slack 0.112 ns, hold TNS 0.000 ns at ff_n40C_1v95

Global routing used 628,162 of 819,028 tracks (76.70%) with 80,937 tracks of
overflow, and the detailed router stopped after 8 rounds with 32,748
violations left, reporting that the layout does not close.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r30)
     - Narrow, flow floorplan (r26)
     - Narrow, ECO (r31)
   * - Die (um)
     - 2,448.12 x 1,640.16
     - 2,338.18 x 1,640.16
     - 2,337.72 x 1,640.16
   * - Utilization (own check)
     - 41.3%
     - 47.1%
     - 47.3% (47.5% expected from the base)
   * - Global route overflow (tracks)
     - 57,644
     - 75,356
     - 80,937
   * - Router violations
     - 17,421
     - 25,190
     - 32,748

The ECO's die is 0.46 um narrower than the flow's narrow outline, because
its strip is sized from the base's snapped core rather than from the
settings. Its die area of 3,834,235 um2 meets the narrow goal of 3,835,000
um2 (``signoff run --only frozen,placement,goals``, which also read the die
height of 1,640.16 um). The route is congested for the same reason as the
base's, so it waits on the base's fix.

A second base build from an empty tree (r32) gave the same ``final.def`` byte
for byte and the same GDS but for the dates that the merge writes, so
``eco/base_checksums.txt`` holds the sums of r30 and ``make
check-base-rebuild`` passed on r32.

Checks
------

On both narrow routes, ``make equiv-narrow`` proved the ``12_final`` netlist
equal to the frozen netlist, register by register, with ``scan_en`` held low. A copy with one
nand2 turned into an and2 was found not equivalent. ``make check-narrow``
passed all five checks (outline, free area, utilization, kept pins and east
pins), and ``make check-narrow-bad`` saw each of them fail on the doctored
copy. ``signoff run --only frozen`` passed pins and pin order, with the 35
east pins let off, and failed logic with 7,918 changes (7,882 on r31): each
layout's timing
repair rebuilds cones of logic in its own way, so the narrow netlist differs
in structure from the base's while it is equal in function. That miss stands
in ``signoff/pending``.

The whole sign-off was not run on either narrow layout, and no layout here
reached the ECO and finishing stages, since every narrow route so far is
congested. The base checksums are of a congested base, and are taken again
once the base is signed off.
