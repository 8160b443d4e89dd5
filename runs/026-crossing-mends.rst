Crossing mends: packet status spacing, MIN_BLOCKS at a fabric reset
=====================================================================

Two faults of the RTL at ``924cbc5`` lay at the crossings between the
estimator and the fabric, and the floorplan check's routing-layer verdict
read no signal wiring. The RTL at ``b75fad7`` mends both faults, and both
revisions are laid out again from it. The metal-only change of ``runs/025``
is no longer built.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault at ``924cbc5``
     - Mend at ``b75fad7``
   * - A packet status handed over while the previous one was still in its
       four-phase handshake (about 16 ``clk`` cycles at 85 and 50 MHz) was
       dropped: LAST_*, ERRORS and IRQ_STATUS kept the earlier packet.
     - The fabric bridge holds each status in a pending slot that the
       handshake empties when idle. A newer status replaces a waiting one;
       its incomplete flag is ORed in, so ERRORS and STREAM_ERROR still
       follow the newest incomplete ping. The estimator never waits for
       the fabric.
   * - The fit registered ``weighted_blocks < cfg_min_blocks`` in every
       cycle, so MIN_BLOCKS was read in the cycle before the hand-over. A
       fabric reset two to three ``clk`` cycles before the hand-over let
       out a status 0 packet judged against the cleared value, before the
       cleared ENABLE had crossed its synchronizer.
     - The compare is taken in each block's fit step 1 (design review,
       case 24). No configuration or coefficient register is read in the
       six cycles before a hand-over, which is longer than the three
       ``clk`` cycles that a fabric reset needs to stop the core. The
       ``static`` configuration crossing's reason in the sign-off
       configuration says so.
   * - The floorplan check judged ``routing_layers`` from special wiring
       alone, so a signal segment on met5 passed.
     - The check decodes each signal net's routed wire, vias included, and
       names the highest layer of any net above met4.

Tests before and after the mend
-------------------------------

Both new tests were written from the interface document and run on both
RTL versions.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL at ``924cbc5``
     - RTL at ``b75fad7``
   * - ``status_spacing``
     - Fails in its first round (no idle cycle): ``LAST_HEADER 0x00010000
       (expected 0x00020001), ERRORS 0x00000000 (expected 0x00000005),
       IRQ_STATUS 0x00000001 (expected 0x00000003)``
     - Passes, with the packets 5 to 15 cycles apart
   * - ``min_blocks_reset``
     - Fails with ``ahb_hresetn`` falling two cycles before the hand-over:
       ``status 0, expected 6 (got 27000001 0000c405 00008008 0025a194,
       expected 27060001 00000000 00000000 0025a194)``
     - Passes. Ten points abandon the ping, and seven give the status 6
       packet

In a copy of the bench that goes on after a failure, ``status_spacing`` on
the RTL at ``924cbc5`` failed after the fill at every gap from 0 to 11,
with LAST_HEADER still holding the fill, and after the three one-beat pings
at gaps 0 to 5 and 12, with ERRORS still holding the first ping's flags.
Gaps 13 and 14 passed. ``min_blocks_reset`` failed at two cycles before the
hand-over only; its other points abandoned the ping or gave the status 6
packet, as on the mended RTL.

The sign-off command's bench, coverage and mutant groups pass on the RTL at
``b75fad7``. The same four mutants survive as before (verification, Known
misses).

The floorplan check's new bad case, ``tests/cases/floorplan_bad_met5.tcl``,
routes one segment of ``irq`` on met5; ``check-floorplan-bad`` sees the
verdict fail with ``irq wire on met5``. Both routed layouts pass it.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Result
   * - r151
     - base
     - New layout from the RTL at ``b75fad7``: setup +0.810 ns, hold
       +0.134 ns, electrical clean, idle 14.9% (5.317 of 35.712 mW), 627
       spares, 0 DRC. The base's final layout.
   * - r152
     - narrow
     - ECO of r151: setup +0.962 ns, hold +0.111 ns, electrical and the
       frozen logic clean, idle 15.1% (5.347 of 35.302 mW), over its limit.
       Hold repair on estimated wires had made 34 echo input buffers
       ``dlygate4sd3_1`` cells.
   * - r153
     - base
     - The same input cells taken back on the base: the second ECO round
       moved repairs into the corner beside the clock hub and the router
       oscillated between 2 and 16 spacing violations. Stopped.
   * - r154
     - narrow
     - The 34 input cells taken back to ``buf_1`` and ``clkdlybuf4s``
       cells: idle 15.2% (5.355 of 35.301 mW). The delay buffers that take
       their place switch as much; the step was removed.
   * - r155
     - narrow
     - Idle recovery also sizes the narrow revision's ``clk`` and ``hclk``
       trunk buffers, with the 0.05 ns shift bound on each step: 52 of 141
       clock buffers sized, idle 15.0% (5.257 of 35.143 mW). But recovery
       missed by 0.291 ns at sign-off, from the core reset synchronizer to
       ``u_block_sequencer.fine_offset[4]``, and the flow's ECO had ended
       at -0.473 ns without stopping.
   * - r156
     - narrow
     - Each trunk sink held within 0.05 ns of its arrival in the tree as
       built: 20 of 94 trunk buffers sized. The ECO's second round met the
       recovery paths by 0.085 ns on estimated wires, but they missed by
       0.121 ns once routed, and the third round's design rule repair put
       one more crosstalk buffer on the held reset tree (-0.256 ns). The
       ECO's new guard stopped the flow.
   * - r157
     - narrow
     - Where setup or recovery is missed, the ECO frees the reset tree for
       a repair that only sizes cells, 0.2 ns further: round 3 reached
       +0.204 ns, and the ECO ended at +0.163 ns. Partial sign-off (slack,
       electrical, clocks, frozen) passes: setup +0.424 ns, hold
       +0.105 ns. Idle 15.0% (5.275 of 35.215 mW, 14.98%).
   * - r158
     - base
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
       ``52f2518``: the layout is r151's byte for byte. SIGNOFF OPEN on the
       die area alone. Setup +0.810 ns, hold +0.134 ns, idle 14.9% (5.317
       of 35.712 mW), 72.23 mW on the workload.
   * - r159
     - narrow
     - The same run: the layout is r157's byte for byte. SIGNOFF OPEN on
       the die area and height. Setup +0.424 ns, hold +0.105 ns, frozen
       logic passes, idle 15.0% (5.275 of 35.215 mW), 71.85 mW on the
       workload.

Why the narrow revision idles higher
------------------------------------

The narrow revision's tree, rebuilt after its cells move in with the edge,
has 192 ``clk`` trunk buffers where the base has 150. They run in every
idle cycle, while the revision's full load is 0.4 mW lower than the base's,
so with the capture trees alone sized its idle share came out at 15.1%
(r152). Taking its 34 echo input delay cells back to smaller buffers saved
nothing (r154), and a wider slew bound for the capture trees (0.22 and
0.25 ns) sized no further buffer, since the shift bound holds them. Sizing
the trunks brings it to 14.98% (r157), 7 uW under the limit.

The core reset's recovery paths
-------------------------------

In the narrow revision the core reset synchronizer's clock arrives 6.15 ns
after the ``clk`` pin, about 0.55 ns after the registers it releases in the
block sequencer, and its held tree is about 30 repeaters and 11 ns long.
Setup repair cannot touch the held tree, and the ECO's design rule repair
buffers its nets against crosstalk in each round, so the recovery slack
moved by tenths of a nanosecond between trials. Two flow guards came of
it: the trunk sizing's bound counts from the tree as built, and the ECO
sizes cells with the tree free when anything is missed and stops the flow
on a miss after its last round. The base, whose recovery paths keep
+0.66 ns in the flow, triggers neither, and its layout is unchanged.

Sign-off
--------

Excerpt of the clean run of ``52f2518`` (r158, r159). Every group not
shown passed on both revisions: design, size, structure, bench, coverage,
mutants, grid, crossings, placement, macros, antenna, equiv, parasitics,
electrical, slack, corners, exceptions, constrained, clocks, sdc, gatesim,
power, ir, routing, rtl, lvs and drc, and frozen on the narrow revision.
::

    signoff 1.6d: mnav (block, sky130hd)
    OPEN  goals        3 of 4 items passed
            fail die_area_um2: 4.4808e+06 (at most 4.0153e+06) [open: ...]
    figures: ... setup_slack_ns=0.80969 hold_slack_ns=0.13449 power_mw=72.226 ...
    SIGNOFF OPEN mnav (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

    signoff 1.6d: mnav_narrow (block, sky130hd)
    OPEN  goals        4 of 7 items passed
            fail die_area_um2: 4.2393e+06 (at most 4.0153e+06) [open: ...]
            fail die_area_um2: 4.2393e+06 (at most 3.835e+06) [open: ...]
            fail die_height_um/max: 1732.6 (at most 1640.2) [open: ...]
    figures: ... setup_slack_ns=0.42405 hold_slack_ns=0.10505 power_mw=71.852 ...
    SIGNOFF OPEN mnav_narrow (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

The lock group does not apply in a clone outside the project's working
folder, because the locked limits that it compares with are not beside it.
Run alone in the working folder at ``e98b343``, it passes on both
revisions.

The own checks of the same run: utilization fails on both revisions (listed);
npc, four-state, scan shift, netlist names, idle power, the narrow
revision's equivalence and outline checks, the rebuilt layouts against
their checksums and the turnaround all pass. The flow's extraction read
the 200 worst endpoints 0.180 ns (base) and 0.209 ns (narrow) worse than
sign-off's parasitics on average.

Hand-off
--------

``make handoff`` on both layouts of the clean run, with its parasitics,
first failed its read of the functional constraints: 63 unclocked register
pins, each the clock pin of a spare flip-flop, tied low until a metal
change connects it. The hand-off views had not been read since the spares
came in. The read now takes out a list of unclocked pins that holds spare
clock pins alone, with its count, and its new bad case
(``handoff-bad-unclocked``, one fabric leaf's first register tied low like
a spare) fails with 79 unclocked pins. Every read then passes on both
revisions, and every ``handoff-bad`` case fails as it should.
