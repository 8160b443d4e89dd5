Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and worked concrete cases through it. A second reading of the plan against the
requirements added cases 11 to 14. Each row names the test or run that covers
it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1. With the fine channel's gate off in idle, clk0 of every macro stops
       and capture writes are lost, so the next estimate correlates stale sets.
     - high
     - Each macro's clk0 has its own gate, enabled by a capture write to that
       macro or a fine read from it. The port 0 capture registers stay on the
       fine gate.
     - Bench run ``idle`` (two pings captured with the estimator at rest, then
       an estimate checked); the idle power script
   * - 2. With f0 Ts = 2.5 and a true delay of 3.1 samples, lag plus phase
       times scale gives 2.9, because basebanded phase carries the whole delay.
     - high
     - The host loads the carrier phase per sample and its inverse, and the
       delay is the coarse delay plus the wrapped residual phase times the
       scale.
     - Model case ``fine_delay``, checked block by block in bench run ``cases``
   * - 3. A west macro column flush with the core edge leaves no track to reach
       the port 0 pins that face the boundary.
     - high
     - A channel of about 30 um between the west column and the core edge,
       which also holds capture.
     - Floorplan check in CI; both revisions route with no router, DRC or
       LVS violation (runs r57 and r58). The frozen outline does not route,
       for reasons other than the west channel
       (``runs/014-structural-attempts.rst``)
   * - 4. The compute units do not fit the east region, above all in the
       narrow revision.
     - high
     - Area is budgeted by region against the narrow outline, with the
       compute units also in the east parts of the wider inner channels.
     - Region budget in the plan; the narrow outline places at 46% but does
       not route (run r26). The finding stands open: the base outline does
       not route either (``runs/011-frozen-outline.rst``)
   * - 5. A north or south pin at 2,000 um is legal in the base outline and
       inside the keep-out of the narrow one.
     - medium
     - Every north and south pin lies west of 0.85 times the narrow width.
     - Pin check in CI, at both widths
   * - 6. With a synchronizer on the fabric reset, a transfer in the first
       cycle after ``ahb_hresetn`` rises is answered by a slave still in reset.
     - high
     - ``ahb_hresetn`` is released in step with ``hclk`` and used without a
       synchronizer. Its release is timed as an AHB input.
     - Bench run ``reset_fabric`` (write and read in the first cycle)
   * - 7. A reset of one domain clears a handshake in flight, so the other
       side writes zero data or returns cleared data with OKAY.
     - high
     - Held data registers have no reset and load only while the handshake is
       idle. Either reset returns both ends to idle.
     - Bench runs ``reset_crossing``, ``reset_core``, ``reset_fabric``,
       ``reset_both``
   * - 8. A blank block gives a zero divisor, a tie at the peak and full
       weight.
     - medium
     - The weight is zero, decided before the divider, when EP x ET is zero or
       below the host-loaded floor.
     - Model case ``blank`` in bench run ``cases``
   * - 9. With the register file on the core clock every access waits, and a
       core reset clears the configuration.
     - medium
     - Every host-visible register is in the fabric domain. Configuration is
       locked while the core runs.
     - Bench runs ``registers`` and ``reset_core``
   * - 10. The cell ceiling lets sign-off pass a netlist three times the
       planned size.
     - medium
     - No change. The ceiling guards against a runaway synthesis. The planned
       size is held by counting cells at the first synthesis and choosing the
       lane count.
     - First-synthesis count and lane choice in ``runs/``
   * - 11. The carrier phase resolves only half a turn, so with f0 Ts above 1
       the plan's formula returns a wrong delay at full weight (f0 Ts = 4, true
       delay 0.30 gave 0.05).
     - high
     - The coarse lag is interpolated from the scores beside the peak, and the
       residual phase is taken against the interpolated delay with the
       unreduced f0 Ts. The supported range of f0 Ts is stated.
     - Model case ``fine_delay_f4`` in bench run ``cases``
   * - 12. The unnormalized envelope correlation picks the loudest window: a
       decaying echo moved the lag from 0 to -16.
     - high
     - Lags are ranked by C squared over the envelope energy of T in their own
       window, in the log domain so that the compare stays within the
       turnaround budget.
     - Model case ``decaying`` in bench run ``cases``
   * - 13. Clearing ENABLE unlocked the coefficients while the core still used
       them, and a fabric reset changed them under a running core.
     - medium
     - The lock holds until the core reports that it has stopped
       (CORE_ACTIVE). A fabric reset clears ENABLE, so the core abandons the
       ping without a packet.
     - Bench runs ``registers`` and ``reset_fabric``
   * - 14. After a core reset in mid-ping, the rest of that ping became the
       reference for the next.
     - high
     - A ping becomes the reference only if every element received exactly 256
       samples and no beat was dropped. Any other ping gives a status 2 packet
       and invalidates the reference.
     - Bench runs ``reset_core`` and ``stream_errors``

Changes after the freeze
------------------------

The second review read the requirements and the plan after its four changes
after the freeze: two-level gating of the register file's tables, the
coefficient table as a unit of its own, the macro field with the open region
between the second and third columns, and the larger outline. It worked the
channel and open-region demand in both outlines, the half-cycle SRAM reads,
idle power, the resets, the turnaround, the AHB read path and the pin rules,
and found faults in three.

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - 15. The larger base outline (2,565.7 x 1,710.1 um core) also widens the
       narrow revision: its core is about 108 um wider than the frozen narrow
       core, so it overlaps the image former's strip as sized at the freeze.
     - high
     - No change. The frozen outline does not route after three structural
       attempts, so the base takes the smallest outline at 1.5:1 in which both
       revisions route, and the narrow strip keeps the frozen share of the
       free area. Both outlines miss the specification's, and
       ``signoff/pending`` lists the die area and utilization with their
       figures.
     - Record "Structural attempts on the frozen outline"; floorplan check and
       the die-area goal
   * - 16. The RTL changed after the freeze, so the narrow revision cannot be
       proved against the frozen netlist of ``bd014db``.
     - medium
     - No change. The two RTL changes answer the routing demand of the frozen
       outline and were verified as every RTL change is. The freeze is
       declared again at the last of them, and both revisions take that
       netlist.
     - Plan, RTL freeze; ``make equiv-narrow``
   * - 17. The plan opened the table and word gates "in reset" without naming
       the reset. If ``rst_n`` opened them, every word with no hold
       multiplexer would load the write data or the result bus, and a core
       reset would lose the configuration.
     - high
     - The plan now says that only ``ahb_hresetn`` opens the gates, and the
       words clear through their own asynchronous reset from ``ahb_hresetn``.
       ``rst_n`` reaches neither the tables nor their gates.
     - Bench run ``registers`` (all 48 coefficients read back after a core
       reset with ENABLE set) and ``reset_fabric`` (reset values after a
       minimum-length fabric reset)

MIN_BLOCKS and status 6
-----------------------

This part is a reading of the interface change for release 1.2 (the
MIN_BLOCKS register at 0x01C, status 6 and ID version 2) against the plan,
the integration notes and the release 1.1 RTL of the register file, the fit,
the sequencer, the bridge, the result stream and the top, made before any RTL
for the change was written. The lock, the crossing, the status order, a ping
in flight, the reset of each domain, the register map and the metal-only
layout change were worked through that RTL. Nothing was simulated or
synthesized, so the cell counts are counted from the RTL terms. The bench
runs ``min_blocks_register`` and ``min_blocks_status`` are still to be
written with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 18. The change is planned as a metal-only ECO onto spare cells, but
       the layout has none. Beside the logic, the flow places only taps,
       antenna diodes and fill_1 to fill_8 cells, and its ECO stage adds
       buffers. The change needs about seven flip-flops and 20 gates on
       ``hclk`` in the north strip beside the register file (six register
       bits and a read select, their load
       multiplexers, the decode of word 0x007 for writes, reads and the
       lock, six AND-OR terms on ``ahb_hrdata[5:0]`` and the ID's version
       bit moved from bit 8 to bit 9). On ``clk`` it needs one flip-flop and
       about 15 gates beside the fit's state in the open region (a 6-bit
       compare, the flag of case 24 and the status and next-state terms in
       ``SOLVE``), with six wires between the two regions beside FLOOR's.
     - high
     - The change needs new cells, so release 1.2 takes a new synthesis and
       layout of the base, and the narrow revision is built again from the
       new base and passes the frozen check against it. A later metal-only
       change would need spare cells placed in that layout. Even then each
       new flip-flop is a new sink on a built clock tree (the bus gate's or
       the fit gate's), which metal alone cannot balance, and it stays off
       the scan chains.
     - A layout run and sign-off of both revisions. Nothing covers a
       metal-only route, because there is none to run.
   * - 19. MIN_BLOCKS is placed in the core beside its compare, to save the
       six long wires. A core reset alone then clears it, against the
       interface (Resets), and its read data has to cross back to ``hclk``.
     - medium
     - The register, ``cfg_min_blocks`` at word ``WORD_MIN_BLOCKS``
       (0x007), sits in ``register_file`` beside ``cfg_floor``. It is
       clocked by the bus gate, cleared to 0 by ``ahb_hresetn`` alone, and
       reaches ``motion_fit`` through ``mnav`` as ``cfg_floor`` does. The
       reset value keeps the 1.1 behaviour for a host that never writes it.
     - ``min_blocks_register`` (reset value). That a core reset keeps
       MIN_BLOCKS and a fabric reset clears it is checked only if MIN_BLOCKS
       joins the configuration that the bench writes and reads back in
       ``registers``, ``reset_core`` and ``reset_fabric``, which is not
       planned.
   * - 20. MIN_BLOCKS is decoded for reads and writes but left out of the
       lock. A write is then taken with OKAY while a ping is processed, and
       that ping may be judged against either value.
     - high
     - Word 0x007 joins ``locked_target``. With FLOOR at word 0x006 the two
       can share one term on word bits 9:1. A write whose address phase
       meets the data phase of the CTRL write that sets ENABLE is then
       refused through ``enable_next``, and a write one cycle earlier is
       taken before ENABLE rises, which is correct. When ENABLE is cleared
       in mid-ping, the core abandons the ping without a packet once the
       clear has passed its synchronizer, and CORE_ACTIVE falls a few
       ``hclk`` cycles later. A write ends in ERROR until then. A write
       after that meets no ping in processing, because the first ping after
       the next ENABLE only fills. A core reset alone keeps ENABLE, so the
       lock holds through it.
     - ``min_blocks_register`` (a write while LOCKED ends in ERROR and
       changes nothing). ``registers`` writes COEF[7] in the window where
       CORE_ACTIVE alone holds the lock, whose term MIN_BLOCKS shares. No
       run writes configuration in the cycle after the enabling CTRL write,
       so ``min_blocks_register`` should.
   * - 21. ``cfg_min_blocks`` reaches the fit without a synchronizer. With no
       entry in the sign-off crossing list, the crossing check finds six
       unsynchronized paths from ``hclk`` into ``clk``.
     - medium
     - The value is static while it is used. It is locked from the write
       that sets ENABLE until CORE_ACTIVE falls, which is after the core has
       stopped, and it is read only in a processed ping, at least two
       complete pings (6,144 beats) after the core has seen ENABLE.
       ``u_register_file.cfg_min_blocks`` joins the static crossing entry
       beside ``cfg_floor``. That entry's reason names only ENABLE and
       should name CORE_ACTIVE too. The existing bound of one core period on
       every ``hclk`` to ``clk`` path takes the six wires with no new
       constraint.
     - Sign-off crossing check. The six paths in the timing of a layout run
   * - 22. The compare is placed where the status is already known. Applied
       at ``PACKET`` in place of status 0 only, it lets a singular or
       overflowing fit with too few blocks send 4 or 5. Applied ahead of the
       W test, it sends 6 for a ping with W = 0 and MIN_BLOCKS above 0,
       because a count of 0 is below MIN_BLOCKS.
     - high
     - ``SOLVE`` gives 3 if W = 0, else 6 with a jump to ``PACKET`` if the
       flag of case 24 is set, else it starts the determinant pass. Status 6
       skips the solve, and its packet comes about 200 core cycles sooner,
       within the latency bound. The 3-bit status register holds 6, word 0
       carries it in bits 19:16 with bit 19 at 0, sway and yaw stay 0
       through the existing valid mask, and the count and W are sent as
       computed. The roles rotate on status 6 as on 0, because capture
       decides the rotation.
     - ``min_blocks_status`` (the order against 3, 4 and 5, and the four
       words of a status 6 packet). Its cases for 4 and 5 need pings with at
       least one weighted block.
   * - 23. The compare goes wrong at an end of its range. Written as count
       <= MIN_BLOCKS - 1, it wraps at 0 and gives status 6 on every ping at
       the reset value. Made on five bits, it turns 48 into 16 and 63 into
       31, so a ping with 32 to 47 weighted blocks escapes status 6. Made
       against a register that stores bits 31:6 and masks them only on
       reads, a write of 0x40 reads back 0 and yet gives status 6.
     - medium
     - ``weighted_blocks < cfg_min_blocks``, both unsigned 6 bits, with only
       bits 5:0 stored. The count runs from 0 to 48 and is sent zero
       extended in word 0's bits 31:24, so no width changes. MIN_BLOCKS of
       0 or 1 never gives status 6, because W > 0 means a count of at least
       1. The count itself gives no status 6 and the count plus 1 gives it.
       48 gives status 6 unless every block has weight, and 49 to 63 give it
       whenever W > 0.
     - ``min_blocks_status`` at 0, the count, the count plus 1, 48 and 63.
       The five-bit fault shows only on a ping with 32 to 47 weighted
       blocks, and the stored upper bits only with a write of 0x40, which
       the planned run does not list.
   * - 24. A fabric reset clears MIN_BLOCKS and ENABLE at once, and the core
       runs on until ENABLE's synchronizer gives the abort at the second
       core edge, or the third if its first stage resolves late. In 1.1 the
       last configuration read of a ping, block 47's coefficients in fit
       step 6, lies six cycles before the earliest handover, so the abort
       always stops a packet formed while the values change. A compare in
       ``SOLVE`` that drives the status and state registers directly is
       read in the cycle before the handover. If the reset lands at that
       edge, those registers can take different results (status 4 with
       state ``PACKET``, for example), and the packet is sent before the
       abort arrives.
     - low
     - Take the compare into one flag register (``too_few_blocks``) in fit
       step 1 of each block, after step 0 has counted the block, and let
       ``SOLVE`` branch on the flag. The last read of MIN_BLOCKS in a ping
       then lies about ten cycles before its handover, and a single register
       samples the crossing.
     - Nothing. No planned run aims a fabric reset at the solve, the
       simulator shows neither metastability nor skew between the reset's
       arrivals, and the sign-off crossing check takes the register as
       static.
   * - 25. 0x01C was unmapped, so a read gave 0 and a write was ignored with
       OKAY. The ``registers`` run still lists it among the unmapped
       addresses, writes 0xFFFF_FFFF to it with the core stopped and expects
       0, which the 1.2 RTL answers with 0x3F. Every bench run reads the ID
       at its start and expects bits 31:8 to be 0x4D4E01, so all eleven runs
       fail on the 1.2 RTL, and the model's ID base is 0x4D4E0100.
     - medium
     - The bench and the model change with the RTL. 0x01C leaves the
       unmapped list for another unmapped word, and the bench's ID constant
       becomes 0x4D4E02. The model reads MIN_BLOCKS at 0x01C and gives
       status 6 between 3 and 4.
     - ``registers`` and every other bench run, ``min_blocks_register``
   * - 26. The read of MIN_BLOCKS adds a select register and six AND-OR
       terms to ``ahb_hrdata[5:0]``, and version 2 moves the ID select from
       the OR tree of bit 8 to that of bit 9. These paths have no register
       after them and only what the 11 ns output delay leaves of the
       ``hclk`` period.
     - low
     - ``min_blocks_select`` is registered with the other selects and joins
       the one-hot check, and ``{26'd0, cfg_min_blocks}`` joins
       ``system_data``, which keeps the OR tree flat. The worst
       ``ahb_hrdata`` path kept 3.77 ns at synthesis, so one more level
       fits.
     - ``min_blocks_register`` (read-back, bits 31:6 at 0, ID version 2).
       The ``ahb_hrdata`` slack in the sign-off timing of a layout run. The
       equivalence check leaves the AHB read data to its random cycles.
   * - 27. Status 6 (0110) and status 2 (0010) differ only in bit 2. A decode
       of status 2 on fewer than four bits would set STREAM_ERROR and write
       ERRORS for a status 6 packet. The interface table Where requests meet
       still lists only 3, 4 and 5 for a packet sent with sway and yaw 0.
     - low
     - None in the register file, which compares all four bits, so status 6
       sets PING_DONE alone and ERRORS keeps the flags of the last
       incomplete ping. The interface table should gain status 6.
     - ``min_blocks_status`` reads LAST_HEADER, but IRQ_STATUS and ERRORS
       after a status 6 packet are not in its plan. The table row needs no
       test.
   * - 28. The new registers are clocked from ungated ``hclk``, like the
       packet words and the interrupt flags. Seven more sinks then run in
       every idle cycle, in a narrow revision that has 0.2% of full load
       (about 70 uW) left under the 15% limit.
     - low
     - The six register bits and the read select take the bus gate's clock,
       as ``cfg_floor`` does, and the flag takes the fit gate's, so that
       none runs in idle. The compare's inputs then change only while a ping
       is processed.
     - The idle power script on the layouts of both revisions
   * - 29. The new flip-flops lengthen the fabric chains (1,120 and 1,121
       flip-flops in the integration notes, Test) and a core chain. A
       flip-flop wired in by metal alone would be on no chain and go
       untested.
     - low
     - The scan replacement and stitching of the new layout take the new
       flip-flops, and the chain table in the integration notes is written
       again from that layout.
     - The scan stitching of a layout run

The design took these cases otherwise. Case 18: the pre-change database of
release 1.2 holds spare cells (plan, Spare cells), but the change made on
them in metal left pins over their slew and load limits, so both revisions
are laid out again from the changed RTL, and the new flip-flops are ordinary
cells on the bus gate's and the fit gate's trees and on the scan chains.
Case 22: the fit's state machine and status register stay as they were, and
the packet's status is formed from the status register and the compare, so a
status 6 ping runs its whole fit and takes a status 0 ping's latency, within
the bound. Case 24: the compare is registered in fit step 1 as planned, but
``SOLVE`` does not branch on it (case 22), and the flag is read at the
handover. No configuration value is read in the six cycles before a
handover, and the bench run ``min_blocks_reset`` aims a fabric reset at each
cycle from 12 before to 4 after the handover. Case 27: the fit flags an
incomplete ping's packet from all three status bits, and the flag travels
with the packet's words, so the register file decodes no status field.
