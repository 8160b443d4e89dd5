Flow guards: the netlist's names and the ECO's last wires
=========================================================

Two weaknesses of release 1.1 let a layout reach sign-off with a defect that
the flow could have found itself:

- The partial sign-off runs between layouts (slack, electrical, clocks) read
  no netlist. The reset tree's first flow named its nets as the cells that
  drive them, which the Verilog netlist refuses, since it keeps one name
  space for both; the partial runs passed it, and the whole run failed
  (r119, runs/022).
- The ECO read each round's new wires only at the start of the next, so the
  wires of its last round were first read by sign-off.

Changes
-------

``scripts/netlist_names.py`` (``make check-netlist-names``) reads a flat
netlist and fails where a name stands for both a net and a cell, where a cell
is declared twice, or where it meets a statement that it does not read. It
runs beside the partial sign-off runs (``make signoff-timing``), among each
revision's own checks in ``make signoff``, and in ``make test`` on the
stitched netlist.

The ECO's final extraction, after the last round, now counts the pins over
a slew or load limit and stops the flow if any is left.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - r124, r125
     - Base and narrow layouts of ``ba6c0c5`` from the synthesis and
       placement of r122, with the partial sign-off runs and the idle check
     - The same DEF and GDS as r122 and r123, byte for byte, and the same
       figures: setup +0.297 and +0.510 ns, hold +0.125 and +0.129 ns, idle
       14.5% and 14.8%. The ECO's final read found no pin over a limit on
       either (the narrow revision repaired in three rounds and read none
       in the fourth). Both final netlists pass the name check (244,762
       and 213,350 cells).
   * - r126
     - The base's ECO with its rounds set to none, in a scratch copy of the
       flow settings
     - The stage failed, as it should: its final read found the 3 pins over
       a limit that round 1 of r122 repaired, and make deleted the stage's
       database.

The clean run of ``7263a21`` (r127, r128, runs/019) gave the same layouts
again, SIGNOFF OPEN on the outline goals alone for both revisions, and the
name check passed on both final netlists.

The name check was also seen to fail on bad inputs: on the final netlist of
r117's flow, whose reset tree nets carried their cells' names, it names all
46 clashes, and ``make check-netlist-names-bad`` fails it on a small netlist
with one clash and on one with a statement that it does not read.

What stays open
---------------

The name check covers one rule of the Verilog netlist, the one that was
broken. Other netlist defects still reach only the whole sign-off run, which
reads the netlist in its simulation, equivalence and extraction groups.
