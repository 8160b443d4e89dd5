Metal-only change: MIN_BLOCKS and status 6 on the spares
=========================================================

The change of release 1.2 (interface, MIN_BLOCKS and status 6) is made on
the spare cells of the pre-change database as a stage of its own,
``15_change`` (``eco/change.tcl`` with the patch ``eco/min_blocks_patch.tcl``).
No cell is added, removed, moved or resized, and only the touched nets are
routed again.

How the change is found and mapped
----------------------------------

``make changed-points`` compares the pre-change and the changed RTL's
netlists with registers paired by name. The comparison fails, as it must,
and ``eco/changed_points.py`` reads its report:

.. list-table::
   :header-rows: 1

   * - Kind
     - Points
   * - Differ
     - ``ahb_hrdata[8]``, ``ahb_hrdata[9]`` (the ID version), the data of
       ``write_pending`` and ``error_first`` (the lock of word 7)
   * - New registers
     - ``cfg_min_blocks[5:0]``, ``min_blocks_select``, ``too_few_blocks``,
       and one clock gate that synthesis numbers afresh
   * - Read a new register
     - 140 points: ``ahb_hrdata[5:0]`` and the packet's words 0 to 2 in the
       fabric bridge and the result stream

The patch holds the new logic as gates of the spare types, written from the
RTL change in terms of signals that the pre-change layout already has:
registers by their names, port buffers, decode terms that the register file
forms (found by the pins they read), and the one pin through which a
register reaches one port (the ID select of bit 8, which goes to a tie cell).
Each new cell takes the free spare of its type nearest the mean of what it
reads and drives, weighted by the cell that drives each connection, in eight
passes. A net longer than 200 um gets a spare buffer by its driver where one
stands within 100 um. The stage stops if any cell of the pre-change layout
differs, or if a pin is over a slew or load limit.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Result
   * - r131
     - r129, first mix
     - Changed paths -8.5 ns; the compare took its XOR2 from six islands.
   * - r132
     - Second mix
     - -5.7 ns into the result stream, where the combinational compare
       shared a cycle with fit_valid's tree. The compare became a register
       on the fit clock (RTL).
   * - r138
     - r136
     - -1.76 ns at ``ahb_hrdata[9]``; the spares for the read data stood
       140 um from the output buffers. Sign-off's equivalence check proved
       the changed layout equal to the changed RTL's netlist, and its frozen
       check found the base layers unchanged (0 cells added, removed,
       resized or moved; 1,600 nets rerouted).
   * - r141
     - r140, the pre-change database
     - Setup and hold met at sign-off (+0.240 and +0.118 ns) and
       equivalence passes, but 58 pins were over a slew limit and 17 over a
       load limit at ss. The patch then took existing decode terms and
       buffers for the long nets.
   * - r146
     - r142, the narrow pre-change database, mapped on its own
     - Changed paths -1.41 ns in the flow's extraction, 78 pins over a
       limit, and other spares than the base's, so the two changed netlists
       did not pair by register name.
   * - r147
     - r142, on the base's spares
     - Changed paths -0.39 ns, 64 pins over a limit. The project's
       equivalence proves its changed netlist equal to the base's (r148),
       register by register.
   * - r148
     - r140, the final patch
     - 88 cells on spares (8 flip-flops, 16 NOR2, 16 NAND2, 14 inverters,
       9 AOI21, 7 drive-2 inverters, 11 buffers, 3 OAI21, 4 clock buffers),
       one pin tied, 163 nets routed again with no router or antenna
       violation. Changed paths -0.13 ns at ``ahb_hrdata[4]`` in the flow's
       extraction, hold +0.22 ns, 32 pins over a slew or load limit.

Mask layers
-----------

``eco/mask_layers.py`` on the pre-change GDS and the GDS of each trial's
changed layout (r148 and r147): no library cell moved in either, and these
nine layers differ. The li1 and mcon shapes are the contacts of the new
connections to cell pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Base: shapes in the difference
     - Base: um2
     - Narrow: shapes
     - Narrow: um2
   * - li1 (67/20), mcon (67/44)
     - 505, 505
     - 13.4, 13.4
     - 1,543, 1,543
     - 38.4, 38.4
   * - met1 (68/20), via (68/44)
     - 2,327, 3,498
     - 1,739, 78.7
     - 7,114, 10,490
     - 2,842, 235
   * - met2 (69/20), via2 (69/44)
     - 3,633, 2,064
     - 2,345, 82.5
     - 11,660, 7,444
     - 4,939, 298
   * - met3 (70/20), via3 (70/44)
     - 1,715, 1,234
     - 2,406, 49.3
     - 5,803, 3,615
     - 5,478, 144
   * - met4 (71/20)
     - 604
     - 3,556
     - 1,941
     - 4,139

No other layer of the 52 in the files differs; met5 and via4 carry no new
wire, since signals route on met1 to met4.

What is open
------------

On the pre-change base the change comes within 0.13 ns of timing in the
flow's extraction, which read the 200 worst endpoints of 1.1 about 0.2 ns
worse than sign-off on average, but leaves 32 pins over their slew or load
limits, and the narrow revision 64. The patch's 88 cells lie up to 500 um from
the registers they read, because the status and block count of the fit, the
packet words of the fabric bridge and the result stream, and the register
file's decodes stand in different regions, and the nearer islands run out
of the cells each part needs. About 30 of its nets are longer than 200 um
with no free spare buffer within 100 um of their driver, and a NOR2 or an
inverter of drive 1 can't drive them within 1.5 ns.

The fix is in the spare plan, so the pre-change database must be laid out
and signed off again: more buffers per island, or a second column of
islands in the open region, near the fit and the fine channel's east mouth.
The changed revisions are therefore not signed off.
