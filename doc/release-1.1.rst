Beitbridge-MNAV 1.1
===================

Version 1.1 is the commit that last changes this note. Its layouts and
figures come from a clean checkout of ``916695d`` (runs r109 and r110,
runs/021), with the RTL still frozen at ``1576a51``. The commits after
``916695d`` change only documents, records and the hand-off tables. The
first runs of 1.1, from ``d53f203`` (r70, r71, runs/019) and ``1c3fff1``
(r100, r101), had the same layout flow but for the sizing of the capture
unit's clock trees and the ECO's further rounds. Release 1.0 stays buildable
from ``19330d7`` and is described in its own note.

Version 1.1 was meant to bring both revisions back into the outlines frozen
with the RTL. It does not: the outline of 1.0 stands. It closes the narrow
revision's frozen logic, gives the clock trunk that runs in idle a fixed
place, brings idle power under its limit on both revisions, and measures the
flow's extraction against sign-off's.

The block is not signed off. Both revisions route clean and pass every check
of the sign-off command but the outline goals, with setup +0.014 ns and
+0.069 ns at the slow corner and hold +0.123 ns and +0.121 ns at the fast
corner. ``signoff run --release`` was not run, because items are open on
both revisions.

What changed
------------

- Narrow revision. It starts from the base's final netlist and its places,
  and is not placed or stitched again, so its scan chains keep the base's
  order and its logic is the base's. Setup repair in it only sizes and
  buffers, and the ECO calls the router again while violations are left.
  Sign-off's frozen check now passes (runs/018).
- Clock trunk. The clock tree step gathers the ``clk`` unit gates and the 38
  ungated ``clk`` registers in one hub at the open region's west edge, and
  the tree builder may pad with clkbuf_2. The trunk that runs in idle takes
  0.49 to 0.51 mW on every layout tried, against 0.90 to 1.73 mW with the
  gates at the pin (runs/017).
- Capture clock trees. Once the tree is built, each clock buffer behind the
  capture gate and its three row gates, which run in every idle cycle, takes
  the smallest clock buffer that keeps every pin below it within 0.16 ns of
  slew and moves its sinks by 0.05 ns at most. Their tree cells take 0.66
  and 0.69 mW in idle, against 0.81 and 0.79 mW in r100 and r101, and idle
  power is 14.6% and 14.7% of full load (runs/021).
- ECO rounds. The ECO goes on past its two planned rounds, up to four, while
  its own extraction finds a pin over a slew or load limit, since a round's
  new wires were never read before: a repair net of 137 um routed round the
  north strip failed sign-off's slew limit at 2.2 ns (r102). Both revisions
  of r109 and r110 took a third round for one pin. The finishing step frees
  the held scan enable tree while it puts antenna buffers in.
- Scan. Only real synchronizer first stages count in the stitch and in the
  chain check: the named stage1 flops, or a flop that takes foreign data and
  feeds one flop of its own clock. The block-result words no longer count,
  and the chains come out at 1,004 to 1,005 and 1,120 to 1,121 flops.
- Area budget. ``scripts/area_budget.py`` gives the cell area of each unit and
  region against what the region holds at its density cap (runs/016).
- Extraction gap. ``make extraction-gap`` times every setup endpoint with the
  flow's extraction and with sign-off's parasitics, and ``make signoff`` runs
  it on both revisions.
- Hand-off. ``make handoff`` built the views of both revisions from r109
  and r110 and read each back (40 checks each, among them that each arc's
  clock-to-output delay grows from ff to tt to ss, since each corner's model
  is written in a session of its own), and the east pin table in the
  integration notes was generated again from their layouts, unchanged.
- Checks. The narrow check's utilization item is now ``base_scaled`` and no
  longer prints the 46% target beside a pass, each revision's sign-off run
  starts from an empty folder, and new ``-bad`` cases cover the chain check,
  the narrow chain check and the extraction gap.

Closed
------

- The narrow revision's frozen logic (7,822 changes in 1.0, none now).
- The 33 shorts of the 1.0 trial with the base's chain order: the order is
  local only in the base's placement, and the ECO's single router call left
  them at the open region's north corners (runs/018).
- The scan chains' count of first stages, and the balance check that failed
  on it in the first clean run of 1.0.
- Idle power of the narrow revision: 14.7% of full load (5.162 of 35.032
  mW) against 15%, from 15.2% in r101; the base measures 14.6% (5.199 of
  35.633 mW), from 14.9%.

Open
----

- The outline. Three more attempts on the frozen outline (the column gaps
  given to the open region, the top macro row upright, pin-access keep-outs)
  did not route it (runs/016). The compute units need 97% of the room that
  the frozen base's open region and north strip hold at 60% density, and 127%
  in the frozen narrow revision, against at most 83% in layouts that route.
  The base die stays 2,586.12 x 1,732.64 um and the narrow die 2,446.74 x
  1,732.64 um, with utilization of 30.7% and 35.1% against 40% and 46%. The
  narrow revision still overlaps the image former's strip as the freeze sized
  it, by 108 um in width and 92 um in height.

Known weaknesses
----------------

- Setup margin at sign-off is thin on the base, +0.014 ns (+0.051 ns in
  r100), on the capture gate's enable from the core reset synchronizer; the
  gate stands at the hub. The flow reads that path at -0.046 ns. Timing the
  gates' enables with 0.2 ns more setup margin in the ECO made it a miss of
  0.001 ns (r111, runs/021), so the path is set by the hub's place, not by
  the repair.
- Idle power meets its limit by 0.4 and 0.3 point, against a spread of about
  0.2 point between layouts that differ only in the tree. It is still padded
  up to the read network's gated branches, which span the core; padding
  behind the gates was not tried. Moving the gates' hub beside the capture
  unit took idle power to 13.6% and 14.0% but crowded the channels that the
  hub's nets run in, and the ECO's repair nets were routed round them
  (runs/020). The buffer trees in front of the macros' port 0 pins, which
  toggle in idle, were sized down in two trials and are not: at the tree
  stage the routed wires undid it, and on the routed layout the narrow
  revision still missed (runs/021).
- The ECO stops after four rounds whatever its last round's wires read; the
  partial and whole sign-off runs of this release needed three.
- The flow's extraction reads the 200 worst endpoints 0.238 ns worse than
  sign-off's parasitics on average (base, r109), from 0.462 to 0.046 ns
  worse, and none better. On the narrow revision (r110) the mean is 0.243 ns
  worse, but one endpoint, the enable of the fourth macro's port 0 gate,
  reads 0.163 ns better in the flow (+0.915 against +0.751 ns). Output ports
  are not compared.
- The narrow layout takes about 10 minutes against 3, most of it in extra
  router calls.
- As in 1.0: the comparison with the RTL rests on random simulation for 552
  of its 25,757 compare points (r109), with ``scan_en`` held at 0, IR drop
  is static with ideal supplies, SRAM views are typical only, DRC treats the
  SRAMs as black boxes, four mutants survive, and the turnaround meets its
  bound with no margin.
