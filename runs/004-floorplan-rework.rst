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

Second round
------------

A second round tried to keep the register file in the north strip and to
give the narrow outline compute room, on the RTL at ``cfdcb3b`` (table clock
gates), where the kept floorplan measured 65,454 tracks over (met1 28,659,
met2 16,816, met3 10,170, met4 9,809) and the narrow one 111,644.

.. list-table::
   :header-rows: 1

   * - Change
     - Total overflow
   * - Placement region for the register file's flops in the north strip
     - 278,000 to 654,000
   * - Compact north-east region for the register file
     - 152,000
   * - Column gaps of 40 um
     - 101,800
   * - One wide gap (124 or 224 um) between the second and third columns
     - 92,400 and 73,600
   * - Placement density 0.70 and 0.80
     - 65,400 and 72,500
   * - North strip west of x = 1,400 um capped at 30%
     - 65,700
   * - Rows mirrored alternately again ({R0 MX R0})
     - 74,300
   * - Routability-driven placement
     - 65,454 (no change)

None beat the kept floorplan. Keeping the register file in the north strip
overflows that strip by itself, and the router reports 1,733 nets that must
cross into the field above the coarse channel against 1,167 tracks, with
about 18,000 of the overflow over the macros or in the column gaps. With
signals on met1 to met4 only and the outline fixed, the macro field appears
short of tracks between its rows. Every run met setup after the clock tree
with hold at +0.100 to +0.102 ns.

Placed timing on the kept floorplan
-----------------------------------

On the RTL at ``550dcbc`` the kept floorplan gives, at ss_100C_1v60 with scan
flops, clock gates, 5% derates and 0.35 ns uncertainty::

    7_detail_place  func  WNS -2.171 ns  TNS -121.295 ns   shift WNS 0.000 ns
    8_place_repair  func  WNS  0.000 ns  TNS    0.000 ns   shift WNS 0.000 ns

The worst path before repair runs from ``u_complex_correlator.pi_pi[0]`` to
``term_ep[31]``: with the channels capped, the correlator spreads into the
north-west, far from its capture registers (it was -0.463 ns on the first
floorplan, run r04). Placement repair closes it in 4 s.

Third round
-----------

The placement items of the ranked list in the routing-demand record were then
tried on the RTL at ``550dcbc``, each judged at global route against 65,454
tracks: the coefficient table and its mux in a region of the east region
above y = 1,100 to 1,350 um (68,563 to 81,775), the south and lower channel
mouths capped (69,310), the correlator held in the west of the north strip
(103,917 to 113,215), and the AHB pins moved above the register file at
x = 1,300 to 1,960 um (70,569). None helped: each relieved its own cut and
loaded the column gaps at x = 745 um, which stay the worst spot. The flow was
left as it was.
