Beitbridge-MNAV 1.2
===================

Release 1.2 is a functional change made in metal only, on both revisions:
the register MIN_BLOCKS and status 6 (interface, Fit and Registers). It has
two parts. The first adds spare cells to both revisions' layouts, as a new
database built from the RTL frozen at ``1576a51``. The second maps the
change onto those spares and routes only the touched nets. Release 1.1
stays buildable from ``7263a21``.

This note describes the state at the commit that last changes it. The first
part is done: a clean run of its commit ``d26ed2e`` gives SIGNOFF OPEN for
both revisions (r149, r150), on the outline goals and, on the narrow
revision, three electrical pins 1% over their limits, all listed. The second part is not closed: the
change is mapped, proved equal to the changed RTL and leaves the base layers
unchanged, but it leaves pins over their slew and load limits, so neither
changed revision is signed off. The block is not signed off.

What changed since 1.1
----------------------

- Spare cells (plan, Spare cells). The flow places 21 islands of spares after
  scan stitching and fixes them: 627 cells, 4,912 um2. The timing ECO of the
  routed layout repairs slew and load to 20% under their limits and goes on
  while a pin is within 3% of the slew limit, since the spares' layouts left
  buffer pins 1% over at sign-off that the flow had read under.
- Interface. MIN_BLOCKS at 0x01C (RW, locked, reset 0, bits 5:0), status 6
  "too few weighted blocks" in the order 3, 6, 4, 5, and ID version 2.
- Model and bench. The model gives MIN_BLOCKS and status 6. The bench has
  ``min_blocks_register`` and ``min_blocks_status`` (doc/verification.rst),
  and every test expects ID version 2, as the specification now says.
- RTL. The register file holds ``cfg_min_blocks`` beside FLOOR with its own
  read select; the fit registers the compare of its weighted block count with
  MIN_BLOCKS on its own clock (``too_few_blocks``) and forms the packet's
  status from it, leaving its state machine and status register as they
  were.
- Metal-only change. ``make changed-points`` finds the points that the change
  moves by comparing the two netlists; ``eco/change.tcl`` maps the patch
  (``eco/min_blocks_patch.tcl``) onto spares by query and distance as stage
  ``15_change``; ``make mask-layers`` lists the mask layers whose shapes
  differ from the pre-change GDS (``runs/025``).
- Build. ``make layout`` takes the pre-change RTL from the spare commit into
  the build, rebuilds each pre-change layout, checks it against its
  checksums (``eco/base_checksums.txt``, ``eco/narrow_checksums.txt``) and
  then makes the change. The delivered sign-off configurations
  (``signoff/mnav.toml``, ``signoff/mnav_narrow.toml``) take the changed RTL's
  netlist and hold the changed layouts to their pre-change layouts in
  ``[frozen]`` (base layers, pins, pin order and outline).

Mask layers
-----------

On the trial changes of both pre-change revisions (r148 base, r147
narrow), no library cell moved, and the same nine layers differ in each:
li1 and mcon (the contacts of the new connections to cell pins), met1 to
met4, and via, via2 and via3. No other layer changes (``runs/025``). These
lists come from trials that stop on electrical limits, so they describe the
change as it stands, not a signed-off layout.

Closed
------

- The pre-change database of both revisions, from a clean checkout of its
  commit: base setup +0.478 ns, hold +0.118 ns, idle 14.9%; narrow setup
  +0.647 ns, hold +0.116 ns, idle 14.8%; routing, DRC, LVS, antennas and
  the narrow revision's frozen logic clean (``runs/024``). The hand-off
  views were not rebuilt, since the changed layouts are the deliverable.
- The changed RTL: the bench passes on it, with the two new tests, and
  coverage and the mutants pass on it.
- The trial changes: sign-off's equivalence check proves the changed base
  equal to the changed RTL's netlist, its frozen check finds no cell added,
  removed, resized or moved (r138), and the project's equivalence proves the
  narrow revision's changed netlist equal to the base's (r147, r148).

Open
----

- The metal-only change leaves 32 pins over their slew or load limits on
  the base and 64 on the narrow revision, and its changed paths are 0.13
  and 0.39 ns short in the flow's extraction (``runs/025``). The spares that its 88 cells take stand
  up to 500 um from the registers they read, and about 30 of its nets have
  no free buffer near their driver. The fix is in the spare plan, so the
  pre-change database must be laid out and signed off again with more
  buffers or a second column of islands. Neither changed revision is signed
  off, and no mask layer list of the narrow revision exists.
- The outline goals stay open, and utilization misses (31.6% and 35.9%),
  as in 1.1. The narrow pre-change layout has two pins at 1.513 and 1.509 ns
  against a 1.5 ns slew limit and one at 199.3 fF against 198.7 fF.
- The spare flip-flops that the change uses stay out of the scan chains:
  rewiring a chain in metal would change the chains' balance and the shift
  test's vectors. Eight functional flip-flops, 0.1% of 8,390, are then not
  tested by scan.
