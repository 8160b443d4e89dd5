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
(``result_*``) move in with the edge and keep their order, which the floorplan
script sets and the floorplan check holds at both widths.
