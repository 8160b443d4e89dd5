Integration notes
=================

Beitbridge-MNAV is delivered as one flat hard block, ``mnav``, in two
revisions laid out from the same frozen netlist. The base revision fills the
frozen outline at 40% utilization. The narrow revision gives a strip along the
east edge to the image former and runs at 46%. Both have the same ports, the
same pins on the north, south and west edges, and the same east pins in the
same order. Port behaviour and registers are described in Beitbridge-MNAV
interface.

The block is not signed off. Neither frozen outline routes, so no finished
layout of either revision exists yet (see Status in the README). The hand-off
views below are built from whichever finished layout is present, and every
figure in this note that was measured on a layout names its revision and run.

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
       hold and clock-to-output arcs for ``clk`` and ``hclk``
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
     - Utilization target
   * - Base
     - 2,448.12 x 1,640.16
     - 2,427.88 x 1,618.40
     - 40%
   * - Narrow
     - 2,338.18 x 1,640.16
     - 2,317.94 x 1,618.40
     - 46%

The die origin is at (0, 0) in both revisions, and the core starts 10.12 um
in from the west and 10.88 um up from the south edge. The narrow revision is
the base outline less a strip 109.94 um wide and 1,640.16 um high along the
east edge, from x = 2,338.18 um to 2,448.12 um, which is free for the image
former.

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
from ``build/mnav/2_floorplan.def`` and ``build/mnav/narrow/2_floorplan.def``.
Order 1 is the southernmost pin. The east edge lies at x = 2,448.12 um in the
base revision and 2,338.18 um in the narrow one.

=====  ====================  ============  ==============  =====
Order  Pin                   y, base (um)  y, narrow (um)  Layer
=====  ====================  ============  ==============  =====
1      ``result_tready``     727.940       727.940         met3
2      ``result_tvalid``     733.380       733.380         met3
3      ``result_tlast``      738.820       738.820         met3
4      ``result_tdata[0]``   744.260       744.260         met3
5      ``result_tdata[1]``   749.700       749.700         met3
6      ``result_tdata[2]``   755.140       755.140         met3
7      ``result_tdata[3]``   760.580       760.580         met3
8      ``result_tdata[4]``   766.020       766.020         met3
9      ``result_tdata[5]``   771.460       771.460         met3
10     ``result_tdata[6]``   776.900       776.900         met3
11     ``result_tdata[7]``   782.340       782.340         met3
12     ``result_tdata[8]``   787.780       787.780         met3
13     ``result_tdata[9]``   793.220       793.220         met3
14     ``result_tdata[10]``  798.660       798.660         met3
15     ``result_tdata[11]``  804.100       804.100         met3
16     ``result_tdata[12]``  809.540       809.540         met3
17     ``result_tdata[13]``  814.980       814.980         met3
18     ``result_tdata[14]``  820.420       820.420         met3
19     ``result_tdata[15]``  825.860       825.860         met3
20     ``result_tdata[16]``  831.300       831.300         met3
21     ``result_tdata[17]``  836.740       836.740         met3
22     ``result_tdata[18]``  842.180       842.180         met3
23     ``result_tdata[19]``  847.620       847.620         met3
24     ``result_tdata[20]``  853.060       853.060         met3
25     ``result_tdata[21]``  858.500       858.500         met3
26     ``result_tdata[22]``  863.940       863.940         met3
27     ``result_tdata[23]``  869.380       869.380         met3
28     ``result_tdata[24]``  874.820       874.820         met3
29     ``result_tdata[25]``  880.260       880.260         met3
30     ``result_tdata[26]``  885.700       885.700         met3
31     ``result_tdata[27]``  891.140       891.140         met3
32     ``result_tdata[28]``  896.580       896.580         met3
33     ``result_tdata[29]``  902.020       902.020         met3
34     ``result_tdata[30]``  907.460       907.460         met3
35     ``result_tdata[31]``  912.900       912.900         met3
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

All figures are at tt_025C_1v80 with the parasitics of each run's sign-off.
Total power and IR drop come from the sign-off run with the testbench's
workload and every SRAM counted at 3 mW. Idle power comes from the project's
own check on the workload and idle runs. The base and narrow figures come from
congested routes of the frozen outlines, which fail sign-off, so they show
where the outline stands rather than a deliverable layout.

.. list-table::
   :header-rows: 1

   * - Revision (run)
     - Total power, workload
     - Idle standard-cell power
     - Static IR drop, worst rail
   * - Base (r23)
     - 72.4 mW
     - 16.4% of full load (5.863 of 35.651 mW)
     - 0.024%
   * - Narrow (r26)
     - Not recorded (the run passed its power check)
     - 16.4% of full load (5.954 of 36.414 mW)
     - Not recorded (the run passed its IR check)
   * - Trial (r25)
     - 73.14 mW
     - 15.8% of full load (5.765 of 36.565 mW)
     - 0.023%

The specification holds each rail to a static drop of 3% and idle power to
15% of full load. IR drop with the top's real supply points is not measured
yet. It needs the positions where the top's grid feeds the block's met5
straps. The block's drop and the top's add, so the top's share of the chip's
budget is what remains after the block's figure.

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
     - 1,004 (chain 4: 1,005)
   * - 5 to 7
     - ``hclk``
     - 1,136

The lengths are those of the stitching of both revisions and of the trial
revision. In functional operation hold ``test_mode`` and ``scan_en`` low. To
shift, hold both high, hold ``rst_n`` and ``ahb_hresetn`` high, and run both
clocks at 25 MHz. ``scan_en`` makes every flip-flop take its scan input and
opens every clock gate. ``test_mode`` takes every reset straight from its
port, past the synchronizers. The longest chain takes 1,136 shift cycles.

Not checked
-----------

- No view has been built from a base or narrow layout, because neither
  revision has a finished layout. ``make handoff`` was run, with its reads
  and ``make handoff-bad``, on copies of the routed trial layout and its
  sign-off parasitics placed at both revisions' paths.
- No top has placed the abstract, routed to its pins or to its met5 straps,
  or timed the models in context.
- The models were not compared with flat timing of the block at the top.
- The antenna figures that the abstract carries on each pin were not
  compared with the top's rules.
- The hand-off GDS is a copy of the flow's GDS. It was not checked for DRC or
  LVS on its own, only by the sign-off run of the layout it came from.
- IR drop with the top's supply points is not measured, and the narrow
  revision's power and IR figures are not recorded.
