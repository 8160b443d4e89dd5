Verification
============

The block is verified against the interface document at three levels: the
reference model, the self-checking testbench, and the sign-off command's
checks of the testbench (coverage, mutants, gate-level runs, equivalence).

Reference model
---------------

``model/mnav_model.py`` implements every rule of the interface document in
exact integer arithmetic. ``python3 model/make_cases.py`` writes the cases in
``tests/cases/`` identically on every run, and ``python3 model/test_model.py``
checks the model (CORDIC against atan2, the review's worked delays, the tie
rule, the weight floor at its boundary, a known solve, the status codes,
status 6 at and around ``MIN_BLOCKS`` and its order against 3, 4 and 5, the
packet of a status 6 estimate, the registers of release 1.2, the stream
rules) and confirms that the cases are current.

.. list-table::
   :header-rows: 1

   * - Case
     - Pings
     - What it shows
   * - ``workload``
     - 10
     - Sustained complete pings at F = 2.5, sway and yaw changing every ping
   * - ``fine_delay``
     - 2
     - F = 2.5 and a true delay of 3.1 samples give tau = 3.098 in every inner
       block
   * - ``fine_delay_f4``
     - 2
     - F = 4 and a true delay of 0.30 give 0.297 to 0.301, where the phase
       alone gives 0.05
   * - ``decaying``
     - 2
     - A window whose echo level halves at sample 32 keeps the coarse lag at
       0, where the raw correlation peaks at -16
   * - ``blank``
     - 2
     - A zeroed block and a dead trailing element get weight 0
   * - ``edges``
     - 2
     - True lags at -16 and +16, and a deliberate score tie won by the lowest
       lag
   * - ``singular``, ``zero_weight``, ``overflow``
     - 2 each
     - Status 4, 3 and 5 packets
   * - ``stream_errors``
     - 11
     - Short ping, extra samples and a bad tag, each giving a status 2 packet,
       then a fill and a valid estimate

Every case is made with ``MIN_BLOCKS`` at its reset value 0, and its
``.cfg.hex`` holds CARRIER, SCALE, FLOOR and COEF only, as before release
1.2. Four cases also have a ``NAME.min_blocks.hex`` for the bench's
``min_blocks_status`` test: runs that play the case again from its fill, each
with its own ``MIN_BLOCKS`` and the packets that the model gives with it
(BLOCK does not change). ``make_cases.py`` checks the status of every run.

.. list-table::
   :header-rows: 1

   * - Case
     - Weighted blocks
     - ``MIN_BLOCKS`` and status of the estimate
   * - ``blank``
     - 39
     - 40: 6; 39: 0; 48: 6; 63: 6; 0: 0
   * - ``zero_weight``
     - 0
     - 1: 3
   * - ``singular``
     - 48
     - 49: 6; 48: 4
   * - ``overflow``
     - 48
     - 49: 6; 48: 5

Testbench
---------

``tb/mnav_tb.sv`` was written from the interface document alone. Each run
compares every packet and the block registers with the model's expected files
and checks the stream and AHB-Lite protocol rules by assertions.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - Ten pings at full rate; prints ``FIGURE estimate_latency_cycles`` and
       ``FIGURE lag_lanes``
   * - ``idle``
     - Two pings captured with the estimator at rest, then an estimate;
       marks the idle window for power
   * - ``reset_core``, ``reset_fabric``, ``reset_both``
     - Each reset alone at its minimum length in mid-capture and
       mid-processing, both together at random moments, an access in the
       first cycle after each reset. ``reset_fabric`` also resets the fabric
       four times with the core active in mid-capture, and from the first
       cycle after it writes a locked coefficient and reads STATUS. STATUS
       must read ``0x00000004`` (CORE_IN_RESET) when the read's address phase
       is in the first cycle after the release, and 0 in any later cycle
   * - ``reset_crossing``
     - Each reset swept over every cycle of a block-result post and a packet
       post
   * - ``registers``
     - Reset values, lock until CORE_ACTIVE falls, W1C with set-wins, errors,
       unmapped addresses, irq
   * - ``stream_errors``, ``backpressure``, ``cases``, ``enable``
     - The model cases, random backpressure on both streams, ENABLE cleared
       mid-ping. ``enable`` also reads all 48 BLOCK words over and over while
       its last estimate is posted: each word must move from its old value to
       its new one exactly once, and in block order
   * - ``min_blocks_register``
     - MIN_BLOCKS reads 0 after power-up, takes each of bits 5:0 at 0 and 1,
       and reads 0 in bits 31:6 after all ones is written. Writes to the ten
       addresses one bit away from 0x01C leave it unchanged, and their reads
       do not return it. A core reset alone keeps it and a fabric reset
       clears it. A write ends in ERROR and changes nothing from the write
       that sets ENABLE until CORE_ACTIVE has fallen. ID reads version 2
   * - ``min_blocks_status``
     - ``blank``, ``zero_weight``, ``singular`` and ``overflow`` played from
       their fill with each ``MIN_BLOCKS`` of their runs (table above), the
       estimator disabled between runs: status 6 one above the weighted
       blocks, at 48 and at 63, status 0 at the count and at 0, 3 before 6,
       and 6 before 4 and 5. Each packet is compared on the result stream
       and in LAST_HEADER, LAST_SWAY, LAST_YAW and LAST_WEIGHT, and BLOCK
       with the case. The runs file is held to the status order, and the
       test fails unless its runs give statuses 0, 3, 4, 5 and 6
   * - ``status_spacing``
     - Packets close together, with 0 to 14 idle cycles before each
       one-beat ping. For each gap, a fill is followed by a one-beat ping
       with tag 12, and then three one-beat pings follow each other (tags
       12 and 13, then a sample of element 0), so the packets leave 5 to 15
       cycles apart. Every packet is compared on the result stream. 100
       cycles after the last one, LAST_* must hold it, ERRORS must read its
       flags (5 after the fill, 4 after the three pings), IRQ_STATUS must
       read 3 and irq must be high
   * - ``min_blocks_reset``
     - ``blank`` with ``MIN_BLOCKS`` 40 (run 0 of its runs file, status 6),
       played from its fill once undisturbed to find the cycle in which
       ``result_tvalid`` rises, then 17 times with ``ahb_hresetn`` falling
       in each cycle from 12 before that cycle to 4 after it. Each time the
       estimate must either be abandoned or give exactly its status 6
       packet, and LAST_* must hold that packet or 0. A packet already
       handed over must go out, and at least one point must abandon the
       ping

The ``registers`` test also writes MIN_BLOCKS in its configuration round
trip and while locked, the reset-value checks of ``registers`` and the
``reset_*`` tests read MIN_BLOCKS as 0 and ID as version 2, and every test
writes MIN_BLOCKS with the rest of the configuration. The ID read at the
start of every run checks 0x4D4E and the lane count only.

The sign-off bench takes twelve runs at most, so ``design.json`` runs
several tests in one run. Names joined by ``+`` run in turn, with both
resets between them, as in ``+test=stream_errors+status_spacing`` and
``+test=min_blocks_register+min_blocks_status+min_blocks_reset``. Each test
runs alone as ``+test=NAME``.

``status_spacing`` and ``min_blocks_reset`` fail on the RTL at ``924cbc5``
and pass on the current RTL (``runs/026``).

The handshake length and the bound of fewer than 10 beats in the
interface's Crossings section come from a probe of the bench, not from a
test of the suite (``runs/027``). It sends forty pings of each length from 1
to 16 beats back to back at the rated clocks, with seed 1, and counts the
statuses replaced.

In ``min_blocks_reset``, ``ahb_hresetn`` falls 1 ns after a ``clk`` edge,
between ``hclk`` edges, because the interface document asks only that it
rises in step with ``hclk``. It is held over four ``hclk`` edges, so it
lasts at least three whole ``hclk`` cycles, and it rises 1 ns after an
``hclk`` edge.

The bench also marks two windows for the clock gate checks below: the idle
window of the ``idle`` run (``idle_window``), and the capture of each ping
from its first beat to its last (``capture_window``).

Clock gate checks
-----------------

The sign-off bench sees the design only at its ports, because it is also run
on the netlists, so it cannot see whether a unit's clock stops.
``tb/mnav_tb_clock_gates.sv`` binds a monitor into every instance of the clock
gate wrapper ``mnav_clock_gate`` and of the SRAM wrapper ``mnav_sram``, and
checks the clocking rules of the plan (Clocks, resets and modes) in the
``idle`` and ``workload`` runs:

.. list-table::
   :header-rows: 1

   * - Window
     - Rule
   * - Idle window
     - Only the capture unit's gates and the macros' port 0 gates give edges.
       Every other gate, the register file's included, stays closed.
   * - Capture of a ping
     - The gates of the lag array, the complex correlator, the fit and the
       read network (port 0 gates aside) stay closed.
   * - Whole run
     - A macro's ``clk0`` rises only with ``csb0`` low, that is with a write
       or a fine read of that macro.

Gates are found by the wrapper's module name, so a new gate is judged without
a change here. A gate is placed in its unit group by the instance names
``u_echo_capture``, ``u_gate_port0``, ``u_lag_array``,
``u_complex_correlator``, ``u_motion_fit`` and ``u_read_network`` in its
path. A gate under none of these names (the sequencer, the result stream, the
fabric bridge and the register file today) is held only to the idle rule.
The monitors read the bench's ``checks_on``, ``idle_window``,
``capture_window``, ``run_over``, ``clocks_running`` and ``test_name``.
At the end of each run they print every gate with its clock and its edges in
all, in capture and in the idle window.

The checks are not part of the sign-off bench. They are one of the project's
own checks, and ``make test`` runs them:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make check-clock-gates``
     - Builds the bench with the monitors and the RTL of ``design.json`` and
       runs the ``idle`` and ``workload`` tests on 4 threads
       (``scripts/clock_gate_check.py``)
   * - ``make check-clock-gates-bad``
     - Runs the ``workload`` test on a copy of the RTL in
       ``build/checks/clock_gates/bad/`` whose fit gate enable is tied to 1,
       and passes only if the check fails on that gate in capture

A run passes when the simulator exits with 0 within 300 s, no line reports an
error, a fatal error, a broken gate rule or ``BENCH FAIL``, the monitors found
at least one gate and one macro and report ``every gate kept its rule``, and
the last line is ``BENCH PASS``. The logs are kept in
``build/checks/clock_gates/``. The two runs take a few seconds.

Lane count check
----------------

``LAG_LANES`` takes 6 to 12 (interface, Ports), but the sign-off bench
instantiates the design once, at the default of 6, and may not set its
parameters. Code that a parameter switches off is neither simulated nor
counted by sign-off's coverage and mutants there. Part of the RTL exists only
at other lane counts: with 8 lanes the last pass has a single lane
(``FAST_LANES`` = 1), and ``peak_search`` shifts its sums by the early form
``g_shift_early``, which no other count in the range builds.

``scripts/lane_count_check.py`` therefore runs all twelve entries of the
sign-off bench at each of 7 to 12 lanes. For each count it writes a copy of
the bench in which the design is instantiated with that ``LAG_LANES``, and
changes nothing else. The bench reads the lane count from ID and sets its
latency limit from it.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make check-lane-counts``
     - Runs the twelve entries of ``design.json`` at 7, 8, 9, 10, 11 and 12
       lanes on 4 threads, seed 1, 72 runs in about 35 s
   * - ``make check-lane-counts-bad``
     - Runs ``workload`` at 8 lanes on a copy of the RTL in
       ``build/checks/lane_counts/bad/`` whose early shift lasts one step
       longer (``int'(step) <= LAG_LANES - 2``), with the RTL's assertions
       taken out, and passes only if the check fails on the first packet

A run passes when the simulator exits with 0 within 300 s, no line reports
an error, a fatal error, a failed assertion or ``BENCH FAIL``, the bench
reports the lane count that was set, and the last line is ``BENCH PASS``.
The logs are kept in ``build/checks/lane_counts/``.

With the early shift one step longer, the extra shift falls in the cycle
in which the next pass's first sample is accumulated, and the shift wins,
so that sample is lost from every lane. At 8 lanes eleven of the twelve
runs fail on a packet's sway, yaw or W; ``registers`` processes no ping and
passes. With the assertions kept, the lag array's assertion that sums move
only between passes fails first. At 6 lanes the faulty line is not built,
and all twelve runs pass on the faulty copy. On the RTL at ``c2dbcf0`` all 72 runs
of the check pass, with estimate latencies of 9,543, 9,783, 8,103, 8,295,
6,471 and 6,615 cycles at 7 to 12 lanes (``runs/028``).

Results
-------

In the sign-off run with ``--only bench,coverage,mutants`` on the RTL at
commit ``c3c5ffc`` every bench run passed in Verilator, coverage reached the
90% bar on lines and branches, and the mutant bars were met. The estimate
latency was 11,079 cycles with six lanes (limit 12,500). Every run also
passes in the four-state simulator.

The logic and gate-level checks (size, structure, crossings, equivalence,
gate-level runs and the RTL comparison) pass on the routed netlists of both
revisions in their whole sign-off runs on the RTL at ``1576a51`` (r52 to
r58, r70, r71): coverage was 99.3% of lines and 97.4% of branches, and 28 of
30 mutants and 18 of 20 control mutants were killed. The equivalence check
proves all but 552 (r70) of its 25,757 compare points and covers those, the AHB read data
among them, with 20,000 random cycles, and compares with ``scan_en`` held at
0. Earlier runs on the RTL at ``bd014db`` (r19, r23, r25) gave the same.

The tests for the five survivors of those runs were measured with
``--only lock,design,bench,coverage,mutants`` on the RTL at ``34d8cd7``,
which this work leaves unchanged. Every group passed. Coverage and the
mutant figures did not move, and the same five mutants survive:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With the new tests
   * - Bench runs passed
     - 11 of 11
     - 11 of 11
   * - Simulation time of all runs
     - 7.7 s
     - 8.0 s
   * - Lines, branches covered
     - 99.3%, 97.4%
     - 99.3%, 97.4%
   * - Mutants caught (all, control)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The ``reset_fabric`` run also passes in the four-state simulator, and on the
synthesis netlist from three random starts and from all ones. The sign-off
gate-level runs on the final netlists of both revisions pass with the
first-cycle STATUS check (r57, r58).

On the RTL at ``1576a51`` the sign-off command catches 28 of 30 mutants and
18 of 20 control mutants. Four survive: ``u_fabric_bridge.u_active_sync.q``
without reset, ``test_mode`` stuck at 1 in the fabric reset source,
``u_lag_array.u_peak.lag`` without reset and ``~block_ack`` stuck at 1. The
mutant of a clock gate's test enable stuck at 1 is no longer drawn, and the
fit gate's held enable is caught by ``check-clock-gates`` outside the
sign-off command.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off command numbers its mutants; the numbers below are those of
the draw with the default seed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test added
     - Outcome and reason
   * - 15: the test enable of the fit's clock gate
       (``u_motion_fit.u_clock_gate``) stuck at 1
     - Clock gate checks
     - Killed by the clock gate checks, in the ``idle`` and ``workload`` runs
       alike: ``mnav_tb.dut.u_motion_fit.u_clock_gate gives an edge while a
       ping is captured and its unit rests`` at 1,499.9 ns. It survives in
       the sign-off bench, because the fit's registers all have enables and
       no port shows the extra edges.
   * - 16: ``u_fabric_bridge.u_active_sync.q`` never reset
     - Fabric reset with the core active, a locked write and STATUS reads
       from the first cycle after it
     - Not killed, and no port rule can kill it. The output flop copies the
       first stage on every ``hclk`` edge, and the first stage keeps its
       reset, so the output is 0 from the first ``hclk`` edge of the reset.
       The fabric reset lasts at least three ``hclk`` cycles, and while it is
       asserted no output of the slave depends on CORE_ACTIVE.
   * - 18: ``test_mode`` stuck at 1 in the fabric reset source
     - None
     - Not killed. The interface document (Resets) does fix the cycle: the
       fabric reset reaches the core one ``hclk`` cycle later. But the core
       uses that reset only for the sending ends of the two handshakes, and
       no port shows them. The core stops through ENABLE's own synchronizer,
       which the mutant does not touch. At the assertion, the fabric ends
       are reset at once, so a post in flight is lost either way and BLOCK
       and LAST_* are cleared. At the release, the core posts nothing until
       ENABLE has been written and has passed its synchronizer, which is
       after the staged release has reached the core.
   * - 101: ``u_lag_array.u_peak.lag`` never reset
     - None beyond the ``reset_core`` run, whose core reset lands in
       mid-processing and whose next estimate is compared with the model
     - Not killed, and no port rule can kill it. During a core reset the
       ENABLE synchronizer is held in reset, so the search sees an abort, and
       the lag array's clock gate is open in reset. The first ``clk`` edge of
       the reset therefore restarts the search and sets the lag to -16. The
       core reset lasts at least four ``clk`` cycles.
   * - 107: ``~block_ack`` stuck at 1 in the fabric's block write strobe
     - BLOCK watched over the bus while an estimate is posted
     - Not killed, and no port rule can kill it. The core loads new held
       data only when its request and the synchronized acknowledge are both
       low, which is after the fabric has seen the request fall. Every extra
       write therefore stores the value already in the word. A reset of
       either domain returns both ends to idle, and the core posts nothing
       new before the fabric's receiving end is clear, because each minimum
       reset length covers the synchronizers.

Every new check was seen to fail on a faulty copy of the RTL built in
``build/``. No mutant of the sign-off draw is caught by the new bench
checks, so these copies stand in for it:

.. list-table::
   :header-rows: 1

   * - Check
     - Faulty copy
     - Failure
   * - Resting unit in capture
     - Fit gate's test enable at 1
     - ``u_motion_fit.u_clock_gate gives an edge while a ping is captured``
   * - Idle window
     - Register file's bus gate test enable at 1
     - ``u_register_file.u_bus_gate gives an edge in the idle window``
   * - Port 0 clock
     - Macro 6's port 0 gate test enable at 1
     - ``u_sram_s2_b0: clk0 rises with csb0 high``
   * - BLOCK holds old or new
     - Posts of blocks 40 to 46 also written into the next word
     - ``BLOCK[41] ... holds w 62152 tau -180, neither the old ... nor the
       new``, a fault that the bench before this check passes
   * - BLOCK changes once
     - Late posts also written into the previous word
     - ``BLOCK[19] ... changed again``
   * - BLOCK in block order
     - A late post of block 30 dropped
     - ``BLOCK[30] ... still holds its old value after a later block took
       its new one``
   * - BLOCK complete
     - A late post of block 47 dropped
     - ``1 BLOCK words ... never took their new values``
   * - STATUS in the first cycle after a fabric reset
     - STATUS bit 2 tied to 0
     - ``STATUS reads 0x00000000 in cycle 1 ... expected 0x00000004``
   * - STATUS in the first cycle after a fabric reset
     - The fabric's core reset synchronizer
       (``u_fabric_bridge.u_core_reset_sync``) reset to the running state
     - ``STATUS reads 0x00000000 in cycle 1 ... expected 0x00000004``
   * - STATUS in later cycles after a fabric reset
     - CORE_IN_RESET held one ``hclk`` cycle longer
     - ``STATUS reads 0x00000004 in cycle 2 ... expected 0x00000000``

The coefficient read-back and the ``echo_tready`` check after the fabric
reset with the core active were not seen to fail.

Release 1.2 tests on the release 1.1 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tests of ``MIN_BLOCKS``, status 6 and ID version 2 were written from the
interface document while the RTL was changed elsewhere, and were run on the
release 1.1 RTL, where they must fail (``--only design,bench``). The runs
that read the reset values fail on the ID: ``registers``, ``reset_fabric``,
``reset_both`` and ``reset_crossing`` with ``ID reads 0x4d4e0106 ...,
expected 0x4d4e02xx (version 2)``. With the ID version set back to 1 in a
copy of the bench, every test of release 1.1 passes but ``registers``, which
fails on ``MIN_BLOCKS reads 0x00000000 after configuration writes, expected
0x0000002a``. ``min_blocks_register`` fails on its first read-back
(``MIN_BLOCKS reads 0x00000000, expected 0x00000015``), and
``min_blocks_status`` on the first status 6 estimate (``packet of ping 1 of
case blank: status 0, expected 6``). In a copy of the bench that goes on after
a failure, exactly the five runs that expect status 6 fail, each on the
status in the packet and in LAST_HEADER, and the three of ``blank`` also on
sway and yaw in the packet and in LAST_SWAY and LAST_YAW. The runs that
expect 0, 3, 4 and 5 pass.

Known misses
~~~~~~~~~~~~

The clock gate checks judge the RTL only, and the idle-power figure is still
measured only on the netlist.

The lane count check runs in the four-state simulator only, with one seed,
and only on the RTL: sign-off's Verilator runs, coverage, mutants and
gate-level runs see 6 lanes alone, and no netlist is built at another lane
count.

``singular`` and ``overflow`` weight all 48 blocks, so the bench orders status
6 against 4 and 5 only with ``MIN_BLOCKS`` at 48 and 49; the model checks the
order below 48 as well. No run changes ``MIN_BLOCKS`` between two processed
pings, since it is locked while the estimator runs.

No test holds the design to the replacement bound in Crossings. It rests
on the probe of ``runs/027``, which checks nothing, ran with one seed and
did not try result backpressure.

``min_blocks_reset`` tries each cycle of its sweep at one phase of ``hclk``
against ``clk``, so the fault at ``924cbc5`` was caught at one point of the
17. A fault whose window depends on that phase could fall between the
points.

With ``status_spacing`` and ``min_blocks_reset``, the twelve sign-off runs
take 34 to 50 s together in Verilator in sign-off's bench group: 34 s in
the CI run of ``444737c``, 44 s in that of ``52f2518``, and up to 50 s
with layouts running beside them. So they can exceed the 40 s that the
sign-off command asks for, because its gate-level runs and mutants repeat
them. The sweep of
``min_blocks_reset`` is kept whole, from 12 cycles before the
hand-over to 4 after it.
