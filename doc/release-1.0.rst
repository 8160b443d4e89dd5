Beitbridge-MNAV 1.0
===================

Version 1.0 is the commit that adds this note. Its layouts and figures come
from a clean checkout of ``9402c38`` (runs r57 and r58), with the RTL frozen
at ``1576a51``, and the commits after ``9402c38`` change only documents,
records and the base's checksums. It holds both revisions:

- the RTL, the reference model and the testbench, with coverage and mutants;
- the constraints of the functional and shift modes;
- the flow from synthesis to GDS, with the ECO and finishing stages;
- the narrow revision as an ECO of the base's routed database (``eco/``);
- the hand-off views of each revision (``make handoff``) and the east pin
  order for the image former (``doc/integration.rst``).

The block is not signed off. Both revisions route clean and pass every check
of the sign-off command but the outline goals and the narrow revision's
frozen logic, with setup +0.346 ns and
+0.261 ns at the slow corner and hold +0.134 ns and +0.122 ns at
the fast corner. ``signoff run --release`` was not run, because items are
open.

Known misses
------------

- The outline. The frozen outline does not route, so both revisions are
  about 11% larger than the specification's: the base die is 2,586.12 x
  1,732.64 um and the narrow die 2,446.74 x 1,732.64 um. Utilization is
  31.1% and 35.4% against 40% and 46%.
- The narrow revision overlaps the image former's strip as the freeze sized
  it, by its extra width and height.
- The narrow revision's frozen logic: its scan chains and repairs differ in
  structure from the base's, though its netlist is proved equal to the frozen
  netlist.

Known weaknesses
----------------

- Placement fell into one of two arrangements at random on outlines of this
  size. The base holds part of its open region free to steer it, and the
  global route's overflow budget is necessary but not sufficient for a
  detailed route to close.
- Idle power passes at 14.9% and 14.7% of full load against 15%, but rests on
  the clock trunk, which placement alone moved by a factor of two.
- The equivalence of RTL and netlist rests on random simulation for 554 of
  25,757 compare points, with ``scan_en`` held at 0.
- IR drop is static, with ideal supplies at every met5 pin. SRAM timing and
  power views are typical only. DRC treats the SRAMs as black boxes and does
  not check density.
- Four mutants survive; none is visible at a port or in a rule of the
  specification (``doc/verification.rst``).
- The turnaround meets its bound with no margin.
- The hand-off views were read back by the tools that consume them, but no
  top has placed the abstract, routed to it or timed the models in context.
- The flow's own extraction was not compared again with sign-off's. Every
  flow run that closed also closed in sign-off, but two sign-off misses (a
  port skew and a constant net's slew) were found only by sign-off.
- In the clean-checkout run, the narrow revision's sign-off was refused once
  because an earlier stopped run had left files in its output folder, and was
  run again in the same clone (runs/015).
