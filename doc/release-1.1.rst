Beitbridge-MNAV 1.1
===================

Version 1.1 is the commit that last changes this note. Its layouts and
figures come from a clean checkout of ``d53f203`` (runs r70 and r71,
runs/019), with the RTL still frozen at ``1576a51``, and a clean checkout of
``1c3fff1``, whose layout flow is that of ``d53f203``, gave the same figures
(r100 and r101). The commits after ``1c3fff1`` change only documents,
records and the hand-off tables. Release 1.0 stays buildable from
``19330d7`` and is described in its own note.

Version 1.1 was meant to bring both revisions back into the outlines frozen
with the RTL. It does not: the outline of 1.0 stands. It closes the narrow
revision's frozen logic, gives the clock trunk that runs in idle a fixed
place, and measures the flow's extraction against sign-off's.

The block is not signed off. Both revisions route clean and pass every check
of the sign-off command but the outline goals, with setup +0.051 ns and
+0.290 ns at the slow corner and hold +0.121 ns and +0.094 ns at the fast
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
- Scan. Only real synchronizer first stages count in the stitch and in the
  chain check: the named stage1 flops, or a flop that takes foreign data and
  feeds one flop of its own clock. The block-result words no longer count,
  and the chains come out at 1,004 to 1,005 and 1,120 to 1,121 flops.
- Area budget. ``scripts/area_budget.py`` gives the cell area of each unit and
  region against what the region holds at its density cap (runs/016).
- Extraction gap. ``make extraction-gap`` times every setup endpoint with the
  flow's extraction and with sign-off's parasitics, and ``make signoff`` runs
  it on both revisions.
- Hand-off. ``make handoff`` built the views of both revisions from r100
  and r101 and read each back (40 checks each, among them that each arc's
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

Open
----

- The outline. Three more attempts on the frozen outline (the column gaps
  given to the open region, the top macro row upright, pin-access keep-outs)
  did not route it (runs/016). The compute units need 97% of the room that
  the frozen base's open region and north strip hold at 60% density, and 127%
  in the frozen narrow revision, against at most 83% in layouts that route.
  The base die stays 2,586.12 x 1,732.64 um and the narrow die 2,446.74 x
  1,732.64 um, with utilization of 30.7% and 35.0% against 40% and 46%. The
  narrow revision still overlaps the image former's strip as the freeze sized
  it, by 108 um in width and 92 um in height.
- Idle power of the narrow revision: 15.2% of full load against 15%. Idle
  power is 5.32 mW in both revisions, but the narrow revision's full-load
  clock tree is 0.74 mW smaller. The base measures 14.9%. Putting the
  capture gates back beside the clk pin raised idle power to 5.44 mW and the
  base to 15.1% (r72), and so did clkbuf_1 in the tree (r73, runs/017). A
  hub beside the capture unit, with the logic that feeds it, brought idle
  power to 13.6% and 14.0%, and its base passed every sign-off check but the
  outline goals (r98), but every layout of it missed an electrical or timing check on one revision, the last two slew
  pins and one load pin on the narrow revision (r99, runs/020). It is not in
  the flow; its code is in ``67a92bf``.

Known weaknesses
----------------

- Setup margin at sign-off is thin on the base, +0.051 ns, on the capture
  gate's enable from ``echo_tvalid``, whose gate now stands at the hub. The
  flow reads that path at -0.018 ns.
- The flow's extraction reads the 200 worst endpoints 0.243 ns worse than
  sign-off's parasitics on average (base), from 0.475 ns worse to 0.041 ns
  better, and the flow's timer reads the capture gate's path 0.107 ns worse
  than sign-off with the same parasitics. Output ports are not compared.
- Idle power is padded up to the read network's gated branches, which span
  the core. Padding behind the gates was not tried. Moving the gates' hub
  beside the capture unit took idle power under the limit but crowded the
  channels that the hub's nets run in, and the ECO's repair nets were routed
  round them (runs/020).
- The narrow layout takes about 10 minutes against 3, most of it in extra
  router calls.
- As in 1.0: equivalence rests on random simulation for 550 compare points
  (r100) with ``scan_en`` held at 0, IR drop is static with ideal supplies, SRAM
  views are typical only, DRC treats the SRAMs as black boxes, four mutants
  survive, and the turnaround meets its bound with no margin.
