Register file tables: word gates and the coefficient unit
=========================================================

The routing-demand record (Routing demand at the macro field cuts, Changes
ranked by tracks saved) puts the register file at a third of the cell area
and ranks splitting its coefficient table out first. The RTL changed in two
steps after the freeze:

1. ``dc2fa84``: each of the 96 words of the coefficient and block-result
   tables takes its clock from a gate of its own behind its table gate, and
   loads with no hold multiplexer. The clock tree step moves only the gates
   clocked straight from a clock pin, so the word gates stay beside their
   words.
2. ``1576a51``: the coefficient table is the unit ``coefficient_table`` at
   the top level. Only the fit's word and index, the write data with its
   strobe and 6-bit word address, and one read word connect it to the rest.

Each RTL was built from an empty build tree on 4 threads with the flow
scripts at ``0ac4757`` (the frozen RTL with its own clock tree step, whose
unit gates are the same 27) through a congested global route of the frozen
base outline (``make ROUTE_CONGESTED=1``). Idle power was measured on the
clock-tree netlist with placement parasitics (``make check-idle-power
POWER_BREAKDOWN=1``, tt_025C_1v80, SRAMs left out).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Area with SRAMs (um2)
     - Standard cells (um2)
     - Registers
     - Clock gates (RTL + inferred)
   * - ``bd014db``
     - 41,706
     - 2,977,324
     - 416,478
     - 8,429
     - 27 + 109
   * - ``dc2fa84``
     - 40,053
     - 2,963,116
     - 402,270
     - 8,429
     - 123 + 13
   * - ``1576a51``
     - 40,009
     - 2,962,431
     - 401,585
     - 8,382
     - 123 + 13

Most of the 14,200 um2 comes from the block-result words, whose 1,536 hold
multiplexers synthesis had kept. The coefficient words already had two
inferred gates each behind their table gate, so their gating hardly
changed. The coefficient unit then saves the 47 read selects that one
select and the table's own read multiplexer replace.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bd014db``
     - ``dc2fa84``
     - ``1576a51``
   * - Utilization at global route
     - 41.3%
     - 40.5%
     - 40.3%
   * - Global route demand (tracks)
     - 618,069
     - 593,183
     - 576,315
   * - Global route overflow (tracks)
     - 57,644
     - 48,791
     - 43,346
   * - Setup WNS / TNS at global route (ns)
     - -0.430 / -1.753
     - -1.009 / -12.608
     - -0.685 / -3.000
   * - Worst hold slack at global route (ns)
     - 0.118
     - 0.128
     - 0.090
   * - ``hclk`` tree buffers, levels, latency (ns)
     - 752, 13, 3.42 to 3.52
     - 631, 11, 3.18 to 3.26
     - 588, 11, 2.71 to 2.78
   * - ``clk`` tree buffers, levels, latency (ns)
     - 712, 15, 4.03 to 4.33
     - 708, 18, 4.68 to 4.95
     - 791, 22, 5.16 to 5.38
   * - Idle / full load (mW)
     - 5.305 / 34.399
     - 5.134 / 34.206
     - 5.866 / 35.263
   * - Ratio (limit 15%)
     - 15.4%
     - 15.0%
     - 16.6%
   * - Idle clock tree (mW)
     - 2.282
     - 2.137
     - 2.838
   * - ``hclk`` trunk in idle (mW)
     - 0.347
     - 0.248
     - 0.204
   * - ``clk`` trunk in idle (mW)
     - 1.028
     - 0.902
     - 1.691

.. list-table::
   :header-rows: 1

   * - RTL
     - Global route tracks
     - Used
     - Overflow
   * - ``bd014db``
     - 937,986
     - 618,069 (65.89%)
     - 57,644
   * - ``dc2fa84``
     - 938,101
     - 593,183 (63.23%)
     - 48,791
   * - ``1576a51``
     - 938,395
     - 576,315 (61.41%)
     - 43,346

At ``1576a51`` idle power is 5.866 of 35.263 mW at full load, 16.6% (limit
15%).

At the project's placement density the global route demand falls by 7%
over both steps and the overflow by a quarter. The outline still does not
route. An earlier build of ``1576a51`` that differed only in its scan chain
order gave 42,676 tracks and 16.4%. How far the figures move with the
placement alone is measured below.

Idle power
----------

In idle the subtrees of both table gates draw nothing at every step, so
only the two table gates see the running ``hclk``. The ratio itself rose at
``1576a51``, in the ``clk`` tree, which neither change touches: its sinks
are the same 5,039 and only their placement differs. Its deepest paths run
22 buffers from the pin (14 before), the fine read channel's subtree ends
11 buffers below its gate (9 before), and the builder pads the capture,
capture row and port 0 gates to 14 to 18 buffers from the pin (9 to 12
before). That padding lies in front of the gates and runs in every cycle.
This is the behaviour that the idle power record (Idle power: trunks and
the capture data bus, Margin) describes, where the trunk's cost follows the
deepest subtree and moves with every placement.

To size that noise, each RTL was placed again with other global placement
densities. The frozen RTL gives one placement from 0.50 to 0.54, because the
placer raises those targets to its minimum feasible density.

.. list-table::
   :header-rows: 1

   * - RTL
     - Density
     - Ratio
     - Idle clock tree (mW)
     - ``clk`` trunk (mW)
     - ``hclk`` trunk (mW)
     - Overflow (tracks)
   * - ``bd014db``
     - 0.50 to 0.54
     - 15.4%
     - 2.282
     - 1.028
     - 0.347
     - 57,644
   * - ``bd014db``
     - 0.58
     - 14.2%
     - 1.874
     - 0.771
     - 0.201
     - 54,558
   * - ``dc2fa84``
     - 0.50
     - 15.0%
     - 2.137
     - 0.902
     - 0.248
     - 48,791
   * - ``dc2fa84``
     - 0.52
     - 15.6%
     - 2.325
     - 1.101
     - 0.243
     -
   * - ``dc2fa84``
     - 0.54
     - 17.1%
     - 2.947
     - 1.716
     - 0.249
     -
   * - ``dc2fa84``
     - 0.58
     - 15.7%
     - 2.409
     - 0.934
     - 0.292
     - 54,857
   * - ``1576a51``
     - 0.50
     - 16.6%
     - 2.838
     - 1.691
     - 0.204
     - 43,346
   * - ``1576a51``
     - 0.52
     - 14.4%
     - 2.008
     - 0.870
     - 0.242
     - 46,076
   * - ``1576a51``
     - 0.54
     - 14.4%
     - 2.009
     - 0.870
     - 0.242
     -
   * - ``1576a51``
     - 0.58
     - 18.2%
     - 3.298
     - 1.684
     - 0.232
     - 45,108

The ``clk`` trunk swings from 0.77 to 1.72 mW with the placement alone, and
the ratio from 14.2% to 18.2%, so these runs cannot show an effect of either
change on idle power smaller than about two points. The same holds for the
17.4% that the idle power record measured for a single level of word gates,
which it also traced to the ``clk`` trunk. The overflow is steadier: every
placement of ``1576a51`` stays between 42,676 and 46,076 tracks, against
54,558 to 57,644 for the frozen RTL. The clock tree step still cannot size
a delay chain behind each gate from a first tree, which is what would take
the padding off the trunk. Only the project setting of 0.50 is kept.

Scan chains
-----------

Without the hold multiplexers the block-result words load straight from
the bridge's held result data. At scan stitching some of those nets ran
through inverter pairs from repair, which the search for synchronizer first
stages did not follow, so chain 7 ended on ``u_register_file.block[141]``
(``dc2fa84``) and chains 6 and 7 on block words (``1576a51``). After the
clock tree the nets ran through buffers, and the floorplan check at global
route failed those chains. The search now follows inverters too
(``0ac4757``): 1,674 first stages are found at stitching instead of 1,392,
and the check passes at stitching and at global route for all three RTLs.

Not run
-------

No detailed route, sign-off run or idle-power check on a routed layout was
made, and neither the narrow nor the trial revision was built with the new
RTL. No placement region holds the coefficient table yet: the placer put it
in the north-east corner (y 1,248 to 1,627 um), above the motion fit rather
than beside it.
