Beitbridge-MNAV plan
====================

Beitbridge-MNAV measures how far the vehicle has swayed and yawed between two
pings of its synthetic-aperture sonar. Between pings the vehicle advances about
half its receive array, so the six leading elements of one ping and the six
trailing elements of the next lie at the same places. The block captures each
ping's basebanded echoes into nine SRAMs, correlates the six overlapping
element pairs in eight range blocks each, and fits the 48 block delays to a
sway and a yaw for the image former.

It is one flat block in sky130 with the sky130_fd_sc_hd library: about 38,000
standard cells and nine sky130_sram_2kbyte_1rw1r_32x512_8 macros, closed at 85
MHz, then closed again in a narrower outline. What the block does at its ports
and registers, with the exact arithmetic, is specified in the interface
document. This plan covers how it is built.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``echo_capture``
     - clk
     - Registered AXI4-Stream slave, tag check, sample counters, SRAM write
       port, set roles
   * - ``read_network``
     - clk
     - Both read channels: capture registers at the macros' data pins, set and
       bank muxes, zero masking, the per-macro clock gates
   * - ``envelope``
     - clk
     - Envelope of each coarse sample
   * - ``lag_array``, ``lag_lane``
     - clk
     - Envelope broadcast, T shift chain, ``LAG_LANES`` multiply-accumulate
       lanes and their scores
   * - ``peak_search``
     - clk
     - Best score across lanes and passes, neighbours, interpolation
   * - ``block_sequencer``
     - clk
     - Ping, pair, block and pass order, read addresses, turnaround
   * - ``complex_correlator``
     - clk
     - Fine pass: cross product and both energies over 32 samples
   * - ``phase_cordic``
     - clk
     - Iterative vectoring CORDIC
   * - ``coherence_weight``
     - clk
     - Floor test and serial divider for the weight
   * - ``motion_fit``
     - clk
     - Delay, weighted normal equations, 2 x 2 solve, packet
   * - ``result_stream``
     - clk
     - Registered AXI4-Stream master for the packet
   * - ``coefficient_table``
     - hclk
     - The 48 coefficient words, the fit's word select and the bus read word
   * - ``register_file``
     - hclk
     - AHB-Lite slave, configuration, block results, interrupt
   * - ``fabric_bridge``
     - both
     - ENABLE and CORE_ACTIVE synchronizers, the two result handshakes
   * - ``mnav_sram``, ``mnav_clock_gate``, ``mnav_sync``, ``mnav_reset_sync``
     - both
     - Wrappers for the SRAM, the sdlclkp clock gate and the synchronizers

Cycle budget
------------

A coarse pass streams the T envelope through a chain of ``LAG_LANES``
registers while the P envelope is broadcast to every lane, so a pass takes
32 + ``LAG_LANES`` - 1 cycles and covers ``LAG_LANES`` lags. The 33 lags of a
block need ``ceil(33 / LAG_LANES)`` passes. The fine pass of block n runs on the
fine channel (port 0) while the coarse passes of block n + 1 run on the coarse
channel (port 1), so a block costs one coarse sweep.

.. list-table::
   :header-rows: 1

   * - ``LAG_LANES``
     - Passes x cycles
     - Cycles a block
     - Ping (48 blocks + tail)
     - Required
   * - 6
     - 6 x 37
     - 222
     - about 11,000
     - 12,500
   * - 8
     - 5 x 39
     - 195
     - about 9,900
     - 11,500
   * - 12
     - 3 x 43
     - 129
     - about 6,500
     - 10,000

The tail is the back end of the last block and the 2 x 2 solve, about 300 to
400 cycles.

Turnaround
~~~~~~~~~~

The fine pass of a block starts from the coarse lag, so its first read must
wait for the peak search. The specification bounds that wait at 10 cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Last coarse read address at the macro (port 1)
   * - 1
     - Macro data captured at its pins
   * - 2
     - Set mux in the row's channel
   * - 3
     - Bank mux and broadcast register in the compute region
   * - 4
     - Envelope
   * - 5, 6
     - Two-stage multiplier
   * - 7
     - Accumulator
   * - 8, 9
     - Score, compare across lanes, merge with earlier passes
   * - 10
     - First fine read address (port 0)

A concurrent assertion in ``block_sequencer`` holds this bound in every
simulation, and a script measures it on the workload run.

Memories
--------

Nine ``mnav_sram`` instances, ``u_sram_s{set}_b{bank}``, hold three sets of
three banks. Port 0 (read-write) serves capture writes and fine reads, port 1
(read) serves coarse reads. Capture never writes while a ping is processed, so
port 0 is free for the fine channel then. Read data leaves the macro after the
falling edge of its clock, so the capture register of each port sits at the
macro's pins and the path has half a cycle. The Liberty view is typical only,
so timing derates the macro by 10% at every corner.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 11.764 ns
     - Setup at ss_100C_1v60, hold also at ff_n40C_1v95, 5% OCV, uncertainty
       0.35 ns setup and 0.05 ns hold
   * - ``hclk``
     - 20.0 ns
     - Asynchronous to ``clk``, same margins
   * - both in ``shift``
     - 40.0 ns
     - ``test_mode`` = 1, ``scan_en`` = 1

Every register that the host sees is in the fabric domain, so AHB transfers take
no wait states and a core reset alone keeps the configuration. The core reads
the configuration as static values, ENABLE through a synchronizer, and posts
its results through two four-phase handshakes. Every crossing and the core
reset input are bounded by a maximum delay of one core period, without a hold
check.

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in each domain. ``ahb_hresetn`` is released in step with
``hclk``, used directly in the fabric domain and synchronized into the core.
``test_mode`` bypasses every reset synchronizer, so the reset pins control
every flip-flop in scan.

The core reset leaves its synchronizer through that bypass and reaches 354
set and reset pins and 7 logic pins across the core, the capture gate's
enable among them. The clock tree step drives it by a tree of its own
(``flow/reset_tree.tcl``): one buffer beside the bypass, one inverter for the
pins that take the other polarity, and a buffer for each group of 16 pins,
grouped again by fours. The tree is held through the timing repairs and
freed for the ECO's design rule repair, which buffers it against crosstalk.
Left to repair alone, the reset had been chained 50 repeaters deep, and the
capture gate's enable then set the base's setup margin (runs/022).

Clock gating
~~~~~~~~~~~~

One gate for each unit group (capture, coarse read channel with the macros'
clk1 pins, fine read channel's capture registers, lag array, fine path, fit,
result) is instantiated through ``mnav_clock_gate``. Each macro's clk0 has a
gate of its own, enabled by a capture write to that macro or a fine read from
it. The control registers that stay busy outside a unit's passes have gates
of their own too: the sequencer, the tags of the lag array and of the fine
path, the held result words of the bridge and the register file's bus
registers. The clock tree step places the ``hclk`` gates beside their clock
pin and gathers the ``clk`` gates with the 38 ``clk`` registers that no gate
covers in one hub, at the open region's west edge where the inner channel
nearest the core's middle opens into it, and keeps them there. The tree
builder would otherwise move each gate to its registers and stretch the trunk
across the core. It pads every trunk sink up to the read network's gated
branches, which span the core, so sinks that stand apart are padded apart. At
the hub they share the padding, and the trunk that runs in idle took 0.47 to
0.51 mW on two placements that had given 0.90 and 1.73 mW with the gates at
the pin (runs/017, r57 and r66 to r68).

The trees behind the capture gate and its three row gates run in every idle
cycle, and the builder gives their leaves clkbuf_16 for 8 to 10 registers.
Once the tree is built, each of their buffers takes the smallest clock buffer
that keeps every pin below it within 0.19 ns of slew at the slow corner and
moves its sinks by 0.05 ns at most, before the tree step's repairs. That took
0.10 to 0.15 mW off idle power at a bound of 0.16 ns (runs/021, r107 and
r108); the bound was raised to 0.19 ns, under sign-off's clock slew limit of
150 ps at tt, when the narrow revision's tree came out at 15.1% with the
reset tree (runs/022).

The two tables, the coefficients in ``coefficient_table`` and the block
results in ``register_file`` (48 words each, 3,072 flip-flops), are gated in
two levels. Each table has a gate at the ``hclk`` pin that opens for a write
to the table, and behind it each word has a gate of its own that opens only
for a write to that word, so the words load without a hold multiplexer. Every
table and word gate also opens while ``ahb_hresetn`` is asserted, and the
words clear through their own asynchronous reset from ``ahb_hresetn``.
``rst_n`` reaches neither the tables nor their gates, so a core reset keeps
the configuration and the posted results. The clock tree step moves only the
gates clocked straight from a clock pin and leaves the word gates beside their
words. In idle only the two table gates see a running clock, and the padding
that balances the word gates is put behind the table gates, not on the trunk.

The RTL instantiates 123 gates: 27 clocked from the pins (24 on ``clk`` and 3
on ``hclk``) and the 96 word gates. Synthesis infers 13 more for register
enables, so the netlist has 136.

Capture writes one of the nine macros on each beat. Its data word is held in
one register for each bank row, clocked only for a write to that row, so that
a beat drives the din0 wires of one row rather than a bus to all nine macros.

In idle, with capture running and the rest at rest, only the trunks to the
gates and the few synchronizers and tags that run on them, the capture
subtree, one row's data register and one macro's clk0 for each beat toggle.
Synthesis infers further gates for register enables. Every gate's test
enable is ``scan_en``.

Scan
----

Every flip-flop is replaced after the floorplan by its scan twin and stitched
by location after global placement into eight chains. Each chain stays in one
clock domain, so no lockup latch is needed, and the chains are shared between
the domains in proportion to their flip-flops. No chain ends on the first stage
of a synchronizer: a stage1 flop of the synchronizer wrappers, or a flop that
takes its data from the other clock and feeds one flop of its own clock and
nothing else. The block-result words cross under their handshake and feed the
read multiplexer, so they are no first stages. The scan ports stand in the
RTL, with outputs tied low, and are declared as inserted to the sign-off tool.

Floorplan
---------

Utilization is the placed standard-cell area (logic, buffers, clock tree and
taps, without fill or decap) over the core area that the macros leave free. The
project's floorplan check measures it.

The macros stand in three rows of three, one row for each bank and the three
sets along each row. Sets 0 and 1 are packed against the west edge: a channel
of about 40 um separates the west column from the core edge, because the
macros' port 0 control pins face it and capture sits there beside the echo
pins, and a gap of about 50 um separates the two columns. The open region lies
between the second and the third column, and the third column stands 30 um
from the east edge. Every row's read data then has at most one column to
cross to reach the open region, where the set and bank selections end and
the compute units sit, instead of two. Banks 1 and 2 are mirrored, so that
all three coarse read ports face the two inner channels, which open into the
open region from both sides. Each capture register is placed by the flow in
the first row outside its macro's data pin, in pin order, before the rest is
placed. During global placement the channels are held to 25% density except
within 150 um of the open region, and the column gap and the west and east
channels to 10%. Macros are flush with the core edge or at least 14 um from
it, because shorter rows get no tap.

The channel heights follow the global route's overflow by region, not the
cell area: at the frozen outline the north strip, which holds the register
file, the coefficient table and the complex correlator under the AHB pins,
carried four times the overflow of the coarse channel. The south channel keeps
about 36 um for bank 0's port 0, the inner channels take about 120 um each, and
the north strip the rest, about 190 um.

In the narrow revision the strip comes out of the open region: the third
column moves west with the east edge, and the first two columns, the channel
heights and every north, south and west pin stay where they are.

Outline
~~~~~~~

The outline frozen with the RTL, a core of 2,427.88 x 1,618.40 um at 40%, does
not route. The record "Structural attempts on the frozen outline" gives the
three attempts on it (RTL that cuts the register file's wires, the macro
arrangement above, and channels sized by data flow) and their global and
detailed routes. The best combination stops the detailed router at about
2,000 violations at 40%, and the narrow outline at 46% overflows by more than
72,000 tracks.

The base revision is therefore laid out in the smallest outline at 1.5:1 found
in which both revisions route clean: a core of 2,565.88 x 1,710.88 um, 11.7%
more core area than the frozen outline. The narrow revision's strip takes the
same share of the free area as at the freeze, 1 - 40/46, and is 139.38 um
wide. During the base's global placement the part of the open region that
the narrow revision gives up is held to 10% density, so that both revisions
place their units alike and the base keeps that part for wires. Without it,
bases of this size fell at random into a placement with the complex
correlator in the open region and the coefficient table along the north
strip, which overflowed. The block misses the specification's outline and
utilization, and the floorplan check and ``signoff/pending`` give the
measured figures.

Pins
~~~~

The echo stream, ``clk`` and ``rst_n`` are on the west edge, centred on the
coarse channel rather than on the west end of a macro row, whose port 0
address pins use the west channel. The AHB-Lite port, ``hclk`` and ``irq`` are
on the north between x = 1,500 and 1,950 um, beside the register file in the
north-east, the result stream is on the east and the test ports on the
south. No north or south pin lies in the eastern 15% of either
revision's width, so every one lies west of 0.85 times the narrow width. In the
narrow revision the east pins move in with the edge and keep their order; no
other pin moves.

Spare cells
-----------

A late functional change is made in metal only, on spare cells that the
layout holds from the start. The changes this block is most likely to need,
and where their logic lies on the routed base layout (the 10th to 90th
percentile of each unit's registers in run r127), are these.

.. list-table::
   :header-rows: 1

   * - Likely change
     - Clock
     - Where the logic lies
   * - Register file fields and its read multiplexer
     - ``hclk``
     - North strip over the third column and the open region's north end
       (x 1,708 to 2,488 um, y 1,246 to 1,700 um)
   * - Sequencer and fit status and control
     - ``clk``
     - Open region (x 1,495 to 1,716 um, y 770 to 1,667 um)
   * - Fabric bridge and result stream control
     - ``clk`` and ``hclk``
     - Mouth of the fine channel east of the open region, and along that
       channel to the east pins
   * - Capture control
     - ``clk``
     - West ends of the inner channels, beside the echo pins

Each island holds the same mix, chosen for small control changes: three
scan flip-flops with reset (``sdfrtp_2``), because nearly all control state
is reset and a spare flip-flop often drives a long wire; four NAND2, three
NOR2, two AOI21 and two OAI21 for decodes and compares; two MUX2 for a read
multiplexer or a hold; two XOR2 for a compare or a counter; three inverters
and two buffers for polarity and long wires; and a clock buffer and a clock
inverter for a new clock branch. Tie cells hold
every input low, at most 16 pins each, so that the flip-flops sit in reset
with their clocks stopped and every output is constant. Outputs are left
unloaded. The spare flip-flops take no part in a scan chain or on
``scan_en``.

The islands are spread where the logic lies: six up the middle of the open
region, six along the north strip (four west of the open region and two
east of it), one in each of the eight mouths of the two inner channels (the
last 150 um at each core edge and on each side of the open region), and one
beside the output buffers of ``ahb_hrdata``. The rest of the inner channels
carries the read network and takes none. Every point of the open region and
the north strip lies within 250 um of an island's centre, and every point of
a mouth within 175 um. The reach is judged over the part that both
revisions share, because the base holds the narrow revision's strip nearly
free of cells. Every island lies west of that strip or east of the open
region, so that the narrow revision takes every island from the base's
places, those east of the open region moved in with the east edge.

The island at the read data's output buffers also holds eight more AOI21
and eight inverters of drive 2, a term and a driver for each of eight read
data bits. The read data leaves the register file with little of the cycle
left after its 11 ns output delay, so a change to the read multiplexer must
be made beside the output buffers. Closer islands everywhere (175 um) were
tried and dropped: the third island east of the open region then sat in the
register file's congestion, where the base's timing ECO left a net routed
round it over its slew limit (``runs/024``).

The flow makes the islands after scan stitching, in
``flow/spare_cells.tcl``: it finds the macro rows, the open region and the
mouths by query, places each island about its centre, legalizes it with the
rest and fixes it. The cells are named ``spare_NN_CELL_K`` for island NN,
and the stage stops if an input is not tied, an output is loaded, an island
lies in the narrow revision's strip, or a region is out of its reach. The floorplan check holds every spare fixed and keeps
spares out of the chains and off the scan enable. A spare is in use once its
output is loaded, and may keep a tied input (a scan enable held low). An
unused spare must have every input on a tie cell.

The 21 islands hold 541 cells and 86 tie cells, 627 in all (1.6% of the
40,009 synthesized cells), and 4,912 um2. What they cost in area, power and
timing on both revisions is in ``runs/024``.

Power grid
----------

The cells' met1 rails, met4 straps in the channels and the compute region, and
met5 straps across the whole core, which join the macros' met4 rings. The met5
straps are the block's supply pins (``vccd1``, ``vssd1``), because the top owns
the rest of met5. Signals route on met1 to met4 only. The macros block met1 to
met4 over their whole area, so every signal crosses the field through the
channels.

The static drop limit is 3% of the supply on each rail, 54 mV at 1.8 V, with 3
mW counted for every SRAM. Nine SRAMs draw 27 mW, about 15 mA, and the standard
cells add an estimated 10 to 20 mA at full load.

RTL freeze
----------

The RTL was frozen at commit ``bd014db``, and with it the outline of both
revisions. The outline follows from the cell area measured on the routed
layout of run r19 in a larger outline, because no layout of the frozen
outline itself routes.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 41,706
   * - Measured cell area (routed, without taps, fill or decap)
     - 525,899 um2
   * - Taps at a 14 um pitch
     - 1.6% of the free area
   * - Free area at 40%
     - 525,899 / (0.40 - 0.016) = 1.370 mm2
   * - Core area with the macros (2.561 mm2)
     - 3.930 mm2
   * - Base core and die at 1.5:1
     - 2,427.88 x 1,618.40 um and 2,448.12 x 1,640.16 um
   * - Narrow core and die, free area 40/46 of the base
     - 2,317.94 x 1,618.40 um and 2,338.18 x 1,640.16 um

The core is snapped to the placement site (0.46 um) and the row height
(2.72 um), and the die adds a margin of about 10 um on each side. After the
freeze, an RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The record "Routing demand at the macro field cuts" found that the register
file holds a third of the cell area and, with the read network, about half
of the wire length. The RTL was changed for it as below. The figures are
from synthesis, whose area includes the nine SRAMs (2,560,846 um2).

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Area (um2)
     - Standard-cell area (um2)
   * - Frozen (``bd014db``)
     - 41,706
     - 2,977,324
     - 416,478
   * - Two-level gating of the register file's tables
     - 40,053
     - 2,963,116
     - 402,270
   * - Coefficient table as a unit of its own
     - 40,009
     - 2,962,431
     - 401,585

The two-level gating removes the hold multiplexers of the block-result words,
which synthesis had kept (1,536 flip-flops), while the coefficient words had
already been given inferred gates behind their table gate. Moving the
coefficient table out replaces the register file's 48 coefficient read
selects with one, and the table picks the read word by the word address that
the register file holds through the data phase. At synthesis, before any
wire, the worst ``ahb_hrdata`` path keeps 3.77 ns of slack (3.97 ns before).
The run record "Register file tables: word gates and the coefficient unit"
gives the layout figures of both changes.

The RTL is frozen again at commit ``1576a51``, the last of these changes, and
both revisions take its netlist. On the routed base layout (run r57) its cells
take 539,007 um2 without taps, fill or decap. In the frozen outline, whose
free area is 1.368 mm2, they would fill 39.4%, or 41.0% with taps at 1.6%,
about the specification's 40%, so the frozen outline fails on routing rather
than on area. In the outline that both revisions route in, the base measured
31.1% and the narrow revision 35.4% in release 1.0, 30.7% and 35.0% with
the clk hub (runs r70 and r71), and 30.8% and 35.4% with the core reset
tree (r127 and r128). The area budget of runs/016 shows where the
frozen outline falls short: its compute units need 97% of the room that the
open region and the north strip hold at 60% density, against at most 83% in
the layouts that route.
