Floorplan rework for routability
================================

The three-row floorplan was reworked at global route, from the data flow and
the congestion map, on the RTL at ``9d85fc0`` (coefficient mux beside the
register file). Cells were labelled by connectivity from the named flops, and
the nets crossing each channel were counted.

Findings:

- The register file is the largest unit, about 170,000 um2 of the 527,000
  um2 of cells. Lanes and lag array take about 118,000, the complex
  correlator 76,000, the fit 66,000 and the read network 50,000.
- The read network alone overflows a thin channel: at 15% cell density the
  fine channel still carried about 280 nets at x = 1,000 um against about 215
  tracks at 73 um. The inner channels must be sized for wires, not cells.
- The lag array is held only by its 64-bit input and drops into whatever area
  is empty. The register file follows the fit's packet and block-result wires
  into the north-east, wherever the AHB pins sit.
- The east region (about 290,000 um2 of cells at 60%) is too small for the
  compute units and the register file together.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - met1
     - met2
     - met3
     - met4
     - Total overflow
   * - Three rows as planned (60 um gaps, 114 um channels, {R0 MX R0})
     - 52,847
     - 13,576
     - 21,018
     - 5,542
     - 92,983
   * - 24 um gaps, 70 um inner channels, channels capped at 25% density
     - 36,288
     - 17,445
     - 11,229
     - 9,984
     - 74,946
   * - The same with 100 um inner channels
     - 21,914
     - 21,511
     - 9,052
     - 11,795
     - 64,272
   * - Banks 1 and 2 mirrored ({R0 MX MX})
     - 31,891
     - 23,455
     - 15,741
     - 13,423
     - 84,510
   * - Plus AHB pins moved west (x 150 to 1,100 um), kept
     - 25,747
     - 16,052
     - 8,049
     - 8,939
     - 58,787
   * - Channels open over their east 700 um, reverted
     - 31,024
     - 16,053
     - 9,211
     - 8,732
     - 65,020
   * - Kept floorplan, narrow outline
     - 59,378
     - 37,759
     - 29,102
     - 24,416
     - 150,655

The kept floorplan meets setup after the clock tree with hold at +0.102 ns,
and repeats exactly. It still overflows in the north strip, where the
correlator takes the north-west and the register file the north-east, and in
the column gaps. The narrow outline leaves an east region of only 189 um, too
small for its compute units. The next steps are a placement region that keeps
the register file in the north strip under its pins, and compute room for the
narrow outline in the east parts of the inner channels.
