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
rule, the weight floor at its boundary, a known solve, the status codes, the
stream rules) and confirms that the cases are current.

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
       first cycle after each reset
   * - ``reset_crossing``
     - Each reset swept over every cycle of a block-result post and a packet
       post
   * - ``registers``
     - Reset values, lock until CORE_ACTIVE falls, W1C with set-wins, errors,
       unmapped addresses, irq
   * - ``stream_errors``, ``backpressure``, ``cases``, ``enable``
     - The model cases, random backpressure on both streams, ENABLE cleared
       mid-ping

Results
-------

In the sign-off run with ``--only bench,coverage,mutants`` on the RTL at
commit ``c3c5ffc`` every bench run passed in Verilator, coverage reached the
90% bar on lines and branches, and the mutant bars were met. The estimate
latency was 11,079 cycles with six lanes (limit 12,500). Every run also
passes in the four-state simulator.

The logic and gate-level checks (size, structure, crossings, equivalence,
gate-level runs and the RTL comparison) pass on the routed netlist of the
trial revision, in the whole sign-off runs r19 and r25 on the RTL at
``bd014db``, and on the congested route of the base revision (r23):
coverage was 99.3% of lines and 97.4% of branches, and 90% of the mutants
were killed. The equivalence check proves all but 554 of its 25,898 compare
points and covers those, the AHB read data among them, with 20,000 random
cycles, and compares with ``scan_en`` held at 0.

Five mutants survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - A clock gate's test enable stuck at 1
     - It only stops the gating, which changes power, not behaviour
   * - ``u_fabric_bridge.u_active_sync.q`` without reset
     - The synchronizer input is already low when the fabric reset ends, so
       the output is low by the first access
   * - ``test_mode`` stuck at 1 in the fabric reset source
     - The core then sees the fabric reset one ``hclk`` cycle earlier, which
       no port rule fixes to the cycle
   * - ``u_lag_array.u_peak.lag`` without reset
     - The clock runs during reset, and the search's own restart sets the
       same value
   * - ``~block_ack`` stuck at 1 in the fabric's block write strobe
     - The held data is written again with the same value

Each of these is a weakness of the testbench, not a proven equivalence: no
run measures power, the cycle at which the core sees a fabric reset, or
repeated writes of one post.
