Routing demand at the macro field cuts
======================================

This record measures, on the placed and clock-tree database ``9_cts.def`` of
the RTL at ``550dcbc``,
how many nets must cross each cut of the three-by-three SRAM field and how
many signal tracks the cut offers on met1 to met4. A net is counted at a cut
when it has pins on both sides of it, which is a lower bound on its crossings.
Cells without an RTL name were labelled by majority vote over their
neighbours on nets of 40 pins or fewer, starting from the named flops, so
clock, reset and scan-enable trees stay unlabelled. Signal groups were read
from the driving and receiving pins (SRAM ports, SCE, SCD, RESET_B, CLK) and
from the nearest named registers in each net's fan-in and fan-out. The same
counting gives 1,733 nets for the region the router reported (x 552 to 2,125
um, y 565.8 um to the top), which is exactly the router's figure, so the
method and the router agree.

Cuts and supply
---------------

The macro rows lie at y 46.56 to 463.10, 564.06 to 980.60 and 1,081.56 to
1,498.10 um, and the columns at x 40.02 to 723.12, 747.04 to 1,430.14 and
1,454.52 to 2,137.62 um. A horizontal cut along a row edge can be crossed
by met2 and met4 only outside the macros, in the west channel (29.90 um),
the two column gaps (23.92 and 24.38 um) and the east region (286.58 um),
364.78 um in all. A vertical cut through a gap or along the east region's
west edge can be crossed by met1 and met3 only in the south channel (35.68
um), the two inner channels (100.96 um each) and the north strip (123.02
um), 360.62 um in all. The raw figure is the length over the pitch. The
router counts 1,167 tracks where the raw figure is 2,134, after its layer
adjustments, the met4 straps and pin access, so the usable column applies
that ratio of 0.547 throughout. One more um of cut gives 1.78 usable
tracks on a horizontal cut and 2.41 on a vertical one.

========  ==================================  ======  ====  ======  ========  =====
Cut       Position                            Open    Raw   Usable  Crossing  Ratio
                                              um                    nets
========  ==================================  ======  ====  ======  ========  =====
H1        y 463.1, top of row 0               364.78  1190  651     672       1.03
H2        y 564.1, bottom of row 1            364.78  1190  651     589       0.90
H3        y 980.6, top of row 1               364.78  1190  651     1036      1.59
H4        y 1081.6, bottom of row 2           364.78  1190  651     876       1.35
H5        y 1498.1, north strip edge          364.78  1190  651     1030      1.58
V1        x 735.1, gap of columns 0 and 1     360.62  1591  870     1088      1.25
V2        x 1442.3, gap of columns 1 and 2    360.62  1591  870     1076      1.24
V3        x 2137.6, east region west edge     360.62  1591  870     1031      1.19
R         router region edge                  496.3   2134  1167    1733      1.49
========  ==================================  ======  ====  ======  ========  =====

The totals hide the worst part. Nets whose pins all lie west of the east
region cannot use the east region's 286.58 um without a long detour that
crosses V3 twice, so they must pass the west channel and the gaps, 78.2 um
with 255 raw and 140 usable tracks. They outnumber that supply by 2.5 to 4
times at every row edge.

====  =========  =====  =========  ===========================
Cut   West only  Mixed  East only  West-only nets over 140
====  =========  =====  =========  ===========================
H1    356        60     256        2.5
H2    533        18     38         3.8
H3    575        153    308        4.1
H4    454        69     353        3.2
H5    470        268    292        3.4
====  =========  =====  =========  ===========================

The vertical cuts were split by the channel nearest each net's median pin.
Every band of V1 and V2 is over its usable supply, and the north strip is
the worst band at all three cuts.

======  ========  =====  =====  =====
Band    Usable    V1     V2     V3
======  ========  =====  =====  =====
south   86        133    168    129
lower   244       251    291    178
upper   244       331    265    261
north   297       373    352    463
======  ========  =====  =====  =====

Where the units sit
-------------------

Counted in cells, the register file has 8,427 in the east region and 1,898
in the north strip. Its coefficient table is split between the two, with 983
of its 1,536 flops in the east and 553 in the north strip as far west as x
1,636 um. The block-result table (1,536 flops) sits in the east region
across y 980 to 1,080 um. The lag array is in the east region (11,361) but
spills 876 cells into the lower channel and 406 into the south channel. The
correlator holds the north-west strip (7,456 cells, median x 536 um), the
motion fit the middle of the east region with 2,924 cells in the north
strip, the echo capture the west end of the lower channel, and the read
network is spread over every channel and gap. The AHB pins lie on the north
edge from x 150 to 1,100 um, 1,000 um or more from the register file.

Crossings by signal group
-------------------------

==============================  ===  ===  ====  ===  ====  ====  ====  ====  ====
Group                           H1   H2   H3    H4   H5    V1    V2    V3    R
==============================  ===  ===  ====  ===  ====  ====  ====  ====  ====
read network capture and rows   85   125  151   117  70    294   127   1     219
coefficient table and word      0    0    0     11   253   15    45    265   274
sram_din0 and controls          43   51   120   60   80    110   106   2     82
lag array internal              272  33   1     1    1     1     19    247   3
clock nets                      34   29   49    40   109   47    52    81    105
block results                   0    0    199   244  8     1     1     43    37
sram_dout0 (fine port)          0    0    96    22   154   78    75    0     77
motion fit internal             0    0    101   36   23    0     128   109   99
sram_addr0 and sram_addr1       53   85   78    54   0     50    44    18    74
sram_dout1 (coarse port)        99   96   0     96   0     37    79    0     12
scan_en                         28   25   50    37   51    61    31    39    76
AHB and configuration           0    0    10    23   83    29    50    72    89
correlator internal             0    1    2     1    27    110   2     0     176
scan chain                      34   26   15    15   12    49    30    28    83
echo capture                    1    86   35    0    0     90    9     0     56
packet words                    0    0    53    42   31    0     8     54    54
fine samples to correlator      0    1    14    32   48    53    2     0     59
coarse samples to lag array     16   0    0     0    0     10    98    2     0
block sequencer                 0    21   18    0    0     0     60    3     24
blk_* to motion fit             0    0    18    1    3     29    39    12    23
resets                          2    5    16    16   22    9     10    16    19
other                           5    5    10    28   55    15    61    39    92
==============================  ===  ===  ====  ===  ====  ====  ====  ====  ====

By the units on the two sides, most crossings are a unit spread over a cut
rather than a bus between units. The read network spans cuts 2,116 times in
all, the register file 2,007 (458 at R, 443 at H5, 441 at V3), the echo
capture 661, the lag array 574 (278 at H1, 254 at V3), the motion fit 561
and the correlator 486 (261 at R, 174 at V1). Of the buses between units,
SRAM read data into the read network crosses each row edge 96 times, the
echo capture's writes to the SRAMs 271 times over all cuts, the block
sequencer's addresses 171 times, and the fabric bridge's block and packet
words into the register file 63 times.

Changes ranked by tracks saved
------------------------------

The savings below are the crossings of the measured group at the cut that
limits it, less the bus that must still cross. They are estimates from
this placement and overlap a little.

1. Split the coefficient table and its read multiplexer out of the register
   file and hold it, by a placement region or as its own unit, in the east
   region above y 1,100 um, beside the motion fit that reads it. Only the
   32-bit coefficient word, its 6-bit index and the 32-bit write port would
   cross. This saves about 250 tracks at H5, 230 at V3 (its north band falls
   from 463 to about 230, under 297) and 240 at R, where 1,733 falls to
   about 1,490. The table is about half of the register file's 170,000 um2
   and needs about 140,000 um2 at 60%, nearly all of the 149,000 um2 of east
   region above y 1,100 um, so the motion fit's north cells must move south.
2. Restructure the read network so that each column selects its bank and
   registers the result in its own channel, and only one word a port a
   column travels on. The capture-to-row wiring is 294 crossings at V1, 219
   at R and 70 to 151 west-only nets at each row edge. Keeping it inside
   each column would save most of the 294 at V1 and 100 to 150 at each of H2
   to H4, the cuts where west-only demand is four times supply.
3. Keep the lag array out of the south and lower channels west of x 2,137
   um with a placement region or blockage. This removes about 245 crossings
   at V3 (its south band is 129 against 86 usable) and about 270 at H1.
4. Hold the correlator west of x 720 um in the north strip. Its internal
   nets cross V1 110 times and the router's edge 176 times, so this saves
   about 110 at V1 and 170 at R. It needs about 127,000 um2 at 60%, the
   whole 700 um of strip west of the first gap, and the fine samples from
   the read network must still reach it (53 crossings at V1).
5. Move the AHB pins to the north edge above the register file (x about
   1,700 to 2,400 um). The AHB and configuration nets cross V1 29 times, V2
   50, V3 72, H5 83 and R 89, so about 50 to 70 tracks come back at each
   vertical cut. This reverses the earlier pin move that was kept when the
   register file followed the fit north-east, so it must be rerun.
6. Restitch the scan chains within each region and build the scan-enable
   tree by region. The chains cross R 83 times and V1 49 times, and scan_en
   76 and 61. About 120 tracks at R and 90 at V1 should come back, with no
   change to the logic.
7. Hold the echo capture in the west end of the lower channel. Its internal
   nets cross H2 86 times and V1 90 times, nearly all of them removable.
8. Register the SRAM write data and controls once per column in the south
   or lower channel. The shared bus already crosses each cut about once a
   bit, so this saves few tracks (at most 40 to 80 a cut from the controls)
   and ranks below the others.

Widening alone does not close the field. West-only nets need 221 more um of
gap at H2 and 245 at H3 at 1.78 tracks an um, and the outline leaves only
the east region's 286.58 um to take it from. The vertical cuts need 218
more tracks at V1, 206 at V2 and 161 at V3, that is 90, 86 and 67 um of
channel height, and the channels already use all of the outline's spare
height. After items 1 to 4, V1 falls to about 730 and V3 to about 560,
below their usable 870, and the router's edge to about 1,140 against
1,167, at the limit. The row edges H3 to H5 remain the limit, with about
330 to 380 west-only nets against 140 tracks, so the next step is either
fewer vertical buses in the west (item 2 carried further, with the read
data consumers moved to the channels they read) or a wider gap of about
200 um with the compute units moved out of the east region into the inner
channels.
