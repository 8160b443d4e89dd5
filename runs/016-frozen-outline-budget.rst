Frozen outline: area budget and three more attempts
===================================================

Release 1.0 lays both revisions out in a core of 2,565.88 x 1,710.88 um,
11.7% more core area than the outline frozen with the RTL, because the frozen
outline did not route after the attempts of runs/014. This record gives a
cell area budget by region for both outlines and three more attempts, each
aimed at a cause that a report shows. The runs are r59 to r65 in
``runs/runs.csv``, from the flow at ``660fbf6`` with the frozen outline's
settings (core 2,427.88 x 1,618.40 um, coarse and fine channels 100 um, north
strip 124.28 um) and the RTL at ``1576a51``. Each was judged at global route
on both outlines, and the best base layouts by a detailed route capped at 12
rounds. The attempts were settings of the floorplan and placement (the
values below), and the keep-outs of r64 were hard blockages added after the
taps; none of them is kept in the flow.

Budget
------

``scripts/area_budget.py`` attributes every cell to its unit, by name or by
the unit of most of its neighbours, and compares the cell area of each
region with the area that the region holds at its cap (60% in the open
region, the north strip and the channel mouths, 25% in the channels, 10% in
the column gaps). The compute units (lag array, motion fit, register file,
coefficient table, complex correlator, fabric bridge, result stream and
block sequencer) belong in the first three. On the placed layouts after the
clock tree:

.. list-table::
   :header-rows: 1

   * - Layout
     - North strip
     - Open region
     - Channels
     - Column gaps
     - Compute units against capacity at 60%
     - Global route overflow
   * - Base, 1.0 outline (r57)
     - 48.0%
     - 34.3%
     - 11.7%
     - 2.7%
     - 66%
     - 16,746 (routed clean)
   * - Narrow, 1.0 outline (r58)
     - 51.3%
     - 49.2%
     - 13.2%
     - 3.2%
     - 83%
     - 20,581 (routed clean)
   * - Base, frozen outline (r60)
     - 59.1%
     - 57.6%
     - 16.7%
     - 5.2%
     - 97%
     - 43,803
   * - Narrow, frozen outline (r59)
     - 74.8%
     - 70.2%
     - 21.0%
     - 6.7%
     - 127%
     - 76,085

The layouts that route need at most 83% of the compute capacity. The frozen
base needs 97%, and its compute regions run at 58% to 59% against 34% to 51%
in the routed layouts. The frozen narrow revision needs 127%: its compute
units do not fit its open region and north strip at 60% local density in
any arrangement of this field, and the channels, which carry the read
network's wires, are already at 21%.

In the frozen base the part of the open region that the narrow revision
gives up is 110 um wide, and holding it to 10% during placement, as the 1.0
flow does, raised the overflow from 43,803 to 64,143 tracks (r59 against
r60). The attempts below leave that cap off in the base. The placer is
deterministic at a fixed input and thread count, so each attempt was also
placed at target densities of 0.56 and 0.58 (the placer raises 0.50 to 0.54
on this outline) to see its spread.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change and prediction
     - Base overflow (placements)
     - Narrow overflow
     - Detailed route probe
   * - r60
     - Reference: frozen outline, strip cap off
     - 43,803 / 49,052 / 55,913
     - 76,085
     - 1,670 left after 12 rounds, 977 in the north strip
   * - r61
     - (d) Budget: the column gaps, at 5%, give their width to the open
       region (west, gap and east channels 20 um). Predicted: compute
       density down 6 points, overflow down 15%.
     - 52,377 / 86,200
     - 71,750
     - not run
   * - r62
     - (e) Macro field: the top row upright, so the north strip faces the
       macros' port 1 edge (43 pins) instead of port 0 (80 pins), and the
       fine channel takes both port 0 edges. Predicted: north strip
       overflow down 10 to 15%.
     - 40,456 / 40,081 / 54,523
     - 71,279
     - 1,467 left after 4 rounds, 1,352 in the north strip
   * - r63
     - (e) and the AHB pins and tables spread along the north edge from 300
       to 2,050 um
     - 44,964 / 50,230 / 57,405
     - 77,934
     - not run
   * - r64
     - (f) (e) and hard keep-outs 8 um deep along the macros' pin spans,
       taps under them removed. Predicted: the markers within 10 um of a
       macro edge (226 of 1,467 in r62) fall.
     - 39,445
     - not run
     - 3,530 left after 12 rounds, 835 within 10 um of a macro edge
   * - r65
     - Full detailed route of r62 from its global route, with a time limit
     - 40,456
     -
     - 1,208 left after 5 rounds; the router stopped, 1,145 in the north
       strip at x 1,600 to 2,200 um

(d) Area budget. The gaps were the least used free area, but narrowing
them moved their wires over the macros (overflow over the macros 3,671 to
12,134 tracks) and into the channels, and the overflow rose. The gaps are
wire space. Spreading the AHB pins and the register file's tables along the
north edge did not lower the north strip's overflow (15,860 to 16,225 and
more), because the strip is full along its whole length: the lag array or
the complex correlator fill its west part at 50% to 70% wherever the
register file goes.

(e) Macro field. The upright top row lowered the north strip's overflow from
17,396 to 15,860 tracks and lowered the total in each of the three
placements, and the detailed route ended with 1,208 violations. It is a
small gain that is consistent, not a route.

(f) Pin access. The detailed route's violations do not sit at the macros'
pin edges: in r62, 1,241 of 1,467 lay more than 10 um from any macro edge,
in the north strip above the third column, where the register file
reaches 62% to 80% local density beside the AHB pins. The keep-outs took
placement area near the channel mouths, which then carried 2,148 markers,
and the markers at the macro edges rose from 226 to 835.

The router stops a route whose last violations do not move, with or without
a time limit, and names them as lying at obstructions, pins or supply wires.
Its advice is more room where they sit.

Result
------

No attempt closes the frozen outline. The best base layout (r65) leaves
1,208 detailed-route violations, nearly all in the north strip above the
third column, and the narrow revision at 46% stays above 71,000 tracks of
overflow, because its compute units need 127% of the room that its open
region and north strip hold at 60%. The 1.0 outline stands for release 1.1,
and the macro field stays as it is: the gain of (e) does not pay for
closing both revisions again on a new field.

Not run: detailed routes of the narrow revision on the frozen outline (its
global route was 26% to 73% over the budget in every attempt), and a
narrow revision with a macro arrangement of its own, which the budget rules
out while its open region is 147 um wide.
