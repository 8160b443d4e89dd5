Routable outline
================

This record follows the global route overflow of 65,454 tracks on the base
outline (runs/007) to its cause, and measures the utilization at which the
design routes. The runs up to the set mux registers in the first table used
the RTL at ``d4d8cc7``, all later ones the RTL at ``bd014db``. Every figure
is from the flow's own stages on 8 threads or fewer. A placement repeats exactly,
but a small change to the netlist or the settings moved the overflow by up to
a factor of two, so no figure here rests on one run alone.

Cause
-----

The routing demand after global route exceeds the horizontal supply of the
whole core, not only at the crowded spots. On the 40% outline the horizontal
layers met1 and met3 carried 90% of their adjusted capacity and the vertical
layers met2 and met4 57%. The macros block met1 to met4 over two thirds of
the core, so every horizontal wire west of the east region runs in one of
the four channels, whose height is 359 um in all. The vertical tracks in a
channel serve only short hops, and the only long vertical paths west of the
east region are the west channel and the two column gaps.

Half of the placed wire length (3.6 to 3.8 m of half-perimeter) comes from
two units. The read network carries 576 captured bits from every macro to
the compute region, about 0.9 m whatever the placement. The register file's
3,400 flops, with a write bus, a 96-word read multiplexer and the coefficient
multiplexer, took 0.8 to 1.0 m, and more wherever the placer spread it along
the north strip, the only free area beside the AHB pins. The open east region
(454,000 um2) can hold the register file or the compute units at 60%, but
not both, so one of them always lands in a thin strip or channel, where its
wires run lengthwise.

What was tried on the 40% outline
---------------------------------

.. list-table::
   :header-rows: 1

   * - Change from the kept floorplan
     - Overflow (tracks)
   * - Kept floorplan (runs/004, r10)
     - 65,454
   * - Capture registers held at their macro's data pins, AHB pins west
     - 139,191
   * - The same with the AHB pins at x = 1,500 to 1,950 um
     - 72,787
   * - Set mux registers also held at the east end of their channel
     - 110,469
   * - A fence for every large unit in the east region and strips
     - 911,168
   * - A fence for the register file alone in the north-east
     - 213,686 to 264,932
   * - Compute column in the middle of the field, third column at the east edge
     - 104,765
   * - Inner channels of 60 to 90 um, north strip taller
     - 74,868 to 107,326
   * - Placement density 0.5 or 0.55, with the capture registers held
     - 67,558 to 68,473
   * - Channel caps removed
     - 177,473 to 178,608
   * - Capture registers held, column gaps and west channel capped at 10%
     - 49,717
   * - The same with placement density 0.5, AHB pins at x = 1,500 to 1,950
       um and the echo pins facing the coarse channel (the kept recipe)
     - 46,935

A detailed route was started three times on the 40% outline as a probe. On
the kept floorplan it went from 90,413 violations to 80,355 in four rounds,
and with the gaps capped from 74,086 to 91,642 in two. With the kept recipe it
went from 72,590 to 7,445 in five rounds and then stopped, reporting that the
route does not close; a second call with wires allowed between tracks went
from 6,363 to 9,713 and was stopped. The global route of that placement left
10,672 gcell edges short of tracks at the flow's layer adjustments and still
8,810 with every adjustment at 0.1 or below. Two later probes on the kept
recipe, one with the AHB pins spread over x = 1,000 to 1,950 um and one with a
clock gate for each word of the result table, ended at 70,384 and 58,373
violations after six and five rounds, and were stopped.

Utilization
-----------

The outline was then grown at 1.5:1, with the extra height and width given
to the channels and gaps, the capture registers held at their pins and the
gaps capped. A detailed route was run as a probe wherever the global route
still overflowed.

.. list-table::
   :header-rows: 1

   * - Utilization
     - Core (um)
     - Global route overflow
     - Detailed route probe
   * - 35%
     - 2,471 x 1,647
     - over
     - 20,099 to 522 violations, stopped without closing
   * - 33%
     - 2,494 x 1,663
     - over
     - 17,557 to 0 in 6 rounds
   * - 30%
     - 2,546 x 1,697
     - 19,185
     - 8,501 to 0 in 8 rounds
   * - 25%
     - 2,649 x 1,766
     - 4,642
     - 5,436 to 0 in 6 rounds
   * - 22%
     - 2,729 x 1,820
     - 499 to 1,217
     -
   * - 20%
     - 2,795 x 1,863
     - 54 over the adjusted capacity, no edge short of tracks (passes)
     - the flow's own route, 2,040 to 0 in 6 rounds

The detailed router closes from about 33% down, so the global route's
adjusted capacities are pessimistic by a wide margin here. The flow still
requires a global route without overflow before detailed routing, which
holds only at 20%.

With the scan enable repair of ``4a0bd61`` the same recipe gives 46,704
tracks on the base outline and 109,423 on the narrow one (runs r20 and r21,
``make signoff`` from a clean clone).

Decision
--------

The base and narrow revisions keep the specification's outlines (40% and
46%), and neither routes. A trial revision at 20% (``make REVISION=trial``,
``signoff/mnav_trial.toml``) takes the same netlist through every stage to
GDS and the whole sign-off, so that every check after routing is seen at
least once. Its north strip is capped at 30%, which keeps the correlator in
the east region, and the echo pins face the coarse channel rather than the
west edge of a macro row. The kept recipe for all revisions is the capture
registers held at their pins, the gaps capped at 10% and a placement density
of 0.5.

To route at 40%, the design needs about 20% less routing demand, or a fifth
signal layer, or more free area than the specification allows. The register
file's result table without its hold multiplexer (one clock gate a word)
removes 1,656 cells and about a quarter of the table's wires, but it raised
idle power to 17.4% of full load (runs/008) and did not move the overflow
beyond the noise of single runs, so it was not kept.
