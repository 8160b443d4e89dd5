Packet status replacement at the rated clocks
=============================================

The interface's Crossings section said that a packet status arriving while
another waits takes its place with ``hclk`` stopped or far slower. Read
plainly, that means every status is posted in turn at the rated clocks. It
is not so. The fabric bridge's pending slot replaces a waiting status at any
clock ratio, and pings of a few beats hand over their packets well inside one
handshake. The RTL is unchanged, and the document now says when replacement
happens at the rated clocks.

Probe
-----

``027-status-replacement.patch`` adds a test ``status_replacement`` to the
bench at ``ac79b43``. It runs alone (``+test=status_replacement``, seed 1) at
85 MHz ``clk`` and 50 MHz ``hclk`` with ``result_tready`` high. For each
length from 1 to 16 beats, forty pings of that many beats, all with tag 12,
go back to back, and a monitor on the fabric bridge counts the statuses
handed over, posted into the handshake and replaced in the pending slot. It
also measures each handshake from its load until it is idle again. The probe
checks nothing and is not part of the suite.

.. list-table::
   :header-rows: 1

   * - Beats per ping
     - Statuses
     - Posted
     - Replaced
     - Closest hand-overs (``clk`` cycles)
   * - 1
     - 40
     - 16
     - 24
     - 5
   * - 3
     - 40
     - 22
     - 18
     - 7
   * - 6
     - 40
     - 30
     - 10
     - 10
   * - 8
     - 40
     - 36
     - 4
     - 12
   * - 9
     - 40
     - 39
     - 1
     - 13
   * - 10 to 16
     - 40 each
     - 40 each
     - 0
     - 14 to 20

Every handshake took 13 or 14 ``clk`` cycles, at every length, and the
closest hand-overs were the number of beats plus 4 cycles apart. The
interface document's earlier figure of about 16 cycles was an estimate.

Reading
-------

The echo stream is ready again only with the previous packet's first word,
so a ping of n beats is handed over at least n + 4 cycles after the packet
before it. A waiting status waits less than one handshake, so it is replaced
only by a ping of fewer than 10 beats. A status waits only if it arrives
within two handshakes of the one before, which takes a ping of fewer than
24 beats, so the status replaced is always an incomplete ping's. Both bounds
come from this one seed and the bench's clock periods. Result backpressure
only delays hand-overs and was not probed.
