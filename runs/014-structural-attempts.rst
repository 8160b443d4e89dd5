Structural attempts on the frozen outline
=========================================

The frozen outline (core 2,427.88 x 1,618.40 um, 40%) did not route: its
global route left 57,644 tracks of overflow and a congested detailed route
17,421 violations (r23). This record gives the calibration of the global
route against the detailed router, three structural attempts on that
outline, and the outline that the base and narrow revisions were then laid
out in. Every run below is from the flow's own stages. The layouts up to
r40 used the RTL at ``bd014db``, the later ones the RTL at ``1576a51`` (the
register file's two-level gating and the coefficient table as a unit of its
own, runs/013). Thread counts were 4 to 8. The placer has no seed, and a
small change to the netlist, the settings or the thread count moved the
overflow by up to a factor of two, so no conclusion below rests on one run.

Calibration
-----------

The placed databases of five layouts were routed globally with five sets of
layer adjustments on met1 to met4 (A is the flow's 0.45, 0.35, 0.1, 0.1; B
0.3, 0.2, 0.05, 0.05; C 0.2, 0.1, 0, 0; D 0.1, 0, 0, 0; E all 0), and their
detailed routes were known or probed with a fixed cap of 12 rounds.

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow at A (tracks)
     - Edges short of tracks at A / E
     - Passes at
     - Detailed route
   * - Old trial, 30.9% (r24)
     - 17,075
     - 1,781 / 1
     - A to E
     - closed (r24)
   * - 35.9%, original field
     - 29,085
     - 3,898 / 1,618
     - none
     - 61,596 to 2,159 in 12 capped rounds, still falling
   * - 40%, open region in the middle (r36)
     - 41,495
     - 8,460 / 1,781
     - none
     - 78,083 to 2,623 in 12 capped rounds
   * - Frozen base, 40% (r23)
     - 57,644
     - 16,781 / 11,632
     - none
     - 17,421 after 12 rounds
   * - Frozen narrow, 46% (r26)
     - 75,356
     - 19,591 / 14,515
     - none
     - 25,190 after 12 rounds

No set of adjustments, not even zero, gives a global route without overflow
on the layouts that the detailed router closes or nearly closes, because the
remaining overflow sits at the macros' pin edges, which the detailed router
reaches on met4. The gate for a full detailed route is therefore a budget on
the total overflow of the congestion report at the flow's adjustments: 45,000
tracks, between the largest layout seen to close (41,495) and the smallest
seen to fail (57,644). The gate is necessary but not sufficient: of the later
layouts that passed it, r39, r41 to r43 and two of r48 and r49 still did not
close, among them one at 34,691 tracks.

Cut demand
----------

``scripts/cut_demand.py`` counts the nets with pins on both sides of each
row and column edge of the placed database, as in runs/007. On the frozen
outline the open region between the second and third columns (r36) moved
the crossings off the worst cuts:

.. list-table::
   :header-rows: 1

   * - Cut
     - Usable tracks
     - Frozen field (r22)
     - Open region in the middle (r36)
   * - Top of row 0
     - 711
     - 737
     - 588
   * - Bottom of row 1
     - 711
     - 676
     - 599
   * - Top of row 1
     - 711
     - 896
     - 1,009
   * - Bottom of row 2
     - 711
     - 898
     - 908
   * - Top of row 2 (north strip)
     - 711
     - 1,103
     - 954
   * - East edge of column 0
     - 942
     - 905
     - 953
   * - East edge of column 1
     - 942
     - 865
     - 1,106
   * - East edge of column 2
     - 942
     - 1,072
     - 311

Attempts on the frozen outline
------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Base, 40%: overflow / detailed route
     - Narrow, 46%: overflow
   * - r23, r26
     - None
     - 57,644 / 17,421 left
     - 75,356
   * - r36, r37
     - (c) Open region between the second and third columns
     - 41,495 / stopped at 3,841 after 5 rounds
     - 89,131
   * - r38
     - (c) and the unit gates at the clock trunk's hub
     - 38,053 / stopped at 2,823
     -
   * - r41
     - (c) and bank 2 upright, its coarse port facing north
     - 44,995 / 1,799 to 7,413, stopped
     -
   * - r42
     - (c) and the north strip above the third column held to 35%
     - 40,625 / 1,996 to 7,689, stopped
     -
   * - r39, r40
     - (c) and (b) the RTL at ``1576a51``
     - 43,150 / 71,112 to 74,213, stopped
     - 72,293
   * - r43
     - (c), (b) and (a) channels sized by region overflow (coarse 86 um,
       fine 93 um, north strip 154 um)
     - 43,549 / 68,252 in the first round, stopped
     -

(a) Floorplan by data flow. Placement regions that held the coefficient
table in the open region and the complex correlator in the north strip were
tried on the larger 2,565.7 x 1,710.1 um core (r44). They held only the named
registers, while the logic spread, and the overflow rose to 59,520 tracks
with the table's region and 100,238 with both. They were not kept. Channel heights sized from the overflow by region (the north strip
carried four times the inner channels' overflow) were kept.

(b) Wire demand at its source. The register file's two-level gating and the
coefficient table as a unit of its own cut the standard-cell area by 3.6%
and the frozen outline's overflow from 57,644 to 43,346 tracks on average
over re-placements (runs/013). Two items were not changed: the read
network already selects the set in a registered stage for each bank row, so
each row already sends one registered word a port and read set, and the
scan chains and the scan-enable tree cross the worst cuts 12 to 83 times,
a few percent of the demand.

(c) Macro arrangement. With the open region between the second and third
columns, the third column's data crosses no column and the first two cross
one, and the east edge of the third column, the worst vertical cut, fell
from 1,072 crossing nets to 311. This took the base's overflow from 57,644
to about 41,000 tracks and the detailed router to about 2,000 violations,
where it stopped without closing. The narrow outline overflowed more (89,131),
because its strip now comes out of the middle of the field.

At 40% the best combination stops the detailed router at about 2,000 to
3,000 violations, concentrated where the register file's block words and
the AHB pins meet the north strip above the third column. The narrow
outline at 46% stays above 72,000 tracks of overflow. The frozen outline is
not routable with these changes.

Outline
-------

The base was then grown at 1.5:1 with (a), (b) and (c), and each size's
narrow revision was laid out from it.

.. list-table::
   :header-rows: 1

   * - Run
     - Base core (um)
     - Base: overflow / detailed route
     - Narrow: overflow / detailed route
   * - r45, r46
     - 2,523.56 x 1,680.96 (33.2%)
     - 16,148 / closed, setup met
     - 40,923 / stopped at 2,213
   * - r47
     - 2,547.02 x 1,697.28
     -
     - 34,779 / stopped at 866
   * - r48
     - 2,565.7 x 1,710.1
     - 46,321 (over the budget) and 44,180 / diverging
     - 24,662 and 30,032 / closed
   * - r49
     - 2,584.3 x 1,722.8
     - 34,691 / diverging, and 57,715
     - 21,983 / closed
   * - r50, r51
     - 2,565.7 x 1,710.1, the strip held to 10% in the base
     - 18,808 / closed, setup met, hold +0.134 ns
     - 26,194 / closed (the ECO from the r50 base)

The narrow revision closed from a 2,565.7 um base up, but the bases of that
size and larger fell into two placements at random: in one the complex
correlator sat in the north strip's west part and the coefficient table in
the open region, and the route closed; in the other the correlator took the
open region and the coefficient table spread along the north strip, which
then overflowed. The narrow revision, whose open region is 140 um narrower,
always took the first. Holding the part of the open region that the narrow
revision gives up to 10% density during the base's global placement makes
the base place as the narrow does, and keeps that part for wires (r50). The
base therefore takes a core of 2,565.7 x 1,710.1 um, 11.7% more core area
than the frozen outline.

Trunk hub
---------

The unit gates were also tried at the mean place of the registers that the
clock reaches without a gate, in place of beside the clock pin, to shorten
the ungated trunk. The tree builder then led the trunk to the hub and back
to the capture registers, and padded both with delay buffers. Idle power
rose from 14.8% (gates at the pin, r45 outline) to 16.0%, and the change was
not kept.

Not run
-------

The frozen outline was not laid out with a fifth signal layer, which the
specification rules out. The base outlines between 2,523.56 and 2,565.7 um
were not tried with the strip held free.
