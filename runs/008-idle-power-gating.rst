Idle power: trunks and the capture data bus
===========================================

The idle power check was repeated on the clock-tree netlist of the kept
floorplan (RTL at ``d4d8cc7``, placement parasitics, tt_025C_1v80, SRAMs left
out), this time with a breakdown by unit, by clock subtree and by the buffer
trees in front of the macros' port 0 pins (``make check-idle-power
POWER_BREAKDOWN=1``, ``scripts/idle_power_breakdown.tcl``). The working
tree's floorplan, placement and settings scripts held uncommitted changes at
the time, so every figure here was made with the committed versions of those
three files.

The breakdown put most of the idle figure in three places:

- The ``clk`` trunk took 2.871 mW in its buffers and 1.108 mW in 303
  ungated registers: the sequencer, the bridge's held result words, the tags
  of the lag array, the fine path and the read network, and a few
  synchronizers. The tree builder moved the unit gates, all but the macros'
  port 0 gates, back to their registers after the clock tree step had placed
  them beside the pin, so the trunk ran to
  all corners of the core, 16 to 21 levels deep, with 5.6 ns of latency.
- The ``hclk`` trunk took 0.746 mW in its buffers and 0.313 mW in 133 ungated
  registers, most of them the register file's read selects, which load on
  every cycle.
- The capture write data took 3.191 mW in the 363 cells between ``cap_data``
  and the nine macros' din0 pins, because each beat toggled a bus that
  reaches all three macro rows along the south, inner and north channels.

Changes
-------

The RTL got clock gates for the registers that ran on the trunks: the
sequencer (open while a ping is processed, one cycle after it and in reset),
the tags of the lag array and of the fine path, the bridge's held block and
packet words, and the register file's bus registers (open from a transfer's
address phase until its data phase and any ERROR response end). Capture now
holds the data word in one register for each bank row, clocked only for a
write to that row, and each row of macros takes din0 from its own register.
The placer put all three row registers in the west channel, so the wires
that cross the row edges are the same 32 as before.

The clock tree step now keeps the unit gates where it places them
(``set_dont_touch`` before the tree is built) and places the ``hclk`` gates
beside the ``hclk`` pin rather than the ``clk`` pin. Repair then closes the
long enable paths to the gates: the worst before repair was the lag array's
tag gate at -11.664 ns.

Gating each element's sample counter in capture as well was tried and
dropped: the twelve more gates at the root cost more trunk than the counters
saved (5.024 mW idle, 14.3%). The read network's 16 tag registers still run
on the trunk, because its read side was left as it is.

Results
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Idle (mW)
     - Idle clock tree (mW)
     - Full load (mW)
     - Ratio
   * - ``d4d8cc7``
     - 10.366
     - 4.327
     - 36.229
     - 28.6%
   * - Clock tree step alone
     - 10.061
     -
     - 37.147
     - 27.1%
   * - RTL gates and row registers alone
     - 5.567
     -
     - 34.632
     - 16.1%
   * - Both
     - 4.865
     - 2.029
     - 34.434
     - 14.1%

.. list-table::
   :header-rows: 1

   * - Idle part (mW)
     - Before
     - After
   * - ``clk`` trunk buffers
     - 2.871
     - 0.862
   * - ``clk`` trunk registers
     - 1.108 (303)
     - 0.152 (38)
   * - ``hclk`` trunk buffers
     - 0.746
     - 0.467
   * - ``hclk`` trunk registers
     - 0.313 (133)
     - 0.047 (20)
   * - Capture subtree, buffers and registers
     - 1.581
     - 1.295
   * - Row data subtrees, buffers and registers
     -
     - 0.280
   * - din0 input trees, with their registers
     - 3.191
     - 1.107

The check passes: ``idle / full load = 4.865 / 34.434 mW = 14.1% (limit
15%)``. Both clock trees got shorter in latency on ``clk`` (4.13 to 4.41 ns
from 5.65 to 5.82 ns) and longer on ``hclk`` (4.16 to 4.29 ns from 3.69 to
3.79 ns). Timing closed at both stages:

.. code-block:: text

   timing: 8_place_repair setup WNS 0.000 ns, TNS 0.000 ns at ss_100C_1v60, worst hold slack 0.628 ns
   timing: 9_cts setup WNS 0.000 ns, TNS 0.000 ns at ss_100C_1v60, worst hold slack 0.101 ns, hold TNS 0.000 ns at ff_n40C_1v95

The model check, the sign-off bench, coverage and mutant groups, the
turnaround check (432 blocks, 10 cycles at most), the four-state checks on
the RTL and the stitched netlist, the scan shift check and the equivalence
of the stitched netlist to the RTL pass. The estimate latency stays at
11,079 cycles. The early sign-off run on the stitched DEF passes, and the
sign-off structure, crossings, rtl and equiv groups, run on the clock-tree
DEF, pass every item but their rows in ``signoff/pending``, which stand until
there is a routed layout.

Margin
------

The margin is small. An RTL that gave the register file's result table one
gate for each word, 48 more gates on ``hclk`` (tried for routing and not
kept), gives 6.068 of 34.875 mW in the same flow, 17.4%, with the clock tree
at 3.271 mW.
Neither the ``hclk`` side nor capture explains it: the ``clk`` trunk grew
from 54 to 146 buffers (1.722 mW) although its sinks did not change. With
the clock tree step of ``d4d8cc7`` that RTL gives 16.7%.

The cause is how the builder balances gated branches. Each branch behind a
gate is padded to the latency of the deepest one, and the padding of a short
branch is put in front of its gate, on the trunk, where it runs in every
cycle. In the 17.4% tree the macros' port 0 gates and the capture row gates
sit 12 to 17 buffers deep, the unit gates with large subtrees 5 to 7, and
``clk`` latency is 4.65 to 4.89 ns. The trunk's cost therefore follows the
deepest subtree, which moves with every placement.

A chain of delay cells behind each small gate was tried (three
``clkdlybuf4s50_1`` behind every gate with 40 sinks or fewer) and dropped:
with one chain length for all gates, the tree's skew rose to 2.48 ns. The
chain has to be sized for each gate from the padding that a first tree
gives it, which the flow does not do yet.

Global routing was not run, so neither the routed figure nor the routing
demand of the new gates' enable wires to the pins is known.
