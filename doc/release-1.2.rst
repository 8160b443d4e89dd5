Beitbridge-MNAV 1.2
===================

Release 1.2 adds the register MIN_BLOCKS and status 6 (interface, Fit and
Registers), spare cells on both revisions (plan, Spare cells) and two mends
at the crossings between the estimator and the fabric. Both revisions are
laid out afresh from the RTL in ``rtl/``. Release 1.1 stays buildable from
``7263a21``.

This note describes the state at the commit that last changes it. A clean
``make signoff SIGNOFF_FLAGS=--record`` of ``52f2518`` gives SIGNOFF OPEN
for both revisions on the outline goals alone (r158, r159), as in 1.1, so
the block is not signed off.

What changed since 1.1
----------------------

- Interface. MIN_BLOCKS at 0x01C (RW, locked, reset 0, bits 5:0), status 6
  "too few weighted blocks" in the order 3, 6, 4, 5, and ID version 2.
  Crossings says when a packet's status is posted and when a waiting one is
  replaced; Configuration lock says why a fabric reset under a
  running core never reaches a packet; Delay supports F up to 2 from a
  named model run (``make delay-accuracy``); and eleven smaller corrections
  (default of LAG_LANES, the write after ENABLE, CORE_ACTIVE, reset and
  stop without a packet, unnamed bits, BLOCK[n], the order of block results
  and packet status, CORE_RESET, and the clock ratio in the integration
  notes).
- RTL. The register file holds ``cfg_min_blocks`` beside FLOOR. The fit
  compares its weighted block count with MIN_BLOCKS in each block's fit
  step 1 and forms the packet's status from it. The fabric bridge holds
  each packet status in a pending slot that its handshake empties when
  idle, so a status handed over while the previous one is still crossing is
  posted after it; a newer status replaces a waiting one, and the incomplete
  flag travels with the words.
- Model and bench. The model gives MIN_BLOCKS and status 6. The bench adds
  ``min_blocks_register``, ``min_blocks_status``, ``status_spacing`` and
  ``min_blocks_reset`` (verification), and every test expects ID version 2.
- Sign-off configuration. The ``static`` configuration crossing's reason
  says why a fabric reset under a running core cannot reach a packet, and
  ``packet_incomplete`` joins the qualified packet words.
- Spare cells. The flow places 21 islands of spares after scan stitching and
  fixes them: 627 cells, 4,912 um2, 1.6% of the synthesized cells
  (``runs/024``).
- Flow. Idle recovery also sizes the narrow revision's ``clk`` and ``hclk``
  trunk buffers, each sink held within 0.05 ns of the tree as built. The
  timing ECO stops the flow if setup or recovery is missed at the slow
  corner after its last round.
- Hand-off. The read of the constraints takes the spare flip-flops'
  unclocked clock pins out of its verdict, and fails on any other unclocked
  pin (``handoff-bad-unclocked``).
- Floorplan check. Its routing-layer verdict reads each signal net's routed
  wire, vias included, and ``check-floorplan-bad`` holds it to a case with
  one signal segment on met5.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r158)
     - Narrow (r159)
   * - Setup at ss_100C_1v60
     - +0.810 ns
     - +0.424 ns
   * - Hold at ff_n40C_1v95
     - +0.134 ns
     - +0.105 ns
   * - Idle standard-cell power (limit 15%)
     - 14.9% (5.317 of 35.712 mW)
     - 15.0% (5.275 of 35.215 mW, 14.98%)
   * - Power on the workload
     - 72.23 mW
     - 71.85 mW
   * - Utilization (target 40%, narrow 46%)
     - 31.3%
     - 35.9%
   * - Cells after synthesis, spares
     - 40,127, 627
     - The same netlist and spares

Routing, DRC, LVS, antennas, IR drop, electrical limits, the crossings and
the narrow revision's frozen logic are clean in sign-off. Both layouts
matched their recorded checksums in the clean run, and the hand-off views
of both read clean. The bench, coverage and mutant groups pass on the RTL,
and four mutants survive, the four that survive on the RTL at ``1576a51``
(verification, Surviving mutants). On both revisions the worst path is a
recovery path from the core reset synchronizer into the block sequencer.
Against 1.2's pre-change database (r149, r150) the base gains 0.33 ns of
setup and the narrow revision loses 0.22 ns (``runs/026``).

Not carried out
---------------

- The metal-only change of the first plan for this release mapped
  MIN_BLOCKS and status 6 onto the spares of the layouts of ``d26ed2e``. It
  left 32 pins on the base and 64 on the narrow revision over their slew or
  load limits (``runs/025``), and the crossing mends change the netlist as
  well, so both revisions are laid out again instead. Its scripts stay in
  ``eco/`` and run at commit ``924cbc5`` (README, Build and test).

Open
----

- The outline goals and utilization, as in 1.1 (``signoff/pending``).
- The narrow revision's idle power is 14.98% of full load, 7 uW under its
  limit: its rebuilt clock tree has more trunk buffers running in idle than
  the base's, and the trunk sizing that brings it under the limit is held
  to 0.05 ns of the tree as built.
- The narrow revision's recovery paths from the core reset synchronizer run
  through about 30 repeaters of the held reset tree, and the ECO meets them
  by sizing with the tree free. A later change to the flow that moves the
  tree can lose them again; the ECO then stops the flow.
- The sign-off bench takes 34 to 50 s, which can exceed the sign-off
  command's 40 s, and ``min_blocks_reset`` tries one ``hclk`` phase at each
  point (verification, Known misses).
