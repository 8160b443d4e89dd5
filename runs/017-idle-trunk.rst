Idle power: the clk hub
=======================

Release 1.0 met the idle power limit at 14.9% of full load, but its clock
trunk, the part of the ``clk`` tree above the gates that runs while the
units rest, took 0.905 mW in r57, and placement alone had moved it by a
factor of two. The first layout after the synchronizer search changed
(``4fd5393``) confirmed it: its trunk took 1.725 mW and idle power 17.5% with
sign-off's typical parasitics (r66), a miss.

Cause
-----

The tree of r66 shows that most of the trunk is padding at the west pin,
ahead of the unit gates, and not the branch to the ungated registers. The
read network's fine and coarse gated branches each clock 553 registers that
span the core (x 103 to 2,426 um), and take 4.3 and 3.6 ns after their gates.
The builder pads every other trunk sink up to their arrival of about 5.5 ns,
and with the gates in a block at the pin and the ungated registers in the
open region it gave nearly every gate a padding chain of its own::

    BUF clkbuf_leaf_0_clk clkbuf_8 (10,672)
      SINK u_read_network.u_gate_fine.u_cell (30,661)   CLK at 1.281 ns, registers at 5.51-5.58 ns
      BUF clkbuf_5_2_0_clk clkbuf_8 (12,656)
        ... 10 more clkbuf_4 between (21,658) and (27,664) ...
          SINK u_read_network.g_macro[4].u_gate_port0.u_cell (33,647)   CLK at 3.911 ns, one sink

Of the trunk's 157 buffers (1.584 mW), 1.16 mW sat within 100 um of the pin
and 0.43 mW on the branch to the ungated registers. Moving only the gates to
the open region swung the trunk between 0.61 and 1.19 mW with the hub's place,
which matches the earlier try in runs/014.

Fix
---

The clock tree step now gathers the 24 ``clk`` unit gates and the 38
``clk`` registers that no gate covers in one block at the open region's west
edge, where the inner channel nearest the core's middle opens into it
(``flow/cts.tcl``). The ``hclk`` gates stay at their pin. The builder may
also pad with clkbuf_2, which took a fifth to a quarter off the trunk
against clkbuf_4.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Trunk mW
     - Trunk buffers
     - Idle, sign-off parasitics
     - Setup, hold at 14_finish
   * - r66
     - A: flow at ``4fd5393``, gates at the pin
     - 1.725
     - 157
     - 17.5% (miss)
     - 0.000, +0.102 ns
   * - r67
     - A with the hub and clkbuf_2
     - 0.493
     - 43
     - 14.9% (5.320 of 35.606 mW)
     - -0.018, +0.127 ns (sign-off: +0.051 ns setup)
   * - r57
     - B: the 1.0 base, gates at the pin
     - 0.905
     - 71
     - 14.9%
     - 0.000, +0.131 ns
   * - r68
     - B with the hub and clkbuf_2
     - 0.507
     - 42
     - 15.4% (5.443 of 35.412 mW, miss)
     - 0.000, +0.093 ns

The trunk now differs by 0.02 mW between the two placements, against
0.82 mW before, and by 0.34 to 0.57 mW when the hub is moved by 10 to 20 um
(ten runs of the clock tree step alone), so the builder's clustering still
moves it by about a quarter of the old swing. The idle figure moves less
than before, by 0.5 point against 2.6, but the hub also shortens the gated
branches, which lowers full load by 1.3 to 1.9 mW and raises the ratio by
about 0.7 point. Layout B misses the limit by 0.4 point.

The hub costs the capture gate's enable path: its clock now arrives 3.15 ns
before the mean rather than about 1.7 ns, and echo_tvalid to the gate read
-0.015 ns in the flow at r67 (+0.051 ns in sign-off). Global route overflow
rose from 17,730 to 21,612 tracks (A) and from 16,746 to 19,605 (B), within
the budget, and every layout routed clean. Sign-off's clock items passed on
both, with the clk port skew at 0.172 and 0.194 ns (limit 0.5 ns) and the
clock slew at 120.5 ps (limit 150 ps).

Not kept: the gates and the ungated registers both at the west pin (13.9% and
14.3%, but the moved registers' data paths took 564 to 575 repair buffers and
started at -2.5 ns), and the capture gates left at the pin with the rest at
the hub (14.4% on both, with a second trunk cluster). Padding behind the
gates, sized from a first tree, and a smaller capture subtree were not tried.

On the release layouts (runs/019) the base measures 14.9% and the narrow
revision 15.2%. Idle power is 5.320 and 5.323 mW, with the trunk at 0.493
and 0.500 mW, but the narrow revision's full-load clock tree is 0.74 mW
smaller (10.688 against 11.427 mW), so it misses the limit by 0.2 point. A
skew bound of 0.4 ns in place of 0.25 ns gave the same base layout byte for
byte: the tree builder's arrivals lie within the bound already, so the
padding is set by the latency it balances to, not by the bound.

The capture gate and its three row gates were also put back beside the clk
pin, with the other gates at the hub, on the release flow (r72). The capture
subtree then runs from the pin, and the capture gate's enable path recovered
(sign-off setup +0.261 ns against +0.051 ns), but idle power rose to
5.444 mW and the base to 15.1% (5.444 of 36.000 mW), so the change was not
kept and the narrow revision was not laid out with it.

clkbuf_1 was also offered to the tree builder (r73). The base's idle power
came to 5.345 mW and full load to 35.443 mW, 15.1%, so it was not kept,
though sign-off's setup slack rose to +0.890 ns. Three layouts that differ
only in the tree (r70, r72, r73) land at 14.9% to 15.1%: the ratio sits at
the limit, and the tree's arrangement moves idle and full load by about
0.1 and 0.4 mW each way.
