Narrow revision: the frozen logic
=================================

In release 1.0 the narrow revision was placed and stitched again from the
synthesized netlist, and sign-off's frozen check found 7,822 outputs and
register inputs whose logic differed from the base's final layout (r58). The
check allows only sizes, buffers, inverter pairs, cloned gates and swaps of
like pins.

Cause
-----

The check printed only the first five names of each list, all at the scan
chains, so the 1.0 record took every change for a chain change. Stitching in
the base's order, on a placement of the narrow revision's own, showed the
rest:

- With the chains in the base's order and the repairs free, 3,311 changes
  were left, behind the narrow revision's own remapped cells.
- With setup repair also held to sizing and buffering, 1,887 were left. They
  come from the base: its placement repair had rebuilt cones into 1,615
  cells of its own (``_32471_`` among them), which no repair of the narrow
  revision repeats.

The logic that the check compares against is the base's final netlist, so
the narrow revision now starts from it.

The 33 shorts of runs/015
-------------------------

The base's chain order on a fresh narrow placement was laid out again (22
shorts this time). The order is local only in the base's placement: in the
narrow revision's own it added about 400 mm of scan wire (968 mm between
successive flops against 551 mm), and the global route rose to 43,486
tracks, mostly in the north strip. The detailed route still closed, in 699 s.
The ECO's first round then routed its 457 touched nets again in one call of
the router, with every other wire fixed, and that call stopped at the two
north corners of the open region, where the second column ends and the third
begins:

- Incremental global routing of 121 nets left 574 tracks of overflow, with
  more nets than tracks in the gcells at (1721.48, 1540.75) to
  (1725.84, 1548.26) um (11 over) and (1468.89, 1546.36) to
  (1472.76, 1549.34) um (7 over).
- The detailed route of that call stopped after 5 rounds with 22 violations
  left.
- Extraction then found 35 faults in the layout and kept no parasitics.

The router's own lines are quoted in ``tools/logs/runs.txt``.

The ECO did not call the router again and went on to extraction, which
stopped on the shorts.

Fix
---

- The narrow floorplan (``eco/narrow_floorplan.tcl``) reads the base's final
  netlist, leaves out the clock tree's buffers, taps, fill and diodes, and
  writes each cell's base place (moved with the east macros for the narrower
  outline) and the base's eight chains to ``base_places.txt``.
- The narrow revision's placement (``eco/narrow_place.tcl``) puts every cell
  at its base place and runs no global placement, so the base's chain order
  stays as local as in the base. Its scan step (``eco/narrow_chains.tcl``)
  stitches nothing and checks that each chain runs from scan_in to scan_out
  in the base's order (``make narrow-chains-bad`` must fail on a chain that
  leaves out a flop).
- Setup repair in the narrow revision keeps pins and buffers
  (``-skip_pin_swap -skip_buffer_removal``). Removing the base's buffers had
  left two input ports unbuffered, which sign-off's electrical check failed.
- The ECO calls the router again, up to four calls, while violations are
  left. The narrow revision hit the same corner once (one short at 1,722.86,
  1,546.02), and the second call closed it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Narrow, 1.0 (r58)
     - Fresh placement, base order
     - Narrow, base's netlist and places (r69)
   * - Frozen logic changes
     - 7,822
     - not run
     - 0
   * - Global route overflow (budget 45,000)
     - 26,194
     - 43,486
     - 21,630
   * - Scan wire between successive flops
     - 551 mm
     - 968 mm
     - 536 mm
   * - Violations after 11_detail_route, 13_eco, 14_finish
     - 0, 0, 0
     - 0, 22 shorts, not reached
     - 0, 0, 0
   * - Setup, hold in the flow at 14_finish
     - +0.215, +0.114 ns
     -
     - +0.007, +0.135 ns
   * - Sign-off setup, hold (slack, electrical and clock groups)
     - +0.335, +0.128 ns
     -
     - +0.089, +0.131 ns

The frozen check passed logic, pins and pin_order with no change, and
``check-narrow``, ``equiv-narrow`` (the final netlist against the
synthesized one), the scan chain and balance checks and ``check-scan``
(every chain flushes) passed. r69 was laid out on the base of the flow at
``4fd5393``, without the clk hub of runs/017; the release's layouts are
recorded in runs/019.

The narrow layout now takes about 10 minutes against 3: the detailed route
took 209 s and the ECO 362 s with one extra call of the router. The scan
replacement stage, run on the base's netlist, joins the 136 clock gates' test
enables straight to the scan_en net, and the scan-enable repair puts 11
buffers back, which the frozen check accepts.
