Spare cells: the pre-change database of release 1.2
===================================================

Release 1.2 makes a functional change in metal only, so both revisions need
spare cells in their layouts first. The flow now places islands of spares
after scan stitching and fixes them (plan, Spare cells). Each island mix and
the islands' spacing were judged by trial changes mapped onto them, and
changed where a trial showed the cause of a miss.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Spares
     - Result
   * - r129, r130
     - 20 islands 250 um apart, one XOR2 and two inverters each, flip-flops
       of drive 1 (520 cells)
     - Both revisions laid out. Base setup +0.662 ns, hold +0.028 ns, idle
       14.7%; narrow setup +0.931 ns, hold +0.131 ns, idle 15.0% (5.413 of
       36.154 mW, under the limit by 0.03 point).
   * - r131
     - Trial change on r129
     - Changed paths missed setup by 8.5 ns. The six-bit compare took its six
       XOR2 from six islands, and a spare flip-flop took 3.8 ns to drive its
       wires at ss.
   * - r132
     - 20 islands, two XOR2, three inverters and two buffers each, flip-flops
       of drive 2 (580 cells), and a trial change on the base
     - Changed paths missed by 5.7 ns into the result stream, where the
       compare shared a cycle with the existing fit_valid tree, and by 5.1
       ns at ``ahb_hrdata[9]``, whose spares stood 700 um from its output
       buffer with 0.8 ns of slack left before the change. The RTL's compare
       became a register (release notes), and the islands were brought
       closer.
   * - r133, r134
     - 24 islands within 175 um (696 cells)
     - The base's timing ECO stopped on one buffer input at 1.9 ns of slew
       after four rounds, and after six in a scratch copy (r134). Its 154 um
       net had been routed round the north-east corner, past an island in
       the register file's congestion.
   * - r135
     - 22 islands, the north strip back at 250 um (638 cells)
     - Stopped by hand in the base's timing ECO, which needed two detailed
       routing calls in its first round and read 65 and then 21 pins over a
       limit.
   * - r136, r137
     - 20 islands 250 um apart and one at the read data's output buffers
       (609 cells)
     - Base setup +0.883 ns, hold +0.128 ns. The narrow revision was stopped
       by hand at its global route, for r139.
   * - r138
     - Trial change on r136, with the compare registered
     - The core side met timing. ``ahb_hrdata[9]`` missed by 1.76 ns: the
       island at the output buffers had only its two AOI21, so four of the
       seven read data bits took theirs from an island 140 um off.
   * - r139
     - The island at the output buffers with eight more AOI21 and eight
       inverters of drive 2 (627 cells)
     - The base's partial sign-off run failed one pin, a buffer input at
       1.512 ns of slew against 1.5, which the flow's timing ECO, repairing
       to 10% under the limit, had read under 1.35 ns. Idle 14.9%.
   * - r140
     - r139 with the timing ECO repairing slew to 20% under its limit
     - Base setup +0.478 ns, hold +0.118 ns, electrical checks pass, idle
       14.9% (5.342 of 35.789 mW). This is the pre-change database.
   * - r141
     - Trial change on r140
     - Setup and hold met at sign-off, and equivalence to the changed RTL
       passes, but 58 pins were over a slew limit: see the record of the
       metal-only change.
   * - r142
     - The narrow revision of r140
     - Setup +0.647 ns, hold +0.116 ns, idle 14.8% (5.237 of 35.416 mW).
       Sign-off read two repair buffer pins at 1.513 and 1.509 ns against
       1.5 ns and one output at 199.3 fF against 198.7 fF, on nets that the
       timing ECO's last round had routed and its own extraction read under
       the limits. Listed in ``signoff/pending``.
   * - r143 to r145
     - r140 with the timing ECO going on while a pin is within 3% (and, in
       r144, 2%) of the slew limit, four rounds and then six
     - Each base stopped with one pin left inside the margin, which repair
       could not move. The narrow revision's misses stay listed instead.

The layouts of r140 and r142 are what this commit's flow builds. Runs r131
to r145 changed nothing but the spare cells, the mix and the timing ECO's
margins, each in a scratch copy of the flow, and each run's base was judged
before its narrow revision was laid out.

Settings that sign-off needs
----------------------------

None. The partial runs of structure, equivalence and crossings on r129 passed
with the spares and no ``[[allow]]`` entry: their outputs are unloaded, so
no output of the netlist is constant, and the equivalence check leaves
logic that reaches no output out of its compare points. The narrow
revision's frozen check keeps its ``logic`` item, since the narrow revision
takes the spares with the rest of the base's netlist; the clean run below
passes it.

Sign-off of the pre-change database
-----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``d26ed2e``
(85 min) rebuilt both layouts byte for byte as recorded in
``eco/base_checksums.txt`` and ``eco/narrow_checksums.txt``, the same as
r140 and r142::

    SIGNOFF OPEN mnav (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN mnav_narrow (not signed off): 27 passed; open: electrical, goals; not applicable: lock, rebuilt, levels, faults, record
    PASS  frozen       4 of 4 items passed, 453 s
    check spare_cells          pass  541 spares, 0 in use, 0 not fixed

The base (r149) is open on its die area alone, and the narrow revision
(r150) on its die area and height and on the three electrical pins listed
in ``signoff/pending``. The narrow revision's frozen check passes with its
``logic`` item, and no sign-off setting was needed for the spares. The own
checks pass but for utilization (listed), and the flow's extraction reads
the 200 worst endpoints 0.216 and 0.234 ns worse than sign-off's
parasitics on average. ``check-spare-cells-bad`` did not run in the clean
run, because it shared a make call with the failing utilization check; run
by hand in the clean clone, it failed as it should.

Cost
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.1 (r127)
     - Base, spares (r149)
     - Narrow, 1.1 (r128)
     - Narrow, spares (r150)
   * - Spare cells and area
     - 0
     - 627 cells, 4,912 um2
     - 0
     - 627 cells, 4,912 um2
   * - Cell area (sign-off)
     - 534,937 um2
     - 548,617 um2
     - 537,444 um2
     - 545,929 um2
   * - Utilization
     - 30.8%
     - 31.6%
     - 35.4%
     - 35.9%
   * - Leakage at tt
     - 0.15976 mW
     - 0.15977 mW
     - 0.15976 mW
     - 0.15977 mW
   * - Idle power, share of full load
     - 14.5% (5.184 of 35.818 mW)
     - 14.9% (5.344 of 35.866 mW)
     - 14.8% (5.243 of 35.427 mW)
     - 14.8% (5.237 of 35.416 mW)
   * - Global route overflow
     - 21,847 tracks
     - 16,417 tracks
     - 21,785 tracks
     - 21,843 tracks
   * - Setup at ss, hold at ff
     - +0.297, +0.125 ns
     - +0.478, +0.118 ns
     - +0.510, +0.129 ns
     - +0.647, +0.116 ns

The spares add 4,912 um2 of their own and about 8,800 um2 of repair
buffers that the moved placement drew. Their leakage is a few nW: tied low,
the spares sit in a state that leaks little. Idle power follows the clock
trees, which the spares move, more than the spares themselves: the base
rose by 0.4 point, to 0.1 point under the limit, and the narrow revision
kept 14.8%.
