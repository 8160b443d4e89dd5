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
