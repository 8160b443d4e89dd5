Integration notes
=================

Beitbridge-MNAV is delivered as one flat hard block, ``mnav``, in two
revisions with the same logic. The base revision was planned to fill the
frozen outline at 40% utilization, and the narrow revision, which gives a
strip along the east edge to the image former, at 46%. Both have the same ports, the
same pins on the north, south and west edges, and the same east pins in the
same order. Port behaviour and registers are described in Beitbridge-MNAV
interface.

The block is not signed off. Neither frozen outline routes, so both revisions
are laid out in an outline 11.7% larger (see Status in the README). The
hand-off views below are built from the finished layouts, and every figure in
this note that was measured on a layout names its revision and run.

Hand-off views
--------------

You build the views of one revision from its finished layout (``14_finish``),
its GDS and the parasitics of its sign-off run::

    make handoff REVISION=base
    make handoff REVISION=narrow

No layout stage runs. If the layout, the GDS or a corner's SPEF is missing,
the target stops and names the file. The views go to
``build/mnav/handoff/`` and ``build/mnav/narrow/handoff/``, and each is read
back once by the tool that would consume it. ``make handoff-bad`` gives one
read of each kind a doctored copy of its view and fails unless that read fails
on the doctored part.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back by
   * - ``mnav.gds``
     - The merged layout, with the SRAMs and standard cells drawn in
     - KLayout: one top cell ``mnav``, outline equal to the abstract, no
       empty cell, a label on a pin shape for every pin of the abstract
   * - ``mnav.lef``
     - Abstract: pins, met1 to met4 blocked over the whole outline, met5
       holding only the supply straps
     - OpenROAD with the technology LEF: class, pin layers, blockages, and
       every port of ``mnav.v`` with a pin
   * - ``mnav.v``
     - Final netlist without supply pins, fill and tap cells left out
     - OpenROAD, linked against the cell and SRAM LEFs with the abstract
   * - ``mnav.pg.v``
     - Final netlist with ``vccd1`` and ``vssd1`` and every cell, for LVS
     - OpenROAD: every supply pin of every cell on its own net
   * - ``mnav_CORNER.lib``
     - Timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - OpenSTA with ``mnav.v``: the same ports and directions, and setup,
       hold and clock-to-output arcs for ``clk`` and ``hclk``. A script
       then compares the three models: each output's clock-to-output
       delay must grow from ff to tt and from tt to ss
   * - ``mnav_CORNER.spef``
     - Parasitics of the sign-off run at each corner
     - OpenSTA with ``mnav.v``: every net with a load annotated
   * - ``mnav_func.sdc``, ``mnav_shift.sdc``
     - Constraints of each mode, resolved on the routed layout
     - OpenSTA with ``mnav.v``: both clocks, and ``check_setup`` clean

An OpenSTA read fails on any warning, because a name that the netlist lacks
is only a warning there.

Each timing model is written from the functional constraints and the routed
layout with its sign-off parasitics, in a session with its corner alone
loaded, because with several corners loaded the writer gives the fast model
the slow corner's delays. The models leave out the port drivers,
because the writer would add the driver's delay to every input arc. They
keep the 5% derates and the SRAMs' 10%, so do not derate the ``mnav`` cell
again at the top. The SRAM view is typical only, so model arcs through an
SRAM are estimates at ss and ff. There is no model of the shift mode.

The hand-off SDC files are the committed constraints as the routed layout
resolves them. Each port budget counts from a register clock pin that stands
for the mean clock arrival (``-reference_pin``), and both clocks are
propagated. The files therefore fit this layout's netlist only. The port
drivers name no library, so the files read at any corner.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Revision
     - Die (um)
     - Core (um)
     - Utilization, measured (target)
   * - Base
     - 2,586.12 x 1,732.64
     - 2,565.88 x 1,710.88
     - 31.1% (40%)
   * - Narrow
     - 2,446.74 x 1,732.64
     - 2,426.50 x 1,710.88
     - 35.4% (46%)

The die origin is at (0, 0) in both revisions, and the core starts 10.12 um
in from the west and 10.88 um up from the south edge. The narrow revision is
the base outline less a strip 139.38 um wide and 1,732.64 um high along the
east edge, from x = 2,446.74 um to 2,586.12 um, which is free for the image
former.

Both outlines are larger than the ones frozen with the RTL (base die
2,448.12 x 1,640.16 um, narrow 2,338.18 x 1,640.16 um), which do not route
(``runs/014-structural-attempts.rst``). The narrow revision therefore
reaches 108.56 um further east and 92.48 um further north than the strip
that the image former was given at the freeze. Plan the neighbour against
the figures above.

Narrow revision
~~~~~~~~~~~~~~~

The narrow revision is built as an ECO of the base. ``make layout
REVISION=narrow`` floorplans the base's final netlist, without its clock
tree, taps, fill and diodes, with ``eco/narrow_floorplan.tcl`` in place of
the flow's floorplan. The script reads the base's routed database and takes
from it the die, the core, the SRAM places, the blockages, every pin shape,
every cell's place and the scan chains. The strip shrinks the free
area (core less macros) by 40/46 at the base's height, rounded to whole
sites, and comes out of the open region between the second and third macro
columns: the third column and the blockages east of the open region move
west with the edge, and nothing else moves. Cells take their base places,
moved with the edge where they stand east of the open region, and the
revision is not placed again, so its scan chains keep the base's order and
its logic is the base's, as sign-off's frozen check requires. North, south and
west pins keep the base's shapes. East pins keep their order and y positions
on the new edge. The later stages are the flow's own, with setup repair held
to sizing and buffering, in ``build/mnav/narrow/``.

Pins
----

Every pin is placed at the die edge by the floorplan script, and no later
stage moves it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position, both revisions
   * - West
     - ``echo_*``, ``rst_n``, ``clk`` (41 pins)
     - met3
     - y = 404.94 to 622.54 um, 5.44 um pitch
   * - East
     - ``result_*`` (35 pins)
     - met3
     - y = 727.94 to 912.90 um, 5.44 um pitch, on the revision's own east
       edge
   * - North
     - ``ahb_*``, ``hclk``, ``irq`` (89 pins)
     - met2
     - x = 1,499.83 to 1,950.17 um
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (18 pins)
     - met2
     - x = 150.19 to 1,849.89 um

No north or south pin may lie in the eastern 15% of a revision's width, that
is east of x = 2,080.90 um in the base revision and 1,987.45 um in the narrow
one. Every north and south pin lies west of the narrow limit, so both
revisions keep the same north and south pins.

East pin order
~~~~~~~~~~~~~~

The image former connects to these pins. Positions are the centres of the
pin shapes.

.. begin generated east pin table

This table is generated by ``scripts/east_pin_table.py`` (``make east-pins``)
from ``build/mnav/final.def`` and ``build/mnav/narrow/final.def``. Order 1 is
the southernmost pin. The east edge lies at x = 2,586.12 um in the base
revision and 2,446.74 um in the narrow one.

=====  ====================  ============  ==============  =====
Order  Pin                   y, base (um)  y, narrow (um)  Layer
=====  ====================  ============  ==============  =====
1      ``result_tready``     774.180       774.180         met3
2      ``result_tvalid``     779.620       779.620         met3
3      ``result_tlast``      785.060       785.060         met3
4      ``result_tdata[0]``   790.500       790.500         met3
5      ``result_tdata[1]``   795.940       795.940         met3
6      ``result_tdata[2]``   801.380       801.380         met3
7      ``result_tdata[3]``   806.820       806.820         met3
8      ``result_tdata[4]``   812.260       812.260         met3
9      ``result_tdata[5]``   817.700       817.700         met3
10     ``result_tdata[6]``   823.140       823.140         met3
11     ``result_tdata[7]``   828.580       828.580         met3
12     ``result_tdata[8]``   834.020       834.020         met3
13     ``result_tdata[9]``   839.460       839.460         met3
14     ``result_tdata[10]``  844.900       844.900         met3
15     ``result_tdata[11]``  850.340       850.340         met3
16     ``result_tdata[12]``  855.780       855.780         met3
17     ``result_tdata[13]``  861.220       861.220         met3
18     ``result_tdata[14]``  866.660       866.660         met3
19     ``result_tdata[15]``  872.100       872.100         met3
20     ``result_tdata[16]``  877.540       877.540         met3
21     ``result_tdata[17]``  882.980       882.980         met3
22     ``result_tdata[18]``  888.420       888.420         met3
23     ``result_tdata[19]``  893.860       893.860         met3
24     ``result_tdata[20]``  899.300       899.300         met3
25     ``result_tdata[21]``  904.740       904.740         met3
26     ``result_tdata[22]``  910.180       910.180         met3
27     ``result_tdata[23]``  915.620       915.620         met3
28     ``result_tdata[24]``  921.060       921.060         met3
29     ``result_tdata[25]``  926.500       926.500         met3
30     ``result_tdata[26]``  931.940       931.940         met3
31     ``result_tdata[27]``  937.380       937.380         met3
32     ``result_tdata[28]``  942.820       942.820         met3
33     ``result_tdata[29]``  948.260       948.260         met3
34     ``result_tdata[30]``  953.700       953.700         met3
35     ``result_tdata[31]``  959.140       959.140         met3
=====  ====================  ============  ==============  =====

.. end generated east pin table

Keep-outs and layers
--------------------

The block routes signals on met1 to met4 and owns those layers over its whole
outline, which the abstract blocks. Its supply grid uses met4 and met5. The
rest of met5 above the block belongs to the top, so the top can route met5
across the block between the block's straps, keeping met5 spacing to them.
Keep the top's cells and met1 to met4 wires out of the outline. The north
and south keep-out for pins is given above.

Supplies and met5
-----------------

The supply pins are the met5 straps of the block's grid. They run east to
west across the core, 1.6 um wide, with a pitch of 27.2 um for each net.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centre of the first strap (um)
     - Centre of the last strap (um)
     - x span, base (um)
     - x span, narrow (um)
   * - ``vssd1``
     - 60
     - y = 24.48
     - y = 1,629.28
     - 10.12 to 2,438.00
     - 10.12 to 2,328.06
   * - ``vccd1``
     - 59
     - y = 38.08
     - y = 1,615.68
     - 10.12 to 2,438.00
     - 10.12 to 2,328.06

The met5 straps join 1.6 um met4 straps at a pitch of 27.14 um in the
channels and the compute region, and the met4 rings of the nine SRAMs. Join
the top's grid to the straps on met5. Sign-off's IR check feeds the supply
ideally at every met5 strap, so the block's drop figure leaves out the top's
grid.

Power and IR drop
-----------------

All figures are at tt_025C_1v80 with the parasitics of each revision's
sign-off run. Total power and IR drop come from that run with the
testbench's workload and every SRAM counted at 3 mW. Idle power comes from
the project's own check on the workload and idle runs.

.. list-table::
   :header-rows: 1

   * - Revision (run)
     - Total power, workload
     - Idle standard-cell power
     - Static IR drop, worst rail
   * - Base (r158)
     - 72.23 mW
     - 14.9% of full load (5.317 of 35.712 mW)
     - 0.024%
   * - Narrow (r159)
     - 71.85 mW
     - 15.0% of full load (5.275 of 35.215 mW, 14.98%)
     - 0.024%

The specification holds each rail to a static drop of 3% and idle power to
15% of full load. IR drop with the top's real supply points is not measured.
It needs the positions where the top's grid feeds the block's met5 straps.
The block's drop and the top's add, so the top's share of the chip's budget
is what remains after the block's figure.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 85 MHz (11.764 ns)
     - 25 MHz (40 ns)
     - Core clock
   * - ``hclk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - Fabric clock, asynchronous to ``clk``

Either clock may run below its rated frequency, and ``hclk`` may stop. Keep the
``hclk`` period longer than the ``clk`` period, so that a clear of ENABLE for
one ``hclk`` cycle reaches the core.

The block was timed with 0.35 ns of setup and 0.05 ns of hold uncertainty on
both clocks. The timing models carry each clock's insertion delay inside the
block (``max_clock_tree_path`` and ``min_clock_tree_path``).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - How to drive it
   * - ``rst_n``
     - 4 ``clk`` cycles and 3 ``hclk`` cycles
     - Asserted asynchronously. The block releases it through a two-flop
       synchronizer in each domain.
   * - ``ahb_hresetn``
     - 3 ``hclk`` cycles
     - Released in step with ``hclk``, as AHB-Lite has it. The slave uses it
       without a synchronizer and takes a transfer in the first cycle after it
       rises.
   * - both
     - The longer of the two
     -

What each reset clears and keeps is given in Beitbridge-MNAV interface,
Resets.

Port budgets
------------

The budgets are the delays outside the block, in the functional mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay outside the block (max, min)
   * - ``echo_*``
     - west
     - ``clk``
     - 4.7 ns, 0 ns
   * - ``result_*``
     - east
     - ``clk``
     - 4.7 ns, 0 ns
   * - ``ahb_*``, ``irq``
     - north
     - ``hclk``
     - 11 ns, 0 ns
   * - ``test_mode``, ``scan_en``
     - south
     - ``clk`` and ``hclk``
     - 25% of the clock's period, 0 ns
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - south
     - ``clk``
     - 25% of the period, 0 ns
   * - ``scan_in[7:5]``, ``scan_out[7:5]``
     - south
     - ``hclk``
     - 25% of the period, 0 ns
   * - ``rst_n``
     - west
     - none
     - At most 11.764 ns to the synchronizers, no hold check

In the shift mode every port has 25% of the 40 ns period.

The budgets were timed as follows:

- Each delay counts from the mean clock arrival at the block's registers, so
  the top's tree must deliver ``clk`` and ``hclk`` to the block's clock pins
  balanced against its own port registers.
- Every input is driven by a sky130_fd_sc_hd__buf_4 and every output sees
  10 fF.
- Cells and wires are derated by 5% early and late, and the SRAMs by 10%.
- Paths between ``clk`` and ``hclk`` are bounded by 11.764 ns with no hold
  check. In the functional mode no path from a port crosses between the
  clocks.

Test
----

Eight scan chains run between ``scan_in[i]`` and ``scan_out[i]``. They are
stitched by location after global placement, and each stays in one clock
domain, so no lockup latch is needed. The RTL has the scan ports but ties
``scan_out`` low, so simulate scan on the hand-off netlist, not on the RTL.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each chain
   * - 0 to 4
     - ``clk``
     - 1,031 (chain 4: 1,032)
   * - 5 to 7
     - ``hclk``
     - 1,123 (chain 5: 1,122)

Both revisions have these lengths, but the order of the flip-flops along
each chain is the placement's own in each. In functional operation hold ``test_mode`` and ``scan_en`` low. To
shift, hold both high, hold ``rst_n`` and ``ahb_hresetn`` high, and run both
clocks at 25 MHz. ``scan_en`` makes every flip-flop take its scan input and
opens every clock gate. ``test_mode`` takes every reset straight from its
port, past the synchronizers. The longest chain takes 1,123 shift cycles.

Not checked
-----------

- No top has placed the abstract, routed to its pins or to its met5 straps,
  or timed the models in context.
- The models were not compared with flat timing of the block at the top.
- The antenna figures that the abstract carries on each pin were not
  compared with the top's rules.
- The hand-off GDS is a copy of the flow's GDS. It was not checked for DRC or
  LVS on its own, only by the sign-off run of the layout it came from.
- IR drop with the top's supply points is not measured.
- SRAM timing and power views are typical only, so paths through the SRAMs
  and their power are estimates at the slow and fast corners.
