Placement repair, clock tree and global routing
===============================================

The placed design (RTL at ``c3c5ffc``, six lanes) went through placement
repair, the clock tree and global routing on the three-row floorplan of the
plan. The WNS and hold columns of the run table for r05 and r06 are from the
clock tree stage (setup at ss_100C_1v60, hold at ff_n40C_1v95, propagated
clocks, estimated parasitics).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold (ns)
     - Utilization
   * - 7_detail_place
     - -0.284 / -1.816 (shift met)
     -
     - 41.0%
   * - 8_place_repair
     - 0 / 0 in both modes
     -
     - 41.0%
   * - 9_cts
     - 0 / 0 in both modes
     - +0.088
     - 41.0%

Global routing then failed:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
     - Demand
     - Usage
     - Overflow
   * - met1
     - 215,916
     - 179,751
     - 83.25%
     - 52,847
   * - met2
     - 224,563
     - 158,545
     - 70.60%
     - 13,576
   * - met3
     - 244,684
     - 168,807
     - 68.99%
     - 21,018
   * - met4
     - 225,991
     - 105,798
     - 46.82%
     - 5,542

The router named its tightest area at (2125.2, 1504.2) um, with a demand of
439% of what detailed routing can fill there, and 21.7% of the die above
100%. The router's own lines are quoted in ``tools/logs/runs.txt``.

The narrow revision overflowed about twice as much (met1 85,313, met2 34,667,
met3 38,922, met4 18,591).

The congestion map shows horizontal overflow along the whole length of the
coarse and fine channels and at the east end of the north channel, and
vertical overflow in both column gaps and the east region. The macros block
met1 to met4 over two thirds of the core, so every wire uses the 114 um
channels. The placer strings the lag lanes along the coarse channel and the
complex correlator along the fine channel, beside their data pins, and about
460 nets cross the fine channel at x = 900 um against about 300 tracks. The
register file, with its 1,536 static coefficient wires to the fit's 48-word
mux, settled in the north-east.

What was tried, and the best overflow each reached:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Layer adjustments from 0.45/0.35/0.1/0.1 down to 0.1/0.1/0/0
     - 20,700 over at best
   * - Placement density 0.45 to 0.9, routability-driven placement, cell
       padding, density caps in the channels' west parts
     - no convergence
   * - A fence for every unit in its planned region
     - about 239,000 over
   * - A die 19% and 32% larger, with taller channels and wider gaps
     - 63,000 and 55,000 over

Detailed routing was not started on an overflowed global route. The
coefficient mux was then moved into the register file (commit ``9d85fc0``), and
the floorplan is being reworked so that the compute units cluster in one open
region and the channels carry the read network alone. Until a floorplan routes,
every layout check of the sign-off command stays open in ``signoff/pending``.
