Beitbridge-MNAV 1.1
===================

Version 1.1 is the commit that last changes this note. Its layouts and
figures come from a clean checkout of ``7263a21`` (runs r127 and r128,
runs/019, runs/023), with the RTL still frozen at ``1576a51``. The commits
after ``7263a21`` change only documents, records and the hand-off tables.
The clean run of ``93cac4a`` (r122, r123, runs/022) gave the same layouts
byte for byte; ``7263a21`` adds two guards to the flow that change no
layout. The earlier runs of 1.1, from ``d53f203`` (r70, r71, runs/019),
``1c3fff1`` (r100, r101) and ``916695d`` (r109, r110, runs/021), had the
same layout flow but for the core reset tree, the sizing of the capture
unit's clock trees and the ECO's further rounds. Release 1.0 stays buildable from
``19330d7`` and is described in its own note.

Version 1.1 was meant to bring both revisions back into the outlines frozen
with the RTL. It does not: the outline of 1.0 stands. It closes the narrow
revision's frozen logic, gives the clock trunk that runs in idle a fixed
place, brings idle power under its limit on both revisions, gives the core
reset a tree of its own, measures the flow's extraction against
sign-off's, and makes the flow stop on two defects that had reached
sign-off.

The block is not signed off. Both revisions route clean and pass every check
of the sign-off command but the outline goals, with setup +0.297 ns and
+0.510 ns at the slow corner and hold +0.125 ns and +0.129 ns at the fast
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
  the smallest clock buffer that keeps every pin below it within 0.19 ns of
  slew at the slow corner and moves its sinks by 0.05 ns at most. The
  capture gate's tree cells take 0.66 and 0.70 mW in idle, against 0.81 and
  0.79 mW in r100 and r101, and idle power is 14.5% and 14.8% of full load
  (runs/021, runs/022). The bound was 0.16 ns until the reset tree's layout
  left the narrow revision at 15.1% (r116).
- Core reset tree. Repair buffered the core reset along its Steiner tree and
  each later repair lengthened the chain, to 50 repeaters at the end of
  r109; the capture gate's enable at its far end set the base's setup
  margin at +0.014 ns. The clock tree step now takes those repeaters out
  and builds a tree by halving the sinks' box (16 pins a leaf, fours above),
  held through the timing repairs and freed for the ECO's design rule
  repair, which buffers it against crosstalk (depth 26 at the base's end). The
  base's worst setup path is now a read network gate's enable at +0.297
  ns, and recovery has 1.90 ns, from 0.41 (runs/022).
- ECO rounds. The ECO goes on past its two planned rounds, up to four, while
  its own extraction finds a pin over a slew or load limit, since a round's
  new wires were never read before: a repair net of 137 um routed round the
  north strip failed sign-off's slew limit at 2.2 ns (r102). In r127 the
  base took its two planned rounds, and the narrow revision a third for
  three pins in r128. The ECO's final extraction now stops the flow if a
  pin is still over a limit after the last round (runs/023). The finishing step frees the held scan enable tree and
  the core reset tree while it puts antenna buffers in.
- Scan. Only real synchronizer first stages count in the stitch and in the
  chain check: the named stage1 flops, or a flop that takes foreign data and
  feeds one flop of its own clock. The block-result words no longer count,
  and the chains come out at 1,004 to 1,005 and 1,120 to 1,121 flops.
- Netlist names. ``make check-netlist-names`` fails a netlist in which a
  name stands for both a net and a cell, as the reset tree's first flow
  wrote it (r119). It runs beside the partial sign-off runs, among each
  revision's own checks and in ``make test`` (runs/023).
- Area budget. ``scripts/area_budget.py`` gives the cell area of each unit and
  region against what the region holds at its density cap (runs/016).
- Extraction gap. ``make extraction-gap`` times every setup endpoint with the
  flow's extraction and with sign-off's parasitics, and ``make signoff`` runs
  it on both revisions.
- Hand-off. ``make handoff`` built the views of both revisions from r127
  and r128 and read each back (40 checks each, among them that each arc's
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
- Idle power of the narrow revision: 14.8% of full load (5.243 of 35.427
  mW) against 15%, from 15.2% in r101; the base measures 14.5% (5.184 of
  35.818 mW), from 14.9%.
- The base's thin setup margin of r109 (+0.014 ns): +0.297 ns now.

Open
----

- The outline. Three more attempts on the frozen outline (the column gaps
  given to the open region, the top macro row upright, pin-access keep-outs)
  did not route it (runs/016). The compute units need 97% of the room that
  the frozen base's open region and north strip hold at 60% density, and 127%
  in the frozen narrow revision, against at most 83% in layouts that route.
  The base die stays 2,586.12 x 1,732.64 um and the narrow die 2,446.74 x
  1,732.64 um, with utilization of 30.8% and 35.4% against 40% and 46%. The
  narrow revision still overlaps the image former's strip as the freeze sized
  it, by 108 um in width and 92 um in height.

Known weaknesses
----------------

- The core reset tree is held between the clock tree stage and the ECO,
  and the router warns there that switching neighbours could flip five to
  nine of its nets ahead of set or reset pins; the ECO's repair buffers
  them and no warning is left on the final layouts. Sign-off does not judge
  crosstalk. The narrow revision builds its own tree, since it reads the
  base's netlist without its holds.
- The partial sign-off runs between layouts (slack, electrical, clocks)
  read no netlist. The rule that the reset tree's first flow broke (r119,
  runs/022), one name space for nets and cells, is now checked beside them,
  but any other netlist defect still shows only in the whole run.
- Idle power meets its limit by 0.5 and 0.2 point, against a spread of about
  0.2 point between layouts that differ only in the tree, and more on the
  narrow revision, whose tree follows any change to the base's netlist: the
  reset tree alone moved it from 14.7% to 15.1% (r108, r116). It is still
  padded up to the read network's gated branches, which span the core; padding
  behind the gates was not tried. Moving the gates' hub beside the capture
  unit took idle power to 13.6% and 14.0% but crowded the channels that the
  hub's nets run in, and the ECO's repair nets were routed round them
  (runs/020). The buffer trees in front of the macros' port 0 pins, which
  toggle in idle, were sized down in two trials and are not: at the tree
  stage the routed wires undid it, and on the routed layout the narrow
  revision still missed (runs/021).
- The ECO stops after four rounds. Where a pin is still over a slew or load
  limit then, the flow now stops instead of handing the layout on, but it
  does not repair further (runs/023). The narrow revision of r128 repaired
  in three rounds, and its fourth extraction read no pin over a limit.
- The flow's extraction reads the 200 worst endpoints 0.210 ns worse than
  sign-off's parasitics on average (base, r127), from 0.354 ns worse to
  0.084 ns better; the better one is the capture gate's enable (+0.866
  against +0.782 ns). On the narrow revision (r128) the mean is 0.202 ns
  worse, from 0.354 ns worse to 0.073 ns better, again at the capture gate's
  enable. Output ports are not compared.
- The narrow layout takes about 19 minutes against 4 for the base, most of
  it in the ECO's rounds and the router's further calls.
- As in 1.0: the comparison with the RTL rests on random simulation for 551
  of its 25,757 compare points (r127, r128), with ``scan_en`` held at 0, IR drop
  is static with ideal supplies, SRAM views are typical only, DRC treats the
  SRAMs as black boxes, four mutants survive, and the turnaround meets its
  bound with no margin.
