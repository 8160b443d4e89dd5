Beitbridge-MNAV interface
=========================

Beitbridge-MNAV takes one ping of basebanded echoes from the twelve receive
elements, correlates the six element pairs that overlap with the previous ping
in eight range blocks each, and fits the 48 block delays to a sway and a yaw.
This document gives what you see at the ports and registers, and the exact
arithmetic, so that you can verify the block from it alone. The reference model
in ``model/`` implements every rule below bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 85 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``echo_tvalid``, ``echo_tready``
     - in, out
     - 1, 1
     - clk
     - AXI4-Stream handshake of the echo input
   * - ``echo_tdata``
     - in
     - 32
     - clk
     - I in bits 15:0, Q in bits 31:16, both signed
   * - ``echo_tuser``
     - in
     - 4
     - clk
     - Element tag, 0 to 11
   * - ``echo_tlast``
     - in
     - 1
     - clk
     - Last beat of a ping
   * - ``result_tvalid``, ``result_tready``
     - out, in
     - 1, 1
     - clk
     - AXI4-Stream handshake of the estimate output
   * - ``result_tdata``
     - out
     - 32
     - clk
     - Estimate packet word
   * - ``result_tlast``
     - out
     - 1
     - clk
     - Last word of a packet
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - Fabric reset, active low, released in step with ``hclk``
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs (``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hwdata``, ``hready``)
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - Interrupt, active high, level
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - Test controls, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk, hclk
     - Scan chains; ``scan_out`` is 0 in the RTL

Parameter ``LAG_LANES`` (6 to 12, default 6) sets the number of lag lanes. The
ID register reports it.

Echo stream
-----------

A ping is 12 x 256 beats in any interleaving of the elements, with
``echo_tlast`` on its last beat. Tags 0 to 5 are the trailing elements and
tags 6 to 11 the leading elements. A beat is taken when ``echo_tvalid`` and
``echo_tready`` are both high.

Each element has a sample counter, cleared at the start of every ping. A beat
with tag e (0 to 11) whose counter is below 256 is stored as sample number
``count[e]`` of element e, and the counter advances. Two cases drop a beat and
mark the ping as faulty: a tag of 12 to 15 (``BAD_TAG``), and a beat for an
element that already has 256 samples (``EXTRA``). A beat that carries
``echo_tlast`` ends the ping, after it is stored or dropped by these rules. The
ping is complete when every counter equals 256 at that point and no beat was
dropped. Otherwise it is incomplete, and a ping with any counter below 256 also
sets ``SHORT``.

``echo_tready`` is low while ``rst_n`` is asserted and for the synchronizer
delay after its release, while ENABLE (as seen by the core) is clear, and from
the beat after ``echo_tlast`` until the ping has been finished as described
below. The stream is otherwise always ready.

Sets and roles
~~~~~~~~~~~~~~

The nine SRAMs form three sets of three banks. Element e of a ping is stored in
set T (tags 0 to 5) or set L (tags 6 to 11), bank ``(e mod 6) div 2``, at
address ``{e mod 2, sample[7:0]}``. A third set, P, holds the leading elements
of the previous complete ping. After reset, set 0 is P, set 1 is T and set 2 is
L, and P is marked invalid.

When a ping ends, it is finished in one of three ways:

.. list-table::
   :header-rows: 1

   * - Ping
     - P valid
     - Processing
     - Packet status
     - Then
   * - complete
     - yes
     - 48 blocks are processed
     - 0, 3, 4, 5 or 6
     - roles rotate, P stays valid
   * - complete
     - no
     - none (fill)
     - 1
     - roles rotate, P becomes valid
   * - incomplete
     - either
     - none
     - 2
     - roles stay, P becomes invalid

A rotation makes the old L the new P, the old P the new T and the old T the new
L. A ping therefore becomes a reference only if every element received exactly
256 samples, so a ping cut by a core reset or by ENABLE can never be correlated
against. Every ping that ends produces exactly one packet, unless the core is
stopped or reset before the packet is handed to the result stream. The echo
stream is ready again in the cycle in which ``result_tvalid`` rises with the
packet's first word.

Processing
----------

Pair k (0 to 5) correlates element 6 + k of set P with element k of set T.
Blocks are processed in the order n = 8k + b, for pair k = 0 to 5 and range
block b = 0 to 7. Block b covers samples 32b to 32b + 31. A sample index outside
0 to 255 reads as zero, both I and Q.

Below, ``P[i]`` and ``T[i]`` are the complex samples of the pair's two elements,
``>>`` is an arithmetic (floor) shift, and every width is large enough to hold
its result exactly unless a rule says otherwise.

Envelope
~~~~~~~~

For a sample with components I and Q, ``a = |I|`` and ``b = |Q|`` (so -32768
gives 32768), and::

    env = max(a, b) + (min(a, b) >> 2)          16 bits unsigned, at most 40960

Coarse lag
~~~~~~~~~~

For each lag l from -16 to +16::

    C(l)  = sum over i = 0..31 of envP[32b + i] * envT[32b + i + l]
    V(l)  = sum over i = 0..31 of envT[32b + i + l] ^ 2

Both are unsigned and fit in 37 bits. Each lag gets a score in the log domain.
For x of at least 1, let e be the position of the leading one of x, and f the
eight bits below it, padded with zeros (``f = (x << 8 >> e) mod 256``)::

    Lg(x) = 256 * e + f
    S(l)  = 2 * Lg(C(l)) - Lg(V(l))             signed, 16 bits
    S(l)  = -32768                              if C(l) = 0 (the empty score)

S approximates 256 x log2(C^2 / V), so a lag is ranked by the correlation
normalized by the energy of T in its own window. A loud window therefore does
not win over the matching one.

The lags are computed ``LAG_LANES`` at a time in passes of increasing lag; lags
above +16 in the last pass are treated as empty. The search keeps the first lag,
in increasing order of l, with the largest score: a later lag must score
strictly higher to replace it. If every score is empty, the lag is 0.

The search also keeps the scores of the two lags beside the winner, ``Sm`` at
l - 1 and ``Sp`` at l + 1 (empty outside -16 to +16). The fractional offset in
1/256 sample is::

    delta = 0                                   if the winner, Sm or Sp is empty
    delta = trunc(128 * (Sp - Sm) / (2 * S - Sm - Sp))   otherwise

where ``trunc`` rounds toward zero. This is the vertex of the parabola through
the three scores, so it lies toward the larger neighbour. Because the winner is
strictly above Sm and at least Sp, the divisor is positive and
``|delta| <= 128``. The coarse delay is ``d = 256 * l + delta`` (signed, 1/256
sample). On a flat envelope neighbouring scores tie and delta goes to +128,
which carries no information; such blocks rely on the phase alone.

Fine pass
~~~~~~~~~

At the integer lag l, with ``P[i] = Pi + j Pq`` and ``T[i] = Ti + j Tq``::

    Xr = sum over i = 0..31 of Pi[32b+i] * Ti[32b+i+l] + Pq[32b+i] * Tq[32b+i+l]
    Xi = sum over i = 0..31 of Pq[32b+i] * Ti[32b+i+l] - Pi[32b+i] * Tq[32b+i+l]
    EP = sum over i = 0..31 of Pi[32b+i]^2 + Pq[32b+i]^2
    ET = sum over i = 0..31 of Ti[32b+i+l]^2 + Tq[32b+i+l]^2

X = Xr + j Xi is the sum of P x conj(T), signed 38 bits each part. EP and ET are
unsigned 37 bits.

Phase
~~~~~

The phase of X is found by a vectoring CORDIC in binary angle (65536 = one
turn):

1. Normalize: s is the smallest shift of 0 or more such that ``Xr >> s`` and
   ``Xi >> s`` both lie in -131072 to 131071. ``x = Xr >> s``, ``y = Xi >> s``.
2. Half-plane: if x < 0, then x = -x, y = -y and z = 32768, else z = 0.
3. For i = 0 to 13: if y >= 0, ``(x, y, z) = (x + (y >> i), y - (x >> i), z + A[i])``,
   else ``(x, y, z) = (x - (y >> i), y + (x >> i), z - A[i])``. All three update
   from the old values. x and y need 21 bits signed.
4. ``phi = z mod 65536``.

The angle table A (``round(65536 * atan(2^-i) / (2 pi))``) is:

====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
A[0]   A[1]  A[2]  A[3]  A[4]  A[5]  A[6]  A[7]  A[8]  A[9]  A[10] A[11] A[12] A[13]
====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
8192   4836  2555  1297  651   326   163   81    41    20    10    5     3     1
====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Delay
~~~~~

The samples are basebanded, so the phase carries the whole delay, not the
residual after the coarse lag. With F = f0 Ts in turns per sample (register
``CARRIER``, unsigned, 12 fractional bits) and SCALE = 1 / F in samples per turn
(register ``SCALE``, unsigned, 12 fractional bits)::

    u   = ((F * d) >> 4) mod 65536              carrier phase of the coarse delay
    r   = (phi - u) mod 65536, read as signed 16 bits   wrap to half a turn
    tau = d + ((r * SCALE) >> 20)               signed 16 bits, 1/256 sample

The phase resolves the delay only within half a turn of the coarse delay d, that
is ``|tau_true - d| < 1 / (2F)`` samples. On the model's echoes (an envelope
bandwidth of a quarter of the sample rate, 40 dB signal to noise), the
interpolated coarse delay of an inner range block (1 to 6) has a median error
of about 0.03 sample and a 99th percentile of about 0.18 sample (``make
delay-accuracy``, seed 1, 1,296 blocks), so F up to 2 is supported there. At
F = 2 about 3 weighted blocks in 1,000 are still a phase cycle off, and at
F = 4 about 1 in 30. About 3 blocks in 1,000 take a wrong peak more than a
sample away and still carry weight. Blocks 0 and 7 lie at the ends of the record, where part of
the matching window reads as zero: their coarse lag can slip by a phase cycle
or more at high weight. Set their coefficients to 0 when F is above 1. For
F = 0, set SCALE to 0, and tau equals d.

A block with Xr = Xi = 0 gives phi = 18181, the sum of the angle table, and so
a meaningless tau. Its weight is 0, so the fit is not affected.

Weight
~~~~~~

The coherence weight is the squared coherence in 16 fractional bits::

    w = 0                                       if EP * ET = 0 or EP * ET < FLOOR * 2^32
    w = min(65535, floor(65536 * (Xr^2 + Xi^2) / (EP * ET)))   otherwise

``FLOOR`` is a 32-bit register. The test is made on the exact product, before
the division, so a blank block or a dead element never gets weight.

Fit
~~~

Each block n has two signed 16-bit geometry coefficients, ``Gs[n]`` and
``Gy[n]`` (register ``COEF[n]``), and the fit solves, in the weighted least
squares sense, ``tau[n] = Gs[n] * sway + Gy[n] * yaw``. For each block::

    ps  = (w * Gs[n]) >> 16                     signed 16 bits
    py  = (w * Gy[n]) >> 16
    A11 = A11 + ps * Gs[n]
    A12 = A12 + ps * Gy[n]
    A22 = A22 + py * Gy[n]
    B1  = B1 + ps * tau[n]
    B2  = B2 + py * tau[n]
    W   = W + w

The sums start at zero for each ping and fit in 38 bits signed (W in 22 bits
unsigned). After block 47::

    det = A11 * A22 - A12 * A12
    Ns  = A22 * B1 - A12 * B2
    Ny  = A11 * B2 - A12 * B1

The status code is the first that applies: 3 if W = 0, 6 if the number of
blocks with w > 0 is less than ``MIN_BLOCKS``, 4 if det <= 0, 5 if
``|Ns| >= det * 2^15`` or ``|Ny| >= det * 2^15``, else 0. ``MIN_BLOCKS`` = 0
never gives status 6, and a value above 48 gives status 6 whenever W > 0.
With status 0::

    sway = trunc(Ns * 65536 / det)              signed 32 bits, 16 fractional bits
    yaw  = trunc(Ny * 65536 / det)

With any other status, sway and yaw are 0. With status 6, as with 3, 4 and 5,
word 0's block count and word 3's W are sent as computed.

``MIN_BLOCKS`` is configuration like ``FLOOR``: it is locked while the estimator
runs (see Configuration lock), so a ping in processing always sees one value.

Result packet
-------------

Every ping that ends gives one packet of four words on the result stream, with
``result_tlast`` on the fourth. Words are held while ``result_tready`` is low.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 15:0
     - Sequence number, counting packets from 0 after a core reset or a rise of
       ENABLE
   * - 0
     - 19:16
     - Status: 0 valid, 1 fill (no reference), 2 incomplete ping, 3 zero total
       weight, 4 singular fit, 5 fit overflow, 6 too few weighted blocks
   * - 0
     - 23:20
     - 0
   * - 0
     - 31:24
     - Number of blocks with w > 0 (0 for status 1 and 2)
   * - 1
     - 31:0
     - sway
   * - 2
     - 31:0
     - yaw
   * - 3
     - 31:0
     - W, zero extended (0 for status 1 and 2)

A packet is valid exactly when its status is 0. The core holds one packet. If
the previous packet has not been taken when the next ping is finished, that ping
waits with ``echo_tready`` low, so result backpressure eventually stops the echo
stream and no packet is lost.

Latency
~~~~~~~

With 8 lanes, the first word of a processed ping's packet appears at most
11,500 ``clk`` cycles after its ``echo_tlast`` beat (12,500 with 6 lanes,
10,000 with 12, and by the same straight lines in between). The fine pass's
first read address is issued at most 10 cycles after the coarse pass's last
SRAM read.

Registers
---------

The AHB-Lite slave is on ``hclk``. Every transfer has zero wait states except
an ERROR response, which takes two cycles as AHB-Lite requires. Only word
transfers (``hsize`` = 2) to word-aligned addresses are supported; any other
size or alignment ends in ERROR and changes nothing. Reads of an unmapped
address return 0, and writes to it or to a read-only register are ignored, both
with OKAY. The address of a read is registered at the end of the address phase, and
the read data is driven from the registers during the data phase. A read right
after a write therefore returns the written value, and a read returns any
update made on the edge that ended its address phase. The size and alignment
rule holds at every address, mapped or not. Bits that the table does not name
read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - R
     - 0x4D4E02xx
     - 31:16 0x4D4E, 15:8 version 2, 7:0 ``LAG_LANES``
   * - 0x004
     - CTRL
     - RW
     - 0
     - 0 ENABLE, 1 IRQ_EN
   * - 0x008
     - STATUS
     - R
     - 0
     - 0 CORE_ACTIVE, 1 LOCKED, 2 CORE_IN_RESET
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 PING_DONE, 1 STREAM_ERROR, 2 CORE_RESET
   * - 0x010
     - CARRIER
     - RW, locked
     - 0
     - 15:0 F, unsigned, 12 fractional bits
   * - 0x014
     - SCALE
     - RW, locked
     - 0
     - 15:0 1 / F, unsigned, 12 fractional bits
   * - 0x018
     - FLOOR
     - RW, locked
     - 0
     - 31:0 weight floor
   * - 0x01C
     - MIN_BLOCKS
     - RW, locked
     - 0
     - 5:0 fewest blocks with w > 0 for a fit; 31:6 read 0
   * - 0x020
     - LAST_HEADER
     - R
     - 0
     - Word 0 of the last packet
   * - 0x024
     - LAST_SWAY
     - R
     - 0
     - Word 1 of the last packet
   * - 0x028
     - LAST_YAW
     - R
     - 0
     - Word 2 of the last packet
   * - 0x02C
     - LAST_WEIGHT
     - R
     - 0
     - Word 3 of the last packet
   * - 0x030
     - ERRORS
     - R
     - 0
     - 0 BAD_TAG, 1 EXTRA, 2 SHORT of the last incomplete ping
   * - 0x100 + 4n
     - COEF[n], n = 0..47
     - RW, locked
     - 0
     - 15:0 Gs[n], 31:16 Gy[n], both signed
   * - 0x200 + 4n
     - BLOCK[n], n = 0..47
     - R
     - 0
     - 15:0 tau[n], 31:16 w[n] of the latest block result to arrive, which
       can belong to a ping that a stop or reset abandoned

CTRL.ENABLE starts the estimator and clearing it stops it. The irq output is
high while any bit of IRQ_STATUS is set and IRQ_EN is set. Writing 1 to an
IRQ_STATUS bit clears it; a set event on the same edge wins.

Configuration lock
~~~~~~~~~~~~~~~~~~

CARRIER, SCALE, FLOOR, MIN_BLOCKS and COEF are locked while ENABLE is set or CORE_ACTIVE is
set (STATUS.LOCKED shows this). A write to a locked register ends in ERROR and
changes nothing. A write in the transfer right after the one that sets ENABLE
is already locked. CORE_ACTIVE is the core's own state, seen through a
synchronizer: it rises after the core has seen ENABLE, and falls only after the
core has stopped, so after clearing ENABLE you must wait for CORE_ACTIVE = 0
before you change the configuration. CORE_ACTIVE can fall while a packet handed
over before the stop still waits on the result stream.

The core reads these registers without a synchronizer, which is safe because a
write cannot change them while it uses them: it uses them only while
processing, which needs a complete ping captured with ENABLE set, and
CORE_ACTIVE is seen by the fabric long before that. A fabric reset clears them
under a running core, but it clears ENABLE with them, and the core stops within
three ``clk`` cycles. The core reads none of them in the six cycles before it
hands a packet over, so a packet never carries a result of the cleared values.

Stopping
~~~~~~~~

When the core sees ENABLE clear, it stops within two cycles: capture clears its
counters, processing is abandoned without a packet, P becomes invalid and the
sequence number is reset for the next enable. A packet already handed to the
result stream is still sent whole. The next ping after ENABLE is set again only
fills.

Crossings
---------

The configuration (CARRIER, SCALE, FLOOR and MIN_BLOCKS) and the coefficients
reach the core as static values. ENABLE
reaches the core through a two-flop synchronizer, and CORE_ACTIVE reaches the
fabric through one. Each block result (index, tau, w) and each packet's status
(its four words and the stream error flags) crosses from the core in its own
four-phase handshake: the core holds the data stable in registers that have no
reset and load only while their handshake is idle, and the request and
acknowledge each pass a two-flop synchronizer. On the fabric side, BLOCK[n]
is written when a block result arrives. When a packet status arrives, LAST_* are
written and PING_DONE is set. For status 2, ERRORS is written too and
STREAM_ERROR is set. At the rated clocks a ping's block results arrive before
its packet status.

A packet's status is posted in the cycle after the packet is handed to the
result stream, or, while the previous status is still in its handshake, as
soon as that handshake is idle (13 or 14 ``clk`` cycles after it began, at the
rated clocks). A status that arrives while another waits takes its place.
LAST_* then show the newest packet and ERRORS the flags of the newest
incomplete ping among them, and PING_DONE and STREAM_ERROR are set as if each
status had been posted.

At the rated clocks this happens only when pings of a few beats follow each
other. A ping's packet is handed over at least its number of beats plus 4
``clk`` cycles after the packet before it, so only the status of a ping of
fewer than 10 beats can replace a waiting one, and the status replaced is
always an incomplete ping's. With ``hclk`` stopped or far slower, any status
can be replaced.

Posts never wait for the fabric. If a block result is ready while the previous
block result is still in its handshake, the new result is not posted (at 50 MHz
``hclk`` a handshake takes well under the 100 or more cycles between block
results, so this happens only with ``hclk`` stopped or far slower).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it keeps
   * - ``rst_n`` alone
     - 4 ``clk`` cycles and 3 ``hclk`` cycles
     - All core state: capture, processing, roles (P invalid), result stream,
       sequence number, the core ends of both handshakes. On the fabric side,
       the receiving ends of both handshakes; IRQ_STATUS.CORE_RESET is set.
     - Every register of the AHB slave, ENABLE included
   * - ``ahb_hresetn`` alone
     - 3 ``hclk`` cycles
     - Every register of the AHB slave, ENABLE included, and the fabric ends of
       both handshakes. On the core side the sending ends of both handshakes
       return to idle, and the core stops as when ENABLE is cleared.
     - The SRAM contents
   * - both
     - the longer of the two
     - everything
     -

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in each domain. While it is asserted and until its release has
passed the synchronizer, ``echo_tready`` and ``result_tvalid`` are low and the
core ignores both streams. ``ahb_hresetn`` must rise in step with ``hclk``: the
slave uses it without a synchronizer and takes a transfer in the first cycle
after it rises. It reaches the core one ``hclk`` cycle later, from an ``hclk`` register
through a two-flop reset synchronizer.

STATUS.CORE_IN_RESET is the core's reset state brought into the ``hclk``
domain by a two-flop synchronizer that ``ahb_hresetn`` sets, so that a fabric
reset never sets IRQ_STATUS.CORE_RESET by itself. After ``ahb_hresetn`` alone,
a read of STATUS whose address phase is in the first cycle after the release
therefore returns CORE_IN_RESET as 1, and a read in any later cycle returns 0.
A core reset that begins before the first ``hclk`` edge after ``ahb_hresetn``
rises counts as overlapping it and leaves CORE_RESET clear.
After both resets it stays 1 until the release of ``rst_n`` has passed the
synchronizer.

A reset loses at most the transfer in flight on each handshake and a packet
status waiting for its handshake. A post that the fabric has captured before
the reset reached it is delivered once, and any other is lost. No post is delivered twice, and none with mixed data. A transfer on the
echo stream is never half taken: a beat is either stored (or dropped by the
stream rules) or not taken at all.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Short ping (``echo_tlast`` before 256 samples of every element)
     - Incomplete: status 2 packet, SHORT set, P invalid
   * - Element given more than 256 samples
     - Extra beats dropped, EXTRA set, status 2 packet at ``echo_tlast``
   * - Tag above 11
     - Beat dropped, BAD_TAG set, status 2 packet at ``echo_tlast``
   * - Ping arrives while a ping is processed
     - ``echo_tready`` stays low until the processed ping is finished
   * - Result backpressure
     - Packet held; the next finished ping waits with ``echo_tready`` low
   * - Zero total weight, singular or overflowing fit
     - Packet sent with status 3, 4 or 5, sway and yaw 0
   * - Peak tie
     - The lowest lag with the largest score wins
   * - ENABLE cleared during capture or processing
     - As under Stopping: no packet for that ping, P invalid
   * - Coefficient or configuration write while locked
     - ERROR, no change
   * - AHB read of BLOCK[n] or LAST_* whose address phase ends on the edge a
       post writes it
     - The read returns the new value; a post on the edge that ends the data
       phase is seen by the next read
   * - IRQ_STATUS write-one-to-clear on the edge an event sets the bit
     - The bit stays set
   * - ENABLE written while the core is in reset
     - Taken; the core starts when its reset is released
   * - Block result ready while its handshake is busy
     - Not posted (BLOCK[n] keeps its old value); the packet is unaffected
