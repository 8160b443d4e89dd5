Integration notes
=================

Beitbridge-MNAV is delivered as one hard block, ``mnav``, in two revisions of
the same frozen netlist: the base outline and a narrower one that leaves a
strip along the east edge to the image former. This note gives what you need
to place and connect the block at the top. Port behaviour and registers are in
the interface document.

Views
-----

``make layout`` builds the routed database, its DEF (``build/mnav/final.def``)
and the merged GDS (``build/mnav/mnav.gds``); ``make layout REVISION=narrow``
builds the same under ``build/mnav/narrow/``. The constraints are
``constraints/mnav_func.sdc`` and ``constraints/mnav_shift.sdc`` for both
revisions.

The outline is frozen: a die of 2,448.12 x 1,640.16 um for the base revision
and 2,338.18 x 1,640.16 um for the narrow one, with the pins where the
floorplan script puts them. Neither outline routes (see
``runs/011-frozen-outline.rst``), so no abstract (LEF), timing view
(Liberty) or extracted parasitics (SPEF) of them is released, and
``make ROUTE_CONGESTED=1`` gives only a layout with routing shorts, for the
record of its misses. The trial revision (``make layout REVISION=trial``,
under ``build/mnav/trial/``) is a routed stand-in for floorplanning the top:
a die of 2,604.52 x 1,743.52 um, 13% more core area than the frozen outline,
with the same pin order on every edge.

Supplies and layers
-------------------

The block uses met1 to met4 for signals and owns its met4 grid. Its supply
pins, ``vccd1`` and ``vssd1``, are its met5 straps; the rest of met5 above the
block belongs to the top. Connect the top's met5 grid to those straps. The
block's own static drop is held to 3% of the supply on each rail with every
SRAM counted at 3 mW, so the top's share of the drop budget must be taken
from what remains of the chip's limit.

Clocks and resets
-----------------

``clk`` (85 MHz) and ``hclk`` (50 MHz) are asynchronous. ``rst_n`` may be
asserted asynchronously; it is released through synchronizers inside the
block. ``ahb_hresetn`` must be released in step with ``hclk``, as AHB-Lite
practice has it, because the slave uses it without a synchronizer. The minimum
reset lengths are in the interface document.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget inside the block (func)
   * - ``echo_*``
     - west
     - 4.7 ns input and output delay outside, against ``clk``
   * - ``result_*``
     - east
     - 4.7 ns outside, against ``clk``
   * - ``ahb_*``, ``irq``
     - north
     - 11 ns outside, against ``hclk``
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 25% of the period in every mode

Budgets count from the mean clock arrival at the block's registers, so the
top's clock tree must deliver ``clk`` and ``hclk`` to the block's clock pins
balanced against its own port registers. Every input is assumed to be driven
by a sky130_fd_sc_hd__buf_4 and every output to see 10 fF.

Test
----

Eight scan chains run between ``scan_in[i]`` and ``scan_out[i]``. Each chain
stays in one clock domain: the first chains are clocked by ``clk`` and the
last by ``hclk``, split by flip-flop count (the split is set in the SDC files).
In shift mode hold ``test_mode`` and ``scan_en`` high and run both clocks at
25 MHz. ``test_mode`` takes every reset straight from its port.

Narrow revision
---------------

The narrow revision moves the east edge in so that utilization rises from 40%
to 46%. North, south and west pins stay exactly where they are. The east pins
(``result_*``) move in with the edge and keep their order and their y
positions.

It is built as an ECO of the base revision. ``make layout REVISION=narrow``
floorplans the frozen netlist with ``eco/narrow_floorplan.tcl`` in place of the
flow's floorplan. The script reads the base's routed database and takes from
it the die, the core, the SRAM places, the blockages and every pin shape. The
strip taken off the east edge shrinks the free area (core less macros) by
40/46 at the base's height, rounded to whole sites. The later stages are the
flow's own, from the power grid to the finishing stage, in
``build/mnav/narrow/``. The base's database is an input of the narrow
floorplan, so a new base layout lays the narrow revision out again. The
start is the base's ``14_finish`` database, or its ``12_final`` under
``ROUTE_CONGESTED=1``, since a congested route ends there. To start from
another stage, give ``ECO_BASE_STAGE`` (for example
``make layout REVISION=narrow ROUTE_CONGESTED=1 ECO_BASE_STAGE=14_finish``
for a clean base and a congested narrow route).

The east pins lie on met3, 5.44 um apart, in this order from south to north:

.. list-table::
   :header-rows: 1

   * - Order
     - Pins
   * - 1 to 3
     - ``result_tready``, ``result_tvalid``, ``result_tlast``
   * - 4 to 35
     - ``result_tdata[0]`` to ``result_tdata[31]``

You can check a narrow layout and the base with these targets:

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``make equiv-narrow``
     - The narrow revision's final netlist is equal to the frozen netlist,
       register by register, with ``scan_en`` held low
   * - ``make check-narrow``
     - The outline at the base's height, the free area at 40/46 of the
       base's, the utilization at the base's scaled by that ratio (within 3
       points), the north, south and west pin shapes as in the base, and the
       east pins moved in by the strip in the base's order
   * - ``make check-narrow-bad``
     - The same checks fail on a doctored copy of the narrow layout
       (``tests/cases/narrow_bad_eco.tcl``)
   * - ``make check-base-rebuild``
     - The base's ``final.def`` and ``mnav.gds`` match
       ``eco/base_checksums.txt`` (GDS dates are left out of the sum)
   * - ``make check-base-rebuild-bad``
     - The comparison fails on a copy of the DEF with one cell moved

``make base-checksums`` writes the table again from the base in the build
tree, and is run once the base is signed off. The narrow checks read the
final stage of the narrow build, so give them the same ``ROUTE_CONGESTED``
as the layout.
