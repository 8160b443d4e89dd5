Idle power
==========

The idle power check ran the testbench's idle and workload runs on the
clock-tree netlist (parasitics estimated from the placement, tt_025C_1v80,
SRAMs left out). Idle is the capture of a ping with the correlators and fit at
rest and the bus quiet (41,332 to 77,472 ns of the idle run); full load is one
ping's processing, from its last echo beat to the first word of its packet.

The first measurement, on the RTL at ``9957b5c``, gave 15.843 mW idle against
42.901 mW full load, 36.9%. A breakdown by instance put 6.5 mW of the idle
figure in the register file: its 1,536 result flops took 3.9 mW and the clock
subtrees behind the gates that synthesis inferred for them took 2.6 mW. Those
gates' enable was the synchronized core-reset state, which stays high once the
core runs, so they never closed. The clock trunks took 1.9 mW on ``clk`` and
1.4 mW on ``hclk``, and capture about 1.6 mW.

The coefficient and result tables were given clock gates of their own in the
RTL, open only while one of their words is written (commit ``cfdcb3b``).

.. list-table::
   :header-rows: 1

   * - RTL
     - Idle (mW)
     - Idle clock tree (mW)
     - Full load (mW)
     - Ratio
   * - ``9957b5c``
     - 15.843
     - 7.189
     - 42.901
     - 36.9%
   * - ``84e7bf3`` (table gates)
     - 9.670
     - 3.685
     - 34.534
     - 28.0%

The limit is 15%, so the target is still missed. Of the idle figure, 3.685
mW is the clock tree, 2.393 mW sequential and 3.592 mW combinational. The
remaining candidates are the ``hclk`` trunk, which runs although the bus is
quiet, the capture write data, which is broadcast to all nine macros, and
the ``clk`` trunk up to the unit gates. Neither figure has routed parasitics
yet, and clock-wire power in particular will move.
